name,figure,value
erne_head,bench_frame_end_cycles,14066
erne_head,bench_frame_work_cycles,16903
erne_head,bench_line_cycles,1100
erne_head,cell_area_um2,550052
erne_head,core_area_um2,819829
erne_head,die_area_um2,1.4565e+06
erne_head,excepted_endpoints,276
erne_head,exceptions,13
erne_head,hold_slack_ns,0.111498
erne_head,max_delays_ns,31.8125
erne_head,period_ns,7.8125
erne_head,power_mw,43.8359
erne_head,setup_slack_ns,0.629153
erne_head,synth_cells,20697
erne_head,timed_endpoints,28798
erne_head,wire_length_um,1.07654e+06
erne_head_eco,bench_frame_end_cycles,14066
erne_head_eco,bench_frame_work_cycles,16903
erne_head_eco,bench_line_cycles,1100
erne_head_eco,cell_area_um2,558799
erne_head_eco,core_area_um2,819829
erne_head_eco,die_area_um2,1.4565e+06
erne_head_eco,excepted_endpoints,276
erne_head_eco,exceptions,13
erne_head_eco,hold_slack_ns,0.126759
erne_head_eco,max_delays_ns,31.8125
erne_head_eco,period_ns,7.8125
erne_head_eco,power_mw,44.2455
erne_head_eco,setup_slack_ns,0.627792
erne_head_eco,synth_cells,20697
erne_head_eco,timed_endpoints,28798
erne_head_eco,wire_length_um,1.08811e+06
erne_head_metal_eco,bench_frame_end_cycles,14066
erne_head_metal_eco,bench_frame_work_cycles,16903
erne_head_metal_eco,bench_line_cycles,1100
erne_head_metal_eco,cell_area_um2,558799
erne_head_metal_eco,core_area_um2,819829
erne_head_metal_eco,die_area_um2,1.4565e+06
erne_head_metal_eco,excepted_endpoints,276
erne_head_metal_eco,exceptions,13
erne_head_metal_eco,hold_slack_ns,0.126759
erne_head_metal_eco,max_delays_ns,31.8125
erne_head_metal_eco,period_ns,7.8125
erne_head_metal_eco,power_mw,44.2456
erne_head_metal_eco,setup_slack_ns,0.627792
erne_head_metal_eco,synth_cells,20799
erne_head_metal_eco,timed_endpoints,28798
erne_head_metal_eco,wire_length_um,1.08829e+06
erne_top,bench_frame_end_cycles,14066
erne_top,bench_frame_work_cycles,16903
erne_top,bench_line_cycles,1100
erne_top,cell_area_um2,643854
erne_top,core_area_um2,6.95274e+06
erne_top,die_area_um2,6.99776e+06
erne_top,excepted_endpoints,1896
erne_top,exceptions,13
erne_top,hold_slack_ns,0.108438
erne_top,max_delays_ns,37.8125
erne_top,period_ns,7.8125
erne_top,power_mw,196.811
erne_top,setup_slack_ns,0.301667
erne_top,synth_cells,18610
erne_top,timed_endpoints,41507
erne_top,wire_length_um,3.07162e+06
erne_top_eco,bench_frame_end_cycles,14066
erne_top_eco,bench_frame_work_cycles,16903
erne_top_eco,bench_line_cycles,1100
erne_top_eco,cell_area_um2,663199
erne_top_eco,core_area_um2,6.95274e+06
erne_top_eco,die_area_um2,6.99776e+06
erne_top_eco,excepted_endpoints,1896
erne_top_eco,exceptions,13
erne_top_eco,hold_slack_ns,0.114522
erne_top_eco,max_delays_ns,37.8125
erne_top_eco,period_ns,7.8125
erne_top_eco,power_mw,199.605
erne_top_eco,setup_slack_ns,-0.288808
erne_top_eco,synth_cells,18610
erne_top_eco,timed_endpoints,41507
erne_top_eco,wire_length_um,3.12085e+06
erne_top_metal_eco,bench_frame_end_cycles,14066
erne_top_metal_eco,bench_frame_work_cycles,16903
erne_top_metal_eco,bench_line_cycles,1100
erne_top_metal_eco,cell_area_um2,663199
erne_top_metal_eco,core_area_um2,6.95274e+06
erne_top_metal_eco,die_area_um2,6.99776e+06
erne_top_metal_eco,excepted_endpoints,1896
erne_top_metal_eco,exceptions,13
erne_top_metal_eco,hold_slack_ns,0.114513
erne_top_metal_eco,max_delays_ns,37.8125
erne_top_metal_eco,period_ns,7.8125
erne_top_metal_eco,power_mw,199.605
erne_top_metal_eco,setup_slack_ns,-0.288759
erne_top_metal_eco,synth_cells,18600
erne_top_metal_eco,timed_endpoints,41507
erne_top_metal_eco,wire_length_um,3.121e+06
