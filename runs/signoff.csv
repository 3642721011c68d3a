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
avu,cell_area_um2,3963.88
avu,core_area_um2,137471
avu,dense_throughput_cycles,16384
avu,die_area_um2,137714
avu,excepted_endpoints,714
avu,exceptions,17
avu,hold_slack_ns,0.003509
avu,max_delays_ns,11
avu,period_ns,1
avu,power_mw,272.071
avu,setup_slack_ns,0.136433
avu,synth_cells,14583
avu,timed_endpoints,23656
avu,wire_length_um,560743
avu_1100mhz,bench_backpressure_beats,1536
avu_1100mhz,bench_backtoback_cycles_per_tile,16.044
avu_1100mhz,bench_case2_cycles_per_tile,16
avu_1100mhz,bench_dense_group_cycles,8192
avu_1100mhz,bench_mac_rows,2
avu_1100mhz,bench_mirror8_cycles_per_tile,16.359
avu_1100mhz,bench_mirror9_cycles_per_tile,16.097
avu_1100mhz,bench_mirror_group_cycles,4096
avu_1100mhz,bench_mirror_stall_cycles,32
avu_1100mhz,bench_short_group_cycles,1024
avu_1100mhz,cell_area_um2,3963.88
avu_1100mhz,core_area_um2,137471
avu_1100mhz,dense_throughput_cycles,16384
avu_1100mhz,die_area_um2,137714
avu_1100mhz,excepted_endpoints,714
avu_1100mhz,exceptions,17
avu_1100mhz,hold_slack_ns,0.003509
avu_1100mhz,max_delays_ns,11.909
avu_1100mhz,period_ns,0.909
avu_1100mhz,power_mw,298.668
avu_1100mhz,setup_slack_ns,0.045433
avu_1100mhz,synth_cells,14583
avu_1100mhz,timed_endpoints,23656
avu_1100mhz,wire_length_um,560743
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
avu_eco,cell_area_um2,4091.5
avu_eco,core_area_um2,137471
avu_eco,dense_throughput_cycles,16384
avu_eco,die_area_um2,137714
avu_eco,excepted_endpoints,717
avu_eco,exceptions,17
avu_eco,hold_slack_ns,0.009538
avu_eco,max_delays_ns,11
avu_eco,period_ns,1
avu_eco,power_mw,272.484
avu_eco,setup_slack_ns,0.110802
avu_eco,synth_cells,15189
avu_eco,timed_endpoints,23826
avu_eco,wire_length_um,574480
avu_eco_1100mhz,bench_backpressure_beats,1536
avu_eco_1100mhz,bench_backtoback_cycles_per_tile,16.044
avu_eco_1100mhz,bench_case2_cycles_per_tile,16
avu_eco_1100mhz,bench_caught_up_cycles_per_tile_21_30,32
avu_eco_1100mhz,bench_caught_up_cycles_per_tile_4_14,32
avu_eco_1100mhz,bench_dense_group_cycles,8192
avu_eco_1100mhz,bench_mac_rows,2
avu_eco_1100mhz,bench_mirror8_cycles_per_tile,16.359
avu_eco_1100mhz,bench_mirror9_cycles_per_tile,16.097
avu_eco_1100mhz,bench_mirror_group_cycles,4096
avu_eco_1100mhz,bench_mirror_stall_cycles,32
avu_eco_1100mhz,bench_short_group_cycles,1024
avu_eco_1100mhz,bench_startup_cycles,4169
avu_eco_1100mhz,bench_startup_full_rate_cycles,2137
avu_eco_1100mhz,bench_value_hold_cycles,20336
avu_eco_1100mhz,cell_area_um2,4091.5
avu_eco_1100mhz,core_area_um2,137471
avu_eco_1100mhz,dense_throughput_cycles,16384
avu_eco_1100mhz,die_area_um2,137714
avu_eco_1100mhz,excepted_endpoints,717
avu_eco_1100mhz,exceptions,17
avu_eco_1100mhz,hold_slack_ns,0.009538
avu_eco_1100mhz,max_delays_ns,11.909
avu_eco_1100mhz,period_ns,0.909
avu_eco_1100mhz,power_mw,299.121
avu_eco_1100mhz,setup_slack_ns,0.019802
avu_eco_1100mhz,synth_cells,15189
avu_eco_1100mhz,timed_endpoints,23826
avu_eco_1100mhz,wire_length_um,574480
avu_metal_eco,bench_backpressure_beats,1536
avu_metal_eco,bench_backtoback_cycles_per_tile,16.044
avu_metal_eco,bench_case2_cycles_per_tile,16
avu_metal_eco,bench_caught_up_cycles_per_tile_21_30,32
avu_metal_eco,bench_caught_up_cycles_per_tile_4_14,32
avu_metal_eco,bench_dense_group_cycles,8192
avu_metal_eco,bench_mac_rows,2
avu_metal_eco,bench_mirror8_cycles_per_tile,16.359
avu_metal_eco,bench_mirror9_cycles_per_tile,16.097
avu_metal_eco,bench_mirror_group_cycles,4096
avu_metal_eco,bench_mirror_stall_cycles,32
avu_metal_eco,bench_short_group_cycles,1024
avu_metal_eco,bench_startup_cycles,4169
avu_metal_eco,bench_startup_early_cycles,4169
avu_metal_eco,bench_startup_full_rate_cycles,2137
avu_metal_eco,bench_value_hold_cycles,20336
avu_metal_eco,bench_whole_block_value_hold_cycles,0
avu_metal_eco,cell_area_um2,4091.5
avu_metal_eco,core_area_um2,137471
avu_metal_eco,dense_throughput_cycles,16384
avu_metal_eco,die_area_um2,137714
avu_metal_eco,excepted_endpoints,721
avu_metal_eco,exceptions,17
avu_metal_eco,hold_slack_ns,0.009086
avu_metal_eco,max_delays_ns,11
avu_metal_eco,period_ns,1
avu_metal_eco,power_mw,272.492
avu_metal_eco,setup_slack_ns,0.107941
avu_metal_eco,synth_cells,15199
avu_metal_eco,timed_endpoints,23834
avu_metal_eco,wire_length_um,576944
avu_metal_eco_1100mhz,bench_backpressure_beats,1536
avu_metal_eco_1100mhz,bench_backtoback_cycles_per_tile,16.044
avu_metal_eco_1100mhz,bench_case2_cycles_per_tile,16
avu_metal_eco_1100mhz,bench_caught_up_cycles_per_tile_21_30,32
avu_metal_eco_1100mhz,bench_caught_up_cycles_per_tile_4_14,32
avu_metal_eco_1100mhz,bench_dense_group_cycles,8192
avu_metal_eco_1100mhz,bench_mac_rows,2
avu_metal_eco_1100mhz,bench_mirror8_cycles_per_tile,16.359
avu_metal_eco_1100mhz,bench_mirror9_cycles_per_tile,16.097
avu_metal_eco_1100mhz,bench_mirror_group_cycles,4096
avu_metal_eco_1100mhz,bench_mirror_stall_cycles,32
avu_metal_eco_1100mhz,bench_short_group_cycles,1024
avu_metal_eco_1100mhz,bench_startup_cycles,4169
avu_metal_eco_1100mhz,bench_startup_early_cycles,4169
avu_metal_eco_1100mhz,bench_startup_full_rate_cycles,2137
avu_metal_eco_1100mhz,bench_value_hold_cycles,20336
avu_metal_eco_1100mhz,bench_whole_block_value_hold_cycles,0
avu_metal_eco_1100mhz,cell_area_um2,4091.5
avu_metal_eco_1100mhz,core_area_um2,137471
avu_metal_eco_1100mhz,dense_throughput_cycles,16384
avu_metal_eco_1100mhz,die_area_um2,137714
avu_metal_eco_1100mhz,excepted_endpoints,721
avu_metal_eco_1100mhz,exceptions,17
avu_metal_eco_1100mhz,hold_slack_ns,0.009086
avu_metal_eco_1100mhz,max_delays_ns,11.909
avu_metal_eco_1100mhz,period_ns,0.909
avu_metal_eco_1100mhz,power_mw,299.131
avu_metal_eco_1100mhz,setup_slack_ns,0.016941
avu_metal_eco_1100mhz,synth_cells,15199
avu_metal_eco_1100mhz,timed_endpoints,23834
avu_metal_eco_1100mhz,wire_length_um,576944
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
avu_sched,cell_area_um2,5129.65
avu_sched,core_area_um2,34039.5
avu_sched,die_area_um2,34104.6
avu_sched,excepted_endpoints,0
avu_sched,exceptions,1
avu_sched,hold_slack_ns,0.008909
avu_sched,period_ns,1
avu_sched,power_mw,64.3098
avu_sched,setup_slack_ns,0.17721
avu_sched,synth_cells,24946
avu_sched,timed_endpoints,42135
avu_sched,wire_length_um,376540
avu_sched_1100mhz,bench_backpressure_beats,1536
avu_sched_1100mhz,bench_backtoback_cycles_per_tile,16.044
avu_sched_1100mhz,bench_case2_cycles_per_tile,16
avu_sched_1100mhz,bench_dense_group_cycles,8192
avu_sched_1100mhz,bench_mac_rows,2
avu_sched_1100mhz,bench_mirror8_cycles_per_tile,16.359
avu_sched_1100mhz,bench_mirror9_cycles_per_tile,16.097
avu_sched_1100mhz,bench_mirror_group_cycles,4096
avu_sched_1100mhz,bench_mirror_stall_cycles,32
avu_sched_1100mhz,bench_short_group_cycles,1024
avu_sched_1100mhz,cell_area_um2,5129.65
avu_sched_1100mhz,core_area_um2,34039.5
avu_sched_1100mhz,die_area_um2,34104.6
avu_sched_1100mhz,excepted_endpoints,0
avu_sched_1100mhz,exceptions,1
avu_sched_1100mhz,hold_slack_ns,0.008909
avu_sched_1100mhz,period_ns,0.909
avu_sched_1100mhz,power_mw,70.5971
avu_sched_1100mhz,setup_slack_ns,0.08621
avu_sched_1100mhz,synth_cells,24946
avu_sched_1100mhz,timed_endpoints,42135
avu_sched_1100mhz,wire_length_um,376540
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
avu_sched_eco,cell_area_um2,5149.04
avu_sched_eco,core_area_um2,34039.5
avu_sched_eco,die_area_um2,34104.6
avu_sched_eco,excepted_endpoints,0
avu_sched_eco,exceptions,1
avu_sched_eco,hold_slack_ns,0.007413
avu_sched_eco,period_ns,1
avu_sched_eco,power_mw,64.3198
avu_sched_eco,setup_slack_ns,0.151076
avu_sched_eco,synth_cells,25076
avu_sched_eco,timed_endpoints,42140
avu_sched_eco,wire_length_um,378435
avu_sched_eco_1100mhz,bench_backpressure_beats,1536
avu_sched_eco_1100mhz,bench_backtoback_cycles_per_tile,16.044
avu_sched_eco_1100mhz,bench_case2_cycles_per_tile,16
avu_sched_eco_1100mhz,bench_caught_up_cycles_per_tile_21_30,32
avu_sched_eco_1100mhz,bench_caught_up_cycles_per_tile_4_14,32
avu_sched_eco_1100mhz,bench_dense_group_cycles,8192
avu_sched_eco_1100mhz,bench_mac_rows,2
avu_sched_eco_1100mhz,bench_mirror8_cycles_per_tile,16.359
avu_sched_eco_1100mhz,bench_mirror9_cycles_per_tile,16.097
avu_sched_eco_1100mhz,bench_mirror_group_cycles,4096
avu_sched_eco_1100mhz,bench_mirror_stall_cycles,32
avu_sched_eco_1100mhz,bench_short_group_cycles,1024
avu_sched_eco_1100mhz,bench_startup_cycles,4169
avu_sched_eco_1100mhz,bench_startup_full_rate_cycles,2137
avu_sched_eco_1100mhz,bench_value_hold_cycles,20336
avu_sched_eco_1100mhz,cell_area_um2,5149.04
avu_sched_eco_1100mhz,core_area_um2,34039.5
avu_sched_eco_1100mhz,die_area_um2,34104.6
avu_sched_eco_1100mhz,excepted_endpoints,0
avu_sched_eco_1100mhz,exceptions,1
avu_sched_eco_1100mhz,hold_slack_ns,0.007413
avu_sched_eco_1100mhz,period_ns,0.909
avu_sched_eco_1100mhz,power_mw,70.6079
avu_sched_eco_1100mhz,setup_slack_ns,0.060076
avu_sched_eco_1100mhz,synth_cells,25076
avu_sched_eco_1100mhz,timed_endpoints,42140
avu_sched_eco_1100mhz,wire_length_um,378435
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
avu_slice,cell_area_um2,2771.47
avu_slice,core_area_um2,19052.4
avu_slice,die_area_um2,19129
avu_slice,excepted_endpoints,0
avu_slice,exceptions,1
avu_slice,hold_slack_ns,0.007325
avu_slice,period_ns,1
avu_slice,power_mw,46.1425
avu_slice,setup_slack_ns,0.130296
avu_slice,synth_cells,15602
avu_slice,timed_endpoints,16581
avu_slice,wire_length_um,168043
avu_slice_1100mhz,bench_backpressure_beats,1536
avu_slice_1100mhz,bench_backtoback_cycles_per_tile,16.044
avu_slice_1100mhz,bench_case2_cycles_per_tile,16
avu_slice_1100mhz,bench_dense_group_cycles,8192
avu_slice_1100mhz,bench_mac_rows,2
avu_slice_1100mhz,bench_mirror8_cycles_per_tile,16.359
avu_slice_1100mhz,bench_mirror9_cycles_per_tile,16.097
avu_slice_1100mhz,bench_mirror_group_cycles,4096
avu_slice_1100mhz,bench_mirror_stall_cycles,32
avu_slice_1100mhz,bench_short_group_cycles,1024
avu_slice_1100mhz,cell_area_um2,2771.47
avu_slice_1100mhz,core_area_um2,19052.4
avu_slice_1100mhz,die_area_um2,19129
avu_slice_1100mhz,excepted_endpoints,0
avu_slice_1100mhz,exceptions,1
avu_slice_1100mhz,hold_slack_ns,0.007325
avu_slice_1100mhz,period_ns,0.909
avu_slice_1100mhz,power_mw,50.6481
avu_slice_1100mhz,setup_slack_ns,0.039296
avu_slice_1100mhz,synth_cells,15602
avu_slice_1100mhz,timed_endpoints,16581
avu_slice_1100mhz,wire_length_um,168043
