# A metal-only change: the gates of a patch netlist are taken from the grid spares of a routed design and wired
# to its nets. No cell is added, removed, moved or resized.

# instances of a flat gate-level netlist: {name master {pin net ...}}, and its assigns as {left right}
proc read_gate_netlist {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  set instances {}
  set assigns {}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {[regexp {^assign (\S+) = (\S+)$} $statement -> left right]} {
      lappend assigns [list $left $right]
    } elseif {[regexp {^(\w+_ASAP7_75t_\w+) (\S+) \((.*)\)$} $statement -> master name body]} {
      set pins {}
      foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $body] {
        lappend pins $pin $net
      }
      lappend instances [list [string trimleft $name \\] $master $pins]
    }
  }
  return [list $instances $assigns]
}

# brackets in a pattern stand for the escaped brackets of the instance name, * and ? are wildcards
proc find_instance {pattern} {
  set pattern [string map [list "\[" "\\\\\\\[" "\]" "\\\\\\\]"] $pattern]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# the net behind an input port as gates see it: the output of its port buffer where it has one
proc port_gate_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach term [$net getITerms] {
    if {[string match port_buffer* [[$term getInst] getName]]} {
      return [[[$term getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# a pin's own shape where it has one, so that a block's pins are told apart
proc iterm_point {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_points {net} {
  set points {}
  foreach term [$net getITerms] {
    lappend points [iterm_point $term]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# every connection change goes through here, so that the touched nets are known
proc move_term {term net} {
  global metal_touched
  set old [$term getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set metal_touched [$old getName] 1
    $term disconnect
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    dict set metal_touched [$net getName] 1
    $term connect $net
  }
}

# The place that a near entry names: {INSTANCE PIN}, {port NAME}, {at X Y} (in um), {patch PATTERN} (the spare
# that a patch instance took, once it has one) or {mid SPEC SPEC} (halfway between two such places); {} while
# unknown
proc near_point {spec chosen} {
  set block [ord::get_db_block]
  switch [lindex $spec 0] {
    at {
      set units [$block getDbUnitsPerMicron]
      return [list [expr {round([lindex $spec 1] * $units)}] [expr {round([lindex $spec 2] * $units)}]]
    }
    port {
      set box [[$block findBTerm [lindex $spec 1]] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    patch {
      dict for {other spare} $chosen {
        if {[string match [lindex $spec 1] $other]} {
          return [[$block findInst [lindex $spare 0]] getLocation]
        }
      }
      return {}
    }
    mid {
      set a [near_point [lindex $spec 1] $chosen]
      set b [near_point [lindex $spec 2] $chosen]
      if {$a eq {} || $b eq {}} {
        return {}
      }
      return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
    }
    default {
      return [iterm_point [[find_instance [lindex $spec 0]] findITerm [lindex $spec 1]]]
    }
  }
}

# The patch netlist's ports map onto the design: inputs {port NAME}, {flop PATTERN} (the flop's QN net),
# {net_of PATTERN PIN}, {net NAME}, {takeover_port NAME} (the value that drove an output port, whose loads
# but the port move to a net of their own) and {takeover_pin PATTERN PIN} (the net that the pin leaves);
# outputs {port NAME}, {pin PATTERN PIN} and {loads PATTERN PIN} (every load of that pin's net; the driver
# keeps its net where that net is also a patch input). Patch instances that match a key of near take their
# place there (near_point) instead of among their nets.
proc apply_metal_patch {netlist inputs outputs clocks near report_file} {
  global metal_touched
  set metal_touched [dict create]
  set block [ord::get_db_block]
  lassign [read_gate_netlist $netlist] instances assigns

  # design nets of the patch's inputs, and the places that anchor its gates
  set nets [dict create]
  set anchors [dict create]
  set sinks [dict create]
  dict for {port source} $inputs {
    lassign $source kind a b
    switch $kind {
      port {
        set net [port_gate_net $a]
      }
      flop {
        set net [[[find_instance $a] findITerm QN] getNet]
      }
      net_of {
        set net [[[find_instance $a] findITerm $b] getNet]
      }
      takeover_port {
        set port_net [[$block findBTerm $a] getNet]
        set net [odb::dbNet_create $block metal_${a}_old]
        foreach term [$port_net getITerms] {
          move_term $term $net
        }
      }
      takeover_pin {
        set net [[[find_instance $a] findITerm $b] getNet]
      }
      net {
        set net [$block findNet $a]
      }
      default {
        error "metal: unknown source $kind for $port"
      }
    }
    if {$net eq "NULL"} {
      error "metal: no net for patch input $port"
    }
    dict set nets $port $net
    dict set anchors $port [net_points $net]
  }
  dict for {port sink} $outputs {
    lassign $sink kind a b
    switch $kind {
      port {
        set net [[$block findBTerm $a] getNet]
        dict set sinks $port [list port $net]
        dict set anchors $port [net_points $net]
      }
      pin {
        set term [[find_instance $a] findITerm $b]
        dict set sinks $port [list pin $term]
        dict set anchors $port [list [iterm_point $term]]
      }
      loads {
        set driver [[find_instance $a] findITerm $b]
        set loads {}
        foreach term [[$driver getNet] getITerms] {
          if {$term ne $driver} {
            lappend loads $term
          }
        }
        dict set sinks $port [list loads $driver $loads]
        dict set anchors $port [lmap term $loads {iterm_point $term}]
      }
    }
  }

  # a tie-low cell of the patch stands for the constant, which every spare takes from its own cluster
  set kept {}
  set low_nets {}
  foreach instance $instances {
    lassign $instance name master pins
    if {[string match TIELO* $master]} {
      lappend low_nets [dict get $pins L]
    } else {
      lappend kept $instance
    }
  }
  set instances {}
  foreach instance $kept {
    lassign $instance name master pins
    set mapped {}
    foreach {pin net} $pins {
      lappend mapped $pin [expr {$net in $low_nets ? "1'b0" : $net}]
    }
    lappend instances [list $name $master $mapped]
  }

  # assigns tie a patch output to an input or a constant
  foreach assign $assigns {
    lassign $assign left right
    if {![dict exists $outputs $left]} {
      error "metal: assign to $left, which is no patch output"
    }
    if {$right in {1'h1 1'b1}} {
      lappend instances [list metal_tie_$left TIEHIx1_ASAP7_75t_R [list H $left]]
    } elseif {[dict exists $nets $right]} {
      error "metal: patch output $left repeats input $right"
    } else {
      error "metal: patch output $left takes $right"
    }
  }

  # A gate's place is the mean of what it connects to. A flop's place counts its inputs alone, and nets that
  # reach more than four pins of the patch count for nothing, since a flop or a broadcast net drives a long
  # wire more easily than a gate's own inputs reach one.
  set fanout [dict create]
  set members [dict create]
  foreach instance $instances {
    foreach {pin net} [lindex $instance 2] {
      dict incr fanout $net
      dict lappend members $net [lindex $instance 0]
    }
  }
  set fixed [dict create]
  foreach instance $instances {
    set name [lindex $instance 0]
    dict for {pattern spec} $near {
      if {[string match $pattern $name]} {
        dict set fixed $name $spec
      }
    }
  }

  # spares by master, flops by their clock
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {![string match grid_spare_* [$inst getName]]} {
      continue
    }
    set key [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      set key "$key [clock_origin [$inst findITerm CLK]]"
    }
    dict lappend spares $key $inst
  }
  set keys [dict create]
  foreach instance $instances {
    lassign $instance name master pins
    set key $master
    if {[string match DFF* $master]} {
      set key "SDFHx1_ASAP7_75t_R [dict get $clocks [dict get $pins CLK]]"
    }
    if {![dict exists $spares $key]} {
      error "metal: no spare for $name ($key)"
    }
    dict set keys $name $key
  }

  # One gate at a time takes the free spare nearest to its place, the closest pair first, and the places of
  # the gates still open are found again around it, so that the gates of a cone stay together.
  set chosen [dict create]
  set taken [dict create]
  set places [dict create]
  while {[dict size $chosen] < [llength $instances]} {
    for {set pass 0} {$pass < 6} {incr pass} {
      foreach instance $instances {
        lassign $instance name master pins
        if {[dict exists $chosen $name]} {
          continue
        }
        if {[dict exists $fixed $name]} {
          set place [near_point [dict get $fixed $name] $chosen]
          if {$place ne {}} {
            dict set places $name $place
          }
          continue
        }
        set points {}
        foreach {pin net} $pins {
          if {[dict get $fanout $net] > 4 || ([string match DFF* $master] && $pin in {QN CLK})} {
            continue
          }
          if {[dict exists $anchors $net]} {
            lappend points {*}[dict get $anchors $net]
          }
          foreach other [dict get $members $net] {
            if {$other ne $name && [dict exists $places $other]} {
              lappend points [dict get $places $other]
            }
          }
        }
        if {[llength $points]} {
          set sx 0.0
          set sy 0.0
          foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
          }
          dict set places $name [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
        }
      }
    }
    set best ""
    foreach instance $instances {
      set name [lindex $instance 0]
      if {[dict exists $chosen $name]} {
        continue
      }
      if {![dict exists $places $name]} {
        if {[dict exists $fixed $name]} {
          continue
        }
        error "metal: $name connects to nothing placed"
      }
      lassign [dict get $places $name] x y
      foreach spare [dict get $spares [dict get $keys $name]] {
        if {[dict exists $taken [$spare getName]]} {
          continue
        }
        lassign [$spare getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $name $spare]
        }
      }
    }
    if {$best eq ""} {
      error "metal: spares ran out"
    }
    lassign $best distance name spare
    dict set chosen $name [list [$spare getName] $distance]
    dict set taken [$spare getName] 1
    dict set places $name [$spare getLocation]
  }

  # patch wires: inputs and outputs map as above, flop outputs onto the spare flop's own QN net, the rest
  # onto new nets
  foreach instance $instances {
    lassign $instance name master pins
    set spare [$block findInst [lindex [dict get $chosen $name] 0]]
    if {[dict exists $pins QN]} {
      set qn [[$spare findITerm QN] getNet]
      if {$qn eq "NULL"} {
        set qn [odb::dbNet_create $block [$spare getName]_qn]
        [$spare findITerm QN] connect $qn
      }
      dict set nets [dict get $pins QN] $qn
    }
  }
  dict for {port sink} $sinks {
    set kind [lindex $sink 0]
    if {$kind eq "port"} {
      dict set nets $port [lindex $sink 1]
    } else {
      dict set nets $port [odb::dbNet_create $block metal_[regsub -all {\W} $port _]]
    }
  }
  foreach instance $instances {
    lassign $instance name master pins
    foreach {pin net} $pins {
      if {$pin ne "CLK" && ![dict exists $nets $net] && ![string match *'* $net]} {
        dict set nets $net [odb::dbNet_create $block metal_[regsub -all {\W} $net _]]
      }
    }
  }

  # the spares take their pins; clocks, scan inputs and the enable stay as the tree and chains left them
  set lines {}
  foreach instance $instances {
    lassign $instance name master pins
    lassign [dict get $chosen $name] spare_name distance
    set spare [$block findInst $spare_name]
    $spare setDoNotTouch 0
    foreach {pin net} $pins {
      if {$pin in {CLK QN}} {
        continue
      }
      if {$net in {1'h0 1'b0}} {
        continue
      }
      if {[string match *'* $net]} {
        error "metal: $name/$pin takes the constant $net"
      }
      move_term [$spare findITerm $pin] [dict get $nets $net]
    }
    lappend lines [format "%-28s %-26s %-34s %8.1f um from its place" $spare_name $master $name [expr {$distance / 1000.0}]]
  }

  # the pins and loads that change hands
  dict for {port sink} $sinks {
    lassign $sink kind a b
    switch $kind {
      pin {
        move_term $a [dict get $nets $port]
      }
      loads {
        foreach term $b {
          move_term $term [dict get $nets $port]
        }
        set old [$a getNet]
        if {$old ni [dict values $nets]} {
          move_term $a NULL
          if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
          }
        }
      }
    }
  }

  set file [open [file dirname $report_file]/../spares_used.txt w]
  foreach instance $instances {
    puts $file [lindex [dict get $chosen [lindex $instance 0]] 0]
  }
  close $file

  set file [open $report_file w]
  puts $file "spare cells used [llength $instances]"
  set by_master [dict create]
  foreach instance $instances {
    dict incr by_master [lindex $instance 1]
  }
  dict for {master count} $by_master {
    puts $file "  $master $count"
  }
  foreach line $lines {
    puts $file $line
  }
  close $file
  puts "metal: [llength $instances] spare cells wired, [dict size $metal_touched] nets touched"
  return [dict keys $metal_touched]
}
