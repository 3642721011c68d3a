set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
set_max_fanout $MAX_FANOUT [current_design]

# global route, then repair on its wires
global_route -allow_congestion -verbose -congestion_report_file $BUILD_DIR/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_corners 5_1_grt_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN
detailed_placement
global_route -end_incremental
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
report_corners 5_1_grt
check_antennas
