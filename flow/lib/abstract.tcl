source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl

read_lefs
read_libraries
read_db $BUILD_DIR/$::env(STAGE).odb
read_sdc $ABSTRACT_SDC
source $PLATFORM_DIR/setRC.tcl
estimate_parasitics -placement

file mkdir $BUILD_DIR/abstract
if {$CORNER eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $BUILD_DIR/abstract/$DESIGN_NAME.lef
}
write_timing_model -library_name ${DESIGN_NAME}_$CORNER $BUILD_DIR/abstract/${DESIGN_NAME}_$CORNER.lib
