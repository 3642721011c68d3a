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
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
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
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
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
# clear of the supply straps of the same layer, so that no pin is pushed out of bit order
proc place_through_bus_pins {in_prefix out_prefix layer band pitch} {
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

# places the flop behind (or ahead of) each port in the row at the pin's height, packed from the strip's
# outer edge, on free sites only, and fixes it so that placement keeps the bit order; repair neither moves
# nor sizes a fixed cell, so each flop takes the given master (the same pins) before it is placed
proc place_flops_at_pins {ports strip_x0 strip_x1 from_west master_name} {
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
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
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
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row]
      }
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set width [[$flop getMaster] getWidth]
    set row_x0 [expr {max($left, [$box xMin])}]
    set row_x1 [expr {min($right, [$box xMax])}]
    set intervals [expr {[dict exists $used [$box yMin]] ? [dict get $used [$box yMin]] : {}}]
    set x ""
    set candidates {}
    for {set step 0} {$step * $site_width + $width <= $row_x1 - $row_x0} {incr step} {
      if {$from_west} {
        lappend candidates [expr {$row_x0 + $step * $site_width}]
      } else {
        lappend candidates [expr {$row_x1 - $width - $step * $site_width}]
      }
    }
    foreach candidate $candidates {
      set candidate [expr {[$box xMin] + (($candidate - [$box xMin]) / $site_width) * $site_width}]
      set free 1
      foreach interval $intervals {
        if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        set x $candidate
        break
      }
    }
    if {$x eq ""} {
      error "through-bus: no free site for [$flop getName] in row [$row getName]"
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$box yMin]
    $flop setPlacementStatus FIRM
    dict lappend used [$box yMin] [list $x [expr {$x + $width}]]
    incr placed
  }
  puts "through-bus: $placed flops fixed beside their pins"
}
