source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl

# behind the clock tree the port budgets count from the mean clock arrival, and a routed stage is extracted
set stage $::env(STAGE)
file mkdir $BUILD_DIR/abstract
if {[regexp {^[456]_} $stage]} {
  set ::clock_tree_built 1
}

read_lefs
read_libraries
read_db $BUILD_DIR/$stage.odb
read_sdc $ABSTRACT_SDC
source $PLATFORM_DIR/setRC.tcl
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {$stage in {5_route 6_final}} {
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef $BUILD_DIR/abstract/${DESIGN_NAME}_$CORNER.spef
  read_spef $BUILD_DIR/abstract/${DESIGN_NAME}_$CORNER.spef
} else {
  estimate_parasitics -placement
}

if {$CORNER eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $BUILD_DIR/abstract/$DESIGN_NAME.lef
}
write_timing_model -library_name ${DESIGN_NAME}_$CORNER $BUILD_DIR/abstract/${DESIGN_NAME}_$CORNER.lib
