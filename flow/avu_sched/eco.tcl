source flow/avu_sched/setup.tcl
set BASE_DIR build/avu_sched
set ECO_SYNTH_NETLIST $BUILD_DIR/synth.v

# the walker's new flops join chain 0, which holds 985 of its 1,200
set ECO_NEW_FLOP_PORTS {clk scan_out[0]}
source flow/lib/eco_stage.tcl
