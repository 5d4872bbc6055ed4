source flow/settings.tcl
source flow/load.tcl
source flow/repair.tcl
source flow/clocks.tcl

load_stage $build/6_balance.odb
set ::clock_tree_built 1
read_constraints
set_dont_use [concat $dont_use $repair_dont_use]
file mkdir $build/reports
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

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

wire_model $grt_timing_scale
estimate_parasitics -global_routing
timing_summary "global route"

# repair on the routed wires, each change rerouted incrementally
repair_design -slew_margin $grt_design_margin -cap_margin $grt_design_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_passes 10
remove_rebuffer_chains
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin $hold_margin
join_lane_groups

# SRAM inputs that logic drives each get a buffer beside the pin
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach macro $macros {
    set box [$macro getBBox]
    set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - ($halo_pin_edge + 2.0) * $dbu : [$box yMax] + ($halo_pin_edge + 2.0) * $dbu}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x
        insert_buffer -buffer_cell $sram_input_buffer -load_pins [get_pins [$iterm getName /]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_input_$count -net_name sram_input_net_$count
        incr count
    }
}
utl::report "$count SRAM inputs buffered at their pins"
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
