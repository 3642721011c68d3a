source flow/avu/setup.tcl
source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/avu/corners.tcl
set BASE_DIR build/avu
set ECO_SYNTH_NETLIST $BUILD_DIR/synth.v

# as in the routed base revision
set MIN_CLOCK_LAYER M4
set SETUP_MARGIN 10
set HOLD_MARGIN 10
set ROUTED_HOLD_MARGIN 5
set FILL_CELLS {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# new clk flops join the top's own chain, which holds some 300 flops, and new pclk flops the pclk chain
set ECO_NEW_FLOP_PORTS {clk scan_out[24] pclk scan_out[25]}
source flow/lib/eco_stage.tcl
