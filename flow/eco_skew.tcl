source flow/settings.tcl
source flow/load.tcl
source flow/repair.tcl
source flow/clocks.tcl
source flow/extraction.tcl
source flow/eco_clock.tcl

# Electrical repair, leaf moves and useful skew on the routed database for the slew, insertion delay and setup
# misses that the ECO rounds leave. A capture register whose
# setup slack at the slow corner is under the target gets its clock pin behind a chain of small buffers,
# placed beside it, so that its clock comes later by what it lacks. The delay is held to what the register
# can give: its clock stays no later than the latest register's, and 0.1 ns inside the plan's 2.7 ns insertion
# delay (the clock report read rel14's delayed register 0.024 ns later than this stage), so the insertion
# delay and skew do not grow; the paths that it launches keep their setup margin, and the paths into it keep
# their hold margin at the fast corner, which sees about half the slow corner's delay.
set skew_target 0.15
set skew_insertion_limit 2.6
set skew_buffer sg13g2_buf_1
set skew_max_buffers 4
set skew_setup_keep 0.5
set skew_hold_keep 0.1
set skew_fast_ratio 0.6

foreach variable {SKEW_INPUT SKEW_OUTPUT SKEW_SPEF_SLOW SKEW_SPEF_FAST} {
    if {![info exists ::env($variable)]} {
        utl::error FLW 80 "$variable is not set"
    }
}
set skew_output $::env(SKEW_OUTPUT)
load_stage $build/$::env(SKEW_INPUT).odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
file mkdir $build/reports
foreach {corner variable} {slow SKEW_SPEF_SLOW fast SKEW_SPEF_FAST} {
    if {![file exists $::env($variable)]} {
        utl::error FLW 81 "no parasitics for the $corner corner in $variable"
    }
    read_extraction $corner $::env($variable)
}
timing_summary "routed"

# cells and connections before the edit, to find the nets that it touches
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {$iterm getName /}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set connections {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set connections [$net getName] [net_pins $net]
    }
}

remove_fillers
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# slew and capacitance left over, as in the ECO's electrical round
repair_design -slew_margin 20 -cap_margin 20
timing_summary "after electrical repair"

proc pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

proc worst_slack {paths} {
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# the latest register clock, which no delayed register may pass
lassign [dclk_sinks] clock_pins macros
set latest 0.0
foreach iterm $clock_pins {
    set latest [expr {max($latest, [pin_arrival [$iterm getName /]])}]
}
utl::report [format "latest dclk register at %.3f ns" $latest]
set latest [expr {min($latest, $skew_insertion_limit)}]

# The branch levels of a gated tree group its leaf buffers by count alone, so a leaf may hang far from its
# branch buffer: on run rel15a's routed database the latest register, the combiner's held[65], sat behind a
# leaf 510 um from its branch buffer and 119 um from another branch buffer of the same gate. The leaf of each
# register later than this moves onto the nearest branch buffer of its gate with room under the fanout limit,
# where that is nearer than the buffer that drives it now by the gain (um).
set skew_leaf_late 2.65
set skew_leaf_gain 100.0

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

set branches {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_gate_(\d+)_1_\d+$} [$inst getName] -> gate]} {
        dict lappend branches $gate $inst
    }
}
set moved {}
foreach iterm $clock_pins {
    if {[late_arrival $iterm] <= $skew_leaf_late} {
        continue
    }
    set leaf [[driver_of [$iterm getNet]] getInst]
    if {![regexp {^clkbuf_gate_(\d+)_0_\d+$} [$leaf getName] -> gate] || [dict exists $moved [$leaf getName]]
            || ![dict exists $branches $gate]} {
        continue
    }
    set input [$leaf findITerm A]
    set driver [[driver_of [$input getNet]] getInst]
    set here [distance $leaf $driver]
    set best ""
    set best_distance [expr {$here - $skew_leaf_gain}]
    foreach branch [dict get $branches $gate] {
        if {$branch eq $driver || [llength [load_pins [[$branch findITerm X] getNet]]] >= $cts_cluster_size} {
            continue
        }
        set there [distance $leaf $branch]
        if {$there < $best_distance} {
            set best $branch
            set best_distance $there
        }
    }
    if {$best eq ""} {
        continue
    }
    $input disconnect
    $input connect [[$best findITerm X] getNet]
    dict set moved [$leaf getName] 1
    utl::report [format "%s: clock %.3f ns, leaf %s moved from %s (%.0f um) to %s (%.0f um)" [$iterm getName /] \
        [late_arrival $iterm] [$leaf getName] [$driver getName] $here [$best getName] $best_distance]
}
utl::report "[dict size $moved] leaves moved onto a nearer branch buffer"

set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $skew_target \
        -corner slow] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[get_name [get_property $path endpoint_clock]] ne "dclk"} {
        continue
    }
    if {[regexp {^(.*)/[^/]+$} $endpoint -> register] && ![dict exists $misses $register]} {
        dict set misses $register [get_property $path slack]
    }
}

set added 0
set delayed 0
dict for {register slack} $misses {
    set clock_pin $register/CLK
    set data_pin $register/D
    if {[llength [get_pins -quiet $clock_pin]] == 0 || [llength [get_pins -quiet $data_pin]] == 0} {
        utl::report "$register: not a register, left"
        continue
    }
    set arrival [pin_arrival $clock_pin]
    set launch [worst_slack [find_timing_paths -path_delay max -from [get_pins $clock_pin] -corner slow]]
    set hold [worst_slack [find_timing_paths -path_delay min -to [get_pins $data_pin] -corner fast]]
    set wanted [expr {$skew_target - $slack}]
    set room [expr {min($latest - $arrival, $launch - $skew_setup_keep, ($hold - $skew_hold_keep) / $skew_fast_ratio)}]
    set goal [expr {min($wanted, $room)}]
    if {$goal < 0.05} {
        utl::report [format "%s: setup %.3f ns, no room (latest %.3f, launch %.3f, hold %.3f ns)" \
            $register $slack [expr {$latest - $arrival}] $launch $hold]
        continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $clock_pin]]
    lassign [$iterm getAvgXY] found x y
    # buffers while the next, taken as long as the last one, stays within the goal
    set count 0
    set step 0.0
    while {$count < $skew_max_buffers && [pin_arrival $clock_pin] - $arrival + $step <= $goal + 0.02} {
        set net [$iterm getNet]
        set name clkbuf_skew_${skew_output}_$added
        set ahead [pin_arrival $clock_pin]
        insert_buffer -buffer_cell $skew_buffer -net [$net getName] -load_pins [get_pins $clock_pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name \
            -net_name ${name}_net
        set step [expr {[pin_arrival $clock_pin] - $ahead}]
        incr added
        incr count
    }
    if {$count > 0} {
        incr delayed
    }
    utl::report [format "%s: setup %.3f ns, clock %.3f ns later by %d buffers (goal %.3f ns)" \
        $register $slack [expr {[pin_arrival $clock_pin] - $arrival}] $count $goal]
}
utl::report "$delayed registers delayed by $added buffers"
timing_summary "after the skew"
repair_timing -hold -hold_margin $hold_margin

# cells left as they were stay put while the new ones are legalized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set legalized [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {!$legalized} {
    utl::warn FLW 82 "legalization around locked cells failed ($message); every cell may move"
    detailed_placement
}
check_placement -verbose

# every net on a new, resized or moved cell, and every net whose pins changed, is routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} {
        continue
    }
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::report "[dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/skew_congestion.rpt
set_routing_layers -signal $route_bottom-$route_top -clock $clock_route_layers
detailed_route -output_drc $build/reports/skew_violations.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $build/reports/skew_antennas.rpt]} {incr round} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    detailed_route -output_drc $build/reports/skew_violations.rpt -verbose 1
}
if {[check_antennas -report_file $build/reports/skew_antennas.rpt]} {
    utl::warn FLW 83 "antenna violations left after three rounds, see $build/reports/skew_antennas.rpt"
}

filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

write_db $build/$skew_output.odb
write_def $build/$skew_output.def
write_verilog $build/$skew_output.v
