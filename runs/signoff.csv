name,figure,value
kvs_lane,bench_drain_cycles,25
kvs_lane,bench_lane_beats_per_cycle,1
kvs_lane,bench_merge_cycles_per_entry,2
kvs_lane,cell_area_um2,3843.74
kvs_lane,core_area_um2,12066.2
kvs_lane,die_area_um2,12563.5
kvs_lane,excepted_endpoints,0
kvs_lane,exceptions,6
kvs_lane,hold_slack_ns,0.010505
kvs_lane,period_ns,0.937
kvs_lane,power_mw,27.7961
kvs_lane,setup_slack_ns,0.018485
kvs_lane,synth_cells,21629
kvs_lane,timed_endpoints,30729
kvs_lane,wire_length_um,198314
kvs_top,bench_drain_cycles,25
kvs_top,bench_lane_beats_per_cycle,1
kvs_top,bench_merge_cycles_per_entry,2
kvs_top,cell_area_um2,3913.42
kvs_top,core_area_um2,93778.6
kvs_top,die_area_um2,95187.6
kvs_top,excepted_endpoints,2046
kvs_top,exceptions,14
kvs_top,hold_slack_ns,0.007321
kvs_top,max_delays_ns,12.187
kvs_top,period_ns,0.937
kvs_top,power_mw,134.575
kvs_top,setup_slack_ns,0.004828
kvs_top,synth_cells,26240
kvs_top,timed_endpoints,14948
kvs_top,wire_length_um,717556
