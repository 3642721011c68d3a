source flow/avu/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/macros.tcl
source flow/lib/regions.tcl
source flow/lib/through_bus.tcl

read_lefs
read_libraries
read_verilog $SYNTH_NETLIST
link_design $DESIGN_NAME
read_constraints
source $PLATFORM_DIR/setRC.tcl

# die from the partition outlines, strips and channels
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster avu_slice]
set sched [[ord::get_db] findMaster avu_sched]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set sched_width [expr {double([$sched getWidth]) / $dbu}]
set sched_height [expr {double([$sched getHeight]) / $dbu}]
set west_column [expr {$CHANNEL_X + $sched_width + $CHANNEL_X}]
set east_column [expr {$west_column + $slice_width + $CHANNEL_X}]
set die_width [expr {$east_column + $slice_width + $CHANNEL_X}]
set die_height [expr {3 * $CHANNEL_Y + 2 * $slice_height}]
set south_row $CHANNEL_Y
set north_row [expr {2 * $CHANNEL_Y + $slice_height}]
set sched_y [snap_down [expr {($die_height - $sched_height) / 2}] 2.16]
puts [format "die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0.27 $die_width [expr {$die_height - 0.27}]" -site $PLACE_SITE
source $PLATFORM_DIR/openRoad/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# partitions: the south slices are mirrored so that all four face their ports onto the middle channel
place_macro -macro_name u_sched -orientation [dict get $BLOCK_ORIENTS u_sched] -location "$CHANNEL_X $sched_y"
place_macro -macro_name u_slice0 -orientation [dict get $BLOCK_ORIENTS u_slice0] -location "$west_column $north_row"
place_macro -macro_name u_slice1 -orientation [dict get $BLOCK_ORIENTS u_slice1] -location "$east_column $north_row"
place_macro -macro_name u_slice2 -orientation [dict get $BLOCK_ORIENTS u_slice2] -location "$west_column $south_row"
place_macro -macro_name u_slice3 -orientation [dict get $BLOCK_ORIENTS u_slice3] -location "$east_column $south_row"
fix_macros $MACRO_HALO

tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO -row_min_width $ROW_MIN_WIDTH

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps in the channels, M6 and M7 over everything, M8 and M9 mesh fed at the bumps
define_pdn_grid -name top -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# the kit's via spacing rules need wider cut pitches above M6 than pdngen takes by default
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M5 supply pins meet the M6 straps
define_pdn_grid -name blocks -voltage_domains CORE -macro -instances {u_sched u_slice0 u_slice1 u_slice2 u_slice3} \
  -halo "$MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO"
add_pdn_connect -grid blocks -layers {M5 M6}
pdngen

# pins: the through-bus by script, the rest by the placer within their groups. The bus keeps out of the
# channel between the slice rows, where the operand bus and the slices' pins break its M6 tracks into
# jogs on the lower layers and its last hop missed the slew limit.
set row_channel [list [expr {$south_row + $slice_height}] $north_row]
place_through_bus_pins kvf_i kvf_o $THROUGH_BUS_LAYER $THROUGH_BUS_BAND $THROUGH_BUS_PITCH [list $row_channel]
set groups [lmap group $PIN_GROUPS {expr {[string match kvf* [lindex $group 0]] ? [continue] : $group}}]
place_edge_pins $groups $IO_PLACER_H $IO_PLACER_V

swap_scan_flops

# through-bus stage 1 in the west strip, stage 2 in the east strip, in bit order
place_flops_at_pins [bus_ports kvf_i] 0 [expr {$CHANNEL_X - $MACRO_HALO}] 1 $THROUGH_BUS_FLOP
place_flops_at_pins [bus_ports kvf_o] [expr {$die_width - $CHANNEL_X + $MACRO_HALO}] $die_width 0 $THROUGH_BUS_FLOP

# repeaters for the middle hop in the two vertical channels
set sched_channel [list [expr {$CHANNEL_X + $sched_width + $MACRO_HALO}] [expr {$west_column - $MACRO_HALO}]]
set centre_column [list [expr {$west_column + $slice_width + $MACRO_HALO}] [expr {$east_column - $MACRO_HALO}]]
add_through_bus_repeaters [bus_ports kvf_o] [list $sched_channel $centre_column] $THROUGH_BUS_REPEATER \
  $THROUGH_BUS_DRIVER [list 0 [expr {$CHANNEL_X - $MACRO_HALO}]]

# guides for the top logic
set west_strip [list 0 0.27 [expr {$CHANNEL_X - $MACRO_HALO}] [expr {$die_height - 0.27}]]
set north_strip [list 0 [expr {$die_height - $CHANNEL_Y + $MACRO_HALO}] $die_width [expr {$die_height - 0.27}]]
set result_pins [lsearch -exact -inline -index 0 $PIN_GROUPS res_*]
set south_strip [list [expr {([lindex $result_pins 2] - $RESULT_MARGIN) * $die_width}] 0.27 \
  [expr {([lindex $result_pins 3] + $RESULT_MARGIN) * $die_width}] [expr {$CHANNEL_Y - $MACRO_HALO}]]
set cross_x [expr {($west_column + $slice_width + $east_column) / 2}]
set cross_y [expr {$CHANNEL_Y + $slice_height + $CHANNEL_Y / 2}]
set middle_channel [list [expr {$cross_x - $CROSS_REACH}] [expr {$CHANNEL_Y + $slice_height + $MACRO_HALO}] \
  [expr {$cross_x + $CROSS_REACH}] [expr {$north_row - $MACRO_HALO}]]
set centre_channel [list [expr {$west_column + $slice_width + $MACRO_HALO}] [expr {$cross_y - $CROSS_REACH}] \
  [expr {$east_column - $MACRO_HALO}] [expr {$cross_y + $CROSS_REACH}]]
add_guide west [dict get $REGIONS west] [list $west_strip]
add_guide north [dict get $REGIONS north] [list $north_strip]
add_guide south [dict get $REGIONS south] [list $south_strip]

# the counters take the outer part of the west arm of the cross, towards u_control, and the cross guide starts
# where theirs ends, because guides must not overlap
set counter_arm [list [expr {$cross_x - $CROSS_REACH}] [lindex $middle_channel 1] \
  [expr {$cross_x - $CROSS_REACH / 3}] [lindex $middle_channel 3]]
lset middle_channel 0 [lindex $counter_arm 2]
add_guide counters [dict get $REGIONS counters] [list $counter_arm]
add_guide cross [dict get $REGIONS cross] [list $middle_channel $centre_channel]
grow_guides $GUIDE_PASSES $MAX_FANOUT

report_stage 2_floorplan
save_stage 2_floorplan
