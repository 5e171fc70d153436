name,figure,value
loop_filter_front,bench_luma_per_lane_cycle,1
loop_filter_front,bench_picture_gap_cycles,424
loop_filter_front,bench_scale_latency_cycles,4
loop_filter_front,cell_area_um2,18822.3
loop_filter_front,core_area_um2,83619.3
loop_filter_front,die_area_um2,86136.4
loop_filter_front,excepted_endpoints,0
loop_filter_front,exceptions,2
loop_filter_front,hold_slack_ns,0.004206
loop_filter_front,period_ns,1
loop_filter_front,power_mw,120.279
loop_filter_front,setup_slack_ns,0.023442
loop_filter_front,synth_cells,106021
loop_filter_front,timed_endpoints,93256
loop_filter_front,wire_length_um,1.7742e+06
loop_filter_front_dbf_disable,bench_luma_per_lane_cycle,1
loop_filter_front_dbf_disable,bench_picture_gap_cycles,424
loop_filter_front_dbf_disable,bench_scale_latency_cycles,4
loop_filter_front_dbf_disable,cell_area_um2,18822.3
loop_filter_front_dbf_disable,core_area_um2,83619.3
loop_filter_front_dbf_disable,die_area_um2,86136.4
loop_filter_front_dbf_disable,excepted_endpoints,0
loop_filter_front_dbf_disable,exceptions,2
loop_filter_front_dbf_disable,hold_slack_ns,0.004232
loop_filter_front_dbf_disable,period_ns,1
loop_filter_front_dbf_disable,power_mw,120.281
loop_filter_front_dbf_disable,setup_slack_ns,0.023442
loop_filter_front_dbf_disable,synth_cells,106830
loop_filter_front_dbf_disable,timed_endpoints,93264
loop_filter_front_dbf_disable,wire_length_um,1.77529e+06
