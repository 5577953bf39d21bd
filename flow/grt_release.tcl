# ----------------------------------------------------------------------------
# grt_release.tcl
# Release of the nets held by grt_hold.tcl, and slew repair on routed lengths
# ----------------------------------------------------------------------------
# The held nets kept the buffers of placement repair through the stage, and
# their routes around an SRAM are longer than the placement estimate that
# judged them. A repair with the global-route parasitics would reroute each
# changed net inside its bounding box, as in the stage, so the repair here
# reads the routes only to choose its nets:
#
#   1. Every net with a pin over the slew limit less USRX_GRT_SLEW_MARGIN
#      percent, with the global-route parasitics, is chosen.
#   2. All other nets are made do-not-touch, and repair_design runs on the
#      placement estimate, with a slew margin for each net large enough
#      that its estimate must come down by the ratio of the bar to its
#      routed slew: at least USRX_GRT_REPAIR_SLEW_MARGIN percent, at most
#      85, in steps of 5. The marks are then cleared and the new cells
#      legalized.
#   3. The changed nets are routed again incrementally, every other route
#      staying as it is. Should the router stop on one of them (GRT-0183),
#      the whole design is routed again from the start, since a full route
#      is not confined to a net's bounding box.
#
# This repeats up to USRX_GRT_REPAIR_ROUNDS times, and the log gives the
# chosen nets and the worst slew of each round.

foreach net $::usrx_held_nets {
    $net setDoNotTouch 0
}
puts "grt_release: [llength $::usrx_held_nets] nets released"

# Nets with a pin over the given slew (ps): a dict from each net to its
# worst pin slew, with the count of pins over and the design's worst pin.
proc usrx_slew_nets { bar } {
    set nets [dict create]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew <= $bar} {
            continue
        }
        incr over
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            error "grt_release: pin [get_full_name $pin] over $bar ps has no net"
        }
        if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
            dict set nets $net $slew
        }
    }
    return [list $nets $over $worst $worst_pin]
}

# Worst pin slew of a net (ps) with the parasitics in force.
proc usrx_net_slew { net } {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set usrx_limit  [sta::max_slew_check_limit]
set usrx_bar    [expr {$usrx_limit * (1.0 - $::env(USRX_GRT_SLEW_MARGIN) / 100.0)}]
set usrx_rounds $::env(USRX_GRT_REPAIR_ROUNDS)
# A margin above this would ask the repair for slews that no buffer gives.
set usrx_max_margin 85
set usrx_res_aware {}
append_env_var usrx_res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0

for {set round 1} {1} {incr round} {
    lassign [usrx_slew_nets $usrx_bar] chosen over worst worst_pin
    puts [format "grt_release: round %d: %d pins on %d nets over %.1f ps (limit %.1f ps),\
        worst %.1f ps at %s; %d slew and %d capacitance violations" \
        $round $over [dict size $chosen] $usrx_bar $usrx_limit $worst $worst_pin \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    if {[dict size $chosen] == 0 || $round > $usrx_rounds} {
        break
    }

    # The placement estimate of each chosen net against its routed slew
    # sets the net's repair margin: the estimate must come down to the bar
    # scaled by the net's ratio of estimate to route. Nets are repaired in
    # groups of equal margin, in steps of 5 percent.
    log_cmd estimate_parasitics -placement
    set block [ord::get_db_block]
    set groups [dict create]
    dict for {net routed} $chosen {
        set estimate [usrx_net_slew $net]
        set need [expr {100.0 * (1.0 - $usrx_bar * $estimate / $routed / $usrx_limit)}]
        set margin [expr {5 * int(ceil($need / 5.0))}]
        set margin [expr {min(max($margin, $::env(USRX_GRT_REPAIR_SLEW_MARGIN)), $usrx_max_margin)}]
        puts [format "grt_release: round %d: %s routed %.1f ps, estimate %.1f ps, margin %d%%" \
            $round [get_full_name $net] $routed $estimate $margin]
        dict lappend groups $margin [sta::sta_to_db_net $net]
    }

    log_cmd global_route -start_incremental
    foreach margin [lsort -integer [dict keys $groups]] {
        set keep [dict create]
        foreach net [dict get $groups $margin] {
            dict set keep $net 1
        }
        set marked {}
        foreach net [$block getNets] {
            if {![dict exists $keep $net] && ![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend marked $net
            }
        }
        puts "grt_release: round $round: [dict size $keep] nets at a slew margin of $margin%"
        log_cmd repair_design -verbose -slew_margin $margin -cap_margin $::env(CAP_MARGIN)
        foreach net $marked {
            $net setDoNotTouch 0
        }
    }
    log_cmd detailed_placement
    check_placement
    set report $::env(REPORTS_DIR)/congestion_post_slew_round$round.rpt
    if {[catch {global_route -end_incremental {*}$usrx_res_aware \
                -congestion_report_file $report} message]} {
        puts "grt_release: round $round: incremental route stopped: $message"
        puts "grt_release: round $round: the whole design is routed again"
        log_cmd global_route -congestion_report_file $report \
            {*}$::env(GLOBAL_ROUTE_ARGS) {*}$usrx_res_aware
    }
    log_cmd estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
