set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_max_fanout $MAX_FANOUT [current_design]

# an input that reaches gates straight from the pin gets a buffer of its own; flop data pins beside buffers
# and inverters at the pin are left as they are. A flop's scan pins count as logic: hold repair in front of a
# data pin leaves a delay cell at the port, but a scan input that meets hold unaided reached its flop's SI
# bare (the scheduler's scan_in[1], laid out for 909 ps), which the sign-off command fails.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  # A flop's reset pin counts as logic, so the asynchronous resets get their buffer too. A port that reaches
  # flop data pins alone gets one as well, since the sign-off command wants a buffer at every port; the
  # slice's vw_data[13] kept a bare wire to an upsized flop 90 um away.
  set gates 0
  set buffered 0
  set data 0
  foreach term [$net getITerms] {
    set master [[[$term getInst] getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr buffered
      continue
    }
    if {[regexp {^(SDF|DFF)} $master] && $pin eq "D"} {
      incr data
      continue
    }
    incr gates
  }
  if {$gates == 0 && ($buffered > 0 || $data == 0)} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
}

# timing repair would take these buffers out again
foreach buffer [get_cells port_buffer*] {
  set_dont_touch $buffer
}

# a dont_touch flop would stop the tree builder, so the spare flops are free while it runs
set spare_flops [get_cells -quiet grid_spare_*SDFH*]
if {[llength $spare_flops]} {
  unset_dont_touch $spare_flops
}
clock_tree_synthesis -buf_list $CLOCK_BUFFERS -root_buf $CLOCK_ROOT_BUFFER -max_skew $CLOCK_MAX_SKEW
report_cts
if {[llength $spare_flops]} {
  set_dont_touch $spare_flops
}

# the constraints are read again so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
if {[info exists HOLD_CELLS]} {
  repair_timing -setup -setup_margin $SETUP_MARGIN
  repair_hold $HOLD_MARGIN
} else {
  repair_timing -setup -hold -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN
}
detailed_placement
check_placement -verbose
connect_supplies
