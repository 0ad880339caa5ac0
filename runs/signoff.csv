name,figure,value
erne_head,bench_frame_end_cycles,14066
erne_head,bench_frame_work_cycles,16903
erne_head,bench_line_cycles,1100
erne_head,cell_area_um2,538080
erne_head,core_area_um2,819829
erne_head,die_area_um2,1.4565e+06
erne_head,excepted_endpoints,276
erne_head,exceptions,13
erne_head,hold_slack_ns,0.10689
erne_head,max_delays_ns,31.8125
erne_head,period_ns,7.8125
erne_head,power_mw,42.5426
erne_head,setup_slack_ns,0.502354
erne_head,synth_cells,20861
erne_head,timed_endpoints,28798
erne_head,wire_length_um,1.06198e+06
