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
avu,cell_area_um2,3875.25
avu,core_area_um2,137471
avu,dense_throughput_cycles,16384
avu,die_area_um2,137714
avu,excepted_endpoints,702
avu,exceptions,17
avu,hold_slack_ns,0.007707
avu,max_delays_ns,11
avu,period_ns,1
avu,power_mw,269.962
avu,setup_slack_ns,0.108395
avu,synth_cells,14578
avu,timed_endpoints,23332
avu,wire_length_um,621759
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
avu_1100mhz,cell_area_um2,3875.25
avu_1100mhz,core_area_um2,137471
avu_1100mhz,dense_throughput_cycles,16384
avu_1100mhz,die_area_um2,137714
avu_1100mhz,excepted_endpoints,702
avu_1100mhz,exceptions,17
avu_1100mhz,hold_slack_ns,0.007707
avu_1100mhz,max_delays_ns,11.909
avu_1100mhz,period_ns,0.909
avu_1100mhz,power_mw,296.35
avu_1100mhz,setup_slack_ns,0.017395
avu_1100mhz,synth_cells,14578
avu_1100mhz,timed_endpoints,23332
avu_1100mhz,wire_length_um,621759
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
avu_eco,cell_area_um2,4000.71
avu_eco,core_area_um2,137471
avu_eco,dense_throughput_cycles,16384
avu_eco,die_area_um2,137714
avu_eco,excepted_endpoints,705
avu_eco,exceptions,17
avu_eco,hold_slack_ns,0.008495
avu_eco,max_delays_ns,11
avu_eco,period_ns,1
avu_eco,power_mw,270.544
avu_eco,setup_slack_ns,0.096313
avu_eco,synth_cells,15181
avu_eco,timed_endpoints,23502
avu_eco,wire_length_um,633199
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
avu_eco_1100mhz,cell_area_um2,4000.71
avu_eco_1100mhz,core_area_um2,137471
avu_eco_1100mhz,dense_throughput_cycles,16384
avu_eco_1100mhz,die_area_um2,137714
avu_eco_1100mhz,excepted_endpoints,705
avu_eco_1100mhz,exceptions,17
avu_eco_1100mhz,hold_slack_ns,0.008495
avu_eco_1100mhz,max_delays_ns,11.909
avu_eco_1100mhz,period_ns,0.909
avu_eco_1100mhz,power_mw,296.99
avu_eco_1100mhz,setup_slack_ns,0.005313
avu_eco_1100mhz,synth_cells,15181
avu_eco_1100mhz,timed_endpoints,23502
avu_eco_1100mhz,wire_length_um,633199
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
avu_sched,cell_area_um2,4970.99
avu_sched,core_area_um2,34039.5
avu_sched,die_area_um2,34104.6
avu_sched,excepted_endpoints,0
avu_sched,exceptions,1
avu_sched,hold_slack_ns,0.009621
avu_sched,period_ns,1
avu_sched,power_mw,63.8103
avu_sched,setup_slack_ns,0.15818
avu_sched,synth_cells,24946
avu_sched,timed_endpoints,41907
avu_sched,wire_length_um,371245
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
avu_sched_1100mhz,cell_area_um2,4970.99
avu_sched_1100mhz,core_area_um2,34039.5
avu_sched_1100mhz,die_area_um2,34104.6
avu_sched_1100mhz,excepted_endpoints,0
avu_sched_1100mhz,exceptions,1
avu_sched_1100mhz,hold_slack_ns,0.009621
avu_sched_1100mhz,period_ns,0.909
avu_sched_1100mhz,power_mw,70.0485
avu_sched_1100mhz,setup_slack_ns,0.06718
avu_sched_1100mhz,synth_cells,24946
avu_sched_1100mhz,timed_endpoints,41907
avu_sched_1100mhz,wire_length_um,371245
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
avu_sched_eco,cell_area_um2,4991.42
avu_sched_eco,core_area_um2,34039.5
avu_sched_eco,die_area_um2,34104.6
avu_sched_eco,excepted_endpoints,0
avu_sched_eco,exceptions,1
avu_sched_eco,hold_slack_ns,0.005693
avu_sched_eco,period_ns,1
avu_sched_eco,power_mw,63.8199
avu_sched_eco,setup_slack_ns,0.150583
avu_sched_eco,synth_cells,25076
avu_sched_eco,timed_endpoints,41912
avu_sched_eco,wire_length_um,373325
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
avu_sched_eco_1100mhz,cell_area_um2,4991.42
avu_sched_eco_1100mhz,core_area_um2,34039.5
avu_sched_eco_1100mhz,die_area_um2,34104.6
avu_sched_eco_1100mhz,excepted_endpoints,0
avu_sched_eco_1100mhz,exceptions,1
avu_sched_eco_1100mhz,hold_slack_ns,0.005693
avu_sched_eco_1100mhz,period_ns,0.909
avu_sched_eco_1100mhz,power_mw,70.0588
avu_sched_eco_1100mhz,setup_slack_ns,0.059583
avu_sched_eco_1100mhz,synth_cells,25076
avu_sched_eco_1100mhz,timed_endpoints,41912
avu_sched_eco_1100mhz,wire_length_um,373325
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
avu_slice,cell_area_um2,2730.28
avu_slice,core_area_um2,19052.4
avu_slice,die_area_um2,19129
avu_slice,excepted_endpoints,0
avu_slice,exceptions,1
avu_slice,hold_slack_ns,0.010173
avu_slice,period_ns,1
avu_slice,power_mw,45.7042
avu_slice,setup_slack_ns,0.120865
avu_slice,synth_cells,15602
avu_slice,timed_endpoints,16449
avu_slice,wire_length_um,164782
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
avu_slice_1100mhz,cell_area_um2,2730.28
avu_slice_1100mhz,core_area_um2,19052.4
avu_slice_1100mhz,die_area_um2,19129
avu_slice_1100mhz,excepted_endpoints,0
avu_slice_1100mhz,exceptions,1
avu_slice_1100mhz,hold_slack_ns,0.010173
avu_slice_1100mhz,period_ns,0.909
avu_slice_1100mhz,power_mw,50.1667
avu_slice_1100mhz,setup_slack_ns,0.029865
avu_slice_1100mhz,synth_cells,15602
avu_slice_1100mhz,timed_endpoints,16449
avu_slice_1100mhz,wire_length_um,164782
