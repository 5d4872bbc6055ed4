name,figure,value
churr_demod,bench_combine_cycles,4812
churr_demod,bench_solve_cycles,30
churr_demod,cell_area_um2,1.44944e+06
churr_demod,core_area_um2,4.83148e+06
churr_demod,die_area_um2,4.92916e+06
churr_demod,excepted_endpoints,12238
churr_demod,exceptions,27
churr_demod,hold_slack_ns,0.049993
churr_demod,max_delays_ns,19.477
churr_demod,period_ns,8.477
churr_demod,power_mw,24.7437
churr_demod,setup_slack_ns,0.014015
churr_demod,synth_cells,87165
churr_demod,timed_endpoints,46373
churr_demod,wire_length_um,5.13661e+06
