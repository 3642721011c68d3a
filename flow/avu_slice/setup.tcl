set DESIGN_NAME avu_slice
set BUILD_DIR build/avu_slice
set SYNTH_NETLIST $BUILD_DIR/synth.v
set SDC_FILES {constraints/avu_slice.sdc constraints/avu_slice.drivers.sdc}
set ABSTRACT_SDC constraints/avu_slice.sdc
foreach name {BUILD_DIR SYNTH_NETLIST SDC_FILES} {
  if {[info exists ::env($name)]} {
    set $name $::env($name)
  }
}

set MACRO_MASTERS {fakeram_256x128 fakeregfile_128x64}
set BLOCK_MASTERS {}

# outline: 500 rows high and 328 x 0.432 um wide (site and M5 track grid), which gives 46% once the
# placed cells grow by CELL_GROWTH; one row is left out at the north and south edges, where the outer
# rails would get no vias
set DIE_AREA {0 0 141.696 135.0}
set CORE_AREA {0 0.27 141.696 134.73}
set UTIL_TARGET 46.0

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

# value macros: two pairs in the north corners, each pair facing its pins into its own channel
set VALUE_MACRO_CHANNEL 12.96
set VALUE_MACRO_EDGE 1.728
# the gap above the value macros carries the bits that cross over a pair to its channel, 3.48 um (16 tracks
# of M2 and M4 each after the rails) where 1.32 overflowed in global routing
set VALUE_MACRO_TOP_GAP 3.48

# register file just east of the middle, pins facing west. It ends 13.7 um short of the east pair, so that
# the wires into that pair's channel pass under macro 2 over the full height; at 82.08 they had to squeeze
# between the register file and macro 2, which overflowed in global routing.
set REGFILE_ORIGIN {71.28 6.48}

# orientation of each macro, in the order of their sorted instance names
set MACRO_ORIENTS {
  fakeram_256x128 {MY R0 MY R0}
  fakeregfile_128x64 {R0}
}

# every signal port on the south edge; shares of the width
set PIN_GROUPS {
  {vw_* bottom 0.03 0.42}
  {{op_* clk rst_n scan_*} bottom 0.42 0.58}
  {dr_* bottom 0.58 0.97}
}

set SCAN_CHAINS {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
  {scan_in[2] scan_out[2] clk}
  {scan_in[3] scan_out[3] clk}
}
set SCAN_ENABLE scan_en
set SCAN_MAX_LENGTH 1200
set SCAN_NO_END_PATTERN *sync*stage1*

# spare clusters on a grid, each within reach of every cell it may patch
set SPARE_PITCH 36
set SPARE_REACH 40
set SPARE_CLOCKS {clk}
set SPARE_RECIPE {
  SDFHx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1 TIELOx1_ASAP7_75t_R 1
}

set PLACE_DENSITY 0.62
set MAX_FANOUT 24

# clock tree and repair after it. The tree takes SLVT buffers, whose insertion delay of about 190 ps
# (300 with RVT) leaves less to the derates on paths between branches.
set CLOCK_BUFFERS {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set CLOCK_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set CLOCK_MAX_SKEW 25
set MIN_CLOCK_LAYER M4
set SETUP_MARGIN 10
set HOLD_MARGIN 5
set SHIFT_SDC_FILES {constraints/avu_slice.shift.sdc constraints/avu_slice.drivers.sdc}

# routing and fill
set ROUTING_ADJUSTMENT 0.15
set FILL_CELLS {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
