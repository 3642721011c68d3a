source flow/avu_slice/setup.tcl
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

# value macros in key order: 0 and 1 in the north-west corner, 2 and 3 in the north-east
set values [macros_of fakeram_256x128]
if {[llength $values] != 4} {
  error "expected four value macros, found [llength $values]"
}
lassign $DIE_AREA die_x0 die_y0 die_x1 die_y1
set macro_width 16.72
set macro_y [snap_down [expr {$die_y1 - 84.0 - $VALUE_MACRO_TOP_GAP}] 2.16]
set west_x $VALUE_MACRO_EDGE
set east_x [snap_down [expr {$die_x1 - $VALUE_MACRO_EDGE - $macro_width}] 0.432]
set orients [dict get $MACRO_ORIENTS fakeram_256x128]
place_macro -macro_name [lindex $values 0] -orientation [lindex $orients 0] -location "$west_x $macro_y"
place_macro -macro_name [lindex $values 1] -orientation [lindex $orients 1] \
  -location "[snap_up [expr {$west_x + $macro_width + $VALUE_MACRO_CHANNEL}] 0.432] $macro_y"
place_macro -macro_name [lindex $values 2] -orientation [lindex $orients 2] \
  -location "[snap_down [expr {$east_x - $macro_width - $VALUE_MACRO_CHANNEL}] 0.432] $macro_y"
place_macro -macro_name [lindex $values 3] -orientation [lindex $orients 3] -location "$east_x $macro_y"

set regfile [macros_of fakeregfile_128x64]
place_macro -macro_name $regfile -orientation [dict get $MACRO_ORIENTS fakeregfile_128x64] -location $REGFILE_ORIGIN
fix_macros $MACRO_HALO

tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

source flow/lib/partition_grid.tcl

place_edge_pins $PIN_GROUPS $IO_PLACER_H $IO_PLACER_V

swap_scan_flops
report_stage 2_floorplan
save_stage 2_floorplan
