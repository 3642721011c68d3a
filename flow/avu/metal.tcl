source flow/avu/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/avu/corners.tcl
source flow/lib/scan.tcl
source flow/lib/eco.tcl
source flow/lib/metal.tcl
set START_DIR build/eco/avu
file mkdir $BUILD_DIR/reports

# late change 3 on the ECO revision's routed top, from the patch netlist
set METAL_INPUTS {
  preset_q_n_n {flop preset_q_n$*}
  pending_n {flop u_apb.pending$*}
  pwrite {port apb_pwrite}
  pwdata0 {port apb_pwdata[0]}
  paddr0 {port apb_paddr[0]}
  paddr1 {port apb_paddr[1]}
  paddr4 {port apb_paddr[4]}
  paddr5 {port apb_paddr[5]}
  error_old {takeover_port apb_pslverr}
  read_data0_old {takeover_port apb_prdata[0]}
}
# the terms that the existing logic computes, by the nets that scripts/metal_share.py found: the first of
# each term's nets, or the one with a pin nearest to the pin named here
source $BUILD_DIR/shared_nets.tcl
set METAL_SHARED_NEAR {
  start {u_sched vw_rows[5]}
  reset_n_n {u_sched vw_rows[5]}
}
set METAL_OUTPUTS {
  pslverr {port apb_pslverr}
  prdata0 {port apb_prdata[0]}
}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set METAL_INPUTS rows\[$bit\] [list takeover_pin u_sched vw_rows\[$bit\]]
  dict set METAL_OUTPUTS sched_rows\[$bit\] [list pin u_sched vw_rows\[$bit\]]
}
set METAL_CLOCKS {clk clk pclk pclk}

# The clk copy, its select and the buffer of its mask stand at the scheduler's row-count pins, and the
# repeater of ISSUE beside its flop in the west strip, with relays in the strip north of the scheduler (85, 295)
# and at the top of the east channel (138, 252). With the copy in the west, its output missed setup at 1.0 GHz
# by 11 ps and the slew limit over the 130 um to the pins (run release_7); with the repeater where its free
# buffer lay, 88 um from the flop, the flop's output broke the slew limit (run metal_eco_1), and a buffer
# beside the flop driving straight over the scheduler reached the pins at 0.40 ns.
set METAL_NEAR {
  cfg_whole_block* {u_sched vw_rows[5]}
  u_whole_block_start {u_sched vw_rows[5]}
  u_whole_block_select {u_sched vw_rows[5]}
  u_whole_block_reset {u_sched vw_rows[5]}
  u_whole_block_buffer {u_sched vw_rows[5]}
  u_issue_repeater {patch issue_whole_block$*}
  u_issue_relay_north {at 85 295}
  u_issue_relay_east {at 138 252}
  u_prdata_buffer {port apb_prdata[0]}
  u_pslverr_buffer {port apb_pslverr}
}

if {$::env(STAGE) eq "patch"} {
  set ::clock_tree_built 1
  set saved_build $BUILD_DIR
  set BUILD_DIR $START_DIR
  load_stage_corners 6_final
  set BUILD_DIR $saved_build

  # bit 0 of the revision: its tie-high cell feeds one input of an AND whose other input the ECO stage left on a
  # tie-low cell; the change moves that input to the patch's select of the ID decode
  set revision_tie [find_instance u_apb.g_revision\[0\].u_tie.g_*.u_tie]
  if {![string match TIEHI* [[$revision_tie getMaster] getName]]} {
    error "metal: bit 0 of the revision is not a tie-high cell"
  }
  set revision_low ""
  foreach reader [[[$revision_tie findITerm H] getNet] getITerms] {
    if {[$reader isOutputSignal]} {
      continue
    }
    set partner [dict get {A1 A2 A2 A1 A B B A} [[$reader getMTerm] getName]]
    foreach term [[[[$reader getInst] findITerm $partner] getNet] getITerms] {
      if {[$term isOutputSignal] && [string match TIELO* [[[$term getInst] getMaster] getName]]} {
        set revision_low [[$term getInst] getName]
      }
    }
  }
  if {$revision_low eq ""} {
    error "metal: no tie-low cell beside the reader of bit 0 of the revision"
  }
  puts "metal: bit 0 of the revision selected by [$revision_tie getName] and $revision_low"
  dict set METAL_INPUTS revision_low_old [list net_of $revision_low L]
  dict set METAL_OUTPUTS revision_select [list loads $revision_low L]

  # every net as extracted; the changed ones lose their parasitics as their pins change
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules

  dict for {name nets} $METAL_SHARED {
    set net [lindex $nets 0]
    if {[dict exists $METAL_SHARED_NEAR $name]} {
      lassign [dict get $METAL_SHARED_NEAR $name] instance pin
      lassign [iterm_point [[find_instance $instance] findITerm $pin]] x y
      set best ""
      foreach candidate $nets {
        foreach point [net_points [[ord::get_db_block] findNet $candidate]] {
          set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set net $candidate
          }
        }
      }
      puts "metal: $name from $net, a pin [expr {$best / 1000.0}] um from $instance/$pin"
    }
    dict set METAL_INPUTS $name [list net $net]
  }

  set places [placement_snapshot]
  set touched [apply_metal_patch $BUILD_DIR/patch.v $METAL_INPUTS $METAL_OUTPUTS $METAL_CLOCKS $METAL_NEAR \
    $BUILD_DIR/reports/metal_cells.rpt]
  if {[llength [moved_cells $places]]} {
    error "metal: cells moved"
  }

  # clock nets must not change
  set file [open $BUILD_DIR/changed_nets.txt w]
  foreach name [lsort $touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      puts $file "$name removed"
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      error "metal: clock net $name would change"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $file $name
  }
  close $file

  # the changed paths before routing: every other net as extracted, each changed net as its half perimeter of
  # signal wire capacitance
  set per_meter [rsz::wire_signal_capacitance [sta::cmd_corner]]
  foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set points [net_points $net]
    if {[llength $points] < 2} {
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]) * 1e-9}]
    set_load [expr {$length * $per_meter * 1e15}] [get_nets $name]
  }
  set patched [get_nets metal_*]
  sta::redirect_file_begin $BUILD_DIR/reports/metal_timing.rpt
  report_checks -path_delay max -through $patched -group_path_count 10 -digits 1 -format end
  report_checks -path_delay min -through $patched -group_path_count 10 -digits 1 -format end
  report_checks -path_delay max -through $patched -group_path_count 3 -digits 1 -fields {cap fanout}
  sta::redirect_file_end
  write_db $BUILD_DIR/5_patch.odb
  write_def $BUILD_DIR/5_patch.def
  exit
}

# the changed nets alone are routed, in a session where every other net stands as fixed special wiring
if {$::env(STAGE) eq "route"} {
  read_lefs
  read_def $BUILD_DIR/5_scratch.def
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
  global_route -allow_congestion
  detailed_route -output_drc $BUILD_DIR/reports/metal_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER
  write_def $BUILD_DIR/5_scratch_routed.def
  exit
}

# the spliced design as the stage's result
read_lefs
read_def $BUILD_DIR/6_final.def
connect_supplies
write_db $BUILD_DIR/6_final.odb
write_verilog $BUILD_DIR/6_final.v
