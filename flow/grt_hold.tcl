# ----------------------------------------------------------------------------
# grt_hold.tcl
# Nets across an SRAM kept out of global-route repair
# ----------------------------------------------------------------------------
# Repair at this stage reroutes every net it changes inside that net's own
# bounding box. Where the box crosses an SRAM within the macro row, only M6
# can carry the net, and when M6 is full there the router stops the run
# (GRT-0183, heap underflow during 3D maze routing). Such nets are held from
# the stage's repair, and grt_release.tcl repairs those whose routes miss
# the slew bar afterwards.

set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

set ::usrx_held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} {
        continue
    }
    set x_low  1e12
    set x_high -1e12
    set y_low  1e12
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x_low  [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low  [expr {min($y_low, $y)}]
    }
    foreach box $macro_boxes {
        if {$x_low < [$box xMin] && $x_high > [$box xMax] && $y_low > [$box yMin]} {
            $net setDoNotTouch 1
            lappend ::usrx_held_nets $net
            break
        }
    }
}
puts "grt_hold: [llength $::usrx_held_nets] nets across an SRAM held from repair"
