# the layout tool's own commands, behind procedures that the flow calls

# a routed design takes on a changed netlist: registers, blocks and ports get the new netlist's signals and the
# cells that still serve stay in place; new cells get a place nearby, not yet a legal one
proc take_netlist {netlist} {
  set changed [update_netlist $netlist]
  puts "eco: $changed nets take other pins"
  return $changed
}
