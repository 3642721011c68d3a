set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set LIB_DIR $PLATFORM_DIR/lib/NLDM
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set PLACE_SITE asap7sc7p5t
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R

if {[info exists ::env(CORNER)]} {
  set CORNER $::env(CORNER)
} else {
  set CORNER SS
}

set SC_LEFS {}
set LIB_FILES {}
foreach vt {R L SL} {
  lappend SC_LEFS $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
    lassign [split $group _] kind date
    set file [glob -nocomplain $LIB_DIR/asap7sc7p5t_${kind}_${vt}VT_${CORNER}_nldm_${date}.lib*]
    lappend LIB_FILES {*}$file
  }
}

# the macros have a typical view only, read at every corner
foreach macro $MACRO_MASTERS {
  lappend SC_LEFS $PLATFORM_DIR/lef/$macro.lef
  lappend LIB_FILES $LIB_DIR/$macro.lib
}

set BLOCK_ROOT build
if {[info exists ::env(BLOCK_ROOT)]} {
  set BLOCK_ROOT $::env(BLOCK_ROOT)
}
foreach block $BLOCK_MASTERS {
  lappend SC_LEFS $BLOCK_ROOT/$block/abstract/$block.lef
  lappend LIB_FILES $BLOCK_ROOT/$block/abstract/${block}_$CORNER.lib
}

set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*}

proc read_libraries {} {
  global LIB_FILES DONT_USE_CELLS PLATFORM_DIR
  foreach file $LIB_FILES {
    read_liberty $file
  }
  source $PLATFORM_DIR/liberty_suppressions.tcl
  set_dont_use $DONT_USE_CELLS
}

proc read_lefs {} {
  global TECH_LEF SC_LEFS
  read_lef $TECH_LEF
  foreach file $SC_LEFS {
    read_lef $file
  }
}
