source flow/avu/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/avu/corners.tcl
source flow/lib/spares.tcl
source flow/lib/scan.tcl

# tree of SLVT buffers, as in the partitions, so that the top's insertion delay comes near theirs
set CLOCK_BUFFERS {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set CLOCK_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set CLOCK_MAX_SKEW 25
set MIN_CLOCK_LAYER M4
set SETUP_MARGIN 10
set HOLD_MARGIN 5
set SHIFT_SDC_FILES {constraints/avu.shift.sdc constraints/avu.drivers.sdc}

# The tree reaches the partitions' clock pins and is balanced against the insertion delay that their
# timing views give, so the views must come from a stage behind their own trees.
if {$::env(STAGE) eq "tree"} {
  foreach corner [dict values $CORNERS] {
    check_block_insertion $corner
  }
  load_stage_corners 3_place
  foreach site $LATE_CHANGE_SITES {
    pad_late_change_sites $site 2
  }
  source flow/lib/cts.tcl
  report_corners 4_1_tree
  tee -file $BUILD_DIR/reports/4_1_tree.rpt -append -quiet {report_clock_latency -include_internal_latency -digits 1}
  tee -file $BUILD_DIR/reports/4_1_tree.rpt -append -quiet {report_clock_skew -include_internal_latency -digits 1}
  save_stage 4_1_tree
  exit
}

# the shift constraints time scan_en and the chains, so they get a hold pass of their own
set ::clock_tree_built 1
load_stage_corners 4_1_tree $SHIFT_SDC_FILES
foreach site $LATE_CHANGE_SITES {
  pad_late_change_sites $site 2
}
estimate_parasitics -placement
delay_enable_root $SCAN_ENABLE HB4xp67_ASAP7_75t_R $HOLD_MARGIN
repair_hold $HOLD_MARGIN
detailed_placement
check_placement -verbose
connect_supplies
report_corners 4_cts_shift
save_stage 4_cts
