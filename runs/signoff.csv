name,figure,value
ink_split,bench_cycles,5688
ink_split,bench_pixels_per_lane_cycle,1
ink_split,bench_window_end_ns,5052.74
ink_split,bench_window_start_ns,2647.04
ink_split,cell_area_um2,7214.05
ink_split,core_area_um2,171501
ink_split,die_area_um2,173329
ink_split,excepted_endpoints,16
ink_split,exceptions,8
ink_split,hold_slack_ns,0.025735
ink_split,max_delays_ns,0.952
ink_split,period_ns,0.952
ink_split,power_mw,398.355
ink_split,setup_slack_ns,0.05048
ink_split,synth_cells,29341
ink_split,timed_endpoints,37007
ink_split,wire_length_um,555490
strip_engine,bench_cycles,5688
strip_engine,bench_pixels_per_lane_cycle,1
strip_engine,bench_window_end_ns,5052.74
strip_engine,bench_window_start_ns,2647.04
strip_engine,cell_area_um2,4182.86
strip_engine,core_area_um2,16665.2
strip_engine,die_area_um2,17232.9
strip_engine,excepted_endpoints,0
strip_engine,exceptions,4
strip_engine,hold_slack_ns,0.021801
strip_engine,period_ns,0.952
strip_engine,power_mw,46.2494
strip_engine,setup_slack_ns,0.051767
strip_engine,synth_cells,23162
strip_engine,timed_endpoints,18950
strip_engine,wire_length_um,209755
