source flow/avu_slice/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/spare_grid.tcl

if {$::env(STAGE) eq "gpl"} {
  load_stage 2_floorplan
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

  global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

  add_spare_grid $SPARE_PITCH $SPARE_REACH $SPARE_RECIPE $SPARE_CLOCKS $MACRO_HALO

  stitch_scan_chains $SCAN_CHAINS $SCAN_ENABLE $SCAN_MAX_LENGTH $SCAN_NO_END_PATTERN BUFx2_ASAP7_75t_R
  hold_spare_flops
  connect_supplies
  report_stage 3_gpl
  save_stage 3_gpl
  exit
}

load_stage 3_gpl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_max_fanout $MAX_FANOUT [current_design]

estimate_parasitics -placement
repair_design
save_stage 3_repair

repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
report_stage 3_place
save_stage 3_place
