source flow/settings.tcl
source flow/load.tcl
source flow/repair.tcl
source flow/clocks.tcl
source flow/extraction.tcl
source flow/eco_clock.tcl

set eco_cap_buffer sg13g2_buf_4

# one round: make names the database it starts from and the one it writes, and the margins of the round
foreach variable {ECO_INPUT ECO_OUTPUT ECO_DESIGN_MARGIN ECO_SETUP_MARGIN ECO_CLOCK} {
    if {![info exists ::env($variable)]} {
        utl::error FLW 72 "$variable is not set"
    }
}
set eco_output $::env(ECO_OUTPUT)
load_stage $build/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_constraints
set_dont_use [concat $dont_use $repair_dont_use]
set block [ord::get_db_block]
file mkdir $build/reports

# parasitics: sign-off's own extraction of this database at each corner
foreach {corner variable} {slow ECO_SPEF_SLOW fast ECO_SPEF_FAST} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        utl::error FLW 70 "no parasitics for the $corner corner in $variable"
    }
    read_extraction $corner $::env($variable)
}
timing_summary "routed"

# cells and connections before the repair, to find the nets that it touches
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
# the first round's clock edits, ahead of the repair, which then times the data against them
lassign [clock_figures] skew slow
utl::report [format "routed: dclk skew %.3f ns over every sink, %d clock pins over %.2f ns of slew" $skew $slow $eco_clock_slew]
if {$::env(ECO_CLOCK)} {
    set added [split_slow_clock_nets clkbuf_eco_slew_$eco_output]
    incr added [delay_early_macro_clocks clkbuf_eco_sram_$eco_output]
    utl::report "$added clock buffers added"
}
# slew and capacitance left by routing first, then setup and hold
# the margins allow for routes that come out longer than the incremental global route estimates them
repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)

# The electrical round: repair_design leaves a driver over its capacitance limit when the driver cannot be
# resized (a scan flop, such as the weight solver's w_data[31] with 312 fF of routed wire in run signoff-9),
# so a buffer halfway between the driver and its loads takes every load. The round skips setup repair, whose
# unbuffering would take the buffer out again.
set electrical_round [expr {[info exists ::env(ECO_ELECTRICAL)] && $::env(ECO_ELECTRICAL)}]
if {$electrical_round} {
    utl::teeStringBegin
    report_check_types -max_capacitance -violators
    set report [utl::teeStringEnd]
    set names {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $report] {
        lappend names $name
    }
    set split 0
    foreach name [lsort -unique $names] {
        # the report prints names without the database's escapes
        set split_at [string last / $name]
        set inst_name [string range $name 0 [expr {$split_at - 1}]]
        set driver NULL
        foreach inst [$block getInsts] {
            if {[string map {\\ ""} [$inst getName]] eq $inst_name} {
                set driver [$inst findITerm [string range $name [expr {$split_at + 1}] end]]
                break
            }
        }
        if {$driver eq "NULL" || ![$driver isOutputSignal]} {
            utl::error FLW 75 "capacitance violator $name is not a driver pin of the database"
        }
        set net [$driver getNet]
        set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
        lassign [$driver getAvgXY] found x0 y0
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {($x0 + ([tcl::mathop::+ {*}$xs] / [llength $xs])) / 2}]
        set y [expr {($y0 + ([tcl::mathop::+ {*}$ys] / [llength $ys])) / 2}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_cap_buffer] capbuf_$eco_output\_$split]
        set output [odb::dbNet_create $block capbuf_$eco_output\_${split}_net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        foreach iterm [$buffer getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            $iterm connect [expr {[$iterm isOutputSignal] ? $output : $net}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr split
    }
    utl::report "$split nets over their capacitance limit split by a buffer"
}
timing_summary "after electrical repair"
if {!$electrical_round} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
    remove_rebuffer_chains
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin
join_lane_groups

# cells that the repair left as they were stay put while new and resized cells are legalized, so that only
# their nets are routed again; should that fail for want of room, every cell may move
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
    utl::warn FLW 71 "legalization around locked cells failed ($message); every cell may move"
    detailed_placement
}
check_placement -verbose

# every net on a cell that is new, resized or moved loses its wires and is routed again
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
# and every net whose pins changed, such as one that took over the loads of a removed buffer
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
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
set_routing_layers -signal $route_bottom-$route_top -clock $clock_route_layers
detailed_route -output_drc $build/reports/eco_violations.rpt -verbose 1
# A diode and a second route can leave a net over the ratio (two SRAM input nets of flow8's routed
# database), so up to three rounds.
for {set round 1} {$round <= 3 && [check_antennas -report_file $build/reports/eco_antennas.rpt]} {incr round} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    detailed_route -output_drc $build/reports/eco_violations.rpt -verbose 1
}
if {[check_antennas -report_file $build/reports/eco_antennas.rpt]} {
    utl::warn FLW 73 "antenna violations left after three rounds, see $build/reports/eco_antennas.rpt"
}

filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

write_db $build/$eco_output.odb
write_def $build/$eco_output.def
write_verilog $build/$eco_output.v
