source flow/settings.tcl
source flow/load.tcl
source flow/repair.tcl

load_stage $build/9_final.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set block [ord::get_db_block]
file mkdir $build/reports

# parasitics: sign-off's own extraction of this database at each corner
foreach {corner variable} {slow ECO_SPEF_SLOW fast ECO_SPEF_FAST} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        utl::error FLW 70 "no parasitics for the $corner corner in $variable"
    }
    read_spef -corner $corner $::env($variable)
    utl::report "parasitics of the $corner corner from $::env($variable)"
}
timing_summary "routed"

# cells and connections before the repair, to find the nets that it touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# slew and capacitance left by routing first, then setup and hold
repair_design
timing_summary "after electrical repair"
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
join_lane_groups
detailed_placement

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
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::report "[dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc $build/reports/eco_violations.rpt -verbose 1
if {[check_antennas -report_file $build/reports/eco_antennas.rpt]} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
        -output_drc $build/reports/eco_violations.rpt -verbose 1
    check_antennas -report_file $build/reports/eco_antennas.rpt
}

filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

write_db $build/10_eco.odb
write_def $build/10_eco.def
write_verilog $build/10_eco.v
