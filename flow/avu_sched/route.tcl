source flow/avu_sched/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/spares.tcl

set ::clock_tree_built 1
load_stage_corners 4_cts
foreach site $LATE_CHANGE_SITES {
  pad_late_change_sites $site 2
}

# global routing writes no congestion report when it ends without overflow, so an older one must not survive
file delete $BUILD_DIR/reports/5_1_congestion.rpt
source flow/lib/route.tcl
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
