source flow/settings.tcl
source flow/load.tcl

load_stage $build/8_drt.odb

# plain fill cells in every gap, on the supplies
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog $build/9_final.v
