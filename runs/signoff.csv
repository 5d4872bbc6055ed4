name,figure,value
churr_demod,bench_combine_cycles,4812
churr_demod,bench_solve_cycles,30
churr_demod,cell_area_um2,1.33888e+06
churr_demod,core_area_um2,4.77013e+06
churr_demod,die_area_um2,4.86719e+06
churr_demod,excepted_endpoints,9046
churr_demod,exceptions,19
churr_demod,hold_slack_ns,0.07935
churr_demod,max_delays_ns,8.477
churr_demod,period_ns,8.477
churr_demod,power_mw,61.5829
churr_demod,setup_slack_ns,-0.621902
churr_demod,synth_cells,74253
churr_demod,timed_endpoints,45847
churr_demod,wire_length_um,4.94824e+06
