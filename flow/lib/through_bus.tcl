proc bus_ports {prefix} {
  set names {}
  foreach bus {data side} {
    set width [llength [get_ports ${prefix}_${bus}*]]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names ${prefix}_${bus}\[$bit\]
    }
  }
  return $names
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc flop_behind {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$inst getMaster] isSequential]} {
        return $inst
      }
      if {[is_repeater $inst]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc flop_ahead {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$inst getMaster] isSequential] && [[$term getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[is_repeater $inst]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

# puts the in and out pins of each bit at the same height on the west and east edges, on tracks
# clear of the supply straps of the same layer and of the keep-out bands {y0 y1} (um), so that no pin is
# pushed out of bit order
proc place_through_bus_pins {in_prefix out_prefix layer band pitch {keep_out {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [ord::get_die_area] x0 y0 x1 y1
  set track [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $dbu}]
  set blocked {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          lappend blocked [list [expr {double([$box yMin]) / $dbu - $track}] [expr {double([$box yMax]) / $dbu + $track}]]
        }
      }
    }
  }
  foreach interval $keep_out {
    lappend blocked [list [expr {[lindex $interval 0] - $track}] [expr {[lindex $interval 1] + $track}]]
  }
  set height [expr {$y1 - $y0}]
  set y [expr {floor(($y0 + [lindex $band 0] * $height) / $track) * $track + 0.016}]
  foreach in [bus_ports $in_prefix] out [bus_ports $out_prefix] {
    foreach interval $blocked {
      if {$y > [lindex $interval 0] && $y < [lindex $interval 1]} {
        set y [expr {ceil(([lindex $interval 1] - 0.016) / $track) * $track + 0.016}]
      }
    }
    place_pin -pin_name $in -layer $layer -location "$x0 $y" -force_to_die_boundary
    place_pin -pin_name $out -layer $layer -location "$x1 $y" -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  if {$y > $y0 + [lindex $band 1] * $height} {
    error "through-bus pins overrun their band"
  }
}

# rows that reach into the strip from x0 to x1 (um), and the placed cells there by row, as {xMin xMax} in dbu
proc strip_rows {strip_x0 strip_x1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left [expr {round($strip_x0 * $dbu)}]
  set right [expr {round($strip_x1 * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right} {
      lappend rows $row
    }
  }
  set used [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right} {
      dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  return [list $left $right $rows $used]
}

# the strip's row nearest to y (dbu)
proc nearest_row {rows y} {
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  return [lindex $best 1]
}

# fixes inst on the first free sites of row within left..right, packed from one side, and records it in the
# caller's used dict
proc fix_in_row {inst row left right from_west used_name} {
  upvar $used_name used
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set row_x0 [expr {max($left, [$box xMin])}]
  set row_x1 [expr {min($right, [$box xMax])}]
  set intervals [expr {[dict exists $used [$box yMin]] ? [dict get $used [$box yMin]] : {}}]
  for {set step 0} {$step * $site_width + $width <= $row_x1 - $row_x0} {incr step} {
    if {$from_west} {
      set candidate [expr {$row_x0 + $step * $site_width}]
    } else {
      set candidate [expr {$row_x1 - $width - $step * $site_width}]
    }
    set candidate [expr {[$box xMin] + (($candidate - [$box xMin]) / $site_width) * $site_width}]
    set free 1
    foreach interval $intervals {
      if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient [$row getOrient]
      $inst setLocation $candidate [$box yMin]
      $inst setPlacementStatus FIRM
      dict lappend used [$box yMin] [list $candidate [expr {$candidate + $width}]]
      return
    }
  }
  error "through-bus: no free site for [$inst getName] in row [$row getName]"
}

# places the flop behind (or ahead of) each port in the row at the pin's height, packed from the strip's
# outer edge, on free sites only, and fixes it so that placement keeps the bit order; repair neither moves
# nor sizes a fixed cell, so each flop takes the given master (the same pins) before it is placed
proc place_flops_at_pins {ports strip_x0 strip_x1 from_west master_name} {
  set block [ord::get_db_block]
  lassign [strip_rows $strip_x0 $strip_x1] left right rows used
  set placed 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set flop [expr {[$bterm getIoType] eq "INPUT" ? [flop_ahead $net] : [flop_behind $net]}]
    if {$flop eq ""} {
      error "through-bus: no flop at $port"
    }
    $flop swapMaster [[ord::get_db] findMaster $master_name]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set row [nearest_row $rows [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    fix_in_row $flop $row $left $right $from_west used
    incr placed
  }
  puts "through-bus: $placed flops fixed beside their pins"
}

# one repeater per channel (strips as {x0 x1}, west to east) in front of each stage-2 flop, in the flop's row.
# The repeaters, the drivers beside stage 1 and the nets between them are fixed and kept from repair, so that
# no unbuffered stretch is longer than a partition and repair does not scatter buffers along the bus.
proc add_through_bus_repeaters {out_ports channels master_name driver_name west_strip} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set strips {}
  foreach channel $channels {
    lappend strips [strip_rows {*}$channel]
  }
  set added 0
  set repeaters {}
  set drivers {}
  lassign [strip_rows {*}$west_strip] west_left west_right west_rows west_used
  foreach port $out_ports {
    set flop [flop_behind [[$block findBTerm $port] getNet]]
    if {$flop eq ""} {
      error "through-bus: no flop at $port"
    }
    set load [$flop findITerm D]
    lassign [$flop getLocation] x y
    for {set index [expr {[llength $strips] - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $strips $index] left right rows used
      set net [$load getNet]
      set name [regsub -all {\W} "through_repeater_${added}_[$flop getName]" _]
      set repeater [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_y]
      $load disconnect
      $load connect $output
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      fix_in_row $repeater [nearest_row $rows $y] $left $right 1 used
      lset strips $index 3 $used
      lappend repeaters $repeater
      set load [$repeater findITerm A]
      incr added
    }

    # the gates that synthesis left between stage 1 and the first repeater go beside stage 1, strong enough
    # for the first stretch
    set net [$load getNet]
    while {$net ne "NULL"} {
      set next "NULL"
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] && [is_repeater $inst] && ![$inst isFixed]} {
          set strong [expr {[string match INV* [[$inst getMaster] getName]] ? $driver_name : $master_name}]
          $inst swapMaster [[ord::get_db] findMaster $strong]
          lassign [[flop_behind [[$inst findITerm A] getNet]] getLocation] x y
          fix_in_row $inst [nearest_row $west_rows $y] $west_left $west_right 1 west_used
          lappend drivers $inst
          set next [[$inst findITerm A] getNet]
        }
      }
      set net $next
    }
  }
  foreach driver $drivers {
    $driver setDoNotTouch 1
    [[$driver findITerm Y] getNet] setDoNotTouch 1
  }
  foreach repeater $repeaters {
    $repeater setDoNotTouch 1
    [[$repeater findITerm A] getNet] setDoNotTouch 1
    [[$repeater findITerm Y] getNet] setDoNotTouch 1
  }
  puts "through-bus: $added repeaters fixed in [llength $channels] channels, [llength $drivers] drivers beside stage 1"
}
