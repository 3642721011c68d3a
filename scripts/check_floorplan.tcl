source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/scan.tcl
source flow/lib/through_bus.tcl
# the stage whose DEF gives each block's own chains: the level's own, or PARTITION_STAGE from the environment
if {[info exists ::env(PARTITION_STAGE)]} {
  set PARTITION_STAGE $::env(PARTITION_STAGE)
}

read_lefs
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok check text} {
  global failures
  if {$ok} {
    puts "pass $check: $text"
  } else {
    puts "fail $check: $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc is_filler {master} {
  return [regexp {FILLER|DECAP} [$master getName]]
}

set stage [file rootname [file tail $::env(DEF)]]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization, with the growth still to come at this stage
set macros {}
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set fixed_area [expr {$fixed_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $area}]
  } elseif {![is_filler $master]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {[info exists UTIL_TARGET] && $UTIL_TARGET ne ""} {
  set growth 0.0
  if {[dict exists $CELL_GROWTH $stage]} {
    set growth [dict get $CELL_GROWTH $stage]
  }
  set now [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]
  set projected [expr {100.0 * ($cell_area * (1.0 + $growth) + $fixed_area) / $core_area}]
  set sized [expr {($cell_area * (1.0 + $growth) + $fixed_area) / ($UTIL_TARGET / 100.0)}]
  result [expr {abs($projected - $UTIL_TARGET) <= 1.0}] utilization \
    [format "%.2f %% now, %.2f %% expected when routed (growth %.0f %%), target %.1f %%" \
      $now $projected [expr {100 * $growth}] $UTIL_TARGET]
  puts [format "  cells %.1f um2, taps and macros %.1f um2, core %.1f um2, core for the target %.1f um2" \
    $cell_area $fixed_area $core_area $sized]
}

# keep-outs round macros and blocks: no row in a halo, and after legalization no cell
set legalized [expr {$stage ni {2_floorplan 3_gpl}}]
set intruders 0
set row_intruders 0
set halo [expr {round($MACRO_HALO * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr row_intruders
    }
  }
  if {!$legalized} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      if {$intruders < 5} {
        puts "  [$inst getName] lies within $MACRO_HALO um of [$macro getName]"
      }
      incr intruders
    }
  }
}
set cells_text [expr {$legalized ? "$intruders cells" : "cells not yet legalized"}]
result [expr {$intruders == 0 && $row_intruders == 0}] keep_out \
  "$row_intruders rows and $cells_text inside the $MACRO_HALO um halos of [llength $macros] macros"

# macro orientation and grid
if {[info exists MACRO_ORIENTS]} {
  dict for {master_name expected} $MACRO_ORIENTS {
    set names {}
    foreach macro $macros {
      if {[[$macro getMaster] getName] eq $master_name} {
        lappend names [$macro getName]
      }
    }
    set names [lsort -dictionary $names]
    set wrong {}
    foreach name $names orient $expected {
      if {$name eq "" || $orient eq ""} {
        lappend wrong "count [llength $names] against [llength $expected]"
        break
      }
      set inst [$block findInst $name]
      if {[$inst getOrient] ne $orient} {
        lappend wrong "$name [$inst getOrient] (expected $orient)"
      }
    }
    result [expr {[llength $wrong] == 0}] orientation "$master_name: [expr {[llength $wrong] ? [join $wrong {, }] : {as planned}}]"
  }
}
if {[info exists BLOCK_ORIENTS]} {
  set wrong {}
  dict for {name orient} $BLOCK_ORIENTS {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getOrient] ne $orient} {
      lappend wrong $name
    }
  }
  result [expr {[llength $wrong] == 0}] orientation "blocks: [expr {[llength $wrong] ? [join $wrong {, }] : {as planned}}]"
}
set off_grid {}
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]
foreach macro $macros {
  lassign [$macro getLocation] x y
  if {($x - [$core xMin]) % $site_width || $y % $row_height || ![$macro isFixed]} {
    lappend off_grid [$macro getName]
  }
}
result [expr {[llength $off_grid] == 0}] macro_grid "[llength $off_grid] macros off the site grid or not fixed [lrange $off_grid 0 4]"

# gap from each block to its nearest neighbour or the die edge on each side
proc block_gaps {} {
  global macros die dbu
  set gaps {}
  foreach block $macros {
    set a [$block getBBox]
    set nearest [dict create \
      west [expr {[$a xMin] - [$die xMin]}] east [expr {[$die xMax] - [$a xMax]}] \
      south [expr {[$a yMin] - [$die yMin]}] north [expr {[$die yMax] - [$a yMax]}]]
    foreach other $macros {
      if {$other eq $block} {
        continue
      }
      set b [$other getBBox]
      set rows_overlap [expr {[$b yMin] < [$a yMax] && [$b yMax] > [$a yMin]}]
      set columns_overlap [expr {[$b xMin] < [$a xMax] && [$b xMax] > [$a xMin]}]
      if {$rows_overlap && [$b xMax] <= [$a xMin]} {
        dict set nearest west [expr {min([dict get $nearest west], [$a xMin] - [$b xMax])}]
      }
      if {$rows_overlap && [$b xMin] >= [$a xMax]} {
        dict set nearest east [expr {min([dict get $nearest east], [$b xMin] - [$a xMax])}]
      }
      if {$columns_overlap && [$b yMax] <= [$a yMin]} {
        dict set nearest south [expr {min([dict get $nearest south], [$a yMin] - [$b yMax])}]
      }
      if {$columns_overlap && [$b yMin] >= [$a yMax]} {
        dict set nearest north [expr {min([dict get $nearest north], [$b yMin] - [$a yMax])}]
      }
    }
    dict for {side width} $nearest {
      lappend gaps [list "[$block getName] $side" [expr {double($width) / $dbu}]]
    }
  }
  return $gaps
}

# channels between blocks and the die edge (top only)
if {[info exists MAX_CHANNEL]} {
  set wide {}
  foreach gap [block_gaps] {
    lassign $gap name width
    if {$width > $MAX_CHANNEL + 1e-6} {
      lappend wide "$name [format %.3f $width]"
    }
  }
  result [expr {[llength $wide] == 0}] channel "gaps over $MAX_CHANNEL um: [expr {[llength $wide] ? [join $wide {, }] : {none}}]"
}

# pin sides and layers
proc pin_edge {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        return [list left $layer [$box yMin]]
      } elseif {[$box xMax] >= [$die xMax]} {
        return [list right $layer [$box yMin]]
      } elseif {[$box yMin] <= [$die yMin]} {
        return [list bottom $layer [$box xMin]]
      } elseif {[$box yMax] >= [$die yMax]} {
        return [list top $layer [$box xMin]]
      }
      return [list inside $layer 0]
    }
  }
  return [list none none 0]
}

set wrong_side {}
set wrong_layer {}
set checked 0
set allowed_layers [list $IO_PLACER_H $IO_PLACER_V]
if {[info exists THROUGH_BUS_LAYER]} {
  lappend allowed_layers $THROUGH_BUS_LAYER
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach group $PIN_GROUPS {
    lassign $group patterns edge from to
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected [list $edge $from $to]
      }
    }
  }
  lassign [pin_edge $bterm] edge layer position
  incr checked
  if {$expected eq ""} {
    lappend wrong_side "$name (no group)"
    continue
  }
  lassign $expected want from to
  set length [expr {$want in {top bottom} ? [$die dx] : [$die dy]}]
  set share [expr {double($position) / $length}]
  if {$edge ne $want || $share < $from - 0.01 || $share > $to + 0.01} {
    lappend wrong_side "$name on $edge at [format %.2f $share] (expected $want $from-$to)"
  }
  if {$layer ni $allowed_layers} {
    lappend wrong_layer "$name on $layer"
  }
}
result [expr {[llength $wrong_side] == 0}] pin_side \
  "$checked ports, [llength $wrong_side] off their edge or range [lrange $wrong_side 0 4]"
result [expr {[llength $wrong_layer] == 0}] pin_layer \
  "[llength $wrong_layer] ports off $allowed_layers [lrange $wrong_layer 0 4]"

# through-bus flops in the strips, each at its own pin, in bit order (top only)
if {[info exists THROUGH_BUS_LAYER]} {
  set faults {}
  foreach prefix {kvf_i kvf_o} {
    set previous ""
    foreach port [bus_ports $prefix] {
      set bterm [$block findBTerm $port]
      set input [expr {[$bterm getIoType] eq "INPUT"}]
      set flop [expr {$input ? [flop_ahead [$bterm getNet]] : [flop_behind [$bterm getNet]]}]
      if {$flop eq ""} {
        lappend faults "$port has no flop"
        continue
      }
      lassign [$flop getLocation] x y
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      set in_strip [expr {$input ? $x < $CHANNEL_X * $dbu : $x > [$die xMax] - $CHANNEL_X * $dbu}]
      if {!$in_strip || abs($y - [$pin yMin]) > 2 * $dbu || ($previous ne "" && $y < $previous)} {
        lappend faults "[$flop getName] at [microns $x] [microns $y]"
      }
      set previous $y
    }
  }
  result [expr {[llength $faults] == 0}] through_bus \
    "[llength $faults] flops out of their strip, off their pin or out of bit order [lrange $faults 0 4]"
}

# routing layers: signal pins and wires up to the top signal layer, supply shapes up to the top supply layer
set tech [ord::get_db_tech]
set max_signal [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
set max_supply [[$tech findLayer $MAX_SUPPLY_LAYER] getRoutingLevel]
set too_high {}
foreach net [$block getNets] {
  set special [$net isSpecial]
  set limit [expr {$special ? $max_supply : $max_signal}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend too_high "[$net getName] [$layer getName]"
        break
      }
    }
  }
}

# the database gives no shapes of a routed wire here, so signal wires are read from the DEF's NETS section
set channel [open $::env(DEF)]
set in_nets 0
set net_name ""
set reported ""
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  regexp {^\s*-\s+(\S+)} $line -> net_name
  if {[regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> layer_name] && $net_name ne $reported} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_signal} {
      lappend too_high "$net_name $layer_name"
      set reported $net_name
    }
  }
}
close $channel
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $max_supply : $max_signal}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend too_high "port [$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
result [expr {[llength $too_high] == 0}] routing_layer \
  "signals up to $MAX_ROUTING_LAYER, supply up to $MAX_SUPPLY_LAYER: [llength $too_high] above [lrange $too_high 0 4]"

# scan chains, traced back from each scan output through buffers and inverters
proc driver_of {net} {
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

proc previous_flop {net} {
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none ""]
    }
    if {[string match *dbBTerm* $driver]} {
      return [list port [$driver getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock]} {
      return [list block $driver]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list other $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# a chain that passes a block counts the block's own chain, as traced in the block's placed DEF
set block_lengths [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $BLOCK_MASTERS && ![dict exists $block_lengths [$master getName]]} {
    dict set block_lengths [$master getName] \
      [def_scan_chain_lengths $BLOCK_ROOT/[$master getName]/$PARTITION_STAGE.def]
  }
}

set flops [scan_flops]
set on_chain [dict create]
set chain_faults {}
set domain_faults {}
set end_faults {}
set length_faults {}
set lengths {}
foreach chain $SCAN_CHAINS {
  lassign $chain scan_in scan_out clock
  set bterm [$block findBTerm $scan_out]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "$scan_out missing"
    continue
  }
  set members {}
  set in_block 0
  set passed {}
  lassign [previous_flop [$bterm getNet]] kind item
  set last_kind $kind
  while {$kind in {flop block}} {
    if {$kind eq "block"} {
      set inst [$item getInst]
      set pin [[$item getMTerm] getName]
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> index] || "[$inst getName]/$pin" in $passed} {
        break
      }
      lappend passed "[$inst getName]/$pin"
      incr in_block [dict get $block_lengths [[$inst getMaster] getName] $index]
      lassign [previous_flop [[$inst findITerm "scan_in\[$index\]"] getNet]] kind item
      continue
    }
    if {[dict exists $on_chain [$item getName]]} {
      lappend chain_faults "$scan_out loops at [$item getName]"
      break
    }
    dict set on_chain [$item getName] $scan_out
    lappend members $item
    lassign [previous_flop [[$item findITerm SI] getNet]] kind item
  }
  if {$kind ne "port" || $item ne $scan_in} {
    lappend chain_faults "$scan_out starts at $kind $item, not $scan_in"
  }
  set length [expr {[llength $members] + $in_block}]
  lappend lengths $length
  if {$length == 0 || $length > $SCAN_MAX_LENGTH} {
    lappend length_faults "$scan_out $length"
  }
  set clocks {}
  foreach inst $members {
    set source [source_port [$inst findITerm CLK]]
    if {$source ni $clocks} {
      lappend clocks $source
    }
  }
  if {[llength $members] > 0 && $clocks ne [list $clock]} {
    lappend domain_faults "$scan_out on {$clocks}, expected $clock"
  }
  if {$last_kind eq "flop" && [string match $SCAN_NO_END_PATTERN [[lindex $members 0] getName]]} {
    lappend end_faults "$scan_out ends on [[lindex $members 0] getName]"
  }
}
set loose [expr {[llength $flops] - [dict size $on_chain]}]
set enable_faults 0
foreach inst $flops {
  if {[source_port [$inst findITerm SE]] ne $SCAN_ENABLE} {
    incr enable_faults
  }
}
result [expr {[llength $chain_faults] == 0 && $loose == 0}] chain_count \
  "[llength $SCAN_CHAINS] chains over [llength $flops] scan flops, $loose flops on no chain [lrange $chain_faults 0 4]"
result [expr {[llength $length_faults] == 0}] chain_length "whole lengths $lengths, at most $SCAN_MAX_LENGTH [lrange $length_faults 0 4]"
result [expr {[llength $domain_faults] == 0}] chain_domain "one clock a chain [lrange $domain_faults 0 4]"
result [expr {[llength $end_faults] == 0}] chain_end "no chain ends on $SCAN_NO_END_PATTERN [lrange $end_faults 0 4]"
result [expr {$enable_faults == 0}] scan_enable "$enable_faults scan flops not enabled from $SCAN_ENABLE"

# spare clusters: every cluster holds the recipe, every logic cell has one within reach, spare inputs are
# tied, and each spare flop is clocked from a clock port through buffers and inverters alone
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none ""]
    }
    if {[string match *dbBTerm* $driver]} {
      return [list port [$driver getName]]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [list cell "[$inst getName] ([[$inst getMaster] getName])"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

if {[info exists SPARE_RECIPE]} {
  # spares that a metal-only change put to use keep no tie
  set used [dict create]
  if {[info exists ::env(SPARES_USED)]} {
    set channel [open $::env(SPARES_USED)]
    foreach name [split [string trim [read $channel]] \n] {
      dict set used $name 1
    }
    close $channel
  }
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^grid_spare_(\d+)_} [$inst getName]  -> index]} {
      dict lappend clusters $index $inst
    }
  }
  set recipe_faults {}
  set tie_faults {}
  set clock_faults {}
  set centres {}
  set spare_area 0.0
  set kinds [dict create]
  dict for {index members} $clusters {
    set counts [dict create]
    set sx 0.0
    set sy 0.0
    set low ""
    foreach inst $members {
      set master [$inst getMaster]
      dict incr counts [$master getName]
      dict incr kinds [$master getName]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      if {[string match TIELO* [$master getName]]} {
        set low [[$inst findITerm L] getNet]
      }
    }
    lappend centres [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    dict for {master count} $SPARE_RECIPE {
      if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
        lappend recipe_faults "cluster $index $master"
      }
    }
    foreach inst $members {
      foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        if {![$term isInputSignal] || $pin in {CLK SI SE} || [dict exists $used [$inst getName]]} {
          continue
        }
        if {$low eq "" || [$term getNet] ne $low} {
          lappend tie_faults "[$inst getName]/$pin"
        }
      }
      if {[[$inst getMaster] isSequential]} {
        lassign [clock_source [$inst findITerm CLK]] kind item
        if {$kind ne "port" || $item ni $SPARE_CLOCKS} {
          lappend clock_faults "[$inst getName] from $kind $item"
        }
      }
    }
  }

  set far {}
  set farthest 0.0
  set reach [expr {$SPARE_REACH * $dbu}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master] || [$master getType] eq "CORE_WELLTAP"
        || [string match grid_spare_* [$inst getName]] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest -1
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest < 0 || $nearest > $reach} {
      lappend far [$inst getName]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
    }
  }

  set counts {}
  dict for {master count} $kinds {
    lappend counts "[string map {_ASAP7_75t_R ""} $master] $count"
  }
  result [expr {[dict size $clusters] > 0 && [llength $recipe_faults] == 0}] spare_cells \
    [format "%d clusters, %.1f um2 (%.2f %% of the cell area), [join $counts {, }] [lrange $recipe_faults 0 4]" \
      [dict size $clusters] $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]]
  result [expr {[llength $centres] > 0 && [llength $far] == 0}] spare_distance \
    "farthest logic cell [microns $farthest] um from a cluster, at most $SPARE_REACH um: [llength $far] beyond [lrange $far 0 4]"
  set missing_used [lmap name [dict keys $used] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
  result [expr {[dict size $clusters] > 0 && [llength $tie_faults] == 0 && [llength $missing_used] == 0}] spare_ties \
    "spare inputs on their cluster's tie-low cell but those of [dict size $used] spares in use, [llength $tie_faults] not [lrange $tie_faults 0 4] [lrange $missing_used 0 4]"
  result [expr {[dict size $clusters] > 0 && [llength $clock_faults] == 0}] spare_clock \
    "spare flops clocked from $SPARE_CLOCKS through buffers and inverters only, [llength $clock_faults] not [lrange $clock_faults 0 4]"
}

puts "check-floorplan $DESIGN_NAME $stage: $failures failed"
if {$failures} {
  exit 1
}
