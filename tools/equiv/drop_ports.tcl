if {[llength $argv] < 4} {
  puts stderr "usage: tclsh tools/equiv/drop_ports.tcl NETLIST MODULE OUTPUT PORT..."
  exit 2
}
lassign $argv source module target
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

set start [string first "module $module" $text]
if {$start < 0} {
  set start [string first "module \\$module " $text]
}
if {$start < 0} {
  puts stderr "drop_ports: no module $module in $source"
  exit 1
}
set stop [string first "endmodule" $text $start]
set head_end [string first ";" $text $start]
set head [string range $text $start $head_end]
set body [string range $text [expr {$head_end + 1}] [expr {$stop - 1}]]

foreach port $ports {
  set head_count [regsub -all "(\\(|,)\\s*$port\\s*(,|\\))" $head {\1\2} head]
  if {!$head_count} {
    puts stderr "drop_ports: $module has no port $port"
    exit 1
  }
  # mend the commas it leaves
  regsub {,\s*,} $head {,} head
  regsub {\(\s*,} $head {(} head
  regsub {,\s*\)} $head {)} head

  # the output becomes a wire of the same width
  set body_count [regsub -all "(^|\\n)(\\s*)output(\\s+wire)?(\\s*\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $body "\\1\\2wire\\4 $port;" body]
  if {!$body_count} {
    puts stderr "drop_ports: no output declaration of $port in $module"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$head$body[string range $text $stop end]
close $channel
