# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, pin, scan and layer targets of usrx
# ----------------------------------------------------------------------------

set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow/results/asap7/usrx/base"}]
set config  [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]

set placed_odb ""
if {[info exists ::env(CHECK_PLACED_ODB)]} {
    set placed_odb $::env(CHECK_PLACED_ODB)
} else {
    # The newest of the placed stages, so that a database left from an
    # earlier run is not taken for the current one.
    set newest 0
    foreach stage {6_final 5_route 4_cts 3_6_place_repaired 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp} {
        set file $results/$stage.odb
        if {[file exists $file] && [file mtime $file] > $newest} {
            set placed_odb $file
            set newest [file mtime $file]
        }
    }
}
set floorplan_odb $results/2_1_floorplan.odb

set failures 0
proc report {verdict item text} {
    if {$verdict eq "FAIL"} { incr ::failures }
    puts [format "%-4s %-22s %s" $verdict $item $text]
}

foreach {file what} [list $placed_odb "placed database" $floorplan_odb "floorplan database" $config "flow settings"] {
    if {$file eq "" || ![file exists $file]} {
        report FAIL inputs "no $what ($file)"
        exit 1
    }
}
puts "placed database: $placed_odb"

# ============================================================================
# Settings
# ============================================================================
set settings {}
set channel [open $config]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
close $channel
foreach key {DIE_AREA CORE_AREA USRX_UTILIZATION MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $key]} {
        report FAIL settings "$key is not set in $config"
        exit 1
    }
}

# ============================================================================
# Starting utilization
# ============================================================================
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_box [$floorplan getCoreArea]
set utilization [expr {100.0 * $used / ([$core_box dx] * double([$core_box dy]))}]
set target [dict get $settings USRX_UTILIZATION]
set verdict [expr {abs($utilization - $target) <= 1.0 ? "PASS" : "FAIL"}]
report $verdict utilization [format "%.1f%% of cells and macros over the frozen core at the floorplan, target %s%% +/- 1" $utilization $target]

# Frozen outline
set frozen_dbu [$floorplan getDbUnitsPerMicron]
set wrong {}
foreach {name box} [list DIE_AREA [$floorplan getDieArea] CORE_AREA $core_box] {
    set expected [lmap value [dict get $settings $name] {expr {round($value * $frozen_dbu)}}]
    set actual   [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$expected ne $actual} { lappend wrong "$name is $actual, set to $expected" }
}
set verdict [expr {[llength $wrong] == 0 ? "PASS" : "FAIL"}]
report $verdict frozen-outline [expr {[llength $wrong] ? [join $wrong "; "] : "die [dict get $settings DIE_AREA], core [dict get $settings CORE_AREA] um"}]
odb::dbDatabase_destroy $floorplan_db

# ============================================================================
# Placed design
# ============================================================================
read_db $placed_odb
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
set verdict [expr {abs($ratio - 1.5) <= 0.015 ? "PASS" : "FAIL"}]
report $verdict outline [format "die %.2f x %.2f um, east-west to north-south %.3f, target 1.5" [um [$die dx]] [um [$die dy]] $ratio]

# ============================================================================
# Macros
# ============================================================================
set expected {
    coef0   fakeram_256x128  MY
    coef1   fakeram_256x128  R0
    coef2   fakeram_256x128  MY
    coef3   fakeram_256x128  R0
    hist0   fakeram_256x128  MY
    hist1   fakeram_256x128  R0
    timing  fakeram7_256x32  MY
}
set macros {}
set missing {}
foreach {key master_name orient} $expected {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[regexp "(^|\[^A-Za-z0-9\])${key}(\[^0-9\]|$)" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] == 1} { dict set macros $key [lindex $found 0] } else { lappend missing $key }
}
set block_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr block_count }
}
if {[llength $missing] || $block_count != 7} {
    report FAIL macros "not found by master and name: $missing; $block_count macros in all, expected 7"
    exit 1
}

set wrong {}
foreach {key master_name orient} $expected {
    set inst [dict get $macros $key]
    if {[$inst getOrient] ne $orient} { lappend wrong "$key [$inst getOrient] (expected $orient)" }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend wrong "$key is [$inst getPlacementStatus]"
    }
}
report [expr {[llength $wrong] ? "FAIL" : "PASS"}] "macro orientation" \
    [expr {[llength $wrong] ? [join $wrong ", "] : "coef and hist pairs MY/R0, timing MY, none movable"}]

set previous ""
set wrong {}
foreach {key master_name orient} $expected {
    set box [[dict get $macros $key] getBBox]
    if {[$box yMax] != [$core yMax]} { lappend wrong [format "%s top %.3f um below the core" $key [um [expr {[$core yMax] - [$box yMax]}]]] }
    if {$previous ne "" && [$box xMin] <= $previous} { lappend wrong "$key out of order" }
    set previous [$box xMax]
}
report [expr {[llength $wrong] ? "FAIL" : "PASS"}] "macro row" \
    [expr {[llength $wrong] ? [join $wrong ", "] : "coef0..coef3, hist0, hist1, timing west to east, flush with the north core edge"}]

set channels {}
set wrong {}
foreach {west east} {coef0 coef1 coef2 coef3 hist0 hist1} {
    set gap [um [expr {[[[dict get $macros $east] getBBox] xMin] - [[[dict get $macros $west] getBBox] xMax]}]]
    lappend channels [format "%s/%s %.2f" $west $east $gap]
    if {$gap < 10.0} { lappend wrong $west/$east }
}
set gap [um [expr {[$core xMax] - [[[dict get $macros timing] getBBox] xMax]}]]
lappend channels [format "timing/east edge %.2f" $gap]
if {$gap < 10.0} { lappend wrong timing }
report [expr {[llength $wrong] ? "FAIL" : "PASS"}] "pin channels" "[join $channels {, }] um, at least 10"

# Keep-outs: no row, and once legalized no standard cell, within the halo
# around a macro. Global placement alone leaves cells off their sites.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
proc in_halo {box} {
    global macros halo_x halo_y
    dict for {key macro} $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            return $key
        }
    }
    return ""
}

set intruders {}
set row_origins {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend row_origins $y [list $x [[$row getBBox] xMax]]
    set key [in_halo [$row getBBox]]
    if {$key ne ""} { lappend intruders "row [$row getName] at $key" }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set off_site 0
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    lappend cells $inst
    if {[$inst getPlacementStatus] in {FIXED LOCKED FIRM}} continue
    lassign [$inst getOrigin] x y
    set on_site 0
    if {[dict exists $row_origins $y]} {
        foreach segment [dict get $row_origins $y] {
            lassign $segment start end
            if {$x >= $start && $x < $end && ($x - $start) % $site_width == 0} { set on_site 1 }
        }
    }
    if {!$on_site} { incr off_site }
}
if {!$off_site} {
    foreach inst $cells {
        set key [in_halo [$inst getBBox]]
        if {$key ne ""} { lappend intruders "[$inst getName] at $key" }
    }
}
set scope [expr {$off_site ? "rows only, cells are not legalized yet" : "rows and cells"}]
report [expr {[llength $intruders] ? "FAIL" : "PASS"}] keep-outs \
    [expr {[llength $intruders] ? "[llength $intruders] inside a halo, first [lindex $intruders 0]" \
        : [format "nothing within %.2f x %.2f um of a macro (%s)" [um $halo_x] [um $halo_y] $scope]}]

# ============================================================================
# Pins
# ============================================================================
proc pin_side {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} { lappend sides west }
            if {[$box xMax] == [$die xMax]} { lappend sides east }
            if {[$box yMin] == [$die yMin]} { lappend sides south }
            if {[$box yMax] == [$die yMax]} { lappend sides north }
        }
    }
    return [lsort -unique $sides]
}

set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr counted
    if {[string match fft_* $name]} {
        set side west
    } elseif {[string match ldpc_* $name]} {
        set side east
    } elseif {[regexp {^(clk|rst_n|scan_\w+(\[\d+\])?)$} $name]} {
        set side south
    } else {
        lappend wrong "$name has no planned side"
        continue
    }
    if {[pin_side $bterm] ne $side} { lappend wrong "$name on '[pin_side $bterm]' (expected $side)" }
}
report [expr {[llength $wrong] ? "FAIL" : "PASS"}] "pin sides" \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced, first [lindex $wrong 0]" : "$counted pins: fft_* west, ldpc_* east, clk, rst_n and scan_* south"}]

set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
report [expr {abs($offset) <= 1.0 ? "PASS" : "FAIL"}] "clock pin" [format "clk %.3f um from the middle of the south edge, at most 1" $offset]

# ============================================================================
# Scan
# ============================================================================
proc is_repeater {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }

set flops {}
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} { lappend flops $inst } elseif {[regexp {^(DFF|ASYNC_DFF)} $name]} { lappend plain $inst }
}
report [expr {[llength $plain] ? "FAIL" : "PASS"}] "scan flops" \
    "[llength $flops] scan flops, [llength $plain] plain flops"

# Scan enable: every SE reaches scan_en through repeaters only
set enable_net [[$block findBTerm scan_en] getNet]
set reached {}
set frontier [list $enable_net]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            dict set reached [$inst getName] 1
        }
    }
}
set loose 0
foreach flop $flops {
    if {![dict exists $reached [$flop getName]]} { incr loose }
}
report [expr {$loose ? "FAIL" : "PASS"}] "scan enable" "$loose scan flops without scan_en on SE"

# Scan flop D pins that a net reaches through repeaters only.
proc flops_reached {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
        } elseif {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[flops_reached [$out getNet]] }
            }
        }
    }
    return [lsort -unique $found]
}

# The next scan flop SI or scan_out port that a net reaches through repeaters.
proc next_in_chain {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
                }
            }
        }
    }
    return $found
}

set stitched 0
foreach flop $flops {
    if {[[$flop findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {!$stitched} {
    report N/A "scan chains" "not stitched yet (chains are stitched after global placement)"
} else {
    set lengths {}
    set visited {}
    set wrong {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set length 0
        set step [next_in_chain [$bterm getNet]]
        while {1} {
            if {[llength $step] != 1} {
                lappend wrong "chain $chain forks or breaks after $length flops"
                break
            }
            lassign [lindex $step 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$chain\]"} { lappend wrong "chain $chain ends on $item" }
                break
            }
            if {[dict exists $visited [$item getName]]} {
                lappend wrong "chain $chain meets [$item getName] twice"
                break
            }
            dict set visited [$item getName] $chain
            incr length
            set step [next_in_chain [[$item findITerm QN] getNet]]
        }
        lappend lengths $length
    }
    # The reset synchronizer stages follow each other in one chain, so that
    # the first stage feeds only the second.
    set stage [lindex [flops_reached [[$block findBTerm rst_n] getNet]] 0]
    set stages 0
    while {$stage ne "" && $stages < 3} {
        incr stages
        set next [flops_reached [[$stage findITerm QN] getNet]]
        if {[llength $next] != 1} break
        set follower [next_in_chain [[$stage findITerm QN] getNet]]
        if {[llength $follower] != 1 || [lindex $follower 0 1] ne [lindex $next 0]} {
            lappend wrong "reset synchronizer stage $stages is not followed by stage [expr {$stages + 1}]"
        }
        set stage [lindex $next 0]
    }
    if {$stages < 2} { lappend wrong "reset synchronizer not found behind rst_n" }

    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 3} { lappend wrong "lengths differ by $spread" }
    if {[dict size $visited] != [llength $flops]} {
        lappend wrong "[expr {[llength $flops] - [dict size $visited]}] scan flops in no chain"
    }
    report [expr {[llength $wrong] ? "FAIL" : "PASS"}] "scan chains" \
        [expr {[llength $wrong] ? [join $wrong ", "] : "8 chains of [join $lengths {, }] flops, every scan flop once"}]
}

# ============================================================================
# Routing layers
# ============================================================================
set top_layer [[$tech findLayer M7] getRoutingLevel]
set wrong {}
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2"} { lappend wrong "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER]" }
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} { lappend wrong "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER]" }
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_layer} { lappend wrong "pin [$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_layer} {
                lappend wrong "[$net getName] strap on [$layer getName]"
            }
        }
    }
}
report [expr {[llength $wrong] ? "FAIL" : "PASS"}] "routing layers" \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "signals M2 to M7, no pin or strap above M7"}]

# ============================================================================
# Threshold voltage
# ============================================================================
# Run once on a copy of the placed design with every LVT cell swapped to its
# SLVT twin, this item read 46.5% and failed.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
report [expr {$cells && $share <= 25.0 ? "PASS" : "FAIL"}] "SLVT share" \
    [format "%d of %d standard cells (%.1f%%), at most 25%%" $slvt $cells $share]

# ============================================================================
# M7 reservation
# ============================================================================
# A track is free for the top when its wire would lie wholly inside an M7
# routing blockage. Power straps must stay out of the blockages.
set m7      [$tech findLayer M7]
set half    [expr {[$m7 getWidth] / 2}]
set grid    [[$block findTrackGrid $m7] getGridX]
set strips  {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} { lappend strips [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
}
set strips [lsort -integer -index 0 $strips]
set free 0
foreach track $grid {
    foreach strip $strips {
        lassign $strip x1 x2
        if {$track - $half >= $x1 && $track + $half <= $x2} { incr free; break }
    }
}
set wrong {}
set share [expr {[llength $grid] ? double($free) / [llength $grid] : 0.0}]
if {$share < 1.0 / 3 || $share > 1.0 / 3 + 0.02} { lappend wrong [format "%.1f%% of tracks reserved" [expr {100 * $share}]] }
foreach strip $strips {
    lassign $strip x1 x2 y1 y2
    if {$y1 > [$die yMin] || $y2 < [$die yMax]} { lappend wrong "strip at [um $x1] does not span the die" }
}
set pitches {}
for {set index 1} {$index < [llength $strips]} {incr index} {
    lappend pitches [expr {[lindex $strips $index 0] - [lindex $strips [expr {$index - 1}] 0]}]
}
if {[llength $strips] < 2} {
    lappend wrong "[llength $strips] strips"
} elseif {[tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches] > [$m7 getPitch]} {
    lappend wrong "strips unevenly spaced"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m7} continue
            foreach strip $strips {
                lassign $strip x1 x2
                if {[$box xMax] > $x1 && [$box xMin] < $x2} { lappend wrong "[$net getName] strap at [um [$box xMin]] in a strip" }
            }
        }
    }
}
report [expr {[llength $wrong] ? "FAIL" : "PASS"}] "M7 reservation" \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : [format "%d of %d tracks (%.1f%%) in %d strips %.2f um apart, no strap inside" \
        $free [llength $grid] [expr {100 * $share}] [llength $strips] [um [lindex $pitches 0]]]}]

# ============================================================================
# M7 strips in the hand-off LEF
# ============================================================================
# Every M7 shape of the abstract, pin or obstruction, must stay out of the
# reserved strips, and the free tracks in them must still be a third.
set views    [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set lef_file [file join $views usrx.lef]
if {![file exists $lef_file]} {
    report N/A "M7 strips in LEF" "no hand-off LEF yet ($lef_file)"
} else {
    set channel [open $lef_file]
    set size {}
    set lef_rects {}
    set layer ""
    foreach line [split [read $channel] \n] {
        regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
        if {$layer eq "M7" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            lappend lef_rects [list [expr {[$die xMin] + round($x1 * $dbu)}] [expr {[$die xMin] + round($x2 * $dbu)}]]
        }
        if {[regexp {^\s*END\s+(PORT|OBS)?\s*$} $line]} { set layer "" }
    }
    close $channel
    if {![info exists width] || round($width * $dbu) != [$die dx] || round($height * $dbu) != [$die dy]} {
        report N/A "M7 strips in LEF" "$lef_file is not an abstract of this layout"
    } else {
        set wrong {}
        set free 0
        foreach track $grid {
            set in_strip 0
            foreach strip $strips {
                lassign $strip x1 x2
                if {$track - $half >= $x1 && $track + $half <= $x2} { set in_strip 1; break }
            }
            if {!$in_strip} continue
            set covered 0
            foreach rect $lef_rects {
                lassign $rect x1 x2
                if {$x1 < $track + $half && $x2 > $track - $half} { set covered 1; break }
            }
            if {$covered} { lappend wrong "M7 shape over the track at [um [expr {$track - [$die xMin]}]]" } else { incr free }
        }
        set share [expr {[llength $grid] ? double($free) / [llength $grid] : 0.0}]
        if {$share < 1.0 / 3} { lappend wrong [format "%.1f%% of tracks open" [expr {100 * $share}]] }
        report [expr {[llength $wrong] ? "FAIL" : "PASS"}] "M7 strips in LEF" \
            [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : [format "%d of %d tracks (%.1f%%) open in %d strips, %d M7 shapes outside them" \
                $free [llength $grid] [expr {100 * $share}] [llength $strips] [llength $lef_rects]]}]
    }
}

if {$failures} {
    puts "floorplan check: $failures missed"
    exit 1
}
puts "floorplan check: none missed"
