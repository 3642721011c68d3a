name,figure,value
avu_slice,bench_dense_group_cycles,8192
avu_slice,bench_mac_rows,2
avu_slice,cell_area_um2,2689.57
avu_slice,core_area_um2,19052.4
avu_slice,die_area_um2,19129
avu_slice,excepted_endpoints,0
avu_slice,exceptions,1
avu_slice,hold_slack_ns,0.005903
avu_slice,period_ns,1
avu_slice,power_mw,45.7403
avu_slice,setup_slack_ns,0.046091
avu_slice,synth_cells,15070
avu_slice,timed_endpoints,16449
avu_slice,wire_length_um,161991
