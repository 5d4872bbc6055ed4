source flow/settings.tcl
source flow/load.tcl
source flow/repair.tcl
source flow/clocks.tcl
source flow/extraction.tcl
source flow/eco_clock.tcl

# each mode as sign-off times it, with scan_en and test_mode held
load_stage $build/$::env(MEASURE_STAGE).odb
set ::clock_tree_built 1
set mode $::env(MEASURE_MODE)
set sdc constraints/churr_demod_$mode.sdc
read_constraints
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
read_extraction slow $::env(MEASURE_SPEF_SLOW)
read_extraction fast $::env(MEASURE_SPEF_FAST)

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
lassign [clock_figures] skew clock_slew
puts [format "measure: setup_wns %.4f setup_tns %.4f hold_wns %.4f hold_tns %.4f slew %d cap %d skew %.4f clock_slew %d" \
    $setup_wns $setup_tns $hold_wns $hold_tns $slew $cap $skew $clock_slew]
