# ----------------------------------------------------------------------------
# grt_release.tcl
# Release and repair of the nets held by grt_hold.tcl
# ----------------------------------------------------------------------------
# The held nets kept the buffers of placement repair through the stage, and
# their routes around an SRAM are longer than placement's estimate. Once they
# are released, slew and capacitance are repaired on every net with the
# global-route parasitics and the stage's margins, the new buffers are
# legalized, and the whole design is routed again from the start. A full
# route searches beyond a net's bounding box, which the incremental reroute
# does not, so no net is rerouted incrementally here.

foreach net $::usrx_held_nets {
    $net setDoNotTouch 0
}
puts "grt_release: [llength $::usrx_held_nets] nets released"

set usrx_held_names {}
foreach net $::usrx_held_nets {
    lappend usrx_held_names [$net getName]
}

# Worst slew at the pins of the held nets, and the design's slew violations.
proc usrx_held_slew_report { stage names } {
    set worst 0.0
    set worst_pin ""
    set over 0
    set limit [sta::max_slew_check_limit]
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            error "grt_release: held net $name not found"
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            set slew [get_property $pin slew_max]
            if {$slew > $limit} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts [format "grt_release: %s: held-net pins over %.1f ps: %d, worst %.1f ps at %s" \
        $stage $limit $over $worst $worst_pin]
    puts [format "grt_release: %s: design slew violations: %d, worst slack %.1f ps" \
        $stage [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
}

usrx_held_slew_report "before repair" $usrx_held_names

repair_design_helper
log_cmd detailed_placement
check_placement

set usrx_res_aware {}
append_env_var usrx_res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
log_cmd global_route \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_held_repair.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS) {*}$usrx_res_aware
log_cmd estimate_parasitics -global_routing

usrx_held_slew_report "after repair and route" $usrx_held_names
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
