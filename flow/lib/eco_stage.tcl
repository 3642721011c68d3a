source flow/lib/platform.tcl
source flow/lib/stage.tcl
if {[info commands corner_library_files] eq ""} {
  source flow/lib/corners.tcl
}
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/eco.tcl
source $::env(LAYOUT_HOOKS)
set BASE_DB $BASE_DIR/6_final.odb
set SCAN_MAP $BUILD_DIR/base_scan.txt
set SPARE_MAP $BUILD_DIR/base_spares.txt
file mkdir $BUILD_DIR/reports

# scan structure of the routed base revision
if {$::env(STAGE) eq "map"} {
  read_lefs
  read_libraries
  read_db $BASE_DB
  write_scan_structure $SCAN_MAP
  write_grid_spares $SPARE_MAP
  exit
}

# the changed RTL's netlist with the base revision's chains and its new flops behind them
if {$::env(STAGE) eq "netlist"} {
  read_lefs
  read_libraries
  read_verilog $ECO_SYNTH_NETLIST
  link_design $DESIGN_NAME
  take_register_names $SCAN_MAP
  add_grid_spares $SPARE_MAP
  apply_scan_structure $SCAN_MAP $SCAN_ENABLE $ECO_NEW_FLOP_PORTS BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R
  write_verilog $BUILD_DIR/eco_netlist.v
  exit
}

# the routed base revision takes the new netlist; unchanged cells stay where they are
set ::clock_tree_built 1
set saved_build $BUILD_DIR
set BUILD_DIR $BASE_DIR
load_stage_corners 6_final
set BUILD_DIR $saved_build
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_max_fanout $MAX_FANOUT [current_design]
estimate_parasitics -placement
report_corners eco_before

set places [placement_snapshot]
set old_names [dict create]
foreach name [dict keys $places] {
  dict set old_names $name 1
}
set cells_before [dict size $places]

remove_fillers
set revision_ties [tie_nets u_apb.g_revision*]
take_netlist $BUILD_DIR/eco_netlist.v
restore_tie_names $revision_ties
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
buffer_port_gates $clock_ports BUFx2_ASAP7_75t_R
set joined [join_clock_leaves $old_names]
set spares_used [use_spare_cells $old_names [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]]

# legalization moves only the new cells; the held cells get their own status back after it
proc hold_old_cells {old_names} {
  set held [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $old_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      dict set held [$inst getName] 1
    }
  }
  return $held
}

proc release_old_cells {held} {
  foreach name [dict keys $held] {
    [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
  }
}
foreach site $LATE_CHANGE_SITES {
  pad_late_change_sites $site 1
}
set held [hold_old_cells $old_names]
detailed_placement
release_old_cells $held

# repair of the changed paths; new and resized cells are legalized again around the old ones
global_route -start_incremental
estimate_parasitics -placement
# Repair may size up and buffer, but neither moves, unbuffers, sizes down nor swaps to a slower flavour.
# The routed base's own nets read differently on placement estimates than extracted, and a repair free to
# trade slack for area took it from paths that met once routed (run eco_1).
repair_design
repair_timing -setup -skip_cell_moves -skip_buffer_removal -skip_size_down -skip_vt_swap
repair_hold $HOLD_MARGIN
set fixed {}
foreach name [dict keys $places] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [dict get $places $name] eq [concat [$inst getLocation] [$inst getOrient]]} {
    dict set fixed $name 1
  }
}
set held [hold_old_cells $fixed]
detailed_placement
release_old_cells $held
global_route -end_incremental
check_placement -verbose
connect_supplies

filler_placement $FILL_CELLS
connect_supplies
detailed_route -output_drc $BUILD_DIR/reports/5_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER

# where the level's routing stage repairs on the extracted design, so does its ECO
if {[info exists ROUTED_HOLD_MARGIN]} {
  repair_routed $SETUP_MARGIN $ROUTED_HOLD_MARGIN $PLATFORM_DIR/rcx_patterns.rules 6
}

set grid_spares [check_grid_spares $SPARE_MAP $SCAN_MAP]

set moved [moved_cells $places]
set after [placement_snapshot]
set removed [llength [lmap name [dict keys $places] {expr {[dict exists $after $name] ? [continue] : $name}}]]
set added [llength [lmap name [dict keys $after] {expr {[dict exists $places $name] ? [continue] : $name}}]]
set file [open $BUILD_DIR/reports/eco_cells.rpt w]
puts $file "cells before $cells_before"
puts $file "cells after [dict size $after]"
puts $file "cells added $added"
puts $file "cells removed $removed"
puts $file "cells moved [llength $moved]"
puts $file "spare cells used $spares_used"
puts $file "grid spares unchanged $grid_spares"
puts $file "new registers on old clock leaves $joined"
puts $file "moved [lrange $moved 0 49]"
close $file
puts "eco: cells added $added, removed $removed, moved [llength $moved] of $cells_before"
save_stage 5_route
