name,figure,value
churr_demod,bench_combine_cycles,4812
churr_demod,bench_solve_cycles,30
churr_demod,cell_area_um2,1.38837e+06
churr_demod,core_area_um2,4.83148e+06
churr_demod,die_area_um2,4.92916e+06
churr_demod,excepted_endpoints,9038
churr_demod,exceptions,19
churr_demod,hold_slack_ns,0.073319
churr_demod,max_delays_ns,8.477
churr_demod,period_ns,8.477
churr_demod,power_mw,62.2019
churr_demod,setup_slack_ns,-0.586405
churr_demod,synth_cells,80316
churr_demod,timed_endpoints,45843
churr_demod,wire_length_um,4.78025e+06
