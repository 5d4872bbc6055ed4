source flow/settings.tcl
source flow/load.tcl

# One corner a session: with several loaded, a timing model takes the slow corner's clock to output.
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
set views $::env(VIEWS)
file mkdir $views
load_stage $::env(VIEW_DATABASE)

# parasitics of the routed wires at this corner's extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $views/${::env(DESIGN_TOP)}_$view_corner.spef

# The timing model counts the clock port's driving cell into every arc, so it is written from copies of the
# constraints without set_driving_cell.
set copies $views/model_constraints
file mkdir $copies
foreach path [glob constraints/*.sdc] {
    set file [open $path]
    set text [read $file]
    close $file
    set file [open $copies/[file tail $path] w]
    puts -nonewline $file [regsub -all -line {^set_driving_cell .*$} $text {}]
    close $file
}
set ::clock_tree_built 1
set sdc $copies/[file tail $sdc]
read_constraints
write_timing_model -library_name ${::env(DESIGN_TOP)}_$view_corner -cell_name $::env(DESIGN_TOP) \
    $views/${::env(DESIGN_TOP)}_$view_corner.lib

# abstract, netlist and constraints once, with the slow corner
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_TOP).lef
    write_verilog $views/$::env(DESIGN_TOP).v
    foreach path [glob constraints/*.sdc] {
        file copy -force $path $views/[file tail $path]
    }
}
