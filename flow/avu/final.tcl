source flow/avu/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/avu/corners.tcl

set ::clock_tree_built 1
load_stage_corners 5_route

# the platform leaves M8 and M9 without resistance, and the top has its supply mesh there
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source flow/lib/final.tcl
