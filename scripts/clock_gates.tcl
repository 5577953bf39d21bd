# ----------------------------------------------------------------------------
# clock_gates.tcl
# Registers behind each clock gate and enable duty
# ----------------------------------------------------------------------------

set database      $::env(GATES_ODB)
set activity_file $::env(GATES_ACTIVITY)
foreach path [list $database $activity_file] {
    if {![file exists $path]} { utl::error FLW 991 "missing $path" }
}
read_db $database
set block [ord::get_db_block]
set clock_hz 1.125e9

# ============================================================================
# Workload activity
# ============================================================================
# The file is keyed by pin, with the hierarchy joined by dots, and ends in
# the loop that applies it, which is not read.
set channel [open $activity_file]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[string match "foreach *" $line]} break
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key rate probability]
        || ![string is double -strict $rate] || ![string is double -strict $probability]} {
        utl::error FLW 992 "$activity_file line $number: unparsed"
    }
    set activity([string map {\\ {}} $key]) [list $rate $probability]
}
close $channel
if {![array size activity]} { utl::error FLW 993 "$activity_file holds no activity" }

proc plain {name} { return [string map {\\ {}} $name] }
proc activity_key {inst pin} { return "[string map {/ .} [plain [$inst getName]]].$pin" }

proc unit_of {inst} {
    set parts [split [plain [$inst getName]] /]
    set depth [expr {min([llength $parts] - 1, 2)}]
    if {$depth == 0} { return "(top)" }
    return [join [lrange $parts 0 [expr {$depth - 1}]] /]
}

proc register_stem {inst} {
    set parts [split [plain [$inst getName]] /]
    set depth [expr {min([llength $parts] - 1, 2)}]
    set name [join [lrange $parts $depth end] /]
    return [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $name {}] {[*]}]
}

# ============================================================================
# Clock tree below each gate
# ============================================================================
proc is_register {inst} { return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] }
proc is_repeater {inst} { return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] }

set nested_gates 0
proc registers_below {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $inst
        } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend registers {*}[registers_below [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            incr ::nested_gates
        }
    }
    return $registers
}

set registers {}
set gated {}
set groups {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} { lappend registers $inst }
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set stem [regsub {_copy[0-9]+$} [plain [$inst getName]] {}]
    dict lappend groups $stem $inst
    foreach register [registers_below [[$inst findITerm GCLK] getNet]] {
        dict set gated $register $stem
    }
}

# ============================================================================
# Gate groups
# ============================================================================
set flops_of {}
set units_of {}
dict for {register stem} $gated {
    dict incr flops_of $stem
    dict lappend units_of $stem [unit_of $register]
}

set rows {}
dict for {stem gates} $groups {
    set first [lindex $gates 0]
    foreach gate $gates {
        if {[plain [$gate getName]] eq $stem} { set first $gate }
    }
    set enable [[$first findITerm ENA] getNet]
    set enable_name [expr {$enable eq "NULL" ? "(none)" : [plain [$enable getName]]}]
    set key [activity_key $first ENA]
    if {[info exists activity($key)]} {
        lassign $activity($key) rate duty
        set duty [format %.4f $duty]
        set rate [format %.3g $rate]
    } else {
        set duty "missing"
        set rate "missing"
    }

    # Repair can buffer the enable of some clones, so every clone is read.
    set duties {}
    foreach gate $gates {
        set clone_key [activity_key $gate ENA]
        if {[info exists activity($clone_key)]} { lappend duties [lindex $activity($clone_key) 1] }
    }
    set spread missing
    if {[llength $duties] == [llength $gates]} {
        set spread [format %.4f [expr {[tcl::mathfunc::max {*}$duties] - [tcl::mathfunc::min {*}$duties]}]]
    }
    set flops [expr {[dict exists $flops_of $stem] ? [dict get $flops_of $stem] : 0}]
    set counts {}
    if {[dict exists $units_of $stem]} {
        foreach unit [dict get $units_of $stem] { dict incr counts $unit }
    }
    set units [lmap {unit count} $counts { string cat $unit : $count }]
    lappend rows [list $stem [llength $gates] $flops $duty $rate $enable_name $key [join $units ,] $spread]
}
set rows [lsort -integer -decreasing -index 2 $rows]

# ============================================================================
# Ungated registers
# ============================================================================
proc clock_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            set ports [lmap bterm [$net getBTerms] { $bterm getName }]
            return [expr {[llength $ports] ? "port $ports" : "undriven"}]
        }
        if {![is_repeater $driver]} { return [[$driver getMaster] getName] }
        set net [[$driver findITerm A] getNet]
    }
}

set ungated {}
set ungated_count {}
set roots {}
foreach register $registers {
    if {[dict exists $gated $register]} continue
    dict incr roots [clock_root [[$register findITerm CLK] getNet]]
    foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal]} { set output [[$iterm getMTerm] getName] }
    }
    set key [list [unit_of $register] [register_stem $register]]
    dict incr ungated_count $key
    set activity_key [activity_key $register $output]
    if {[info exists activity($activity_key)]} {
        set share [expr {[lindex $activity($activity_key) 0] / $clock_hz}]
        dict lappend ungated $key $share
    }
}

set ungated_rows {}
dict for {key count} $ungated_count {
    if {[dict exists $ungated $key]} {
        set shares [dict get $ungated $key]
        set mean [format %.4f [expr {[tcl::mathop::+ {*}$shares] / [llength $shares]}]]
        set high [format %.4f [tcl::mathfunc::max {*}$shares]]
        set found [llength $shares]
    } else {
        lassign {missing missing 0} mean high found
    }
    lappend ungated_rows [list {*}$key $count $found $mean $high]
}
set ungated_rows [lsort -integer -decreasing -index 2 $ungated_rows]

# ============================================================================
# Report
# ============================================================================
set total [llength $registers]
set behind [dict size $gated]
set lines {}
lappend lines [format "%-28s %s" database $database]
lappend lines [format "%-28s %d" "registers" $total]
lappend lines [format "%-28s %d (%.1f %%)" "behind a clock gate" $behind [expr {100.0 * $behind / $total}]]
lappend lines [format "%-28s %d" "not behind a gate" [expr {$total - $behind}]]
dict for {root count} $roots {
    lappend lines [format "%-28s %d" "  clocked from $root" $count]
}
lappend lines [format "%-28s %d in %d groups" "clock gates" [llength [concat {*}[dict values $groups]]] [dict size $groups]]
lappend lines [format "%-28s %d" "gates below other gates" $nested_gates]
set absent [llength [lsearch -all -exact -index 3 $rows missing]]
lappend lines [format "%-28s %d" "groups without ENA activity" $absent]
set pulses 0.0
foreach row $rows {
    if {[string is double -strict [lindex $row 3]]} { set pulses [expr {$pulses + [lindex $row 2] * [lindex $row 3]}] }
}
lappend lines [format "%-28s %.4f" "duty weighted by flops" [expr {$pulses / $behind}]]
lappend lines [format "%-28s %.4f" "clock pulses reaching flops" [expr {($pulses + $total - $behind) / $total}]]

lappend lines "" "Gate groups (clones together), duty is the static probability at ENA"
lappend lines "of the original gate, spread is the largest difference between its clones, missing is a key not in the activity file"
lappend lines [format "%-58s %6s %6s %8s %8s %9s  %-40s %s" group gates flops duty spread toggles/s "enable net" "activity key looked up"]
foreach row $rows {
    lassign $row stem gates flops duty rate net key units spread
    lappend lines [format "%-58s %6d %6d %8s %8s %9s  %-40s %s" $stem $gates $flops $duty $spread $rate $net $key]
}

lappend lines "" "Units of the registers behind each group"
foreach row $rows {
    lappend lines [format "%-58s %s" [lindex $row 0] [lindex $row 7]]
}

# Groups that share a generate stem, indices stripped
set stems {}
foreach row $rows {
    lassign $row stem gates flops duty
    set key [regsub -all {\[[0-9]+\]} $stem {[*]}]
    dict lappend stems $key [list $gates $flops $duty]
}
lappend lines "" "Gate groups by generate stem"
lappend lines [format "%-58s %6s %6s %6s %8s %8s %8s" stem groups gates flops "duty min" mean max]
dict for {key members} $stems {
    set gates [tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]]
    set flops [tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]]
    set duties {}
    foreach member $members {
        if {[string is double -strict [lindex $member 2]]} { lappend duties [lindex $member 2] }
    }
    if {[llength $duties]} {
        set low  [format %.4f [tcl::mathfunc::min {*}$duties]]
        set mean [format %.4f [expr {[tcl::mathop::+ {*}$duties] / [llength $duties]}]]
        set high [format %.4f [tcl::mathfunc::max {*}$duties]]
    } else {
        lassign {missing missing missing} low mean high
    }
    lappend lines [format "%-58s %6d %6d %6d %8s %8s %8s" $key [llength $members] $gates $flops $low $mean $high]
}

# An ungated register changes its output on exactly the cycles in which D
# differs from Q, so its output toggle rate over the clock gives that share.
lappend lines "" "Ungated registers by unit and stem, share of cycles with D different from Q (output toggles / 1.125 GHz)"
lappend lines [format "%-24s %-56s %6s %6s %8s %8s" unit stem flops found mean max]
foreach row $ungated_rows {
    lassign $row unit stem count found mean high
    lappend lines [format "%-24s %-56s %6d %6d %8s %8s" $unit $stem $count $found $mean $high]
}

set text [join $lines \n]
puts $text
if {[info exists ::env(GATES_REPORT)]} {
    set channel [open $::env(GATES_REPORT) w]
    puts $channel $text
    close $channel
}
