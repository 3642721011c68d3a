# a guide keeps the named flops inside its boxes, and other cells may enter it too. A cell already in an
# earlier guide stays there, so the narrower patterns go first.
proc add_guide {name patterns boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "guide $name: $members cells"
}

# Synthesis names only the flops after their module, so each guide also takes the logic that connects
# to its members alone, over a few passes; nets of high fanout (clocks, resets, enables) are not followed.
proc grow_guides {passes max_fanout} {
  set block [ord::get_db_block]
  set member [dict create]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      dict set member [$inst getName] $group
    }
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set added [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {[dict exists $member $name] || [$inst isFixed] || [$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      set groups {}
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $max_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {[dict exists $member $other_name]} {
            set group [dict get $member $other_name]
            if {$group ni $groups} {
              lappend groups $group
            }
          }
        }
      }
      if {[llength $groups] == 1} {
        dict set added $name [lindex $groups 0]
      }
    }
    dict for {name group} $added {
      $group addInst [$block findInst $name]
      dict set member $name $group
    }
    puts "guides: pass [expr {$pass + 1}] added [dict size $added] cells"
  }
}

# the legalizer keeps every cell outside a guide that it does not belong to, buffers from repair included, so the
# guides are dropped once global placement has put their members in place
proc drop_guides {} {
  set block [ord::get_db_block]
  set count 0
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
    incr count
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "guides: $count dropped"
}
