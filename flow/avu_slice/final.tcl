source flow/avu_slice/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/corners.tcl

set ::clock_tree_built 1
load_stage_corners 5_route
source flow/lib/final.tcl
