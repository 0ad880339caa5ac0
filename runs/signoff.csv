name,figure,value
erne_head,bench_frame_end_cycles,14066
erne_head,bench_frame_work_cycles,16903
erne_head,bench_line_cycles,1100
erne_head,cell_area_um2,549215
erne_head,core_area_um2,819829
erne_head,die_area_um2,1.4565e+06
erne_head,excepted_endpoints,272
erne_head,exceptions,13
erne_head,hold_slack_ns,0.118243
erne_head,max_delays_ns,31.8125
erne_head,period_ns,7.8125
erne_head,power_mw,43.6235
erne_head,setup_slack_ns,0.575628
erne_head,synth_cells,20690
erne_head,timed_endpoints,28799
erne_head,wire_length_um,1.08765e+06
erne_head_eco,bench_frame_end_cycles,14066
erne_head_eco,bench_frame_work_cycles,16903
erne_head_eco,bench_line_cycles,1100
erne_head_eco,cell_area_um2,557890
erne_head_eco,core_area_um2,819829
erne_head_eco,die_area_um2,1.4565e+06
erne_head_eco,excepted_endpoints,272
erne_head_eco,exceptions,13
erne_head_eco,hold_slack_ns,0.123419
erne_head_eco,max_delays_ns,31.8125
erne_head_eco,period_ns,7.8125
erne_head_eco,power_mw,44.0492
erne_head_eco,setup_slack_ns,0.571022
erne_head_eco,synth_cells,20690
erne_head_eco,timed_endpoints,28799
erne_head_eco,wire_length_um,1.09658e+06
erne_head_metal_eco,bench_frame_end_cycles,14066
erne_head_metal_eco,bench_frame_work_cycles,16903
erne_head_metal_eco,bench_line_cycles,1100
erne_head_metal_eco,cell_area_um2,557890
erne_head_metal_eco,core_area_um2,819829
erne_head_metal_eco,die_area_um2,1.4565e+06
erne_head_metal_eco,excepted_endpoints,272
erne_head_metal_eco,exceptions,13
erne_head_metal_eco,hold_slack_ns,0.123419
erne_head_metal_eco,max_delays_ns,31.8125
erne_head_metal_eco,period_ns,7.8125
erne_head_metal_eco,power_mw,44.0493
erne_head_metal_eco,setup_slack_ns,0.571022
erne_head_metal_eco,synth_cells,20703
erne_head_metal_eco,timed_endpoints,28799
erne_head_metal_eco,wire_length_um,1.0966e+06
erne_top,bench_frame_end_cycles,14066
erne_top,bench_frame_work_cycles,16903
erne_top,bench_line_cycles,1100
erne_top,cell_area_um2,651146
erne_top,core_area_um2,6.95274e+06
erne_top,die_area_um2,6.99776e+06
erne_top,excepted_endpoints,1894
erne_top,exceptions,13
erne_top,hold_slack_ns,0.12695
erne_top,max_delays_ns,37.8125
erne_top,period_ns,7.8125
erne_top,power_mw,196.798
erne_top,setup_slack_ns,0.34857
erne_top,synth_cells,18575
erne_top,timed_endpoints,41509
erne_top,wire_length_um,2.97251e+06
erne_top_eco,bench_frame_end_cycles,14066
erne_top_eco,bench_frame_work_cycles,16903
erne_top_eco,bench_line_cycles,1100
erne_top_eco,cell_area_um2,668144
erne_top_eco,core_area_um2,6.95274e+06
erne_top_eco,die_area_um2,6.99776e+06
erne_top_eco,excepted_endpoints,1894
erne_top_eco,exceptions,13
erne_top_eco,hold_slack_ns,0.133025
erne_top_eco,max_delays_ns,37.8125
erne_top_eco,period_ns,7.8125
erne_top_eco,power_mw,199.688
erne_top_eco,setup_slack_ns,0.342696
erne_top_eco,synth_cells,18575
erne_top_eco,timed_endpoints,41509
erne_top_eco,wire_length_um,2.99611e+06
erne_top_metal_eco,bench_frame_end_cycles,14066
erne_top_metal_eco,bench_frame_work_cycles,16903
erne_top_metal_eco,bench_line_cycles,1100
erne_top_metal_eco,cell_area_um2,668144
erne_top_metal_eco,core_area_um2,6.95274e+06
erne_top_metal_eco,die_area_um2,6.99776e+06
erne_top_metal_eco,excepted_endpoints,1894
erne_top_metal_eco,exceptions,13
erne_top_metal_eco,hold_slack_ns,0.133025
erne_top_metal_eco,max_delays_ns,37.8125
erne_top_metal_eco,period_ns,7.8125
erne_top_metal_eco,power_mw,199.689
erne_top_metal_eco,setup_slack_ns,0.342696
erne_top_metal_eco,synth_cells,18564
erne_top_metal_eco,timed_endpoints,41509
erne_top_metal_eco,wire_length_um,2.99618e+06
