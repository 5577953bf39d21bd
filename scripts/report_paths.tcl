# ----------------------------------------------------------------------------
# report_paths.tcl
# Slack, worst paths by class, Vt share
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set database [expr {[info exists ::env(PATHS_ODB)] ? $::env(PATHS_ODB) : "3_6_place_repaired.odb"}]
set sdc      [expr {[info exists ::env(PATHS_SDC)] ? $::env(PATHS_SDC) : "3_place.sdc"}]
load_design $database $sdc

# The clock is ideal before the tree is built and propagated after it.
if {[llength [get_cells -quiet clkbuf_*]]} {
    set_propagated_clock [all_clocks]
}
# With PATHS_SPEF set (the final SPEF, say), the extracted parasitics are
# read for both corners in place of the placement estimate.
if {[info exists ::env(PATHS_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(PATHS_SPEF)
    }
} else {
    estimate_parasitics -placement
}

set lines {}
lappend lines [format "database       %s" $database]
lappend lines [format "setup slack    %8.1f ps  slow" [worst_slack -max -corner slow]]
lappend lines [format "hold slack     %8.1f ps  fast" [worst_slack -min -corner fast]]

# ============================================================================
# Failing endpoints by class
# ============================================================================
set ends [find_timing_paths -path_delay max -corner slow -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]

proc is_port {pin} {
    return [get_property $pin is_port]
}

proc is_sram {pin} {
    if {[is_port $pin]} { return 0 }
    return [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
}

set accumulate_patterns {u_store/*/working_word* u_store/*/held_field* u_store/*/accumulated*}
proc path_class {start end} {
    global accumulate_patterns
    set end_name [get_full_name $end]
    foreach pattern $accumulate_patterns {
        if {[string match $pattern $end_name]} { return accumulate }
    }
    if {[is_sram $start]} { return "SRAM read" }
    if {[is_sram $end]} { return "SRAM input" }
    if {[is_port $start] || [is_port $end]} { return port }
    return other
}

set classes {accumulate "SRAM read" "SRAM input" port other}
set paths [dict create]
foreach class $classes { dict set paths $class {} }
set tns 0.0
foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set tns   [expr {$tns + $slack}]
    dict lappend paths [path_class $start $end] [list $slack [get_full_name $start] [get_full_name $end]]
}
lappend lines [format "setup TNS      %8.3f ns  slow" [expr {$tns / 1000.0}]]
lappend lines [format "failing        %8d endpoints" [llength $ends]]

foreach class $classes {
    set list [lsort -real -index 0 [dict get $paths $class]]
    if {![llength $list]} {
        lappend lines [format "%-14s %8s failing" $class none]
        continue
    }
    lappend lines [format "%-14s %8d endpoints, worst %8.1f ps" $class [llength $list] [lindex $list 0 0]]
    foreach item [lrange $list 0 2] {
        lappend lines [format "    %8.1f  %s -> %s" {*}$item]
    }
}

# Worst of each class that meets timing too, so that a class with no failing
# endpoint still shows its margin.
set accumulate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    foreach pattern $accumulate_patterns {
        if {[string match $pattern [$inst getName]]} { lappend accumulate_pins [get_pins [$inst getName]/D]; break }
    }
}
set sram_pins   [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
set sram_clocks [get_pins -quiet $sram_pins -filter "direction == input && name == clk"]
set sram_inputs [get_pins -quiet $sram_pins -filter "direction == input && name != clk"]

# Path ends die with the next search, so each search is read out at once.
proc worst_path {args} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay max -corner slow {*}$args] {
        set slack [get_property $path_end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]]
        }
    }
    return $worst
}

set margins [list \
    accumulate   [list -to $accumulate_pins] \
    "SRAM read"  [list -from $sram_clocks] \
    "SRAM input" [list -to $sram_inputs] \
    port         [list -from [all_inputs -no_clocks]] \
    port         [list -to [all_outputs]]]
set worst_by_class [dict create]
foreach {class option} $margins {
    if {[llength [dict get $paths $class]] || ![llength [lindex $option 1]]} continue
    set worst [worst_path {*}$option]
    if {![llength $worst]} continue
    if {![dict exists $worst_by_class $class] || [lindex $worst 0] < [lindex [dict get $worst_by_class $class] 0]} {
        dict set worst_by_class $class $worst
    }
}
dict for {class worst} $worst_by_class {
    lappend lines [format "%-14s   margin, worst %8.1f ps" $class [lindex $worst 0]]
    lappend lines [format "    %8.1f  %s -> %s" {*}$worst]
}

# ============================================================================
# Cells, Vt and utilization
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend lines [format "cells          %8d  SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
lappend lines [format "utilization    %8.1f %%  cells, taps and macros over the core" [expr {100.0 * $area / $core_area}]]

set text [join $lines \n]
puts $text
if {[info exists ::env(PATHS_REPORT)]} {
    set channel [open $::env(PATHS_REPORT) w]
    puts $channel $text
    close $channel
}
