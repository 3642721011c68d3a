# the layout tool's own commands, behind procedures that the flow calls

# a routed design takes on a changed netlist: registers, blocks and ports get the new netlist's signals and the
# cells that still serve stay in place; new cells get a place nearby, not yet a legal one
proc take_netlist {netlist} {
  set changed [update_netlist $netlist]
  puts "eco: $changed nets take other pins"
  return $changed
}

# setup and hold repair on the routed design, timed on extracted parasitics with the given rules: each round
# routes and extracts again, and a round that loses is taken back
proc repair_routed {setup_margin hold_margin rules rounds} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
