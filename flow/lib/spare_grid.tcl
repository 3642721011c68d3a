# the standard-cell area as free stretches of rows: {y x0 x1 orient}, with macros, blocks and hard
# blockages taken out together with a halo
proc free_row_spans {halo} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach cut $boxes {
      lassign $cut cx0 cy0 cx1 cy1
      if {$cy1 <= $y0 || $cy0 >= $y1} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$cx1 <= $px0 || $cx0 >= $px1} {
          lappend kept $piece
          continue
        }
        if {$cx0 > $px0} {
          lappend kept [list $px0 $cx0]
        }
        if {$cx1 < $px1} {
          lappend kept [list $cx1 $px1]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lappend spans [list $y0 {*}$piece [$row getOrient]]
    }
  }
  return $spans
}

# the free place nearest to a point, moving along one axis only, where a cluster of the given width fits,
# snapped to the site grid; {} where that is more than reach away
proc nearest_spot {spans x y width site axis reach} {
  set best ""
  set best_distance 0
  foreach span $spans {
    lassign $span sy sx0 sx1 orient
    if {$sx1 - $sx0 < $width} {
      continue
    }
    set left [expr {min(max($x - $width / 2, $sx0), $sx1 - $width)}]
    set left [expr {$sx0 + (($left - $sx0) / $site) * $site}]
    set dx [expr {abs($left + $width / 2 - $x)}]
    set dy [expr {abs($sy - $y)}]
    if {$axis eq "x" ? $dy > 270 : $dx > $width / 2} {
      continue
    }
    set distance [expr {$dx + $dy}]
    if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
      set best [list $left $sy $orient]
      set best_distance $distance
    }
  }
  return $best
}

# places of the registers of each clock port
proc register_places {clocks} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [string match grid_spare* [$inst getName]]} {
      continue
    }
    set term [$inst findITerm CLK]
    if {$term eq "NULL"} {
      continue
    }
    set source [source_port $term]
    if {$source in $clocks} {
      dict lappend places $source [$inst getLocation]
    }
  }
  return $places
}

# Each grid point over the core gives the nearest free place along its row and along its column, at most a
# pitch away, and a place within half a pitch of an earlier one is dropped. A channel narrower than the pitch
# so gets a cluster wherever a grid line crosses it. Corners that the grid leaves uncovered, where channels
# meet or beside macros, are filled in until every free place lies within the limit of a cluster.
proc spare_grid_spots {spans step width site limit} {
  set core [[ord::get_db_block] getCoreArea]
  set spots {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      foreach axis {x y} {
        set spot [nearest_spot $spans $x $y $width $site $axis $step]
        if {$spot eq ""} {
          continue
        }
        lassign $spot sx sy
        set near 0
        foreach other $spots {
          lassign $other ox oy
          if {abs($ox - $sx) + abs($oy - $sy) < $step / 2} {
            set near 1
            break
          }
        }
        if {!$near} {
          lappend spots $spot
        }
      }
    }
  }

  # a free place still farther than the limit from every cluster gets one of its own
  set sample [expr {4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rows_between [expr {$sample / 270}]
  set core_y [[[ord::get_db_block] getCoreArea] yMin]
  foreach span $spans {
    lassign $span sy sx0 sx1
    if {(($sy - $core_y) / 270) % $rows_between} {
      continue
    }
    for {set x [expr {$sx0 + $sample / 2}]} {$x < $sx1} {incr x $sample} {
      set nearest -1
      foreach other $spots {
        lassign $other ox oy
        set distance [expr {abs($ox + $width / 2 - $x) + abs($oy - $sy)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest >= 0 && $nearest <= $limit} {
        continue
      }
      foreach axis {x y} {
        set spot [nearest_spot $spans $x $sy $width $site $axis $limit]
        if {$spot ne ""} {
          lappend spots $spot
          break
        }
      }
    }
  }
  return $spots
}

# Spare clusters on the grid of spare_grid_spots. A cluster holds the cells of the recipe side by side, gate
# inputs and flop data on its own tie-low cell. Its flops are on the ungated first clock port, or all on
# another clock port where that clock's registers lie within reach, so that the tree gives each a leaf of its
# own domain. The stitch puts the flops on the scan chains.
proc add_spare_grid {pitch reach recipe clocks halo} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step [expr {round($pitch * $dbu)}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set spans [free_row_spans [expr {round($halo * $dbu)}]]

  set cells $recipe
  set width 0
  foreach {master count} $cells {
    incr width [expr {$count * [[$db findMaster $master] getWidth]}]
  }

  set spots [spare_grid_spots $spans $step $width $site [expr {round(($reach - 6) * $dbu)}]]
  set registers [register_places $clocks]
  set reach_dbu [expr {round($reach * $dbu)}]
  set index 0
  set flops 0
  foreach spot $spots {
    lassign $spot x y orient
    set prefix grid_spare_$index
    # flops on the first clock, or all on another clock whose registers lie within reach
    set flop_clocks {}
    foreach {master count} $cells {
      if {[[$db findMaster $master] isSequential]} {
        set flop_clocks [lrepeat $count [lindex $clocks 0]]
      }
    }
    foreach clock [lrange $clocks 1 end] {
      foreach place [expr {[dict exists $registers $clock] ? [dict get $registers $clock] : {}}] {
        lassign $place rx ry
        if {abs($rx - $x - $width / 2) + abs($ry - $y) <= $reach_dbu} {
          set flop_clocks [lrepeat [llength $flop_clocks] $clock]
          break
        }
      }
    }
    set low [odb::dbNet_create $block ${prefix}_low]
    set cluster_flops 0
    set position 0
    foreach {master count} $cells {
      for {set copy 0} {$copy < $count} {incr copy} {
        set cell [string map {_ASAP7_75t_R ""} $master]
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${position}_$cell]
        foreach term [$inst getITerms] {
          set pin [[$term getMTerm] getName]
          if {[string match TIELO* $master] && $pin eq "L"} {
            $term connect $low
          } elseif {$pin eq "CLK"} {
            $term connect [port_net [lindex $flop_clocks $cluster_flops]]
          } elseif {[$term isInputSignal] && $pin ni {SI SE}} {
            $term connect $low
          }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        incr position
        if {[[$inst getMaster] isSequential]} {
          incr flops
          incr cluster_flops
        }
      }
    }
    incr index
  }

  # the flops are held once they are on their chains
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match grid_spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      lappend gates [$inst getName]
    }
  }
  set_dont_touch [get_cells $gates]

  # repair would otherwise buffer the tie nets in front of the flops
  set_dont_touch [get_nets grid_spare_*_low]
  puts "spares: $index clusters at a pitch of $pitch um, $flops of their cells flops"
  return $index
}

# repair leaves the spare flops as they are from here on; the clock stage frees them while it builds the tree
proc hold_spare_flops {} {
  set flops [get_cells -quiet grid_spare_*SDFH*]
  if {[llength $flops]} {
    set_dont_touch $flops
  }
  return [llength $flops]
}
