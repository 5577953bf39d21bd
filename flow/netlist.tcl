# ----------------------------------------------------------------------------
# netlist.tcl
# Netlist queries shared by the placement and clock hooks and the ECO
# ----------------------------------------------------------------------------

# ============================================================================
# Cell classes
# ============================================================================
proc is_repeater {inst {pattern {^(BUF|INV|HB)}}} {
    return [regexp $pattern [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# ============================================================================
# Connectivity
# ============================================================================
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Nets of the clock tree below root that drive scan flops, through
# repeaters of the given pattern only, so that gated branches are left out.
proc register_leaves {root pattern} {
    set leaves {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        set drives_flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst]} {
                set drives_flops 1
            } elseif {[is_repeater $inst $pattern]} {
                lappend frontier {*}[output_nets $inst]
            }
        }
        if {$drives_flops} { lappend leaves $net }
    }
    return $leaves
}

# Register and clock gate instances below a net, through tree buffers
proc clock_sinks {net pattern} {
    set flops {}
    set gates {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst]} {
                lappend flops $inst
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                lappend gates $inst
            } elseif {[is_repeater $inst $pattern]} {
                lappend frontier {*}[output_nets $inst]
            }
        }
    }
    return [list $flops $gates]
}

# ============================================================================
# Locations
# ============================================================================
proc bbox_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc place_instance {block master name location} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# ============================================================================
# Scan chain report
# ============================================================================
# The scan test parses these lines from the stitch report.
proc chain_line {chain flops} {
    return [format "chain %d  length %4d  first %s  last %s" \
        $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
