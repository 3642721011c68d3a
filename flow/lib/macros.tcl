proc snap_down {value grid} {
  return [format %.4f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

proc snap_up {value grid} {
  return [format %.4f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# each macro is fixed and gets a placement blockage over its halo, because global placement
# does not see the rows that tapcell cuts
proc fix_macros {halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
      puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

# groups: {patterns edge from to}, from and to as shares of that edge's length
proc place_edge_pins {groups hor_layer ver_layer} {
  lassign [ord::get_die_area] x0 y0 x1 y1
  foreach group $groups {
    lassign $group patterns edge from to
    set length [expr {$edge in {top bottom} ? $x1 - $x0 : $y1 - $y0}]
    set begin [format %.3f [expr {$from * $length}]]
    set end [format %.3f [expr {$to * $length}]]
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
  }
  place_pins -hor_layers $hor_layer -ver_layers $ver_layer -corner_avoidance 1.0
}
