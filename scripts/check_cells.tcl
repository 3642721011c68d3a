lassign $argv netlist async_limit
if {$netlist eq ""} {
  puts stderr "usage: tclsh scripts/check_cells.tcl NETLIST \[ASYNC_FLOPS\]"
  exit 2
}
if {$async_limit eq ""} {
  set async_limit 0
}
# SLVT share of the specification, at every level
set slvt_limit 25.0

set channel [open $netlist]
set text [read $channel]
close $channel

set cells 0
set slvt 0
set async 0
set unswappable {}
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL|SRAM))\s+\S} $text] {
  # a routed netlist also lists fill, decap and tap cells, which are no placed logic
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
  # the reset synchronizers alone may keep flops without a scan twin
  switch -glob $master {
    DFFHQN* -
    SDFH* -
    ICG* {}
    DFFASRHQN* {
      incr async
    }
    DFF* -
    SDF* -
    DHL* -
    DLL* {
      dict incr unswappable $master
    }
  }
}

if {!$cells} {
  puts stderr "check_cells: no cell of the kit in $netlist"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "cells %d slvt %d (%.1f%%) async_flops %d" $cells $slvt $share $async]

set failed 0
if {$share > $slvt_limit} {
  puts stderr [format "check_cells: SLVT is %.1f%% of the cells, over %.0f%%" $share $slvt_limit]
  set failed 1
}
if {$async > $async_limit} {
  puts stderr "check_cells: $async flip-flops with an asynchronous reset, where $async_limit belong to the reset synchronizers"
  set failed 1
}
dict for {master count} $unswappable {
  puts stderr "check_cells: $count of $master, which has no scan twin"
  set failed 1
}
exit $failed
