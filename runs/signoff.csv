name,figure,value
strip_engine,bench_cycles,5688
strip_engine,bench_pixels_per_lane_cycle,1
strip_engine,bench_window_end_ns,5052.74
strip_engine,bench_window_start_ns,2647.04
strip_engine,cell_area_um2,4202.36
strip_engine,core_area_um2,16790.2
strip_engine,die_area_um2,17360
strip_engine,excepted_endpoints,0
strip_engine,exceptions,4
strip_engine,hold_slack_ns,0.005972
strip_engine,period_ns,0.952
strip_engine,power_mw,63.5331
strip_engine,setup_slack_ns,0.028101
strip_engine,synth_cells,23983
strip_engine,timed_endpoints,18978
strip_engine,wire_length_um,224514
