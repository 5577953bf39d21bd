# ----------------------------------------------------------------------------
# read_views.tcl
# Hand-off views read back as the top reads them
# ----------------------------------------------------------------------------

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set views        [setting VIEWS_DIR build/views]
set results      [setting FLOW_RESULTS build/flow/results/asap7/usrx/base]
set platform     [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set power_config [setting POWER_CONFIG signoff/usrx.toml]
set limits       [setting LIMITS_CONFIG signoff/usrx.limits.toml]
set signoff      [setting SIGNOFF_DIR ""]
set run          [setting VIEWS_RUN "this build"]
set python       [setting PYTHON_EXE python3]
set here         [file dirname [file normalize [info script]]]

set failures 0
proc report {verdict item text} {
    if {$verdict eq "FAIL"} { incr ::failures }
    puts [format "%-4s %-22s %s" $verdict $item $text]
}

proc verdict {wrong} {
    return [expr {[llength $wrong] ? "FAIL" : "PASS"}]
}

proc first {items {count 4}} {
    set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} { append text ", and [expr {[llength $items] - $count}] more" }
    return $text
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

puts "views of $run: $views"

# ============================================================================
# Files
# ============================================================================
set missing {}
foreach name {usrx.gds usrx.lef usrx_ss.lib usrx_ff.lib usrx.v usrx.spef usrx_func.sdc usrx_shift.sdc} {
    if {![file isfile [file join $views $name]]} { lappend missing $name }
}
set final_odb [file join $results 6_final.odb]
if {![file isfile $final_odb]} { lappend missing $final_odb }
set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
if {![file isfile $tech_lef]} { lappend missing $tech_lef }
if {[llength $missing]} {
    report FAIL files "missing [join $missing {, }]"
    exit 1
}
report PASS files "eight views, the routed database and the tech LEF"

# ============================================================================
# Routed database
# ============================================================================
# Read into a database of its own, since the LEF read below makes a second
# tech in the main one.
set layout_db [odb::dbDatabase_create]
odb::read_db $layout_db $final_odb
set block [[$layout_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set width  [$die dx]
set height [$die dy]

set m7_layer  [[$layout_db getTech] findLayer M7]
set m7_grid   {}
foreach track [[$block findTrackGrid $m7_layer] getGridX] { lappend m7_grid [expr {$track - $die_x}] }
set m7_half   [expr {[$m7_layer getWidth] / 2}]

set layout_strips {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7_layer} continue
    lappend layout_strips [list [expr {[$box xMin] - $die_x}] [expr {[$box xMax] - $die_x}] \
        [expr {[$box yMin] - $die_y}] [expr {[$box yMax] - $die_y}]]
}
set layout_strips [lsort -integer -index 0 $layout_strips]

# Pin shapes relative to the die corner, as the LEF gives them
set layout_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $die_x}] \
                [expr {[$box yMin] - $die_y}] [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
        }
    }
    dict set layout_pins [$bterm getName] [lsort $shapes]
}
odb::dbDatabase_destroy $layout_db

# ============================================================================
# M7 reservation rule
# ============================================================================
# Mirrors flow/floorplan.tcl on the routed database's M7 tracks.
set tracks       [llength $m7_grid]
set strip_count  [expr {max(1, round(double($width) / $dbu / 20.0))}]
set strip_period [expr {$tracks / $strip_count}]
set blocked      [expr {int(ceil($tracks / (3.0 * $strip_count)))}]
set offset       [expr {($tracks - $strip_count * $strip_period + $strip_period - $blocked) / 2}]
set strips {}
for {set strip 0} {$strip < $strip_count} {incr strip} {
    set start [expr {$offset + $strip * $strip_period}]
    lappend strips [list [expr {[lindex $m7_grid $start] - $m7_half}] \
        [expr {[lindex $m7_grid [expr {$start + $blocked - 1}]] + $m7_half}] 0 $height]
}
report [expr {$strips eq $layout_strips ? "PASS" : "FAIL"}] "M7 strips, layout" \
    [format "%d blockages of 6_final.odb against %d strips of %d tracks by the floorplan rule" \
        [llength $layout_strips] $strip_count $blocked]

# ============================================================================
# LEF
# ============================================================================
read_lef $tech_lef
read_lef [file join $views usrx.lef]
set tech [[ord::get_db] getTech]
if {[$tech getDbUnitsPerMicron] != $dbu} {
    report FAIL "LEF units" "[$tech getDbUnitsPerMicron] units per um against $dbu in 6_final.odb"
    exit 1
}
set master "NULL"
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster usrx]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq "NULL"} {
    report FAIL "LEF outline" "usrx.lef has no macro usrx"
    exit 1
}

# Outline
set wrong {}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    lappend wrong [format "size %.3f x %.3f um" [um [$master getWidth]] [um [$master getHeight]]]
}
if {[$master getOrigin] ne {0 0}} { lappend wrong "origin [$master getOrigin]" }
if {[$master getType] ne "BLOCK"} { lappend wrong "class [$master getType]" }
report [verdict $wrong] "LEF outline" [expr {[llength $wrong] ? [join $wrong ", "] : \
    [format "%.3f x %.3f um, class BLOCK, the die of 6_final.odb" [um $width] [um $height]]}]

# Shapes of every pin
set lef_pins   {}
set supply     {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply [$mterm getName] $shapes
    } else {
        dict set lef_pins [$mterm getName] [lsort $shapes]
    }
}

# ============================================================================
# Pin edges
# ============================================================================
set groups {
    fft_*   {fft_*}                                           west
    ldpc_*  {ldpc_*}                                          east
    south   {clk rst_n scan_en scan_mode scan_in* scan_out*}  south
}
proc on_edge {shape side} {
    lassign $shape layer x1 y1 x2 y2
    if {$x1 < 0 || $y1 < 0 || $x2 > $::width || $y2 > $::height} { return 0 }
    switch $side {
        west  { return [expr {$x1 == 0}] }
        east  { return [expr {$x2 == $::width}] }
        south { return [expr {$y1 == 0}] }
        north { return [expr {$y2 == $::height}] }
    }
    return 0
}

set wrong {}
set rows {}
set placed {}
foreach {group patterns side} $groups {
    set names {}
    dict for {name shapes} $lef_pins {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    set good 0
    set layers {}
    set sizes {}
    set along {}
    set inputs 0
    foreach name $names {
        dict set placed $name 1
        if {[[$master findMTerm $name] getIoType] eq "INPUT"} { incr inputs }
        set edge 0
        foreach shape [dict get $lef_pins $name] {
            lassign $shape layer x1 y1 x2 y2
            lappend layers $layer
            lappend sizes [format "%.3fx%.3f" [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]]]
            lappend along [um [expr {$side in {west east} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]]
            if {[on_edge $shape $side]} { set edge 1 }
        }
        if {$edge} { incr good } else { lappend wrong "$name off the $side edge" }
    }
    set span [expr {[llength $along] ? [list [tcl::mathfunc::min {*}$along] [tcl::mathfunc::max {*}$along]] : {0 0}}]
    lappend rows [list $group $inputs [expr {[llength $names] - $inputs}] $side [join [lsort -unique $layers] " "] \
        [join [lsort -unique $sizes] " "] $good {*}$span]
}
dict for {name shapes} $lef_pins {
    if {![dict exists $placed $name]} { lappend wrong "$name has no planned edge" }
}
report [verdict $wrong] "LEF pin edges" [expr {[llength $wrong] ? [first $wrong] : \
    "[dict size $lef_pins] signal pins, each on its planned edge"}]

# Pins against the layout
set wrong {}
dict for {name shapes} $layout_pins {
    if {![dict exists $lef_pins $name]} {
        lappend wrong "$name missing"
    } elseif {[dict get $lef_pins $name] ne $shapes} {
        lappend wrong "$name moved"
    }
}
dict for {name shapes} $lef_pins {
    if {![dict exists $layout_pins $name]} { lappend wrong "$name not in the layout" }
}
report [verdict $wrong] "LEF pins, layout" [expr {[llength $wrong] ? [first $wrong] : \
    "[dict size $layout_pins] pins, shapes equal to the layout's"}]

# ============================================================================
# M7 strips in the LEF
# ============================================================================
set m7_shapes {}
foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M7"} {
        lappend m7_shapes [list OBS [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    }
}
foreach shapes [list {*}[dict values $lef_pins] {*}[dict values $supply]] {
    foreach shape $shapes {
        if {[lindex $shape 0] eq "M7"} { lappend m7_shapes [list PIN {*}[lrange $shape 1 end]] }
    }
}

set wrong {}
set open_tracks 0
set strip_rows {}
foreach strip $strips {
    lassign $strip s1 s2
    foreach shape $m7_shapes {
        lassign $shape kind x1 y1 x2 y2
        if {$x2 > $s1 && $x1 < $s2 && $y2 > 0 && $y1 < $height} {
            lappend wrong [format "%s %.3f to %.3f um over the strip at %.3f" $kind [um $x1] [um $x2] [um $s1]]
        }
    }
    set inside 0
    set free 0
    foreach track $m7_grid {
        if {$track - $m7_half < $s1 || $track + $m7_half > $s2} continue
        incr inside
        set hit 0
        foreach shape $m7_shapes {
            lassign $shape kind x1 y1 x2 y2
            if {$x1 < $track + $m7_half && $x2 > $track - $m7_half} { set hit 1; break }
        }
        if {!$hit} { incr free }
    }
    incr open_tracks $free
    lappend strip_rows [list [um $s1] [um $s2] $inside $free]
}
set pitch [expr {[llength $strips] > 1 ? [um [expr {[lindex $strips 1 0] - [lindex $strips 0 0]}]] : 0.0}]
report [verdict $wrong] "LEF M7 strips" [expr {[llength $wrong] ? [first $wrong] : \
    [format "%d strips open, first %.3f to %.3f um, %.3f um wide, pitch %.3f um, %d of %d tracks (%.1f%%)" \
        [llength $strips] {*}[lrange [lindex $strip_rows 0] 0 1] \
        [expr {[lindex $strip_rows 0 1] - [lindex $strip_rows 0 0]}] $pitch $open_tracks $tracks \
        [expr {100.0 * $open_tracks / $tracks}]]}]

# ============================================================================
# Netlist and SPEF
# ============================================================================
# Only the module header is read, which ends at the first wire.
set bits {}
set channel [open [file join $views usrx.v]]
set in_usrx 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+usrx\s*\(} $line]} { set in_usrx 1; continue }
    if {!$in_usrx} continue
    if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            lappend bits $name
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend bits "$name\[$bit\]" }
        }
    }
}
close $channel
set wrong {}
foreach name $bits {
    if {![dict exists $lef_pins $name]} { lappend wrong "$name not in the LEF" }
}
foreach name [dict keys $lef_pins] {
    if {$name ni $bits} { lappend wrong "$name not in the netlist" }
}
report [verdict $wrong] "netlist ports" [expr {[llength $wrong] ? [first $wrong] : \
    "module usrx, [llength $bits] port bits, the LEF's signal pins"}]

set channel [open [file join $views usrx.spef]]
set design ""
for {set index 0} {$index < 20 && [gets $channel line] >= 0} {incr index} {
    regexp {^\*DESIGN\s+"([^"]*)"} $line -> design
}
close $channel
report [expr {$design eq "usrx" ? "PASS" : "FAIL"}] "SPEF design" "*DESIGN \"$design\""

# ============================================================================
# Power feed
# ============================================================================
# The drop sources that flow/ir_check.tcl wrote into the sign-off
# configuration must land on LEF straps of their own net.
set feed_rows {}
if {![file isfile $power_config]} {
    report N/A "feed points" "no sign-off configuration $power_config"
} else {
    set text [read_text $power_config]
    set wrong {}
    foreach net {VDD VSS} {
        set start [string first "sources.$net" $text]
        set end   [string first "\n\]" $text $start]
        if {$start < 0 || $end < 0} {
            lappend wrong "no sources.$net"
            continue
        }
        set body [string range $text $start $end]
        set points [regexp -all -inline {\["M7",\s*([-\d.]+),\s*([-\d.]+)\]} $body]
        set straps {}
        foreach shape [expr {[dict exists $supply $net] ? [dict get $supply $net] : {}}] {
            if {[lindex $shape 0] eq "M7"} { lappend straps [lrange $shape 1 end] }
        }
        set fed {}
        set ys {}
        set count 0
        foreach {whole x y} $points {
            incr count
            set x_dbu [expr {round($x * $dbu)}]
            set y_dbu [expr {round($y * $dbu)}]
            set strap -1
            for {set index 0} {$index < [llength $straps]} {incr index} {
                lassign [lindex $straps $index] x1 y1 x2 y2
                if {$x_dbu >= $x1 && $x_dbu <= $x2 && $y_dbu >= $y1 && $y_dbu <= $y2} { set strap $index; break }
            }
            if {$strap < 0} { lappend wrong "$net ($x, $y) on no $net strap" } else { dict set fed $strap 1 }
            lappend ys $y
        }
        set ys [lsort -real -unique $ys]
        set row_pitch [expr {[llength $ys] > 1 ? [lindex $ys 1] - [lindex $ys 0] : 0.0}]
        lappend feed_rows [list $net [llength $straps] [dict size $fed] [llength $ys] [lindex $ys 0] $row_pitch [lindex $ys end] $count]
    }
    report [verdict $wrong] "feed points" [expr {[llength $wrong] ? [first $wrong] : \
        "every source of $power_config lies on a LEF strap of its net"}]
}

# ============================================================================
# Sign-off figures
# ============================================================================
# Read only with SIGNOFF_DIR set, the output folder of one sign-off run.

# Static drop
set drop_rows {}
if {$signoff ne ""} {
    set limit 3.0
    if {[file isfile $limits]} { regexp -line {^\s*ir_drop_pct\s*=\s*([\d.]+)} [read_text $limits] -> limit }
    set wrong {}
    set supply_mv ""
    foreach net {VDD VSS} {
        set log [file join $signoff ir $net.log]
        if {![file isfile $log]} { lappend wrong "no $log"; continue }
        set text [read_text $log]
        if {![regexp {Percentage drop\s*:\s*([\d.]+)} $text -> percent] ||
            ![regexp {Worstcase IR drop\s*:\s*([-\d.eE+]+)} $text -> volts]} {
            lappend wrong "no drop in $log"
            continue
        }
        if {$net eq "VDD" && [regexp {Supply voltage\s*:\s*([-\d.eE+]+)} $text -> supply_volts]} {
            set supply_mv [expr {$supply_volts * 1000}]
        }
        lappend drop_rows [list $net $percent [expr {$volts * 1000}] $limit]
    }
    report [expr {[llength $wrong] ? "FAIL" : "PASS"}] "sign-off drop" [expr {[llength $wrong] ? [first $wrong] : \
        "read from $signoff/ir"}]
}

# Mean register arrival, where the port budgets start
set arrivals {}
if {$signoff ne ""} {
    set report_file [file join $signoff report.json]
    if {[file isfile $report_file]} {
        set text [read_text $report_file]
        foreach corner {ss ff} {
            if {[regexp "\"clock_arrival_clk_func_[string toupper $corner]_ns\":\\s*(\[-\\d.eE+\]+)" $text -> value]} {
                dict set arrivals $corner [expr {$value * 1000}]
            }
        }
    }
    report [expr {[dict size $arrivals] == 2 ? "PASS" : "FAIL"}] "sign-off arrival" \
        [expr {[dict size $arrivals] == 2 ? "mean register arrival at SS and FF from $signoff/report.json" : \
            "no mean register arrival in $signoff/report.json"}]
}

# ============================================================================
# GDS
# ============================================================================
set outline [list 0 0 [um $width] [um $height]]
set status [catch {exec $python [file join $here read_views.py] [file join $views usrx.gds] usrx {*}$outline 2>@1} output]
foreach line [split $output \n] {
    if {[regexp {^(PASS|FAIL|N/A)\s} $line]} {
        puts $line
        if {[string match FAIL* $line]} { incr failures }
    } elseif {[string trim $line] ne "" && $line ne "child process exited abnormally"} {
        puts "gds: $line"
    }
}
if {$status && ![regexp -line {^FAIL} $output]} { report FAIL "GDS read" "read_views.py did not finish" }

# ============================================================================
# Constraints of the views
# ============================================================================
# The written SDC names internal pins as references, so it is read as text
# for the figures that the block's boundary needs.
proc sdc_lines {file} {
    return [split [string map [list "\\\n" " "] [read_text $file]] \n]
}

set modes {}
foreach mode {func shift} {
    set period ""
    set cases {}
    foreach line [sdc_lines [file join $views usrx_$mode.sdc]] {
        regexp {^create_clock\s.*-period\s+([\d.]+)\s+\[get_ports \{clk\}\]} $line -> period
        if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports \{(\S+)\}\]} $line -> value port]} { dict set cases $port $value }
    }
    dict set modes $mode [list $period $cases]
}

set budgets {}
set minimum_delays {}
set loads {}
set setup_uncertainty 0.0
set hold_uncertainty  0.0
set cases {}
set no_hold {}
foreach line [sdc_lines [file join $views usrx_func.sdc]] {
    if {[regexp {^set_(input|output)_delay\s+([-\d.]+)\s+.*-(max|min)\s.*\[get_ports \{(\S+)\}\]\s*$} $line -> kind value side port]} {
        dict set [expr {$side eq "max" ? "budgets" : "minimum_delays"}] $port $value
    }
    regexp {^set_clock_uncertainty\s+-setup\s+([\d.]+)\s+clk} $line -> setup_uncertainty
    regexp {^set_clock_uncertainty\s+-hold\s+([\d.]+)\s+clk} $line -> hold_uncertainty
    if {[regexp {^set_load\s+-pin_load\s+([\d.]+)\s+\[get_ports \{(\S+)\}\]} $line -> value port]} { dict set loads $port $value }
    if {[regexp {^set_case_analysis\s+\S+\s+\[get_ports \{(\S+)\}\]} $line -> port]} { lappend cases $port }
    if {[regexp {^set_false_path\s+-hold\s+-from\s+\[get_ports \{(\S+)\}\]} $line -> port]} { lappend no_hold $port }
}
set clock_period [lindex [dict get $modes func] 0]

# ============================================================================
# Liberty
# ============================================================================
# Each view is read into a corner of its own, and a top that holds one usrx
# is timed with no port delays, so that each figure is the view's own arc
# at the SDC's load. The clock is propagated, since with an ideal clock
# OpenSTA shifts every arc of the views by their internal latency.
define_corners ss ff
set corner_views {ss usrx_ss.lib ff usrx_ff.lib}
set lib_pvt {}
set latency {}
foreach {corner file} $corner_views {
    set path [file join $views $file]
    if {[catch {read_liberty -corner $corner $path} message]} {
        report FAIL "Liberty read" "$file does not read: $message"
        exit 1
    }
    set text [read_text $path]
    lassign {? ? ?} voltage temperature library_name
    regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage
    regexp {nom_temperature\s*:\s*([-\d.]+)} $text -> temperature
    regexp {library\s*\(\s*"?(\w+)"?\s*\)} $text -> library_name
    dict set lib_pvt $corner [list $file $library_name $voltage $temperature]
    # Clock tree paths of the clk pin
    set values {}
    set start [string first {pin("clk")} $text]
    foreach side {min max} {
        set at [string first "timing_type : ${side}_clock_tree_path;" $text $start]
        if {$start < 0 || $at < 0} continue
        if {[regexp {^[^\}]*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} \
                [string range $text $at [expr {$at + 400}]] -> rise fall]} {
            lappend values $rise $fall
        }
    }
    dict set latency $corner $values
}

# Ports of the Liberty cell
set wrong {}
foreach {corner file} $corner_views {
    set library [sta::find_liberty [lindex [dict get $lib_pvt $corner] 1]]
    set cell [expr {$library in {"" NULL} ? "" : [$library find_liberty_cell usrx]}]
    if {$cell eq "NULL" || $cell eq ""} {
        lappend wrong "$file has no cell usrx"
        continue
    }
    set names {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port has_members]} {
            set members [$port member_iterator]
            while {[$members has_next]} { lappend names [[$members next] name] }
            $members finish
        } else {
            lappend names [$port name]
        }
    }
    $ports finish
    foreach name $names {
        if {![dict exists $lef_pins $name] && ![dict exists $supply $name]} { lappend wrong "$file $name not in the LEF" }
    }
    foreach name [dict keys $lef_pins] {
        if {$name ni $names} { lappend wrong "$file lacks $name" }
    }
}
report [verdict $wrong] "Liberty pins" [expr {[llength $wrong] ? [first $wrong] : \
    "usrx in both views, pins equal to the LEF's"}]

# Top of one usrx
set widths {}
set directions {}
dict for {name shapes} $lef_pins {
    set base $name
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    if {![dict exists $widths $base] || $bit > [dict get $widths $base]} { dict set widths $base $bit }
    dict set directions $base [[$master findMTerm $name] getIoType]
}
set wrapper [file join [setting TMPDIR /tmp] usrx_views_top_[pid].v]
set channel [open $wrapper w]
puts $channel "module usrx_views_top ([join [dict keys $widths] {, }]);"
dict for {base bit} $widths {
    set direction [expr {[dict get $directions $base] eq "INPUT" ? "input" : "output"}]
    puts $channel [expr {$bit < 0 ? "  $direction $base;" : "  $direction \[$bit:0\] $base;"}]
}
puts $channel "  usrx u_usrx ([join [lmap base [dict keys $widths] {string cat . $base ( $base )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design usrx_views_top
file delete $wrapper

create_clock -name clk -period $clock_period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay  0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
dict for {port value} $loads { set_load $value [get_ports $port] }

proc worst_slack {direction port side corner} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path_end [find_timing_paths $option [get_ports $port] -path_delay $side -corner $corner] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Figures by port
# Setup is the period less the slack from an input and hold the negated
# hold slack. Clock to output is the period less the slack to an output, and
# the earliest output its negated hold slack.
set port_groups {
    "fft_* inputs"    input  {fft_*}
    "fft_* outputs"   output {fft_*}
    "ldpc_* inputs"   input  {ldpc_*}
    "ldpc_* outputs"  output {ldpc_*}
    "scan and reset"  input  {rst_n scan_en scan_mode scan_in*}
    "scan outputs"    output {scan_out*}
}
set figures {}
set group_pins {}
set group_budgets {}
set group_minimums {}
set untimed {}
set wrong {}
foreach {group direction patterns} $port_groups {
    set names {}
    dict for {name shapes} $lef_pins {
        if {[[$master findMTerm $name] getIoType] ne [string toupper $direction]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    foreach name [lsort -dictionary $names] {
        foreach corner {ss ff} {
            if {$direction eq "input"} {
                set setup [worst_slack input $name max $corner]
                set hold  [worst_slack input $name min $corner]
                set constant [expr {$name in $cases}]
                if {$setup eq ""} {
                    if {!$constant} { lappend wrong "$name has no setup arc at [string toupper $corner]" }
                    dict set untimed $group $name "constant in func"
                } else {
                    dict lappend figures [list $group $corner setup] [list [expr {$clock_period - $setup}] $name]
                }
                if {$hold eq ""} {
                    if {!$constant && $name ni $no_hold} { lappend wrong "$name has no hold arc at [string toupper $corner]" }
                    if {!$constant} { dict set untimed $group $name "no hold check" }
                } else {
                    dict lappend figures [list $group $corner hold] [list [expr {-$hold}] $name]
                }
            } else {
                set slack [worst_slack output $name max $corner]
                if {$slack eq ""} {
                    lappend wrong "$name has no clock to output arc at [string toupper $corner]"
                } else {
                    dict lappend figures [list $group $corner output] [list [expr {$clock_period - $slack}] $name]
                }
                set early [worst_slack output $name min $corner]
                if {$early ne ""} { dict lappend figures [list $group $corner early] [list [expr {-$early}] $name] }
            }
        }
    }
    dict set group_pins $group [llength $names]
    set values {}
    foreach name $names { if {[dict exists $budgets $name]} { lappend values [dict get $budgets $name] } }
    dict set group_budgets $group [lsort -real -unique $values]
    set values {}
    foreach name $names { if {[dict exists $minimum_delays $name]} { lappend values [dict get $minimum_delays $name] } }
    dict set group_minimums $group [lsort -real -unique $values]
}
report [verdict $wrong] "Liberty arcs" [expr {[llength $wrong] ? [first $wrong] : \
    "every port that the functional SDC times has its arcs in both views"}]

proc worst_of {group corner kind} {
    set key [list $group $corner $kind]
    if {![dict exists $::figures $key]} { return {} }
    return [lindex [lsort -real -decreasing -index 0 [dict get $::figures $key]] 0]
}

# Corner order
set wrong {}
lassign [dict get $latency ss] - - ss_max_rise
lassign [dict get $latency ff] - - ff_max_rise
if {$ss_max_rise eq "" || $ff_max_rise eq ""} {
    lappend wrong "clock tree path missing"
} elseif {$ss_max_rise <= $ff_max_rise} {
    lappend wrong [format "clock latency %.1f ps at SS against %.1f ps at FF" $ss_max_rise $ff_max_rise]
}
foreach group {"fft_* outputs" "ldpc_* outputs" "scan outputs"} {
    set slow [lindex [worst_of $group ss output] 0]
    set fast [lindex [worst_of $group ff output] 0]
    if {$slow ne "" && $fast ne "" && $slow <= $fast} { lappend wrong "$group [format %.1f $slow] ps at SS against [format %.1f $fast] ps at FF" }
}
report [verdict $wrong] "Liberty corners" [expr {[llength $wrong] ? [first $wrong] : \
    "usrx_ss.lib slower than usrx_ff.lib in clock latency and clock to output"}]

# ============================================================================
# Tables
# ============================================================================
proc figure {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

puts ""
puts "Pins by edge, usrx.lef of $run, pin centres along the edge from its south or west end (um)"
puts [format "%-8s %4s %4s  %-6s %-6s %-12s %8s %9s %9s" group in out edge layer "size (um)" "on edge" from to]
foreach row $rows { puts [format "%-8s %4d %4d  %-6s %-6s %-12s %8d %9.3f %9.3f" {*}$row] }

puts ""
puts "South edge pins, x of the pin's centre from the west edge (um)"
set south {}
dict for {name shapes} $lef_pins {
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    if {$y1 == 0} { lappend south [list $name [um [expr {($x1 + $x2) / 2.0}]] $layer] }
}
foreach item [lsort -real -index 1 $south] { puts [format "%-12s %8.3f  %s" {*}$item] }

puts ""
puts "Reserved M7 strips, usrx.lef of $run (um from the west edge, full height)"
puts [format "%5s %9s %9s %7s %6s" strip west east tracks open]
set index 0
foreach row $strip_rows { puts [format "%5d %9.3f %9.3f %7d %6d" [incr index] {*}$row] }

puts ""
puts "Routing layers of usrx.lef, obstructions with their share of the outline and extent (um), pin shapes"
puts [format "%-5s %6s %7s  %-38s %5s" layer shapes share extent pins]
set area [expr {double($width) * $height}]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set covered 0.0
    set shapes 0
    set extent {}
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] ne $layer} continue
        incr shapes
        set covered [expr {$covered + double([$obstruction getDX]) * [$obstruction getDY]}]
        set box [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
        if {![llength $extent]} { set extent $box }
        lassign $extent x1 y1 x2 y2
        set extent [list [expr {min($x1, [lindex $box 0])}] [expr {min($y1, [lindex $box 1])}] \
            [expr {max($x2, [lindex $box 2])}] [expr {max($y2, [lindex $box 3])}]]
    }
    set pins 0
    foreach shapes_of_pin [list {*}[dict values $lef_pins] {*}[dict values $supply]] {
        foreach shape $shapes_of_pin { if {[lindex $shape 0] eq [$layer getName]} { incr pins } }
    }
    set text [expr {[llength $extent] ? [format "(%.3f, %.3f) to (%.3f, %.3f)" {*}[lmap value $extent {um $value}]] : "none"}]
    puts [format "%-5s %6d %6.1f%%  %-38s %5d" [$layer getName] $shapes [expr {100.0 * $covered / $area}] $text $pins]
}

puts ""
puts "Supply straps, usrx.lef of $run"
foreach net {VDD VSS} {
    set xs {}
    set y1s {}
    set y2s {}
    set widths_um {}
    foreach shape [expr {[dict exists $supply $net] ? [dict get $supply $net] : {}}] {
        lassign $shape layer x1 y1 x2 y2
        lappend xs [um $x1]
        lappend y1s [um $y1]
        lappend y2s [um $y2]
        lappend widths_um [format %.3f [um [expr {$x2 - $x1}]]]
    }
    if {![llength $xs]} { puts "$net  no straps"; continue }
    puts [format "%-4s %3d M7 straps %s um wide, y %.3f to %.3f um, first at x %.3f um" $net [llength $xs] \
        [join [lsort -unique $widths_um] /] [tcl::mathfunc::min {*}$y1s] [tcl::mathfunc::max {*}$y2s] [tcl::mathfunc::min {*}$xs]]
}

if {[llength $feed_rows]} {
    puts ""
    puts "Feed points of the drop sign-off, $power_config (rows of M8 crossings, um from the south edge)"
    puts [format "%-4s %7s %5s %5s %9s %7s %8s %7s" rail straps fed rows "first y" pitch "last y" points]
    foreach row $feed_rows { puts [format "%-4s %7d %5d %5d %9.3f %7.3f %8.3f %7d" {*}$row] }
}

if {[llength $drop_rows] && $supply_mv ne ""} {
    puts ""
    puts [format "Static drop of the block, %s/ir, supply %.0f mV, and what the limit leaves" $signoff $supply_mv]
    puts [format "%-4s %8s %8s %8s %10s %10s" rail drop mV limit "left (%)" "left (mV)"]
    foreach row $drop_rows {
        lassign $row net percent millivolts limit
        puts [format "%-4s %7.2f%% %8.2f %7.1f%% %10.2f %10.2f" $net $percent $millivolts $limit \
            [expr {$limit - $percent}] [expr {$limit / 100.0 * $supply_mv - $millivolts}]]
    }
}

puts ""
puts "Modes of the views' SDC"
puts [format "%-6s %12s %8s %10s" mode "period (ps)" scan_en scan_mode]
dict for {mode values} $modes {
    lassign $values period mode_cases
    set en   [expr {[dict exists $mode_cases scan_en] ? [dict get $mode_cases scan_en] : "free"}]
    set test [expr {[dict exists $mode_cases scan_mode] ? [dict get $mode_cases scan_mode] : "free"}]
    puts [format "%-6s %12.1f %8s %10s" $mode $period $en $test]
}

puts ""
puts "Liberty views of $run"
puts [format "%-12s %-8s %6s %6s  %-30s" view library V C "clock latency, min rise/fall, max rise/fall (ps)"]
foreach {corner file} $corner_views {
    lassign [dict get $lib_pvt $corner] file name voltage temperature
    puts [format "%-12s %-8s %6s %6s  %s" $file $name $voltage $temperature \
        [join [lmap value [dict get $latency $corner] {format %.1f $value}] " / "]]
}

set share_of {}
puts ""
puts "Inputs, constraints at the clk pin (ps), worst of each group"
puts "setup left = share - uncertainty - (setup + arrival), hold left = arrival + min delay - hold - uncertainty"
puts [format "%-15s %4s %-6s %7s %7s %5s %8s %7s %10s %9s  %s" group pins corner budget share min setup hold "setup left" "hold left" "worst setup, hold"]
foreach {group direction patterns} $port_groups {
    if {$direction ne "input"} continue
    set budget [dict get $group_budgets $group]
    set share  [expr {[llength $budget] == 1 ? $clock_period - $budget : ""}]
    foreach corner {ss ff} {
        lassign [worst_of $group $corner setup] setup setup_pin
        lassign [worst_of $group $corner hold] hold hold_pin
        set arrival [expr {[dict exists $arrivals $corner] ? [dict get $arrivals $corner] : ""}]
        set setup_left ""
        set hold_left  ""
        if {$arrival ne "" && $share ne "" && $setup ne ""} {
            set setup_left [expr {$share - $setup_uncertainty - ($setup + $arrival)}]
        }
        set minimum [dict get $group_minimums $group]
        if {$arrival ne "" && $hold ne "" && [llength $minimum] == 1} {
            set hold_left [expr {$arrival + $minimum - $hold - $hold_uncertainty}]
        }
        puts [format "%-15s %4d %-6s %7s %7s %5s %8s %7s %10s %9s  %s" $group [dict get $group_pins $group] \
            [string toupper $corner] [join [lmap value $budget {format %.1f $value}] /] [figure $share] \
            [join [lmap value $minimum {format %.1f $value}] /] [figure $setup] [figure $hold] [figure $setup_left] [figure $hold_left] "$setup_pin, $hold_pin"]
    }
}
puts ""
puts "Outputs, clock to output at the SDC load (ps), latest and earliest of each group"
puts "setup left = share - uncertainty - (latest - arrival), hold left = earliest - arrival + min delay - uncertainty"
puts [format "%-15s %4s %-6s %7s %7s %5s %7s %8s %10s %9s  %s" group pins corner budget share min latest earliest "setup left" "hold left" "latest, earliest, load"]
foreach {group direction patterns} $port_groups {
    if {$direction ne "output"} continue
    set budget  [dict get $group_budgets $group]
    set minimum [dict get $group_minimums $group]
    set share   [expr {[llength $budget] == 1 ? $clock_period - $budget : ""}]
    foreach corner {ss ff} {
        lassign [worst_of $group $corner output] latest pin
        lassign [worst_of $group $corner early] early early_pin
        set earliest [expr {$early eq "" ? "" : -$early}]
        set arrival [expr {[dict exists $arrivals $corner] ? [dict get $arrivals $corner] : ""}]
        set setup_left ""
        set hold_left  ""
        if {$arrival ne "" && $share ne "" && $latest ne ""} {
            set setup_left [expr {$share - $setup_uncertainty - ($latest - $arrival)}]
        }
        if {$arrival ne "" && $earliest ne "" && [llength $minimum] == 1} {
            set hold_left [expr {$earliest - $arrival + $minimum - $hold_uncertainty}]
        }
        set load [expr {[dict exists $loads $pin] ? [format "%g fF" [dict get $loads $pin]] : "no load"}]
        puts [format "%-15s %4d %-6s %7s %7s %5s %7s %8s %10s %9s  %s" $group [dict get $group_pins $group] \
            [string toupper $corner] [join [lmap value $budget {format %.1f $value}] /] [figure $share] \
            [join [lmap value $minimum {format %.1f $value}] /] [figure $latest] [figure $earliest] \
            [figure $setup_left] [figure $hold_left] "$pin, $early_pin, $load"]
    }
}
if {[dict size $arrivals]} {
    puts [format "mean register arrival of the sign-off: %s" \
        [join [lmap {corner value} $arrivals {format "%.1f ps at %s" $value [string toupper $corner]}] ", "]]
}
puts [format "uncertainty of usrx_func.sdc: %.1f ps setup, %.1f ps hold" $setup_uncertainty $hold_uncertainty]
dict for {group names} $untimed {
    puts "untimed in $group: [join [lmap {name reason} $names {string cat $name " (" $reason ")"}] {, }]"
}

puts ""
if {$failures} {
    puts "read views: $failures missed"
    exit 1
}
puts "read views: none missed"
