source flow/settings.tcl
source flow/load.tcl
source flow/repair.tcl

load_stage $build/6_cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
file mkdir $build/reports

# Setup repair after the tree strung chains of rebuffer cells on side paths of the output stage and left
# them on the worst path (u_combiner/out_i, 11 buffers in series), so the chains go before the wires do.
set chains [lmap inst [[ord::get_db_block] getInsts] {expr {[string match *rebuffer* [$inst getName]] ? [$inst getName] : [continue]}}]
utl::report "[llength $chains] rebuffer cells removed"
if {[llength $chains]} {
    remove_buffers {*}$chains
}

set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose -congestion_report_file $build/reports/grt_congestion.rpt

estimate_parasitics -global_routing
timing_summary "global route"

# repair on the routed wires, each change rerouted incrementally
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_passes 10
repair_timing -hold -hold_margin $hold_margin
join_lane_groups
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair.rpt
estimate_parasitics -global_routing
timing_summary "global route after repair"

# antennas: diodes where the ratio is broken, rerouted
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/grt_antennas.rpt
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
timing_summary "global route final"
report_clock_skew
write_db $build/7_grt.odb
