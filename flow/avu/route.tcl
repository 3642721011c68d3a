source flow/avu/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/avu/corners.tcl

# routing and repair on its wires
set MIN_CLOCK_LAYER M4
set SETUP_MARGIN 10
# hold is repaired on the routed and extracted design only, with 5 ps of margin as at the tree (see below)
set ROUTED_HOLD_MARGIN 5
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

# Hold, and setup once more, are repaired on the routed and extracted design. Global routes read the top's
# clock tree about 60 ps later than extraction does, and the input flops' clocks about 35 ps later against
# the mean arrival that the port budgets count from. Hold repair before routing put delay cells in front of
# the input flops that extraction shows are not needed, which at 909 ps left the value inputs 14 ps short of
# their 359 ps, with 35 to 41 ps of hold slack at FF (run top_inputs_1100mhz_1). The routed repair's own
# hold pass puts more in front of them, by a reading of hold that is about 12 ps harder than the extracted
# timing's. So repair runs first, then the hold cells that a late path can spare by the extracted timing are
# taken out.
repair_routed $SETUP_MARGIN $ROUTED_HOLD_MARGIN $PLATFORM_DIR/rcx_patterns.rules 6
# Swapped cells are timed again on the extracted nets; a removal is judged by the delays on its hold paths,
# hence its larger margin.
source flow/lib/trim_hold.tcl
set TRIM_SETUP_LIMIT 30
set TRIM_SHRINK_MARGIN 10
set TRIM_HOLD_MARGIN 15
set TRIM_SMALLER {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
global_route -start_incremental
unset_dont_use $HOLD_CELLS
set swapped [shrink_hold_cells $TRIM_SETUP_LIMIT $TRIM_SHRINK_MARGIN [dict keys $CORNERS] $TRIM_SMALLER]
set_dont_use $HOLD_CELLS
set trimmed [trim_hold_cells $TRIM_SETUP_LIMIT $TRIM_HOLD_MARGIN [dict keys $CORNERS]]
puts "trim: [dict size $swapped] hold cells swapped for smaller ones, [llength $trimmed] taken out"
remove_and_route $trimmed [dict keys $swapped] $FILL_CELLS [list -output_drc $BUILD_DIR/reports/5_route_drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER]
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
report_corners 5_route
save_stage 5_route
