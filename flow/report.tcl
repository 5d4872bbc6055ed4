source flow/settings.tcl
source flow/load.tcl
source flow/clocks.tcl

load_stage $build/5_place.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
estimate_parasitics -placement

# timing at placement: setup at the slow corner, hold at both
set summary {}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/place_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 50 -format end > $reports/place_setup_ends.txt
dict set summary setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
dict set summary setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
dict set summary hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# size
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
dict set summary cells $cells
dict set summary cell_area_um2 [format %.0f $cell_area]
dict set summary core_um [format "%.2fx%.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
dict set summary utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# shapes for the layout picture: macros, keep-outs, fences, registers by clock, other cells, pins
set file [open $build/5_place_shapes.txt w]
proc box {file kind box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts $file [format "%s %.2f %.2f %.2f %.2f" $kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
box $file core $core
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        box $file keepout [$blockage getBBox]
    }
}
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
        box $file fence $boundary
    }
}
set clock_of {}
dict for {clock entries} [flops_by_clock $block] {
    foreach entry $entries {
        dict set clock_of [lindex $entry 0] $clock
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        box $file macro [$inst getBBox]
    } elseif {[dict exists $clock_of $inst]} {
        box $file [dict get $clock_of $inst] [$inst getBBox]
    } else {
        box $file logic [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [$bterm getBBox]
    set grown [odb::Rect]
    $grown init [expr {[$pin xMin] - 2 * $dbu}] [expr {[$pin yMin] - 2 * $dbu}] [expr {[$pin xMax] + 2 * $dbu}] [expr {[$pin yMax] + 2 * $dbu}]
    box $file pin $grown
}
close $file

# congestion: a global route of the placed cells, not kept
utl::teeFileBegin $reports/place_route.log
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
utl::teeFileEnd
set file [open $reports/place_route.log]
set routing [read $file]
close $file
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $routing -> overflow]} {
    utl::error FLW 50 "no overflow total in the global route's report"
}
dict set summary overflow $overflow

set file [open $reports/place_summary.txt w]
dict for {key value} $summary {
    puts $file "$key $value"
}
close $file
utl::report "summary: $summary"

