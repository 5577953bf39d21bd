# ----------------------------------------------------------------------------
# scan_trace.tcl
# Scan chain lengths and polarities from the netlist
# ----------------------------------------------------------------------------

set netlist  $::env(SCAN_NETLIST)
set build    $::env(SCAN_BUILD)
set platform $::env(PLATFORM_DIR)
set report   [expr {[info exists ::env(SCAN_REPORT)] ? $::env(SCAN_REPORT) : ""}]
set chains   8

# ============================================================================
# Netlist
# ============================================================================
# Only the LEF views are read, since the trace needs pin directions and
# master names and nothing from the timing libraries.
suppress_message ORD 2011
foreach lef {
    asap7_tech_1x_201209.lef
    asap7sc7p5t_28_L_1x_220121a.lef
    asap7sc7p5t_28_R_1x_220121a.lef
    asap7sc7p5t_28_SL_1x_220121a.lef
    fakeram_256x128.lef
    fakeram7_256x32.lef
} {
    read_lef $platform/lef/$lef
}
read_verilog $netlist
link_design usrx
set block [ord::get_db_block]

# ============================================================================
# Chain stages
# ============================================================================
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the number of inversions on the way, modulo 2.
# Any other load is functional and ends the search on its branch.
proc scan_loads {net parity} {
    if {$net eq "NULL"} { return {} }
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads [list flop $inst $parity]
            }
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend loads {*}[scan_loads [output_net $inst] $parity]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend loads {*}[scan_loads [output_net $inst] [expr {!$parity}]]
        }
    }
    return $loads
}

proc load_name {load} {
    lassign $load kind object
    return [expr {$kind eq "port" ? $object : [$object getName]}]
}

# ============================================================================
# Chains
# ============================================================================
set problems {}
set owner    [dict create]
set lengths  {}
set inverts  {}
set ends     {}

for {set chain 0} {$chain < $chains} {incr chain} {
    set in_port  "scan_in\[$chain\]"
    set out_port "scan_out\[$chain\]"
    set bterm [$block findBTerm $in_port]
    if {$bterm eq "NULL"} {
        lappend problems "chain $chain: no port $in_port"
        lappend lengths 0
        lappend inverts 0
        lappend ends {}
        continue
    }

    set net    [$bterm getNet]
    set parity 0
    set path   {}
    set last   $in_port
    set whole  0
    while 1 {
        set loads [scan_loads $net $parity]
        if {[llength $loads] == 0} {
            lappend problems "chain $chain: cut after $last, which reaches no scan input or port"
            break
        }
        if {[llength $loads] > 1} {
            lappend problems "chain $chain: forks after $last into [join [lmap load $loads {load_name $load}] {, }]"
            break
        }
        lassign [lindex $loads 0] kind object parity
        if {$kind eq "port"} {
            if {$object eq $out_port} {
                set whole 1
            } else {
                lappend problems "chain $chain: ends at port $object instead of $out_port"
            }
            break
        }
        set name [$object getName]
        if {[dict exists $owner $name]} {
            lappend problems "chain $chain: reaches $name a second time, which chain [dict get $owner $name] holds"
            break
        }
        # A negative-edge flop passes its bit on in the same clock as the
        # flop before it, so the length would no longer count clocks.
        if {![string match SDFH* [[$object getMaster] getName]]} {
            lappend problems "chain $chain: $name is a [[$object getMaster] getName], not a positive-edge scan flop"
        }
        dict set owner $name $chain
        lappend path $name
        set last   $name
        set parity [expr {!$parity}]
        set net    [[$object findITerm QN] getNet]
    }
    lappend lengths [llength $path]
    if {$whole} {
        lappend inverts $parity
        lappend ends [list [lindex $path 0] [lindex $path end]]
    } else {
        lappend inverts 0
        lappend ends {}
    }
}

# ============================================================================
# Coverage
# ============================================================================
set flop_count 0
set missing {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr flop_count
    if {![dict exists $owner [$inst getName]]} { lappend missing [$inst getName] }
}
if {[llength $missing]} {
    lappend problems "[llength $missing] of $flop_count scan flops are in no chain, first [lindex $missing 0]"
}

# ============================================================================
# Stitch report
# ============================================================================
# Names are compared without escapes, which the report and the netlist
# reader place differently.
if {$report ne ""} {
    set channel [open $report]
    set listed 0
    while {[gets $channel line] >= 0} {
        if {![regexp {^chain (\d+)\s+length\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)} $line -> chain length first last]} continue
        incr listed
        if {$chain >= $chains} {
            lappend problems "stitch report lists chain $chain"
            continue
        }
        if {$length != [lindex $lengths $chain]} {
            lappend problems "chain $chain: stitch report gives length $length, netlist [lindex $lengths $chain]"
        }
        set traced [lmap name [lindex $ends $chain] {string map {\\ {}} $name}]
        if {[llength $traced] && $traced ne [list [string map {\\ {}} $first] [string map {\\ {}} $last]]} {
            lappend problems "chain $chain: stitch report gives ends $first and $last, netlist [join [lindex $ends $chain] { and }]"
        }
    }
    close $channel
    if {$listed != $chains} {
        lappend problems "stitch report lists $listed chains, expected $chains"
    }
}

# ============================================================================
# Physical-only cells
# ============================================================================
# Taps, fillers and decaps have no Liberty view, so each master without a
# signal pin gets an empty module for the simulation.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
}
set stubs [open $build/physical.v w]
foreach name [lsort -unique $physical] {
    puts $stubs "module $name ();\nendmodule\n"
}
close $stubs

# ============================================================================
# Results
# ============================================================================
# Functions rather than array parameters, so that Icarus can run the
# testbench too
set header [open $build/chains.svh w]
puts $header "localparam int CHAINS  = $chains;"
puts $header "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];\n"
foreach {function values} [list chain_length $lengths chain_invert $inverts] {
    puts $header "function automatic int ${function}(input int chain);"
    puts $header "  case (chain)"
    for {set chain 0} {$chain < $chains} {incr chain} {
        puts $header [format "    %d: return %d;" $chain [lindex $values $chain]]
    }
    puts $header "    default: return 0;"
    puts $header "  endcase"
    puts $header "endfunction\n"
}
close $header

puts "scan trace: $flop_count scan flops, [expr {$flop_count - [llength $missing]}] in chains"
foreach problem $problems {
    puts "scan trace: $problem"
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set verdict [expr {[llength [lindex $ends $chain]] ? "traced" : "FAIL"}]
    foreach problem $problems {
        if {[string match "chain $chain:*" $problem]} { set verdict FAIL }
    }
    puts [format "chain %d  length %4d  %-13s  %s" $chain [lindex $lengths $chain] \
        [expr {[lindex $inverts $chain] ? "inverting" : "non-inverting"}] $verdict]
}
if {[llength $problems]} {
    puts FAIL
    exit 1
}
