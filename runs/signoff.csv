name,figure,value
churr_demod,bench_combine_cycles,4812
churr_demod,bench_solve_cycles,30
churr_demod,cell_area_um2,1.44471e+06
churr_demod,core_area_um2,4.83148e+06
churr_demod,die_area_um2,4.92916e+06
churr_demod,excepted_endpoints,12232
churr_demod,exceptions,29
churr_demod,hold_slack_ns,0.081744
churr_demod,max_delays_ns,19.477
churr_demod,period_ns,8.477
churr_demod,power_mw,23.7544
churr_demod,setup_slack_ns,0.311672
churr_demod,synth_cells,87085
churr_demod,timed_endpoints,46370
churr_demod,wire_length_um,5.09467e+06
