set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl

read_lefs
read_def $::env(DEF)
set block [ord::get_db_block]
set failed 0

# every supply pin on the supply net of its kind
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind || ![$net isSpecial]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  puts "fail supply_pins: [llength $loose] supply pins off their nets, such as [lrange $loose 0 4]"
  set failed 1
} else {
  puts "pass supply_pins: every supply pin on its net"
}

# each supply net in one piece, without the cells' rails before legalization
set floorplanning {}
if {[info exists ::env(LEGALIZED)] && !$::env(LEGALIZED)} {
  set floorplanning -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] {*}$floorplanning}]} {
    puts "fail supply_grid: [$net getName] is not in one piece"
    set failed 1
  } else {
    puts "pass supply_grid: [$net getName] in one piece"
  }
}

# macros fixed, inside the die and apart from each other
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
    lappend faults "[$macro getName] is [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "[$macro getName] reaches outside the die"
  }
  foreach other $macros {
    if {[$other getName] <= [$macro getName]} {
      continue
    }
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "[$macro getName] overlaps [$other getName]"
    }
  }
}
if {[llength $faults]} {
  puts "fail macros: [join [lrange $faults 0 4] {, }]"
  set failed 1
} else {
  puts "pass macros: [llength $macros] fixed, inside the die and apart"
}

exit $failed
