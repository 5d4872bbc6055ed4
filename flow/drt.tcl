source flow/settings.tcl
source flow/load.tcl

load_stage $build/7_grt.odb
set ::clock_tree_built 1
read_constraints
file mkdir $build/reports
set_routing_layers -signal $route_bottom-$route_top -clock $clock_route_layers

detailed_route -output_drc $build/reports/drt_violations.rpt -verbose 1

# antennas that only the detailed wires show: a diode round and a route again, up to three times, since
# one round left two SRAM input nets over the ratio in flow8
for {set round 1} {$round <= 3 && [check_antennas -report_file $build/reports/drt_antennas.rpt]} {incr round} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    detailed_route -output_drc $build/reports/drt_violations.rpt -verbose 1
}
if {[check_antennas -report_file $build/reports/drt_antennas.rpt]} {
    utl::warn FLW 74 "antenna violations left after three rounds, see $build/reports/drt_antennas.rpt"
}
global_connect
check_supplies

write_db $build/8_drt.odb
