name,figure,value
usrx,bench_cycles,9377
usrx,bench_guard_stalls,2437
usrx,bench_hazard_stalls,0
usrx,bench_max_latency_cycles,22
usrx,bench_subcarriers_per_cycle,2
usrx,bench_sustained_end_ns,8260.14
usrx,bench_sustained_start_ns,836.104
usrx,cell_area_um2,19093.8
usrx,core_area_um2,47439.8
usrx,die_area_um2,49380.7
usrx,excepted_endpoints,10672
usrx,exceptions,6
usrx,hold_slack_ns,0.002467
usrx,max_delays_ns,10.889
usrx,period_ns,0.889
usrx,power_mw,80.6915
usrx,setup_slack_ns,0.010592
usrx,synth_cells,117633
usrx,timed_endpoints,76633
usrx,wire_length_um,766502
