source flow/avu/setup.tcl
set top $DESIGN_NAME
set expected [lsort [dict keys $BLOCK_ORIENTS]]

# the partitions come as netlists here, not as views
set MACRO_MASTERS {fakeram_256x128 fakeregfile_128x64}
set BLOCK_MASTERS {}
source flow/lib/platform.tcl

set mode $::env(MODE)
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "timing"}]
set netlists $::env(FLAT_NETLISTS)
set parasitics $::env(FLAT_SPEFS)
set report $::env(REPORT)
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

proc finish {} {
  global failures
  puts "checks failed: $failures"
  exit [expr {$failures > 0}]
}

proc ps {value} {
  return [format %+.1f $value]
}

# inputs
set sdc_files [dict get {
  func {constraints/avu.sdc constraints/avu.drivers.sdc}
  shift {constraints/avu.shift.sdc constraints/avu.drivers.sdc}
} $mode]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  lappend sdc_files {*}$::env(EXTRA_SDC)
}
set missing {}
foreach file [concat [dict values $netlists] [dict values $parasitics] $sdc_files] {
  if {[file isfile $file]} {
    puts "  input $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1]"
  } else {
    lappend missing $file
  }
}
foreach level [list $top avu_slice avu_sched] {
  if {![dict exists $netlists $level] || ![dict exists $parasitics $level]} {
    lappend missing "$level netlist or parasitics"
  }
}
result [expr {[llength $missing] == 0}] inputs \
  "mode $mode, corner $CORNER, missing: [expr {[llength $missing] ? $missing : {none}}]"
if {[llength $missing]} {
  finish
}

# flat link through the partitions' netlists; the link names each further copy LEVEL_INSTANCE
read_lefs
read_libraries
dict for {level file} $netlists {
  if {$level ne $top} {
    read_verilog $file
  }
}
read_verilog [dict get $netlists $top]
link_design -hier $top

set partitions [dict create]
foreach level [dict keys $netlists] {
  if {$level eq $top} {
    continue
  }
  foreach cell [get_cells -filter "is_hierarchical == true" *] {
    set module [get_property $cell ref_name]
    if {$module eq $level || [string match ${level}_* $module]} {
      dict set partitions [get_full_name $cell] $level
    }
  }
}

# fillers, decaps and taps have a LEF view only
set PHYSICAL_CELLS {FILLER* DECAP* TAPCELL*}
set unlinked {}
set physical 0
foreach cell [get_cells -hier -filter "is_hierarchical == false" *] {
  if {[get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $cell ref_name]
  set known 0
  foreach pattern $PHYSICAL_CELLS {
    if {[string match $pattern $master]} {
      set known 1
    }
  }
  if {$known} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $cell] ($master)"
  }
}
set leaves [llength [get_cells -hier -filter "is_hierarchical == false" *]]
set found [lsort [dict keys $partitions]]
result [expr {[llength $unlinked] == 0 && $found eq $expected}] linked \
  "$leaves leaf cells ($physical physical only), partitions $found (expected $expected),\
 [llength $unlinked] without a timing view [lrange $unlinked 0 4]"

# parasitics of each level, the partitions' under their instance
read_spef [dict get $parasitics $top]
dict for {instance level} $partitions {
  read_spef -path $instance [dict get $parasitics $level]
}

# Outputs that drive nothing (spare cells, unused adder outputs) have no wire and are counted apart.
set MAX_UNANNOTATED 0
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counted [dict create unannotated -1 {partially unannotated} -1]
set loaded {}
set dangling 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    dict set counted $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section eq "unannotated"} {
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    } else {
      incr dangling
    }
  }
}
set partial [dict get $counted {partially unannotated}]
set read [expr {[dict get $counted unannotated] >= 0 && $partial >= 0}]
result [expr {$read && [llength $loaded] + $partial <= $MAX_UNANNOTATED}] annotation \
  "[llength $loaded] loaded drivers without parasitics and $partial partially annotated\
 (limit $MAX_UNANNOTATED together),\
 $dangling outputs without loads [lrange $loaded 0 4]"

proc owner {name} {
  global partitions
  set head [lindex [split $name /] 0]
  return [expr {[dict exists $partitions $head] ? $head : "top"}]
}

# The top's sign-off run takes the partitions as macros, so its port budgets count from the mean arrival at
# the top's own registers. Read flat, the helper would count the partitions' registers as well, and its
# reference register could lie in u_sched; its sinks are therefore cut back to the top's registers.
rename source tcl_source
proc source {args} {
  set result [uplevel 1 [list tcl_source {*}$args]]
  if {[lindex $args end] eq "/opt/signoff/sdc.tcl"} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
      error "the port budget helper has no sinks procedure to restrict"
    }
    rename ::clock_arrival::sinks ::clock_arrival::all_sinks
    proc ::clock_arrival::sinks {clock} {
      set found {}
      dict for {corner pins} [::clock_arrival::all_sinks $clock] {
        dict for {pin time} $pins {
          if {[owner [get_full_name $pin]] eq "top"} {
            dict set found $corner $pin $time
          }
        }
      }
      return $found
    }
  }
  return $result
}

# constraints of the mode on the propagated tree
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
foreach clock [all_clocks] {
  puts [format "  port budgets of %s from %.1f ps, the mean at the top's registers" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

# both memories have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_propagated_clock [all_clocks]

# register clock pins and the latency of each clock at them, midway between early and late
set kinds [dict create]
foreach cell [all_registers -cells] {
  set kind register
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    set kind macro
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  }
  dict set kinds [get_full_name $cell] $kind
}

set latency [dict create]
set clock_pin [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  dict set clock_pin $instance $name
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found 0
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set latency $clock $name [expr {($early + $late) / 2.0}]
    set found 1
  }
  if {!$found} {
    lappend unclocked $name
  }
}
result [expr {[llength $unclocked] == 0}] clocked \
  "[dict size $clock_pin] register and macro clock pins, [llength $unclocked] without a rising clock\
 [lrange $unclocked 0 4]"

close [open $report w]


if {"timing" in $checks} {
  # worst slack, total negative slack and violating endpoints, and the worst by the level of the endpoint
  foreach {side word} {max setup min hold} {
    set slack [worst_slack -$side]
    set tns [total_negative_slack -$side]
    set violating 0
    set by_owner [dict create]
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set end_slack [get_property $end slack]
      if {$end_slack < 0} {
        incr violating
      }
      set who [owner [get_full_name [get_property $end endpoint]]]
      if {![dict exists $by_owner $who] || $end_slack < [dict get $by_owner $who]} {
        dict set by_owner $who $end_slack
      }
    }
    puts "  $word by endpoint: [join [lmap who [lsort [dict keys $by_owner]] {list $who [ps [dict get $by_owner $who]]}] {, }]"
    set text "worst [ps $slack] ps, tns [format %.1f $tns] ps, $violating violating endpoints"
    if {abs($slack) > 1e6} {
      result 0 $word "no timed endpoint"
    } elseif {$word eq "setup" && $CORNER ne "SS"} {
      puts "  $word $text (setup is closed at SS)"
    } else {
      result [expr {$slack >= 0}] $word $text
    }
  }

  # paths through a partition's pins
  set boundary {}
  dict for {instance level} $partitions {
    lappend boundary {*}[get_pins $instance/*]
  }
  foreach {side word} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      result 0 cross_$word "no timed path through the partition pins"
      continue
    }
    set end [lindex $ends 0]
    set worst [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set text "worst [ps $worst] ps, $start to [get_full_name [get_property $end endpoint]]"
    if {$word eq "setup" && $CORNER ne "SS"} {
      puts "  cross_$word $text (setup is closed at SS)"
    } else {
      result [expr {$worst >= 0}] cross_$word $text
    }
    dict for {instance level} $partitions {
      set own [find_timing_paths -path_delay $side -through [get_pins $instance/*] -group_path_count 1 -sort_by_slack]
      if {[llength $own]} {
        set end [lindex $own 0]
        puts "  $word through $instance [ps [get_property $end slack]] ps,\
 [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
      }
    }
    tee -file $report -append -quiet \
      [list report_checks -path_delay $side -through $boundary -group_path_count 3 -format full_clock_expanded -digits 1]
  }

  foreach command {
    {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end}
    {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end}
    {report_checks -path_delay max -digits 1 -format full_clock_expanded -fields {fanout slew cap}}
    {report_checks -path_delay min -digits 1 -format full_clock_expanded -fields {fanout slew cap}}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    tee -file $report -append -quiet $command
  }
}

if {"clock" in $checks} {
  # insertion by owner, registers apart from macros; clock gates are no sinks of the tree
  set table [open [file rootname $report].latency w]
  puts $table "clock\towner\tkind\tpin\tlatency_ps"
  set means [dict create]
  foreach clock [lsort [dict keys $latency]] {
    set groups [dict create]
    dict for {pin time} [dict get $latency $clock] {
      set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set kind [dict get $kinds $instance]
      puts $table [format "%s\t%s\t%s\t%s\t%.2f" $clock [owner $pin] $kind $pin $time]
      if {$kind ne "gate"} {
        dict lappend groups [list [owner $pin] $kind] $time
      }
    }
    foreach key [lsort [dict keys $groups]] {
      set times [dict get $groups $key]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set means $clock {*}$key $mean
      puts [format "  %s %-9s %-8s %6d pins, latency %.1f to %.1f ps, mean %.1f ps" $clock {*}$key \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    }
  }
  close $table

  # the partitions' registers against the top's own
  set MAX_INSERTION_GAP 30.0
  foreach clock [dict keys $means] {
    if {![dict exists $means $clock top register]} {
      continue
    }
    set reference [dict get $means $clock top register]
    set compared 0
    dict for {instance level} $partitions {
      if {[dict exists $means $clock $instance register]} {
        set gap [expr {[dict get $means $clock $instance register] - $reference}]
        set mean [dict get $means $clock $instance register]
        result [expr {abs($gap) <= $MAX_INSERTION_GAP}] "insertion $clock $instance" \
          "mean [format %.1f $mean] ps against the top's [format %.1f $reference] ps, [ps $gap] ps (limit $MAX_INSERTION_GAP)"
        incr compared
      }
    }
    if {!$compared} {
      puts "  insertion $clock: no partition register on this clock"
    }
  }

  # Skew is taken between the launch and capture registers of the four worst paths into every endpoint,
  # at setup and at hold, from the midway latencies above, so that the 5% derate does not count as skew.
  # report_clock_skew would also count the clock gates' enable checks, which pair no two registers.
  set MAX_SKEW 40.0
  set worst [dict create]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint]
    foreach end $ends {
      set launch_clock [get_property $end startpoint_clock]
      set capture_clock [get_property $end endpoint_clock]
      if {$launch_clock eq "NULL" || $capture_clock eq "NULL" || $launch_clock eq "" || $capture_clock eq ""} {
        continue
      }
      set clock [get_name $launch_clock]
      if {$clock ne [get_name $capture_clock]} {
        continue
      }
      set start [get_full_name [get_property $end startpoint]]
      set launch_cell [string range $start 0 [expr {[string last / $start] - 1}]]
      set capture_pin [get_property $end endpoint_clock_pin]
      if {$capture_pin eq "NULL" || $capture_pin eq "" || ![dict exists $clock_pin $launch_cell]} {
        continue
      }
      set capture [get_full_name $capture_pin]
      set capture_cell [string range $capture 0 [expr {[string last / $capture] - 1}]]
      set launch [dict get $clock_pin $launch_cell]
      if {![dict exists $latency $clock $launch] || ![dict exists $latency $clock $capture]} {
        continue
      }
      set pair [list [dict get $kinds $launch_cell] [dict get $kinds $capture_cell]]
      if {"gate" in $pair} {
        continue
      }
      set kind [expr {"macro" in $pair ? "macro" : "register"}]
      set skew [expr {[dict get $latency $clock $capture] - [dict get $latency $clock $launch]}]
      set key [list $clock $kind]
      dict incr worst [list {*}$key count]
      if {![dict exists $worst $key] || abs($skew) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $skew $launch $capture]
      }
    }
  }
  foreach clock [lsort [dict keys $latency]] {
    if {![dict exists $worst [list $clock register]]} {
      result 0 "skew $clock" "no register pair on a timed path"
      continue
    }
    lassign [dict get $worst [list $clock register]] skew launch capture
    set count [dict get $worst [list $clock register count]]
    result [expr {abs($skew) <= $MAX_SKEW}] "skew $clock" \
      "[ps $skew] ps from $launch to $capture, worst over $count paths (limit $MAX_SKEW)"
    if {[dict exists $worst [list $clock macro]]} {
      lassign [dict get $worst [list $clock macro]] skew launch capture
      set count [dict get $worst [list $clock macro count]]
      puts "  skew $clock with macros [ps $skew] ps from $launch to $capture, over $count paths (not judged)"
    }
  }

  foreach command {
    {report_clock_latency -digits 1}
    {report_clock_skew -digits 1}
    {report_clock_skew -hold -digits 1}
  } {
    tee -file $report -append -quiet $command
  }
}

finish
