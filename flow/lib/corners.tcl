# SS and FF in one session, so that repair sees setup and hold at both
set CORNERS {slow SS fast FF}

proc corner_library_files {corner} {
  global LIB_DIR MACRO_MASTERS
  set files {}
  foreach vt {R L SL} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] kind date
      lappend files {*}[glob $LIB_DIR/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_${date}.lib*]
    }
  }
  foreach macro $MACRO_MASTERS {
    lappend files $LIB_DIR/$macro.lib
  }
  return $files
}

proc read_corner_libraries {} {
  global CORNERS DONT_USE_CELLS PLATFORM_DIR
  define_corners {*}[dict keys $CORNERS]
  dict for {name corner} $CORNERS {
    foreach file [corner_library_files $corner] {
      read_liberty -corner $name $file
    }
  }
  source $PLATFORM_DIR/liberty_suppressions.tcl
  set_dont_use $DONT_USE_CELLS
}

# after the tree the SDC counts port budgets from the mean clock arrival, so every later session reads
# it with ::clock_tree_built set
proc load_stage_corners {stage {sdc_files ""}} {
  global BUILD_DIR PLATFORM_DIR SDC_FILES
  if {$sdc_files eq ""} {
    set sdc_files $SDC_FILES
  }
  read_lefs
  read_corner_libraries
  read_db $BUILD_DIR/$stage.odb
  foreach file $sdc_files {
    read_sdc $file
  }
  source $PLATFORM_DIR/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc report_corners {stage} {
  global BUILD_DIR CORNERS
  set report $BUILD_DIR/reports/$stage.rpt
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file "utilization [format %.2f [core_utilization]] %"
  close $file
  puts "utilization [format %.2f [core_utilization]] %"
  foreach corner [dict keys $CORNERS] {
    foreach {side word} {max setup min hold} {
      set slack [worst_slack -corner $corner -$side]
      set tns [expr {[total_negative_slack -corner $corner -$side] / 1000.0}]
      set line [format "%s %s worst slack %.1f tns %.3f" $corner $word $slack $tns]
      puts $line
      set file [open $report a]
      puts $file $line
      close $file
    }
  }
  foreach command {
    {report_clock_skew -digits 1}
    {report_clock_skew -hold -digits 1}
    {report_design_area}
    {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end}
    {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end}
    {report_checks -path_delay max -corner slow -digits 1 -fields {fanout slew cap}}
    {report_checks -path_delay min -corner fast -digits 1 -fields {fanout slew cap}}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    tee -file $report -append -quiet $command
  }
}

# hold repair, with the delay cells of HOLD_CELLS allowed where a level names them
proc repair_hold {margin} {
  global HOLD_CELLS
  if {![info exists HOLD_CELLS]} {
    repair_timing -hold -hold_margin $margin
    return
  }
  unset_dont_use $HOLD_CELLS
  repair_timing -hold -hold_margin $margin
  set_dont_use $HOLD_CELLS
}
