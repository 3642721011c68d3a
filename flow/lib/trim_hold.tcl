# Hold cells that a late path does not need. Hold repair before detailed routing reads the clock tree on
# estimated wires; once routed and extracted, some input paths hold more delay than their hold check asks
# for, and miss setup by it. For each endpoint whose setup slack at the slow corner is under setup_limit,
# the hold cells on its worst setup path (instances that hold repair named hold*) are first swapped, the
# largest first, for the first of the smaller cells (smallest delay first, none wider than the cell) with
# which the endpoint's hold slack, timed again, stays at least hold_margin at every corner. Then cells are
# taken out, the largest first, while the hold slack less the cell's delay there stays at least hold_margin
# at every corner; only a cell whose output reaches that one endpoint alone is taken out. The caller routes
# the changed nets again, inside one incremental global route.

# the cells on a path, in order, each with the arrival at its output pin: {instance arrival ...}
proc path_cell_arrivals {path} {
  set arrivals {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    lappend arrivals [get_full_name [get_cells -of_objects $pin]] [get_property $point arrival]
  }
  return $arrivals
}

# each instance's delay on a path, its input wire included: arrival at its output less that at the output
# before it
proc path_cell_delays {path} {
  set delays [dict create]
  set last ""
  foreach {inst arrival} [path_cell_arrivals $path] {
    if {$last ne ""} {
      dict set delays $inst [expr {$arrival - $last}]
    }
    set last $arrival
  }
  return $delays
}

# whether an instance's output net has one load, and so on to the endpoint along the path
proc single_fanout_to_end {names} {
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        set loads 0
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        if {$loads != 1 || [llength [$net getBTerms]] > 0} {
          return 0
        }
      }
    }
  }
  return 1
}

# the worst hold slack at an endpoint over the corners
proc end_hold_slacks {end_pin corners} {
  set hold [dict create]
  foreach corner $corners {
    dict set hold $corner [get_property [lindex [find_timing_paths -to $end_pin -path_delay min -corner $corner] 0] slack]
  }
  return $hold
}

proc master_width {name} {
  return [[[ord::get_db] findMaster $name] getWidth]
}

# pass 1: smaller cells, each tried and timed again. Returns {instance master ...} of the swaps kept.
proc shrink_hold_cells {setup_limit hold_margin corners smaller} {
  set swapped [dict create]
  set paths [find_timing_paths -path_delay max -corner [lindex $corners 0] -slack_max $setup_limit \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set end_pin [get_property $path endpoint]
    set cells {}
    foreach {inst arrival} [path_cell_arrivals $path] {
      if {[string match hold* $inst]} {
        lappend cells $inst
      }
    }
    if {![llength $cells]} {
      continue
    }
    set fast_delays [path_cell_delays [lindex [find_timing_paths -to $end_pin -path_delay min -corner [lindex $corners end]] 0]]
    set order {}
    foreach inst $cells {
      if {[dict exists $fast_delays $inst]} {
        lappend order [list $inst [dict get $fast_delays $inst]]
      }
    }
    foreach entry [lsort -real -decreasing -index 1 $order] {
      set inst [lindex $entry 0]
      set db_inst [[ord::get_db_block] findInst $inst]
      set old [[$db_inst getMaster] getName]
      foreach master $smaller {
        if {$master eq $old || [master_width $master] > [master_width $old]} {
          continue
        }
        replace_cell $inst [get_lib_cells */$master]
        set fits 1
        dict for {corner slack} [end_hold_slacks $end_pin $corners] {
          if {$slack < $hold_margin} {
            set fits 0
          }
        }
        if {$fits} {
          dict set swapped $inst $master
          puts "trim: [get_full_name $end_pin] $inst $old to $master"
          break
        }
        replace_cell $inst [get_lib_cells */$old]
      }
    }
  }
  return $swapped
}

# pass 2: cells taken out by the delays on the hold paths
proc trim_hold_cells {setup_limit hold_margin corners} {
  set removed {}
  set paths [find_timing_paths -path_delay max -corner [lindex $corners 0] -slack_max $setup_limit \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set end_pin [get_property $path endpoint]
    set setup [get_property $path slack]
    # the hold cells on the setup path, nearest the endpoint last
    set cells {}
    foreach {inst arrival} [path_cell_arrivals $path] {
      if {[string match hold* $inst] && $inst ni $removed} {
        lappend cells $inst
      }
    }
    if {![llength $cells]} {
      continue
    }
    # hold slack and each cell's delay at every corner
    set hold [dict create]
    set delays [dict create]
    foreach corner $corners {
      set hold_path [lindex [find_timing_paths -to $end_pin -path_delay min -corner $corner] 0]
      dict set hold $corner [get_property $hold_path slack]
      dict set delays $corner [path_cell_delays $hold_path]
    }
    # the largest first, by the fast corner's delay
    set order {}
    foreach inst $cells {
      set fast_delays [dict get $delays [lindex $corners end]]
      if {![dict exists $fast_delays $inst]} {
        continue
      }
      lappend order [list $inst [dict get $fast_delays $inst]]
    }
    set taken {}
    foreach entry [lsort -real -decreasing -index 1 $order] {
      set inst [lindex $entry 0]
      # the cell and every cell after it on the path drive one load each
      set index [lsearch $cells $inst]
      if {![single_fanout_to_end [lrange $cells $index end]]} {
        continue
      }
      set fits 1
      foreach corner $corners {
        set corner_delays [dict get $delays $corner]
        if {![dict exists $corner_delays $inst] ||
            [dict get $hold $corner] - [dict get $corner_delays $inst] < $hold_margin} {
          set fits 0
        }
      }
      if {!$fits} {
        continue
      }
      foreach corner $corners {
        dict set hold $corner [expr {[dict get $hold $corner] - [dict get $delays $corner $inst]}]
      }
      lappend taken $inst
    }
    if {[llength $taken]} {
      puts "trim: [get_full_name $end_pin] setup [format %.1f $setup] ps, hold cells out: $taken"
      lappend removed {*}$taken
    }
  }
  return $removed
}

# Takes the cells out and routes again what they joined and the swapped cells' nets: their wires are
# destroyed, and the incremental global route, begun by the caller before the swaps, and the detailed
# router lay them anew.
proc remove_and_route {names swapped fill_cells route_args} {
  set block [ord::get_db_block]
  # the load pins behind each cell, to find their net once the cell is gone
  set loads {}
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            lappend loads [[$other getInst] getName] [[$other getMTerm] getName]
          }
        }
      }
    }
  }
  # the swapped cells' pins moved: their nets are routed again too
  foreach name $swapped {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  remove_fillers
  if {[llength $names]} {
    remove_buffers $names
  }
  foreach {inst_name pin_name} $loads {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  connect_supplies
  detailed_route {*}$route_args
}
