source flow/avu_slice/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/corners.tcl

set ::clock_tree_built 1
load_stage_corners 4_cts

# Wires dropped from M5 onto a register-file pin kept only a via's worth of M4, and the router's
# minimum-area patch then reached into the macro beside its supply bars (M4 spacing). M5 is closed over
# the pin column, so every pin is reached on M4 from outside the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[$block findInst u_writeback.u_accumulators.u_macro] getBBox]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] [expr {[$box xMin] - round(0.02 * $dbu)}] \
  [$box yMin] [expr {[$box xMin] + round(0.09 * $dbu)}] [$box yMax]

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
