source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl

# each mode's constraints with the port budgets resolved on the routed tree, for the integrator
set ::clock_tree_built 1
read_lefs
read_libraries
read_db $BUILD_DIR/6_final.odb
foreach file $::env(MODE_SDC) {
  read_sdc $file
}
source $PLATFORM_DIR/setRC.tcl
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)
