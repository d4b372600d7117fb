name,figure,value
shiprock_are,bench_array_rows,4
shiprock_are,bench_cycles,199314
shiprock_are,bench_short_step_cycles,67192
shiprock_are,bench_step_cycles,197240
shiprock_are,bench_window_end_ns,188795
shiprock_are,bench_window_start_ns,2796.47
shiprock_are,cell_area_um2,11080.1
shiprock_are,core_area_um2,48524.1
shiprock_are,die_area_um2,50562.5
shiprock_are,excepted_endpoints,900
shiprock_are,exceptions,14
shiprock_are,hold_slack_ns,0.007126
shiprock_are,max_delays_ns,0.943
shiprock_are,period_ns,0.943
shiprock_are,power_mw,63.6914
shiprock_are,setup_slack_ns,0.016591
shiprock_are,short_step_cycles_at_4_rows,67192
shiprock_are,step_cycles_at_4_rows,197240
shiprock_are,synth_cells,73780
shiprock_are,timed_endpoints,46058
shiprock_are,wire_length_um,569041
shiprock_are_eco1,bench_array_rows,4
shiprock_are_eco1,bench_cycles,199314
shiprock_are_eco1,bench_short_step_cycles,67192
shiprock_are_eco1,bench_step_cycles,197240
shiprock_are_eco1,bench_window_end_ns,188795
shiprock_are_eco1,bench_window_start_ns,2796.47
shiprock_are_eco1,cell_area_um2,11217.1
shiprock_are_eco1,core_area_um2,48524.1
shiprock_are_eco1,die_area_um2,50562.5
shiprock_are_eco1,excepted_endpoints,1006
shiprock_are_eco1,exceptions,14
shiprock_are_eco1,hold_slack_ns,0.007124
shiprock_are_eco1,max_delays_ns,0.943
shiprock_are_eco1,period_ns,0.943
shiprock_are_eco1,power_mw,63.7161
shiprock_are_eco1,setup_slack_ns,0.015545
shiprock_are_eco1,short_step_cycles_at_4_rows,67192
shiprock_are_eco1,step_cycles_at_4_rows,197240
shiprock_are_eco1,synth_cells,73546
shiprock_are_eco1,timed_endpoints,46161
shiprock_are_eco1,wire_length_um,582608
shiprock_are_eco2,bench_array_rows,4
shiprock_are_eco2,bench_cycles,199314
shiprock_are_eco2,bench_short_step_cycles,67192
shiprock_are_eco2,bench_step_cycles,197240
shiprock_are_eco2,bench_window_end_ns,188795
shiprock_are_eco2,bench_window_start_ns,2796.47
shiprock_are_eco2,cell_area_um2,11236.1
shiprock_are_eco2,core_area_um2,48524.1
shiprock_are_eco2,die_area_um2,50562.5
shiprock_are_eco2,excepted_endpoints,1008
shiprock_are_eco2,exceptions,14
shiprock_are_eco2,hold_slack_ns,0.007121
shiprock_are_eco2,max_delays_ns,0.943
shiprock_are_eco2,period_ns,0.943
shiprock_are_eco2,power_mw,63.731
shiprock_are_eco2,setup_slack_ns,0.018163
shiprock_are_eco2,short_step_cycles_at_4_rows,67192
shiprock_are_eco2,step_cycles_at_4_rows,197240
shiprock_are_eco2,synth_cells,74720
shiprock_are_eco2,timed_endpoints,46162
shiprock_are_eco2,wire_length_um,586022
