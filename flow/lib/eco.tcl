# the cell that drives a net, or the input port on it
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# the scan source behind a net, through buffers, delay cells and inverters: {flop NAME parity},
# {block INSTANCE PIN parity} or {port NAME parity}
proc scan_source {net} {
  set parity 0
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "eco: net [$net getName] has no driver"
    }
    if {[string match *dbBTerm* $driver]} {
      return [list port [$driver getName] $parity]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      return [list flop [$inst getName] $parity]
    }
    if {[$master isBlock]} {
      return [list block [$inst getName] [[$driver getMTerm] getName] $parity]
    }
    if {[string match INV* [$master getName]]} {
      set parity [expr {!$parity}]
    } elseif {![regexp {^(BUF|HB)} [$master getName]]} {
      error "eco: scan path passes [$inst getName] ([$master getName])"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco: scan path too deep"
}

# Writes the routed scan structure: what drives each scan flop's SI, each block's scan input and each scan
# output port. A netlist that is to take the routed design's place gets the same structure from it.
proc write_scan_structure {file_name} {
  set block [ord::get_db_block]
  set records {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      lappend records [list [list pin [$inst getName] SI] [scan_source [[$inst findITerm SI] getNet]]]
    } elseif {[$master isBlock]} {
      foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        if {[string match scan_in* $pin] && [$term getNet] ne "NULL"} {
          lappend records [list [list pin [$inst getName] $pin] [scan_source [$term getNet]]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend records [list [list port [$bterm getName]] [scan_source [$bterm getNet]]]
    }
  }
  set file [open $file_name w]
  foreach record $records {
    puts $file $record
  }
  close $file
  puts "eco: [llength $records] scan connections written to $file_name"
}

# the net of a scan source in the present design, with an inverter where the routed design had an odd count
proc source_net {source buffer_master inverter_master} {
  set block [ord::get_db_block]
  set parity [lindex $source end]
  switch [lindex $source 0] {
    flop {
      set inst [$block findInst [lindex $source 1]]
      if {$inst eq "NULL"} {
        error "eco: scan source [lindex $source 1] is not in the netlist"
      }
      set term [$inst findITerm QN]
      if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      }
      set net [$term getNet]
    }
    block {
      set term [[$block findInst [lindex $source 1]] findITerm [lindex $source 2]]
      set net [$term getNet]
    }
    port {
      set net [port_net [lindex $source 1]]
    }
  }
  if {$parity} {
    set name "eco_scan_inv[llength [$block getInsts]]"
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_master] $name]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$inverter findITerm Y] connect $net
  }
  return $net
}

# Synthesis names a register after its RTL name and the kind of flop it inferred, which a change of
# its enable or reset can alter (vw_data[0]$_DFF_P_ becoming vw_data[0]$_DFFE_PP_). Registers whose
# RTL name the routed design has take that design's full name.
proc take_register_names {file_name} {
  set block [ord::get_db_block]
  set file [open $file_name]
  set records [split [string trim [read $file]] \n]
  close $file
  set routed [dict create]
  foreach record $records {
    lassign $record sink
    if {[lindex $sink 0] eq "pin" && [regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]+_$} [lindex $sink 1] -> stem]} {
      dict set routed $stem [lindex $sink 1]
    }
  }
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential] || ![regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]+_$} $name -> stem]} {
      continue
    }
    if {[dict exists $routed $stem] && [dict get $routed $stem] ne $name} {
      $inst rename [dict get $routed $stem]
      incr renamed
    }
  }
  puts "eco: $renamed registers take the routed design's names"

  # gates and nets that synthesis only numbered pair with nothing in the routed design, which numbered
  # its own; a clash of numbers would tie a new gate to an unrelated old one
  set numbered 0
  foreach inst [$block getInsts] {
    if {[regexp {^_\d+_$} [$inst getName]]} {
      $inst rename eco[$inst getName]
      incr numbered
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^_\d+_$} [$net getName]]} {
      $net rename eco[$net getName]
    }
  }
  puts "eco: $numbered numbered gates renamed"
  return $renamed
}

# Gives a synthesized netlist the scan structure of the routed design: flops swapped, enables on the scan
# enable port, and every chain link as written by write_scan_structure. Flops that the routed design lacks
# join the chain that ends at new_flop_port of their clock, just ahead of that port.
proc apply_scan_structure {file_name enable_port new_flop_ports buffer_master inverter_master} {
  set block [ord::get_db_block]
  swap_scan_flops
  set enable_net [port_net $enable_port]
  foreach inst [scan_flops] {
    [$inst findITerm SE] connect $enable_net
  }

  # block scan outputs leave the port nets that the RTL gives them
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      if {[string match scan_out* $pin] && [$term getNet] ne "NULL" && [llength [[$term getNet] getBTerms]]} {
        $term disconnect
        $term connect [odb::dbNet_create $block "[$inst getName]_[regsub -all {\W} $pin _]"]
      }
    }
  }

  set file [open $file_name]
  set records [split [string trim [read $file]] \n]
  close $file
  set known [dict create]
  set port_sources [dict create]
  foreach record $records {
    lassign $record sink source
    if {[lindex $sink 0] eq "port"} {
      dict set port_sources [lindex $sink 1] $source
      continue
    }
    set inst [$block findInst [lindex $sink 1]]
    if {$inst eq "NULL"} {
      error "eco: [lindex $sink 1] of the routed design is not in the netlist"
    }
    dict set known [lindex $sink 1] 1
    set term [$inst findITerm [lindex $sink 2]]
    $term disconnect
    $term connect [source_net $source $buffer_master $inverter_master]
  }

  # new flops, by clock, in front of the chosen outputs
  set added [dict create]
  foreach inst [scan_flops] {
    if {![dict exists $known [$inst getName]]} {
      dict lappend added [source_port [$inst findITerm CLK]] $inst
    }
  }
  dict for {clock flops} $added {
    if {![dict exists $new_flop_ports $clock]} {
      error "eco: [llength $flops] new flops on clock '$clock' have no chain"
    }
    set port [dict get $new_flop_ports $clock]
    set previous [source_net [dict get $port_sources $port] $buffer_master $inverter_master]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set previous [source_net [list flop [$inst getName] 0] $buffer_master $inverter_master]
    }
    dict set port_sources $port [list flop [[lindex $flops end] getName] 0]
    puts "eco: [llength $flops] new flops on '$clock' join the chain of $port"
  }

  dict for {port source} $port_sources {
    drive_scan_out $port [source_net $source $buffer_master $inverter_master] $buffer_master
  }
  remove_dangling_ties
  puts "eco: [dict size $known] scan connections taken from the routed design"
}

# placement of every cell but fill, to count what an edit moved
proc placement_snapshot {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc moved_cells {places} {
  set moved {}
  dict for {name place} $places {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [concat [$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved $name
    }
  }
  return $moved
}

# the first cell ahead of a clock pin that is no buffer or inverter: the port, or a clock gate's output
proc clock_origin {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# a new register takes the clock leaf and the scan-enable net of the nearest old register behind the same
# clock origin
proc join_clock_leaves {old_names} {
  set block [ord::get_db_block]
  set old_flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $old_names [$inst getName]]} {
      dict lappend old_flops [clock_origin [$inst findITerm CLK]] $inst
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $old_names [$inst getName]]} {
      continue
    }
    set origin [clock_origin [$inst findITerm CLK]]
    if {![dict exists $old_flops $origin]} {
      error "eco: new register [$inst getName] has no old register behind clock origin '$origin'"
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach other [dict get $old_flops $origin] {
      lassign [$other getLocation] ox oy
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    set leaf [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf

    # the scan enable too comes from that register's leaf of the enable tree, not from the port
    set enable [[$best findITerm SE] getNet]
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $enable
    puts "eco: [$inst getName] joins clock leaf [$leaf getName] and enable net [$enable getName] of [$best getName],\
 [expr {$best_distance / 1000.0}] um away"
    incr joined
  }
  return $joined
}

# a new cell whose master a spare cell nearby has takes that spare's place and the spare is taken out
proc use_spare_cells {old_names reach} {
  set block [ord::get_db_block]
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare\d+_\d+_} [$inst getName]]} {
      dict lappend spares [[$inst getMaster] getName] $inst
    }
  }
  set used 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $old_names [$inst getName]] || ![dict exists $spares $master]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach spare [dict get $spares $master] {
      lassign [$spare getLocation] sx sy
      if {abs($x - $sx) + abs($y - $sy) <= $reach} {
        set best $spare
        break
      }
    }
    if {$best eq ""} {
      continue
    }
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
    $inst setLocation {*}[$best getLocation]
    $inst setOrient [$best getOrient]
    unset_dont_touch [get_cells [$best getName]]
    odb::dbInst_destroy $best
    incr used
  }
  remove_dangling_ties
  return $used
}

# Every input that reaches a gate does so through a buffer of its own, as the clock stage built it. New
# gates that the changed netlist hangs on a port net move behind the port's buffer, or behind a new one
# where the port reached only flop data pins before.
proc buffer_port_gates {clock_ports buffer_master} {
  set block [ord::get_db_block]
  set moved 0
  set inserted 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set buffer ""
    set gates {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match port_buffer* [$inst getName]]} {
        set buffer $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master] || ([regexp {^(SDF|DFF)} $master] && $pin in {D SI SE})} {
        continue
      } else {
        lappend gates $term
      }
    }
    if {[llength $gates] == 0} {
      continue
    }
    if {$buffer eq ""} {
      insert_buffer -net [$net getName] -buffer_cell $buffer_master -buffer_name port_buffer -net_name port_net
      incr inserted
    } else {
      set output [[$buffer findITerm Y] getNet]
      foreach term $gates {
        $term disconnect
        $term connect $output
        incr moved
      }
    }
  }
  puts "eco: $moved gate inputs moved behind port buffers, $inserted port buffers added"
  return [expr {$moved + $inserted}]
}

# The grid spares of the routed base, each with its master, place and the nets of its pins other than the
# scan links, which the scan structure holds: its cluster's tie-low net, or the clock origin of a flop.
proc write_grid_spares {file_name} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match grid_spare_* [$inst getName]]} {
      continue
    }
    set pins {}
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      set net [$term getNet]
      if {$pin in {SI SE QN} || [[$term getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {$net eq "NULL"} {
        lappend pins [list $pin open ""]
      } elseif {$pin eq "CLK"} {
        lappend pins [list $pin clock [clock_origin $term]]
      } else {
        lappend pins [list $pin net [$net getName]]
      }
    }
    lappend records [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  set file [open $file_name w]
  foreach record $records {
    puts $file $record
  }
  close $file
  puts "eco: [llength $records] grid spares written to $file_name"
}

proc read_records {file_name} {
  set file [open $file_name]
  set records [split [string trim [read $file]] \n]
  close $file
  return $records
}

# the grid spares join a synthesized netlist as they stand in the routed base, so that the routed design
# keeps them; their scan links come with the scan structure
proc add_grid_spares {file_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added 0
  foreach record [read_records $file_name] {
    lassign $record name master location orient pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach item $pins {
      lassign $item pin kind value
      if {$kind eq "open"} {
        continue
      } elseif {$kind eq "clock"} {
        set net [port_net $value]
      } else {
        set net [$block findNet $value]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $value]
        }
      }
      [$inst findITerm $pin] connect $net
    }
    incr added
  }
  puts "eco: $added grid spares added to the netlist"
  return $added
}

# every grid spare of the routed base stands unchanged in master, tie, clock origin and scan link; legalization
# may move it, as it may any cell of the base
proc check_grid_spares {spare_file scan_file} {
  set block [ord::get_db_block]
  set links [dict create]
  foreach record [read_records $scan_file] {
    lassign $record sink source
    if {[lindex $sink 0] eq "pin"} {
      dict set links [lindex $sink 1] $source
    }
  }
  set faults {}
  set checked 0
  set moved 0
  foreach record [read_records $spare_file] {
    lassign $record name master location orient pins
    incr checked
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name removed"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name changed to [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
    foreach item $pins {
      lassign $item pin kind value
      set term [$inst findITerm $pin]
      if {$kind eq "clock"} {
        set now [clock_origin $term]
      } else {
        set now [expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}]
      }
      if {$now ne $value} {
        lappend faults "$name/$pin on $now, was $value"
      }
    }
    if {[dict exists $links $name]} {
      set now [scan_source [[$inst findITerm SI] getNet]]
      if {$now ne [dict get $links $name]} {
        lappend faults "$name/SI from $now, was [dict get $links $name]"
      }
    }
  }
  if {[llength $faults]} {
    error "eco: [llength $faults] of $checked grid spares removed or reconnected: [lrange $faults 0 9]"
  }
  puts "eco: $checked grid spares unchanged in kind and wiring, $moved of them moved by legalization"
  return $checked
}

# The changed netlist can swap a kept tie cell for one of the other value, which the routed design then
# takes as a new, numbered cell on the same net. Such cells get back the netlist's name, g_high or g_low
# after their value, so that a later metal-only change finds them.
proc tie_nets {pattern} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          dict set nets [[$term getNet] getName] [$inst getName]
        }
      }
    }
  }
  return $nets
}

proc restore_tie_names {nets} {
  set block [ord::get_db_block]
  set renamed 0
  dict for {net_name old_name} $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: the net $net_name of tie $old_name is gone"
    }
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set value [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "g_high" : "g_low"}]
      set name [regsub {\.g_(high|low)\.} $old_name ".$value."]
      if {[$inst getName] ne $name} {
        if {[$block findInst $name] ne "NULL"} {
          error "eco: $name is taken"
        }
        $inst rename $name
        incr renamed
      }
    }
  }
  puts "eco: $renamed tie cells take their netlist names"
  return $renamed
}
