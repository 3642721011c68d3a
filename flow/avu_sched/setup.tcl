set DESIGN_NAME avu_sched
set BUILD_DIR build/avu_sched
set SYNTH_NETLIST $BUILD_DIR/synth.v
set SDC_FILES {constraints/avu_sched.sdc constraints/avu_sched.drivers.sdc}
set ABSTRACT_SDC constraints/avu_sched.sdc
foreach name {BUILD_DIR SYNTH_NETLIST SDC_FILES} {
  if {[info exists ::env($name)]} {
    set $name $::env($name)
  }
}

set MACRO_MASTERS {fakeram_256x128}
set BLOCK_MASTERS {}

# outline: 131 x 2.16 um high, so that the east pins stay on the M4 grid in the top, and 279 x 0.432 um
# wide, which gives 48% once the placed cells grow by CELL_GROWTH; one row is left out at the north and
# south edges, where the outer rails would get no vias
set DIE_AREA {0 0 120.528 282.96}
set CORE_AREA {0 0.27 120.528 282.69}
set UTIL_TARGET 48.0

# cell area still to come after each stage (clock tree, repair, hold buffers), as a share of the cell area then
set CELL_GROWTH {2_floorplan 0.10 3_gpl 0.10 3_place 0.06}

set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5
set MAX_SUPPLY_LAYER M5
set IO_PLACER_H M4
set IO_PLACER_V M5
set PDN_PIN_LAYER M5

set MACRO_HALO 2.0
set TAP_DISTANCE 25
set ROW_MIN_WIDTH 4.0

# probability buffer: bank 0 along the north edge and bank 1 along the south edge, four macros a row in two
# pairs that face their pins into a channel, so that every channel opens onto the logic between the rows and
# no wire of the buffer has to cross a macro row. The north row is mirrored about the x axis, so that in both
# rows the write, address and clock pins lie next to the logic and only the read pins, which have one load
# each, run the length of the channel. A mirrored row stands 1.08 um off the 2.16 um step, which puts its M4
# pins back on the track grid. Each row keeps about 3 to 4 um along the outline, where read bits detour
# from a full channel to its neighbour.
set BANK_CHANNEL 20.736
set BANK_WEST_EDGE 0.432
set BANK_NORTH_Y 195.48
set BANK_SOUTH_Y 4.32

# in global placement only: no cells in the channels or along the outline, and a low-density strip along
# the inner edge of each row
set FANOUT_DEPTH 10.0
set FANOUT_DENSITY 20

# orientation of each macro, in the order of their sorted instance names
set MACRO_ORIENTS {
  fakeram_256x128 {R180 MX R180 MX MY R0 MY R0}
}

# west pins at the foot of the logic between the macro rows; east pins face the channel between the slice
# rows of the top
set PIN_GROUPS {
  {{clk rst_n scan_* cfg_* pi_*} left 0.31 0.47}
  {{op_* dc_* vw_rows*} right 0.481 0.523}
}

set SCAN_CHAINS {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
  {scan_in[2] scan_out[2] clk}
  {scan_in[3] scan_out[3] clk}
  {scan_in[4] scan_out[4] clk}
  {scan_in[5] scan_out[5] clk}
  {scan_in[6] scan_out[6] clk}
  {scan_in[7] scan_out[7] clk}
}
set SCAN_ENABLE scan_en
set SCAN_MAX_LENGTH 1200
set SCAN_NO_END_PATTERN *sync*stage1*

# the walker and the start logic change after netlist freeze: spare cells and free sites are kept beside them
set LATE_CHANGE_SITES {
  {*walk* *start*}
}
set SPARE_CELLS {NAND2x1 4 NOR2x1 4 INVx1 4 BUFx2 4 AO22x1 4 OAI21x1 4 XOR2x1 2}

# spare clusters on a grid, each within reach of every cell it may patch
set SPARE_PITCH 32
set SPARE_REACH 40
set SPARE_CLOCKS {clk}
set SPARE_RECIPE {
  SDFHx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1 TIELOx1_ASAP7_75t_R 1
}

set PLACE_DENSITY 0.62
set PLACE_PADDING 1
set MAX_FANOUT 24

# clock tree and repair after it. The tree takes SLVT buffers, whose insertion delay of about 190 ps
# (300 with RVT) leaves less to the derates on paths between branches.
set CLOCK_BUFFERS {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set CLOCK_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set CLOCK_MAX_SKEW 25
set MIN_CLOCK_LAYER M4
set SETUP_MARGIN 10
set HOLD_MARGIN 5
set SHIFT_SDC_FILES {constraints/avu_sched.shift.sdc constraints/avu_sched.drivers.sdc}
set SHIFT_SLEW_MARGIN 20

# routing and fill
set ROUTING_ADJUSTMENT 0.25
set FILL_CELLS {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
