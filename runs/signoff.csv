name,figure,value
kvs_lane,bench_drain_cycles,25
kvs_lane,bench_lane_beats_per_cycle,1
kvs_lane,bench_merge_cycles_per_entry,2
kvs_lane,cell_area_um2,3678.11
kvs_lane,core_area_um2,12066.2
kvs_lane,die_area_um2,12563.5
kvs_lane,excepted_endpoints,0
kvs_lane,exceptions,6
kvs_lane,hold_slack_ns,0.006365
kvs_lane,period_ns,0.937
kvs_lane,power_mw,27.5452
kvs_lane,setup_slack_ns,0.011938
kvs_lane,synth_cells,20658
kvs_lane,timed_endpoints,29922
kvs_lane,wire_length_um,188860
