source flow/avu_sched/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/spares.tcl

if {$::env(STAGE) eq "tree"} {
  load_stage_corners 3_place
  foreach site $LATE_CHANGE_SITES {
    pad_late_change_sites $site 2
  }
  source flow/lib/cts.tcl
  report_corners 4_1_tree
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

# scan_en is a constant under the functional constraints, so its slew to the clock gates is repaired only here
repair_design -slew_margin $SHIFT_SLEW_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose
connect_supplies
report_corners 4_cts_shift
save_stage 4_cts
