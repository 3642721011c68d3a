# the scan flop has two pins more than the plain one, so the database refuses swapMaster and the
# flop is rebuilt under its own name
proc replace_flop {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend connections [[$term getMTerm] getName] [$term getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  return $scan
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    replace_flop $inst $scan_master
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# the port behind a pin, through buffers, inverters and delay cells
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$term isInputSignal] && [$term getNet] ne "NULL"
          && ([string match CLK [$mterm getName]] || [string match A [$mterm getName]])} {
        set next [$term getNet]
      }
    }
    set net $next
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc distance_to_port {inst port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# orders flops along horizontal bands, alternating direction, so that neighbours in a chain are
# neighbours on the die
proc serpentine_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# drives a scan output port from the last flop of its chain, in place of the constant that synthesis
# left on it
proc drive_scan_out {port from_net buffer_master} {
  set block [ord::get_db_block]
  set net [port_net $port]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      $term disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }
  set name scan_out_buffer_[regsub -all {\W} $port _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc remove_dangling_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [string match grid_spare_* [$inst getName]]} {
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        set net [$term getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# buffers and inverters left driving nothing once the chains are rewired, such as those that timing-driven
# placement put between a partition's scan output and its port; spare cells stay
proc remove_dead_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [regexp {^(grid_)?spare} [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# several synchronizers can stand side by side, so the nearest flop that is no first stage moves to the end
proc end_off_pattern {members pattern} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $pattern [[lindex $members $index] getName]]} {
      set keep [lindex $members $index]
      return [concat [lreplace $members $index $index] [list $keep]]
    }
  }
  return $members
}

# chains: list of {scan_in scan_out clock}; the flops of one clock are split evenly over that clock's chains
proc stitch_scan_chains {chains enable_port max_length no_end_pattern buffer_master} {
  set by_clock [dict create]
  foreach inst [scan_flops] {
    set source [source_port [$inst findITerm CLK]]
    dict lappend by_clock $source $inst
  }
  set enable_net [port_net $enable_port]
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set report {}

  foreach source [dict keys $by_clock] {
    set domain_chains [lsearch -all -inline -index 2 -exact $chains $source]
    if {[llength $domain_chains] == 0} {
      error "scan: [llength [dict get $by_clock $source]] flops on clock '$source' have no chain"
    }
    set ordered [serpentine_order [dict get $by_clock $source] $band]
    set count [llength $domain_chains]
    set total [llength $ordered]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
      set end [expr {($index + 1) * $total / $count}]
      set members [lrange $ordered $start [expr {$end - 1}]]
      set start $end
      if {[llength $members] > $max_length} {
        puts "scan: warning, chain [lindex $domain_chains $index 0] holds [llength $members] flops, over $max_length"
      }

      # the chain runs towards its scan output, and must not end on the first stage of a synchronizer
      lassign [lindex $domain_chains $index] scan_in scan_out
      if {[distance_to_port [lindex $members 0] $scan_out] < [distance_to_port [lindex $members end] $scan_out]} {
        set members [lreverse $members]
      }
      set members [end_off_pattern $members $no_end_pattern]
      set last [lindex $members end]

      set previous [port_net $scan_in]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable_net
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
          [$inst findITerm QN] connect $previous
        }
      }
      set buffer [drive_scan_out $scan_out $previous $buffer_master]
      lassign [$last getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend report [list $scan_in $scan_out $source [llength $members]]
    }
  }

  set removed [remove_dangling_ties]
  foreach chain $report {
    lassign $chain scan_in scan_out source length
    puts "scan: $scan_in -> $scan_out on $source, $length flops"
  }
  puts "scan: $removed unused tie cells removed"
  return $report
}

# lengths of a hardened block's chains, traced in its placed DEF from each scan_out[j] back to scan_in[j],
# through the repeaters that repair put in
proc def_scan_chain_lengths {def_file} {
  if {![file readable $def_file]} {
    error "scan: no DEF $def_file to read the block's chains from"
  }
  set file [open $def_file]
  set text [read $file]
  close $file

  set masters [dict create]
  set drivers [dict create]
  set inputs [dict create]
  set out_ports [dict create]
  set section ""
  set statement ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(COMPONENTS|NETS) } $line -> name]} {
      set section $name
      continue
    }
    if {$section eq "" || $line eq ""} {
      continue
    }
    if {[string match "END *" $line]} {
      set section ""
      continue
    }
    append statement " " $line
    if {![string match "*;" $line]} {
      continue
    }
    if {$section eq "COMPONENTS"} {
      if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> inst master]} {
        dict set masters $inst $master
      }
    } elseif {[regexp {^\s*-\s+(\S+)} $statement -> net]} {
      foreach {match inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $statement] {
        if {$inst eq "PIN"} {
          if {[string match scan_in* $pin]} {
            dict set drivers $net [list PIN $pin]
          } elseif {[string match scan_out* $pin]} {
            dict set out_ports $pin $net
          }
        } elseif {$pin in {QN Q Y}} {
          dict set drivers $net [list $inst $pin]
        } elseif {$pin in {SI A}} {
          dict set inputs "$inst $pin" $net
        }
      }
    }
    set statement ""
  }

  set lengths [dict create]
  dict for {port net} $out_ports {
    regexp {\[(\d+)\]} $port -> index
    set length 0
    for {set step 0} {$step < 100000} {incr step} {
      if {![dict exists $drivers $net]} {
        error "scan: $port of $def_file ends at net $net, which has no driver"
      }
      lassign [dict get $drivers $net] inst pin
      if {$inst eq "PIN"} {
        if {$pin ne "scan_in\[$index\]"} {
          error "scan: $port of $def_file starts at $pin"
        }
        break
      }
      set master [dict get $masters $inst]
      if {[string match SDFH* $master]} {
        incr length
        set next "$inst SI"
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set next "$inst A"
      } else {
        error "scan: $port of $def_file passes $inst ($master)"
      }
      if {![dict exists $inputs $next]} {
        error "scan: $next of $def_file is not connected"
      }
      set net [dict get $inputs $next]
    }
    dict set lengths $index $length
  }
  return $lengths
}

# chain lengths of every block that a feed enters: {scan_in[k] length}
proc feed_lengths {feeds block_root stage} {
  set block [ord::get_db_block]
  set by_master [dict create]
  set lengths [dict create]
  dict for {port feed} $feeds {
    lassign $feed inst_name pin_name
    set master [[[$block findInst $inst_name] getMaster] getName]
    if {![dict exists $by_master $master]} {
      dict set by_master $master [def_scan_chain_lengths $block_root/$master/$stage.def]
    }
    regexp {\[(\d+)\]} $pin_name -> index
    dict set lengths $port [dict get $by_master $master $index]
  }
  return $lengths
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# at the top, a chain whose scan input feeds a block (feeds: scan_in[k] -> {instance pin}) keeps the port on the
# block's scan input, as in the RTL, and takes top flops behind the block's scan output, as many as keep the whole
# chain within max_length less a reserve for late changes in the block; the other chains hold top flops only. Each flop joins the nearest chain start (block
# scan output or scan input port) that still has room.
proc stitch_joined_chains {chains feeds lengths enable_port max_length reserve no_end_pattern buffer_master} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  foreach inst [scan_flops] {
    dict lappend by_clock [source_port [$inst findITerm CLK]] $inst
  }
  set enable_net [port_net $enable_port]
  set band [expr {10 * [$block getDbUnitsPerMicron]}]
  set report {}

  foreach source [dict keys $by_clock] {
    set domain_chains [lsearch -all -inline -index 2 -exact $chains $source]
    if {[llength $domain_chains] == 0} {
      error "scan: [llength [dict get $by_clock $source]] flops on clock '$source' have no chain"
    }

    # chain starts and the room left on each
    set starts {}
    set room {}
    foreach chain $domain_chains {
      lassign $chain scan_in scan_out
      if {[dict exists $feeds $scan_in]} {
        lassign [dict get $feeds $scan_in] inst_name pin_name
        set exit_pin [string map {scan_in scan_out} $pin_name]
        lappend starts [iterm_centre [[$block findInst $inst_name] findITerm $exit_pin]]
        lappend room [expr {$max_length - $reserve - [dict get $lengths $scan_in]}]
      } else {
        lappend starts [port_centre $scan_in]
        lappend room $max_length
      }
    }

    set flops [dict get $by_clock $source]
    set pairs {}
    set index 0
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set chain_index 0
      foreach start $starts {
        lassign $start sx sy
        lappend pairs [list [expr {abs($x - $sx) + abs($y - $sy)}] $index $chain_index]
        incr chain_index
      }
      incr index
    }
    set assigned [dict create]
    set members [lrepeat [llength $domain_chains] {}]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance index chain_index
      if {[dict exists $assigned $index] || [lindex $room $chain_index] <= 0} {
        continue
      }
      dict set assigned $index $chain_index
      lset room $chain_index [expr {[lindex $room $chain_index] - 1}]
      lset members $chain_index [concat [lindex $members $chain_index] [list [lindex $flops $index]]]
    }
    if {[dict size $assigned] < [llength $flops]} {
      error "scan: [expr {[llength $flops] - [dict size $assigned]}] flops on '$source' find no room on a chain"
    }

    foreach chain $domain_chains start $starts chain_members $members {
      lassign $chain scan_in scan_out
      set joined [dict exists $feeds $scan_in]
      set block_length [expr {$joined ? [dict get $lengths $scan_in] : 0}]
      if {[llength $chain_members] == 0} {
        if {!$joined} {
          error "scan: chain $scan_out is left without flops"
        }
        lappend report [list $scan_in $scan_out $source 0 $block_length]
        continue
      }

      # the top flops run from the chain's start towards its scan output, and never end on a synchronizer's
      # first stage
      set ordered [serpentine_order $chain_members $band]
      lassign $start sx sy
      lassign [[lindex $ordered 0] getLocation] x0 y0
      lassign [[lindex $ordered end] getLocation] x1 y1
      if {abs($x0 - $sx) + abs($y0 - $sy) > abs($x1 - $sx) + abs($y1 - $sy)} {
        set ordered [lreverse $ordered]
      }
      set ordered [end_off_pattern $ordered $no_end_pattern]

      # the block's scan output leaves the port net, which the last top flop drives instead
      if {$joined} {
        lassign [dict get $feeds $scan_in] inst_name pin_name
        set exit_pin [[$block findInst $inst_name] findITerm [string map {scan_in scan_out} $pin_name]]
        $exit_pin disconnect
        set previous [odb::dbNet_create $block "${inst_name}_[regsub -all {\W} [[$exit_pin getMTerm] getName] _]"]
        $exit_pin connect $previous
      } else {
        set previous [port_net $scan_in]
      }
      foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable_net
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
          [$inst findITerm QN] connect $previous
        }
      }
      set buffer [drive_scan_out $scan_out $previous $buffer_master]
      lassign [[lindex $ordered end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend report [list $scan_in $scan_out $source [llength $ordered] $block_length]
    }
  }

  set removed [remove_dangling_ties]
  puts "scan: [remove_dead_buffers] buffers left without loads removed"
  foreach chain $report {
    lassign $chain scan_in scan_out source length block_length
    puts "scan: $scan_in -> $scan_out on $source, $length flops at the top and $block_length in the block, [expr {$length + $block_length}] in all"
  }
  puts "scan: $removed unused tie cells removed"
  return $report
}

# splits items ({x y object}) in two along the wider side until each group holds at most size items
proc split_by_location {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

# The scan enable reaches every scan flop, clock gate and partition. It is built as a placed tree: leaf
# buffers at the centre of at most leaf_size pins, and upper levels of at most branch_size buffers, up to
# one root at the port. Any shift-mode hold delay goes in front of the root later, so that the tree
# itself stays a plain fanout tree.
proc build_enable_tree {enable_port leaf_size branch_size leaf_master branch_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port_net [port_net $enable_port]
  set items {}
  foreach term [$port_net getITerms] {
    lassign [iterm_centre $term] x y
    lappend items [list $x $y $term]
  }
  set level 0
  set size $leaf_size
  set master [$db findMaster $leaf_master]
  while {1} {
    set groups [split_by_location $items $size]
    set parents {}
    set index 0
    foreach group $groups {
      set name "scan_enable_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm Y] connect $net
      set sx 0
      set sy 0
      foreach item $group {
        lassign $item x y term
        $term disconnect
        $term connect $net
        incr sx $x
        incr sy $y
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      lappend parents [list $cx $cy [$buffer findITerm A]]
      incr index
    }
    puts "scan: enable tree level $level, [llength $groups] buffers over [llength $items] pins"
    if {[llength $groups] == 1} {
      [lindex $parents 0 2] connect $port_net
      break
    }
    set items $parents
    set size $branch_size
    set master [$db findMaster $branch_master]
    incr level
  }
  return [expr {$level + 1}]
}

# the shift-mode hold delay of the enable, as delay cells between the port and the tree's root
proc delay_enable_root {enable_port delay_master margin} {
  set added 0
  while {$added < 8} {
    set path [lindex [find_timing_paths -path_delay min -from [get_ports $enable_port] -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      error "scan: no timed path from $enable_port"
    }
    set slack [get_property $path slack]
    puts "scan: enable hold slack [format %.1f $slack] with $added delay cells at the root"
    if {$slack >= $margin} {
      break
    }
    set net [[[ord::get_db_block] findBTerm $enable_port] getNet]
    insert_buffer -net [$net getName] -buffer_cell $delay_master -buffer_name scan_enable_delay -net_name scan_enable_delay_net
    estimate_parasitics -placement
    incr added
  }
  return $added
}
