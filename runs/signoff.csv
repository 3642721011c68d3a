name,figure,value
avu,bench_backpressure_beats,1536
avu,bench_backtoback_cycles_per_tile,16.044
avu,bench_case2_cycles_per_tile,16
avu,bench_dense_group_cycles,8192
avu,bench_mac_rows,2
avu,bench_mirror8_cycles_per_tile,16.359
avu,bench_mirror9_cycles_per_tile,16.097
avu,bench_mirror_group_cycles,4096
avu,bench_mirror_stall_cycles,32
avu,bench_short_group_cycles,1024
avu,cell_area_um2,3817.7
avu,core_area_um2,137471
avu,dense_throughput_cycles,16384
avu,die_area_um2,137714
avu,excepted_endpoints,702
avu,exceptions,17
avu,hold_slack_ns,0.005841
avu,max_delays_ns,11
avu,period_ns,1
avu,power_mw,270.398
avu,setup_slack_ns,0.103329
avu,synth_cells,14317
avu,timed_endpoints,23332
avu,wire_length_um,601532
avu_eco,bench_backpressure_beats,1536
avu_eco,bench_backtoback_cycles_per_tile,16.044
avu_eco,bench_case2_cycles_per_tile,16
avu_eco,bench_caught_up_cycles_per_tile_21_30,32
avu_eco,bench_caught_up_cycles_per_tile_4_14,32
avu_eco,bench_dense_group_cycles,8192
avu_eco,bench_mac_rows,2
avu_eco,bench_mirror8_cycles_per_tile,16.359
avu_eco,bench_mirror9_cycles_per_tile,16.097
avu_eco,bench_mirror_group_cycles,4096
avu_eco,bench_mirror_stall_cycles,32
avu_eco,bench_short_group_cycles,1024
avu_eco,bench_startup_cycles,4169
avu_eco,bench_startup_full_rate_cycles,2137
avu_eco,bench_value_hold_cycles,20336
avu_eco,cell_area_um2,3905.57
avu_eco,core_area_um2,137471
avu_eco,dense_throughput_cycles,16384
avu_eco,die_area_um2,137714
avu_eco,excepted_endpoints,705
avu_eco,exceptions,17
avu_eco,hold_slack_ns,0.005844
avu_eco,max_delays_ns,11
avu_eco,period_ns,1
avu_eco,power_mw,270.919
avu_eco,setup_slack_ns,0.061925
avu_eco,synth_cells,14940
avu_eco,timed_endpoints,23502
avu_eco,wire_length_um,611525
avu_sched,bench_backpressure_beats,1536
avu_sched,bench_backtoback_cycles_per_tile,16.044
avu_sched,bench_case2_cycles_per_tile,16
avu_sched,bench_dense_group_cycles,8192
avu_sched,bench_mac_rows,2
avu_sched,bench_mirror8_cycles_per_tile,16.359
avu_sched,bench_mirror9_cycles_per_tile,16.097
avu_sched,bench_mirror_group_cycles,4096
avu_sched,bench_mirror_stall_cycles,32
avu_sched,bench_short_group_cycles,1024
avu_sched,cell_area_um2,4991.14
avu_sched,core_area_um2,34039.5
avu_sched,die_area_um2,34104.6
avu_sched,excepted_endpoints,0
avu_sched,exceptions,1
avu_sched,hold_slack_ns,0.008309
avu_sched,period_ns,1
avu_sched,power_mw,63.9403
avu_sched,setup_slack_ns,0.117302
avu_sched,synth_cells,25521
avu_sched,timed_endpoints,41907
avu_sched,wire_length_um,357177
avu_sched_eco,bench_backpressure_beats,1536
avu_sched_eco,bench_backtoback_cycles_per_tile,16.044
avu_sched_eco,bench_case2_cycles_per_tile,16
avu_sched_eco,bench_caught_up_cycles_per_tile_21_30,32
avu_sched_eco,bench_caught_up_cycles_per_tile_4_14,32
avu_sched_eco,bench_dense_group_cycles,8192
avu_sched_eco,bench_mac_rows,2
avu_sched_eco,bench_mirror8_cycles_per_tile,16.359
avu_sched_eco,bench_mirror9_cycles_per_tile,16.097
avu_sched_eco,bench_mirror_group_cycles,4096
avu_sched_eco,bench_mirror_stall_cycles,32
avu_sched_eco,bench_short_group_cycles,1024
avu_sched_eco,bench_startup_cycles,4169
avu_sched_eco,bench_startup_full_rate_cycles,2137
avu_sched_eco,bench_value_hold_cycles,20336
avu_sched_eco,cell_area_um2,5006.77
avu_sched_eco,core_area_um2,34039.5
avu_sched_eco,die_area_um2,34104.6
avu_sched_eco,excepted_endpoints,0
avu_sched_eco,exceptions,1
avu_sched_eco,hold_slack_ns,0.008309
avu_sched_eco,period_ns,1
avu_sched_eco,power_mw,63.9422
avu_sched_eco,setup_slack_ns,0.111781
avu_sched_eco,synth_cells,25643
avu_sched_eco,timed_endpoints,41912
avu_sched_eco,wire_length_um,358468
avu_slice,bench_backpressure_beats,1536
avu_slice,bench_backtoback_cycles_per_tile,16.044
avu_slice,bench_case2_cycles_per_tile,16
avu_slice,bench_dense_group_cycles,8192
avu_slice,bench_mac_rows,2
avu_slice,bench_mirror8_cycles_per_tile,16.359
avu_slice,bench_mirror9_cycles_per_tile,16.097
avu_slice,bench_mirror_group_cycles,4096
avu_slice,bench_mirror_stall_cycles,32
avu_slice,bench_short_group_cycles,1024
avu_slice,cell_area_um2,2689.57
avu_slice,core_area_um2,19052.4
avu_slice,die_area_um2,19129
avu_slice,excepted_endpoints,0
avu_slice,exceptions,1
avu_slice,hold_slack_ns,0.005903
avu_slice,period_ns,1
avu_slice,power_mw,45.7595
avu_slice,setup_slack_ns,0.046091
avu_slice,synth_cells,15070
avu_slice,timed_endpoints,16449
avu_slice,wire_length_um,161991
