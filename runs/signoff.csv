name,figure,value
loop_filter_front,bench_luma_per_lane_cycle,1
loop_filter_front,bench_picture_gap_cycles,424
loop_filter_front,bench_scale_latency_cycles,4
loop_filter_front,cell_area_um2,18751.2
loop_filter_front,core_area_um2,83619.3
loop_filter_front,die_area_um2,86136.4
loop_filter_front,excepted_endpoints,0
loop_filter_front,exceptions,2
loop_filter_front,hold_slack_ns,0.00679
loop_filter_front,period_ns,0.909
loop_filter_front,power_mw,125.834
loop_filter_front,setup_slack_ns,0.019681
loop_filter_front,synth_cells,106227
loop_filter_front,timed_endpoints,92624
loop_filter_front,wire_length_um,1.68407e+06
