source flow/settings.tcl
source flow/load.tcl
source flow/repair.tcl

load_stage $build/$::env(MEASURE_STAGE).odb
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $::env(MEASURE_SPEF_SLOW)
read_spef -corner fast $::env(MEASURE_SPEF_FAST)

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
puts [format "measure: setup_wns %.4f setup_tns %.4f hold_wns %.4f hold_tns %.4f slew %d cap %d" \
    $setup_wns $setup_tns $hold_wns $hold_tns $slew $cap]
