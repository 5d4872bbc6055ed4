source flow/settings.tcl
source flow/load.tcl

load_stage $build/7_grt.odb
set ::clock_tree_built 1
read_constraints
file mkdir $build/reports
set_routing_layers -signal $route_bottom-$route_top -clock $clock_route_layers

detailed_route -output_drc $build/reports/drt_violations.rpt -verbose 1

# antennas that only the detailed wires show: diodes, and a second route
if {[check_antennas -report_file $build/reports/drt_antennas.rpt]} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    detailed_route -output_drc $build/reports/drt_violations.rpt -verbose 1
    check_antennas -report_file $build/reports/drt_antennas.rpt
}
global_connect
check_supplies

write_db $build/8_drt.odb
