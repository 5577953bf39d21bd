# ----------------------------------------------------------------------------
# cts_repair.tcl
# SRAM clocks on the register tree, then repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

source flow/netlist.tcl

# Clock inverters count as repeaters on the tree, unlike on the scan paths.
set ::clock_repeaters {^(BUF|INV|HB|CKINV)}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [lrange [$iterm getAvgXY] 1 2] }
    }
    return [pin_location [lindex [$net getBTerms] 0]]
}

# ============================================================================
# SRAM clock pins
# ============================================================================
# Each SRAM clock pin gets a buffer of its own, driven from the tree above
# the register leaf buffer nearest to it, so that the SRAM is clocked with
# its read capture and write registers and no leaf carries the extra load.
foreach entry $::sram_clock_pins {
    lassign $entry inst_name net_name
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y

    set best ""
    set best_distance 0
    foreach leaf [register_leaves [$block findNet $net_name] $::clock_repeaters] {
        lassign [driver_location $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 961 "no register leaf of $net_name for $inst_name"
    }

    set driver ""
    foreach leaf_iterm [$best getITerms] {
        if {[$leaf_iterm isOutputSignal]} { set driver [$leaf_iterm getInst] }
    }
    set microns [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]
    if {$driver eq "" || ![is_repeater $driver $::clock_repeaters]} {
        $iterm connect $best
        puts [format "SRAM clock %s on %s itself, %.1f um from its driver" $inst_name [$best getName] $microns]
        continue
    }

    # One level above the leaf buffer's input, since the SRAM clock pin lies
    # on the far side of the macro's halo and its wire comes on top.
    set leaf_input [[$driver findITerm A] getNet]
    foreach input_iterm [$leaf_input getITerms] {
        if {[$input_iterm isOutputSignal] && [is_repeater [$input_iterm getInst] $::clock_repeaters]} {
            set leaf_input [[[$input_iterm getInst] findITerm A] getNet]
        }
    }
    set name [string map {/ _} $inst_name]
    set buffer [place_instance $block [$driver getMaster] "clkbuf_sram_$name" [list $pin_x $pin_y]]
    set sram_net [odb::dbNet_create $block "clknet_sram_$name"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_input
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    puts [format "SRAM clock %s on its own %s from %s, %.1f um from the leaf driver" $inst_name \
        [[$driver getMaster] getName] [$leaf_input getName] $microns]
}
# ============================================================================
# Registers on nets that also drive tree buffers
# ============================================================================
# The tree builder can leave a register on a net that also drives buffers
# of the tree, far from the net's driver, where its clock slew breaks the
# limit (two registers at 73.2 ps in run r04 and 70.7 ps in r07, against
# 60 ps). Each such register moves to the nearest net of its own ungated
# branch that drives registers and no tree buffer.
proc tree_net_loads {net} {
    set flops {}
    set repeaters 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $iterm }
        } elseif {([is_repeater $inst $::clock_repeaters] || [string match ICG* [[$inst getMaster] getName]])
                  && [llength [output_nets $inst]]} {
            # The tree builder's dummy loads (clkload*) drive nothing.
            incr repeaters
        }
    }
    return [list $flops $repeaters]
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set mixed {}
foreach net [$block getNets] {
    lassign [tree_net_loads $net] flops repeaters
    if {$repeaters == 0 || [llength $flops] == 0} continue
    lappend mixed {*}$flops
}
set moved 0
foreach iterm $mixed {
    set old_net [$iterm getNet]
    set root $old_net
    while {[set driver [net_driver_inst $root]] ne "" && [is_repeater $driver {^BUF}]} {
        set root [[$driver findITerm A] getNet]
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set best ""
    foreach net [register_leaves $root {^BUF}] {
        if {$net eq $old_net || [lindex [tree_net_loads $net] 1] > 0} continue
        foreach leaf_iterm [$net getITerms] {
            lassign [lrange [$leaf_iterm getAvgXY] 1 2] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        puts "Register [[$iterm getInst] getName] stays on [$old_net getName]: no register-only net below [$root getName]"
        continue
    }
    # Beyond reach of the nearest net's pins, the register gets a buffer of
    # its own beside that net's driver, of the same cell and on the same
    # input, so that it stays at the leaves' level of the tree.
    set microns [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]
    if {$microns <= $::env(USRX_CTS_REGISTER_REACH)} {
        $iterm connect $best
        set how "onto it"
    } else {
        set leaf_driver [net_driver_inst $best]
        set name [regsub -all {[^A-Za-z0-9_]+} [[$iterm getInst] getName] _]
        set buffer [place_instance $block [$leaf_driver getMaster] "clkbuf_tree_$name" [$leaf_driver getLocation]]
        set net [odb::dbNet_create $block "clknet_tree_$name"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        set how "through a buffer of its own beside [$leaf_driver getName]"
    }
    incr moved
    puts [format "Register %s moved from %s, nearest register net %s %.1f um away, %s" \
        [[$iterm getInst] getName] [$old_net getName] [$best getName] $microns $how]
}
puts "Registers moved off nets that drive tree buffers: $moved of [llength $mixed]"

global_connect

source flow/scan_reorder.tcl

# Clock gates delayed where their registers' slack asks for it (run r15).
# Off unless USRX_CTS_BALANCE is 1, since only the tree stage was tried.
if {$::env(USRX_CTS_BALANCE)} {
    source flow/cts_balance.tcl
}

# The tree before repair, for the clock report
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
if {[info exists ::env(USRX_TREE_ONLY)]} {
    utl::error FLW 962 "tree written to 4_1_tree.odb, repair left out (USRX_TREE_ONLY)"
}

# ============================================================================
# Repair on the built tree
# ============================================================================
# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(USRX_FLOW_SDC)
estimate_parasitics -placement

# The cloned clock gates share their enable nets, which need buffering.
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
