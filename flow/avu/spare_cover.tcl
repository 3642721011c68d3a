source flow/avu/setup.tcl
source flow/lib/platform.tcl
source flow/lib/spare_grid.tcl

read_lefs
read_libraries
read_db $BUILD_DIR/6_final.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set spans [free_row_spans [expr {round($MACRO_HALO * $dbu)}]]
set width 0
foreach {master count} $SPARE_RECIPE {
  incr width [expr {$count * [[$db findMaster $master] getWidth]}]
}
set out [open $::env(COVER_DATA) w]
puts $out "dbu $dbu"
puts $out "cluster_width $width"
puts $out "reach $SPARE_REACH"

# clusters that the grid gives at other pitches, from the same free places
foreach pitch {56 60 64 68} {
  set spots [spare_grid_spots $spans [expr {round($pitch * $dbu)}] $width $site [expr {round(($SPARE_REACH - 6) * $dbu)}]]
  puts $out "pitch $pitch [llength $spots]"
}
set lines [spare_grid_spots $spans [expr {round($SPARE_PITCH * $dbu)}] $width $site [expr {1000 * $dbu}]]
puts $out "grid_lines $SPARE_PITCH [llength $lines]"

foreach span $spans {
  puts $out "span [lrange $span 0 2]"
}

# placed cells as the floorplan check counts them
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {FILLER|DECAP} [$master getName]] || [$master getType] eq "CORE_WELLTAP"
      || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  if {[regexp {^grid_spare_(\d+)_} [$inst getName] -> index]} {
    puts $out "spare $index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $cell_area"
  } else {
    puts $out "logic [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
}
puts $out "cell_area $area"
close $out
