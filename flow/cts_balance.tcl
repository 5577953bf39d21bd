# ----------------------------------------------------------------------------
# cts_balance.tcl
# Clock gate delay from the slack at its registers
# ----------------------------------------------------------------------------

source flow/netlist.tcl

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set margin     $::env(HOLD_SLACK_MARGIN)
set step_cell  [lindex $::env(CTS_BUF_LIST) 0]
set tree_cells {^(BUF|INV|HB|CKINV)}

# ============================================================================
# Arrivals
# ============================================================================
# Both corners are loaded, so the late arrival is the slow corner's and
# the early one the fast corner's.
proc arrival {name {side max}} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 964 "clock pin $name not found in the timing graph"
    }
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        utl::error FLW 965 "no clock arrival at $name ($time)"
    }
    return $time
}

proc mean_arrival {insts} {
    set total 0.0
    foreach inst $insts {
        set total [expr {$total + [arrival [$inst getName]/CLK]}]
    }
    return [expr {$total / [llength $insts]}]
}

proc value_of {values key} {
    return [expr {[dict exists $values $key] ? [dict get $values $key] : 0}]
}

# The gate that clocks the instance of a pin, or empty when none does
proc pin_gate {pin owners} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    return [value_of $owners [[$iterm getInst] getName]]
}

# insert_buffer crashes without both names, and appends a number to each.
proc insert_step {gates cell index dbu} {
    set x 0
    set y 0
    set pins {}
    foreach gate $gates {
        lassign [$gate getLocation] gate_x gate_y
        incr x $gate_x
        incr y $gate_y
        lappend pins [sta::find_pin [$gate getName]/CLK]
    }
    set location [list [expr {$x / [llength $gates] / double($dbu)}] [expr {$y / [llength $gates] / double($dbu)}]]
    return [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name clkbuf_balance_$index -net_name clknet_balance_$index]
}

# ============================================================================
# Registers by gate
# ============================================================================
set ::clock_tree_built 1
read_sdc $::env(USRX_FLOW_SDC)
estimate_parasitics -placement

set clock_net ""
foreach source [get_property [lindex [all_clocks] 0] sources] {
    set clock_net [[$block findBTerm [get_full_name $source]] getNet]
}
lassign [clock_sinks $clock_net $tree_cells] ungated top_gates
if {![llength $ungated]} {
    utl::error FLW 963 "no ungated register below [$clock_net getName]"
}
set ungated_mean [mean_arrival $ungated]

# A gate owns its registers and its own enable check. Gates below other
# gates are found through their parents.
set sinks   [dict create]
set owners  [dict create]
set gated   {}
set pending $top_gates
while {[llength $pending]} {
    set gate [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lassign [clock_sinks [[$gate findITerm GCLK] getNet] $tree_cells] flops nested
    lappend pending {*}$nested
    if {![llength $flops]} continue
    dict set sinks $gate $flops
    dict set owners [$gate getName] $gate
    foreach flop $flops {
        dict set owners [$flop getName] $gate
    }
    lappend gated {*}$flops
}
set gated_mean_before [mean_arrival $gated]
puts [format "Ungated registers %d, mean arrival %.1f ps, gated registers %d behind %d gates, mean %.1f ps" \
    [llength $ungated] $ungated_mean [llength $gated] [dict size $sinks] $gated_mean_before]

set groups      [dict create]
set lead_before [dict create]
dict for {gate flops} $sinks {
    dict lappend groups [[$gate findITerm CLK] getNet] $gate
    dict set lead_before $gate [expr {$ungated_mean - [mean_arrival $flops]}]
}

# ============================================================================
# Delay step
# ============================================================================
# One buffer ahead of the largest group of gates on one driver net,
# inserted and taken out again, gives the step at each corner.
set probe {}
dict for {net gates} $groups {
    if {[llength $gates] > [llength $probe]} { set probe $gates }
}
set probe_pin [[lindex $probe 0] getName]/CLK
set late      [arrival $probe_pin max]
set early     [arrival $probe_pin min]
set buffer    [insert_step $probe $step_cell 0 $dbu]
set step_late  [expr {[arrival $probe_pin max] - $late}]
set step_early [expr {[arrival $probe_pin min] - $early}]
remove_buffers [list $buffer]
puts [format "Delay step %s: %.1f ps late, %.1f ps early" $step_cell $step_late $step_early]

# ============================================================================
# Delay by slack
# ============================================================================
# The target is not the mean of the ungated registers, since every path
# that needs hold buffers or misses setup joins two registers, and their
# clocks differ whatever the means are. A step delays the paths that the
# gate's registers launch and the paths that they or its enable capture.
# Paths within one group move with it and are left out.
#
# A gate takes one step a round when the hold and setup deficit that the
# step removes exceeds the hold deficit that it adds, and when no setup
# path that its registers launch comes within one step of zero. The hold
# gain is counted with the early step and the hold loss with the late
# one. Six rounds bound the delay of a gate at six steps.
set index 1
set added 0
set steps [dict create]
for {set round 1} {$round <= 6} {incr round} {
    set gain    [dict create]
    set loss    [dict create]
    set forbids [dict create]
    foreach {side window} [list min [expr {$margin + $step_late}] max $step_late] {
        set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 4 \
            -unique_paths_to_endpoint -slack_max $window]
        foreach path_end $ends {
            set launch  [pin_gate [[[$path_end path] start_path] pin] $owners]
            set capture [pin_gate [$path_end pin] $owners]
            if {$launch eq $capture} continue
            set slack [sta::time_sta_ui [$path_end slack]]
            if {$side eq "min"} {
                if {$launch ne "" && $slack < $margin} {
                    dict set gain $launch [expr {[value_of $gain $launch] + min($margin - $slack, $step_early)}]
                }
                if {$capture ne ""} {
                    set lost [expr {min($margin + $step_late - $slack, $step_late)}]
                    dict set loss $capture [expr {[value_of $loss $capture] + $lost}]
                }
            } else {
                if {$capture ne "" && $slack < 0} {
                    dict set gain $capture [expr {[value_of $gain $capture] + min(-$slack, $step_late)}]
                }
                if {$launch ne ""} {
                    dict set forbids $launch 1
                }
            }
        }
    }

    set movers [dict create]
    set moved  0
    set total  0.0
    dict for {gate value} $gain {
        set value [expr {$value - [value_of $loss $gate]}]
        if {$value <= 0 || [dict exists $forbids $gate]} continue
        dict lappend movers [[$gate findITerm CLK] getNet] $gate
        incr moved
        set total [expr {$total + $value}]
    }
    puts [format "Round %d: %4d gates with a gain, %3d held by setup, %4d delayed on %3d nets, deficit %.0f ps less" \
        $round [dict size $gain] [dict size $forbids] $moved [dict size $movers] $total]
    if {!$moved} break

    # Gates on one net that step together share the step's buffer
    dict for {net gates} $movers {
        insert_step $gates $step_cell $index $dbu
        incr index
        incr added
        foreach gate $gates {
            dict incr steps $gate
        }
    }

    # The estimate also drops the round's path enumeration. Without it the
    # stage grew to 12.2 GB, against 4.9 GB with it.
    estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Report
# ============================================================================
dict for {net gates} $groups {
    set before [lmap gate $gates {dict get $lead_before $gate}]
    set after  [lmap gate $gates {expr {$ungated_mean - [mean_arrival [dict get $sinks $gate]]}}]
    set count  [lmap gate $gates {value_of $steps $gate}]
    puts [format "  %-40s gates %2d  steps %-12s lead %6.1f to %6.1f ps, now %6.1f to %6.1f ps" \
        [$net getName] [llength $gates] [join $count ,] \
        [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
        [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
}
puts [format "Gate balance: %d of %d gates delayed, %d buffers added, gated mean %.1f ps before and %.1f ps after, ungated mean %.1f ps" \
    [dict size $steps] [dict size $sinks] $added $gated_mean_before [mean_arrival $gated] $ungated_mean]
