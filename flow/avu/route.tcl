source flow/avu/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/avu/corners.tcl

# routing and repair on its wires
set MIN_CLOCK_LAYER M4
set SETUP_MARGIN 10
# the input flops' hold paths read about 7 ps worse once routed and extracted than on global routes
set HOLD_MARGIN 10
set ROUTING_ADJUSTMENT 0.08
set FILL_CELLS {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

set ::clock_tree_built 1
load_stage_corners 4_cts
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_max_fanout $MAX_FANOUT [current_design]

# M4 keeps no reserve. Along the middle channel it carries both the slices' pin access and the through-bus
# bits whose pins lie at the channel's height, and with any reserve one gcell edge above u_slice3 stayed a
# track over capacity.
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
set_global_routing_layer_adjustment M4 0

global_route -allow_congestion -verbose -congestion_report_file $BUILD_DIR/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_corners 5_1_grt_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_hold $HOLD_MARGIN
detailed_placement
global_route -end_incremental
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
report_corners 5_1_grt
save_stage 5_1_grt
if {$::env(STAGE) eq "grt"} {
  exit
}

# fill goes in before detailed routing, so that the router sees the decaps' pins
filler_placement $FILL_CELLS
connect_supplies

detailed_route -output_drc $BUILD_DIR/reports/5_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER
save_stage 5_route
