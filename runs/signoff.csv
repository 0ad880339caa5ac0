name,figure,value
erne_head,bench_frame_end_cycles,14066
erne_head,bench_frame_work_cycles,16903
erne_head,bench_line_cycles,1100
erne_head,cell_area_um2,539254
erne_head,core_area_um2,819829
erne_head,die_area_um2,1.4565e+06
erne_head,excepted_endpoints,276
erne_head,exceptions,13
erne_head,hold_slack_ns,0.14458
erne_head,max_delays_ns,31.8125
erne_head,period_ns,7.8125
erne_head,power_mw,42.2957
erne_head,setup_slack_ns,0.339975
erne_head,synth_cells,20861
erne_head,timed_endpoints,28798
erne_head,wire_length_um,1.06361e+06
erne_top,bench_frame_end_cycles,14066
erne_top,bench_frame_work_cycles,16903
erne_top,bench_line_cycles,1100
erne_top,cell_area_um2,606140
erne_top,core_area_um2,6.95274e+06
erne_top,die_area_um2,6.99776e+06
erne_top,excepted_endpoints,1896
erne_top,exceptions,13
erne_top,hold_slack_ns,0.128193
erne_top,max_delays_ns,37.8125
erne_top,period_ns,7.8125
erne_top,power_mw,188.12
erne_top,setup_slack_ns,0.457435
erne_top,synth_cells,18592
erne_top,timed_endpoints,41507
erne_top,wire_length_um,2.76209e+06
