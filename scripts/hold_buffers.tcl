# ----------------------------------------------------------------------------
# hold_buffers.tcl
# Hold buffer chains and the skew they cover
# ----------------------------------------------------------------------------

# One corner a session, the fast one, where hold is signed off.
set database $::env(HOLD_ODB)
set spef     $::env(HOLD_SPEF)
foreach path [list $database $spef constraints/usrx_func.sdc] {
    if {![file exists $path]} { utl::error FLW 994 "missing $path" }
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/usrx_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $spef
set block [ord::get_db_block]

proc plain {name} { return [string map {\\ {}} $name] }
proc is_hold {inst} { return [string match hold* [lindex [split [$inst getName] /] end]] }
proc is_repeater {inst} { return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] }
proc is_register {inst} { return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] }

proc clock_pin_of {inst} {
    if {[is_register $inst]} { return CLK }
    if {[string match fakeram* [[$inst getMaster] getName]]} { return clk }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# A clock pin is gated when the tree above it, through buffers and
# inverters, starts at a clock gate.
proc behind_gate {inst pin_name} {
    set net [[$inst findITerm $pin_name] getNet]
    while {[set driver [net_driver $net]] ne "" && [is_repeater $driver]} {
        set net [[$driver findITerm A] getNet]
    }
    return [expr {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]}]
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

proc spread {values} {
    if {![llength $values]} { return [format "%8s %8s %8s" missing missing missing] }
    return [format "%8.1f %8.1f %8.1f" [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# ============================================================================
# Clock arrival by kind of clock pin
# ============================================================================
# Read before any path search, and kept by register for the launch side.
set arrivals {gated {} ungated {} gates {} srams {}}
set clock_arrival {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    set inst [sta::sta_to_db_inst $cell]
    set pin [get_pins [$inst getName]/CLK]
    dict set clock_arrival [$inst getName] [get_property $pin arrival_min_rise]
    set time [get_property $pin arrival_max_rise]
    dict lappend arrivals [expr {[behind_gate $inst CLK] ? "gated" : "ungated"}] $time
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    dict lappend arrivals gates [get_property [get_pins [[sta::sta_to_db_inst $cell] getName]/CLK] arrival_max_rise]
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set inst [sta::sta_to_db_inst $cell]
    set pin [get_pins [$inst getName]/clk]
    dict set clock_arrival [$inst getName] [get_property $pin arrival_min_rise]
    dict lappend arrivals srams [get_property $pin arrival_max_rise]
}
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ============================================================================
# Chains
# ============================================================================
set chains {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set head $inst
    while {[set driver [net_driver [[$head findITerm A] getNet]]] ne "" && [is_hold $driver]} {
        set head $driver
    }
    dict lappend chains $head $inst
}
set buffer_count [llength [concat {*}[dict values $chains]]]

# ============================================================================
# Worst path through each chain
# ============================================================================
# Repair sizes a chain for the worst hold path through it, so that path is
# the one counted. The other endpoints behind the chain are only counted.
proc endpoint_class {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return [list output_port ""] }
    set inst [$iterm getInst]
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        return [list sram_pin [behind_gate $inst clk]]
    }
    if {![is_register $inst]} { return [list functional ""] }
    set class [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan_link" : "functional"}]
    return [list $class [behind_gate $inst CLK]]
}

set classes {scan_link sram_pin functional output_port unconstrained}
foreach class $classes {
    dict set buffers $class 0
    dict set chain_count $class 0
}
set mixed 0
set paths {}
set chain_lines {}

dict for {head members} $chains {
    set ends [find_timing_paths -path_delay min -through [get_pins [$head getName]/A] \
        -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
        dict incr buffers unconstrained [llength $members]
        dict incr chain_count unconstrained
        lappend chain_lines [format "%-12s %-34s %4d %5d" unconstrained [plain [$head getName]] [llength $members] 0]
        continue
    }

    set worst ""
    set chain_classes {}
    foreach end $ends {
        lappend chain_classes [lindex [endpoint_class [get_property $end endpoint]] 0]
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {[llength [lsort -unique $chain_classes]] > 1} { incr mixed }

    set endpoint [get_property $worst endpoint]
    lassign [endpoint_class $endpoint] class capture_gated
    set slack [sta::time_sta_ui [$worst slack]]
    dict incr buffers $class [llength $members]
    dict incr chain_count $class

    set start_iterm [sta::sta_to_db_pin [get_property $worst startpoint]]
    set launch [expr {$start_iterm in {NULL ""} ? "(input port)" : "(unclocked cell)"}]
    set launch_gated ""
    set skew "-"
    if {$start_iterm ne "NULL" && $start_iterm ne "" && [clock_pin_of [$start_iterm getInst]] ne ""} {
        set launch_inst [$start_iterm getInst]
        set launch [plain [$launch_inst getName]]
        set launch_gated [behind_gate $launch_inst [clock_pin_of $launch_inst]]
        if {$capture_gated ne ""} {
            set skew [format %.1f [expr {[sta::time_sta_ui [$worst target_clk_delay]]
                - [dict get $clock_arrival [$launch_inst getName]]}]]
        }
    }
    set endpoint_name [plain [get_full_name $endpoint]]
    dict set paths $endpoint_name [list $class $slack $skew $launch_gated $capture_gated]
    set gating [string map {1 gated 0 ungated} [expr {$launch_gated eq "" ? "-" : $launch_gated}]/[expr {$capture_gated eq "" ? "-" : $capture_gated}]]
    lappend chain_lines [format "%-12s %-34s %4d %5d %-58s %-58s %7.1f %7s  %s" $class [plain [$head getName]] \
        [llength $members] [llength $ends] $endpoint_name $launch $slack $skew $gating]
}

# Chains in series, parted by a repair buffer or an inverter, share their
# worst path, so each path is counted once.
foreach class $classes {
    foreach table {path_count capture_only launch_only both_gated no_launch_clock} {
        dict set $table $class 0
    }
    dict set skews $class {}
    dict set slacks $class {}
}
dict for {endpoint path} $paths {
    lassign $path class slack skew launch_gated capture_gated
    dict incr path_count $class
    dict lappend slacks $class $slack
    if {$skew ne "-"} { dict lappend skews $class $skew }
    if {$launch_gated eq ""} {
        dict incr no_launch_clock $class
    } elseif {$capture_gated ne ""} {
        if {$capture_gated && !$launch_gated} { dict incr capture_only $class }
        if {!$capture_gated && $launch_gated} { dict incr launch_only $class }
        if {$capture_gated && $launch_gated} { dict incr both_gated $class }
    }
}

# ============================================================================
# Report
# ============================================================================
set lines {}
lappend lines [format "%-26s %s" database $database]
lappend lines [format "%-26s %s" parasitics $spef]
lappend lines [format "%-26s %d (instances whose last name component starts with hold)" "hold buffers" $buffer_count]
lappend lines [format "%-26s %d" chains [dict size $chains]]
lappend lines [format "%-26s %d" "chains of mixed class" $mixed]
lappend lines [format "%-26s %.1f ps" "worst hold slack" $worst_hold]

lappend lines "" "Chains by class of the worst hold path through them, at FF. Paths are the distinct worst paths. Skew is"
lappend lines "the capture clock arrival (late) minus the launch clock arrival (early) at the two ends of that path, in ps."
lappend lines [format "%-14s %7s %6s %6s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" \
    class buffers chains paths "skew min" mean max "slk min" mean max "cap only" "lch only" "both" "no clk"]
foreach class $classes {
    lappend lines [format "%-14s %7d %6d %6d %s %s %8d %8d %8d %8d" $class [dict get $buffers $class] \
        [dict get $chain_count $class] [dict get $path_count $class] \
        [spread [dict get $skews $class]] [spread [dict get $slacks $class]] \
        [dict get $capture_only $class] [dict get $launch_only $class] [dict get $both_gated $class] \
        [dict get $no_launch_clock $class]]
}
lappend lines "cap only: capture register or SRAM behind a clock gate and launch not, lch only: the other way round,"
lappend lines "both: both behind gates, no clk: launched from an input port or an unclocked cell. Skew holds no uncertainty and no CRPR credit."

lappend lines "" "Mean clock arrival at FF (late, rise), in ps"
lappend lines [format "%-26s %6s %8s %8s %8s" pins count min mean max]
foreach {kind label} {gated "gated register CLK" ungated "ungated register CLK" gates "clock gate CLK" srams "SRAM clk"} {
    lappend lines [format "%-26s %6d %s" $label [llength [dict get $arrivals $kind]] [spread [dict get $arrivals $kind]]]
}

lappend lines "" "Worst hold path through each chain, with the number of endpoints behind the chain"
lappend lines [format "%-12s %-34s %4s %5s %-58s %-58s %7s %7s  %s" class "chain head" bufs ends endpoint \
    "launch register or SRAM" slack skew "launch/capture"]
lappend lines {*}$chain_lines

set text [join $lines \n]
puts $text
if {[info exists ::env(HOLD_REPORT)]} {
    set channel [open $::env(HOLD_REPORT) w]
    puts $channel $text
    close $channel
}
