proc read_constraints {} {
  global SDC_FILES
  foreach file $SDC_FILES {
    read_sdc $file
  }
}

proc load_stage {stage} {
  global BUILD_DIR PLATFORM_DIR
  read_lefs
  read_libraries
  read_db $BUILD_DIR/$stage.odb
  read_constraints
  source $PLATFORM_DIR/setRC.tcl
}

proc save_stage {stage} {
  global BUILD_DIR
  write_db $BUILD_DIR/$stage.odb
  write_def $BUILD_DIR/$stage.def
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *FILLER* [$master getName]] || [string match *DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / $core_area}]
}

proc report_stage {stage} {
  global BUILD_DIR
  set report $BUILD_DIR/reports/$stage.rpt
  file mkdir [file dirname $report]
  estimate_parasitics -placement
  set utilization [format %.2f [core_utilization]]
  puts "utilization $utilization %"
  report_worst_slack -max
  report_tns
  report_design_area
  set file [open $report w]
  puts $file "utilization $utilization %"
  close $file
  foreach command {
    {report_worst_slack -max -digits 1}
    {report_tns -digits 1}
    {report_design_area}
    {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end}
    {report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout} -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    tee -file $report -append -quiet $command
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}
