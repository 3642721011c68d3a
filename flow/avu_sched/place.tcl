source flow/avu_sched/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/spare_grid.tcl
source flow/lib/spares.tcl

if {$::env(STAGE) eq "gpl"} {
  load_stage 2_floorplan
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

  # the channels and the strips along the outline are closed to cells, so that the read select stays with the
  # logic, and the inner edge of each row, where the channels' wires fan out, is held to a low density. The
  # blockages go again after global placement, since legalization would flag the taps under them.
  lassign $DIE_AREA die_x0 die_y0 die_x1 die_y1
  set north_edge [expr {$BANK_NORTH_Y - $MACRO_HALO}]
  set south_edge [expr {$BANK_SOUTH_Y + 84.0 + $MACRO_HALO}]
  set fanout_blockages [list \
    [create_blockage -region "$die_x0 [expr {$north_edge - $FANOUT_DEPTH}] $die_x1 $north_edge" -max_density $FANOUT_DENSITY] \
    [create_blockage -region "$die_x0 $south_edge $die_x1 [expr {$south_edge + $FANOUT_DEPTH}]" -max_density $FANOUT_DENSITY]]

  set north_end [expr {$BANK_NORTH_Y + 84.0}]
  lappend fanout_blockages \
    [create_blockage -region "$die_x0 $die_y0 $die_x1 $BANK_SOUTH_Y"] \
    [create_blockage -region "$die_x0 $north_end $die_x1 $die_y1"]

  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set boxes [lsort -real -index 0 [lsort -real -index 1 $boxes]]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    lassign $west west_y0 west_x0 west_x1 west_y1
    lassign $east east_y0 east_x0
    if {$west_y0 == $east_y0 && $east_x0 - $west_x1 > 1.0} {
      lappend fanout_blockages [create_blockage -region "$west_x1 $west_y0 $east_x0 $west_y1"]
    }
  }

  set_placement_padding -global -left $PLACE_PADDING -right $PLACE_PADDING
  global_placement -timing_driven -routability_driven -density $PLACE_DENSITY
  foreach blockage $fanout_blockages {
    odb::dbBlockage_destroy $blockage
  }

  add_spare_grid $SPARE_PITCH $SPARE_REACH $SPARE_RECIPE $SPARE_CLOCKS $MACRO_HALO

  stitch_scan_chains $SCAN_CHAINS $SCAN_ENABLE $SCAN_MAX_LENGTH $SCAN_NO_END_PATTERN BUFx2_ASAP7_75t_R
  foreach site $LATE_CHANGE_SITES {
    add_spare_cells $site $SPARE_CELLS
  }
  hold_spare_flops
  connect_supplies
  report_stage 3_gpl
  save_stage 3_gpl
  exit
}

load_stage 3_gpl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_max_fanout $MAX_FANOUT [current_design]
foreach site $LATE_CHANGE_SITES {
  pad_late_change_sites $site 2
}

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
