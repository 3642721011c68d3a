source flow/avu_sched/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/macros.tcl

read_lefs
read_libraries
read_verilog $SYNTH_NETLIST
link_design $DESIGN_NAME
read_constraints
source $PLATFORM_DIR/setRC.tcl

initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $PLACE_SITE
source $PLATFORM_DIR/openRoad/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# probability buffer in macro order: bank 0 on the north row, bank 1 on the south row, pairs side by side from the west
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 8} {
  error "expected eight probability macros, found [llength $banks]"
}
set macro_width 16.72
set orients [dict get $MACRO_ORIENTS fakeram_256x128]
foreach y [list $BANK_NORTH_Y $BANK_SOUTH_Y] first {0 4} {
  set x $BANK_WEST_EDGE
  foreach index [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]] {
    place_macro -macro_name [lindex $banks $index] -orientation [lindex $orients $index] -location "$x $y"
    set space [expr {$index % 2 ? 0.0 : $BANK_CHANNEL}]
    set x [snap_up [expr {$x + $macro_width + $space}] 0.432]
  }
}
fix_macros $MACRO_HALO

tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO -row_min_width $ROW_MIN_WIDTH

source flow/lib/partition_grid.tcl

place_edge_pins $PIN_GROUPS $IO_PLACER_H $IO_PLACER_V

swap_scan_flops
report_stage 2_floorplan
save_stage 2_floorplan
