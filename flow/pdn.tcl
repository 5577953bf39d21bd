# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid, M1 to M7, M7 straps as pins
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# M7 strap places
# ============================================================================
# The M7 straps stand in the free gaps between the reserved M7 strips that
# the floorplan left, m7_pairs VDD and VSS pairs spread evenly over each gap.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strips {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend strips [list [$box xMin] [$box xMax]]
    }
}
set strips [lsort -integer -index 0 $strips]
if {[llength $strips] < 2} {
    utl::error FLW 931 "the floorplan left [llength $strips] M7 strips, expected several"
}

# 0.544 um is the widest M7 line that the rules allow.
set m7_width   0.544
set m7_pairs   3
lassign [lindex $strips 0] strip_left strip_right
set m7_pitch   [expr {double([lindex $strips 1 0] - $strip_left) / $dbu}]
set gap        [expr {$m7_pitch - double($strip_right - $strip_left) / $dbu}]
set m7_step    [expr {$gap / (2 * $m7_pairs)}]
set m7_spacing [expr {round(($m7_step - $m7_width) * 1000) / 1000.0}]
# pdngen takes the offset to the centre of the first strap, from the core's
# west edge. Straps that would touch a strip are dropped without a warning.
set core_left  [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m7_tracks  [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_offsets {}
for {set pair 0} {$pair < $m7_pairs} {incr pair} {
    set center [expr {$strip_right + (2 * $pair + 0.5) * $m7_step * $dbu}]
    set track  [lindex $m7_tracks 0]
    foreach candidate $m7_tracks {
        if {abs($candidate - $center) < abs($track - $center)} { set track $candidate }
    }
    lappend m7_offsets [expr {round(fmod(double($track) / $dbu - $core_left, $m7_pitch) * 1000) / 1000.0}]
}
set m7_pitch [expr {round($m7_pitch * 1000) / 1000.0}]

# ============================================================================
# Core grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
foreach offset $m7_offsets {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
        -offset $offset -starts_with POWER
}

# The default V1 arrays fill the whole rail, 4.1 million cuts that every
# detailed-route worker loads; a cut every 0.54 um carries the rail current.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays put cuts 34 nm apart where the rules ask for 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ============================================================================
# SRAM macros
# ============================================================================
# The SRAM supply pins run on M4. The core's M5 pitch would leave the
# timing SRAM one strap a rail, so each macro gets M5 straps of its own.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.72 -pitch 1.68 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
