name,figure,value
ceq_part,bench_channel_msps,102.417
ceq_part,bench_cycles,10155
ceq_part,bench_virus_end_ns,7778.34
ceq_part,bench_virus_start_ns,6458.14
ceq_part,bench_window_end_ns,8660.98
ceq_part,bench_window_start_ns,1162.25
ceq_part,cell_area_um2,8392.83
ceq_part,core_area_um2,23327.9
ceq_part,die_area_um2,24003.8
ceq_part,excepted_endpoints,0
ceq_part,exceptions,4
ceq_part,hold_slack_ns,0.005901
ceq_part,period_ns,0.943
ceq_part,power_mw,87.3583
ceq_part,setup_slack_ns,0.00612
ceq_part,synth_cells,57241
ceq_part,timed_endpoints,45166
ceq_part,wire_length_um,351431
ceq_top,bench_channel_msps,102.417
ceq_top,bench_cycles,10152
ceq_top,bench_virus_end_ns,7778.34
ceq_top,bench_virus_input_msps,132.556
ceq_top,bench_virus_start_ns,6458.14
ceq_top,bench_window_end_ns,8660.98
ceq_top,bench_window_start_ns,1162.25
ceq_top,cell_area_um2,5915.56
ceq_top,core_area_um2,241976
ceq_top,die_area_um2,244289
ceq_top,excepted_endpoints,628
ceq_top,exceptions,15
ceq_top,hold_slack_ns,0.004304
ceq_top,max_delays_ns,0.943
ceq_top,period_ns,0.943
ceq_top,power_mw,726.189
ceq_top,setup_slack_ns,0.004146
ceq_top,synth_cells,21597
ceq_top,timed_endpoints,32549
ceq_top,wire_length_um,558421
