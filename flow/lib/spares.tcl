proc instances_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && ![[$inst getMaster] isBlock]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# spare cells go to the centre of the logic that changes late, with their inputs tied low and dont_touch set
proc add_spare_cells {patterns cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [instances_matching $patterns]
  if {[llength $site] == 0} {
    error "spares: no cell matches $patterns"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $site {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $site])}]
  set y [expr {round($sum_y / [llength $site])}]

  set prefix spare[llength [instances_matching spare*_tie]]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set names [list ${prefix}_tie]

  set index 0
  foreach {cell count} $cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      set name ${prefix}_[incr index]_$cell
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] $name]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          $term connect $low
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend names $name
    }
  }
  set_dont_touch [get_cells $names]
  puts "spares: [llength $names] cells at ([expr {$x / 1000.0}] [expr {$y / 1000.0}]) beside [llength $site] cells of $patterns"
}

# padding lives in the session only, so every stage that legalizes sets it again
proc pad_late_change_sites {patterns padding} {
  set names [lmap inst [instances_matching $patterns] {$inst getName}]
  if {[llength $names]} {
    set_placement_padding -instances [get_cells $names] -left $padding -right $padding
  }
  puts "spares: [llength $names] late-change cells padded by $padding sites"
}
