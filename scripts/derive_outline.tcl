# ----------------------------------------------------------------------------
# derive_outline.tcl
# Frozen outline derived from a synthesized netlist
# ----------------------------------------------------------------------------

read_db $::env(FLOW_RESULTS)/1_synth.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Cell and macro area
# ============================================================================
# Every plain flop becomes its scan twin right after the floorplan, so it is
# counted at the size of the twin.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $name -> edge suffix]} {
        set master [$db findMaster SDF$edge$suffix]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ============================================================================
# Outline
# ============================================================================
# The die is 3:2 with the long side east-west. The core sits inside it at a
# fixed margin, so W + 2m = 1.5 (H + 2m) and W x H = area / utilization.
set utilization [expr {$::env(USRX_UTILIZATION) / 100.0}]
set margin      $::env(USRX_DIE_MARGIN)
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {(-$margin + sqrt($margin * $margin + 6.0 * $core_area)) / 3.0}]
# Eight rows (2.16 um) are also 45 M4 tracks, so the macros that sit flush
# with the north core edge keep their M4 pins on track.
set core_height [expr {round($core_height / (8 * $row_height)) * 8 * $row_height}]
set core_width  [expr {1.5 * ($core_height + 2 * $margin) - 2 * $margin}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "cells %.1f um2, macros %.1f um2, at %s%% a core of %.1f um2" \
    $cell_area $macro_area $::env(USRX_UTILIZATION) $core_area]
puts [format "export DIE_AREA           = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "export CORE_AREA          = %.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "die area %.1f um2, utilization of the core %.1f%%" \
    [expr {$die_width * $die_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
