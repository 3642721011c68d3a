# the partitions' timing views join each corner's cell libraries
rename corner_library_files cell_library_files
proc corner_library_files {corner} {
  global BLOCK_MASTERS BLOCK_ROOT
  set files [cell_library_files $corner]
  foreach block $BLOCK_MASTERS {
    lappend files $BLOCK_ROOT/$block/abstract/${block}_$corner.lib
  }
  return $files
}

# A view written before the partition's own tree has no insertion delay, and the top's tree would then
# reach the partition's registers late by that whole tree. Such views are refused here.
proc check_block_insertion {corner} {
  global BLOCK_MASTERS BLOCK_ROOT
  foreach block $BLOCK_MASTERS {
    set file [open $BLOCK_ROOT/$block/abstract/${block}_$corner.lib]
    set text [read $file]
    close $file
    if {![regexp {max_clock_tree_path;[^\}]*values\("([0-9.]+)} $text -> delay] || $delay <= 0} {
      error "$block: the $corner view gives no clock insertion delay; write it behind the partition's tree"
    }
    puts "$block: insertion delay at $corner from [format %.1f $delay]"
  }
}
