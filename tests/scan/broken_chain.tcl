# ----------------------------------------------------------------------------
# broken_chain.tcl
# Netlist copy with one scan fault
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set fault    $::env(BROKEN_FAULT)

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
read_verilog $::env(BROKEN_NETLIST)
link_design usrx
set block [ord::get_db_block]

# ============================================================================
# Adjacent flops
# ============================================================================
# The first scan flop whose SI comes straight from the QN of another one.
set flop     ""
set previous ""
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set previous [$iterm getInst]
        }
    }
    if {$previous ne ""} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    utl::error TST 1 "no scan flop is fed straight from another"
}

# ============================================================================
# Fault
# ============================================================================
switch $fault {
    swap {
        # The earlier flop then feeds itself and drops out of the chain.
        set flop_si     [$flop findITerm SI]
        set previous_si [$previous findITerm SI]
        set flop_net     [$flop_si getNet]
        set previous_net [$previous_si getNet]
        $flop_si disconnect
        $previous_si disconnect
        $flop_si connect $previous_net
        $previous_si connect $flop_net
        puts "broken chain: SI of [$flop getName] and [$previous getName] swapped"
    }
    clock {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
        set low [odb::dbNet_create $block scan_fault_low]
        [$tie findITerm L] connect $low
        set clock [$flop findITerm CLK]
        $clock disconnect
        $clock connect $low
        puts "broken chain: CLK of [$flop getName] tied low"
    }
    default {
        utl::error TST 2 "unknown fault $fault"
    }
}

write_verilog $::env(BROKEN_OUTPUT)
