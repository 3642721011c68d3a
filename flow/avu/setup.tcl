set DESIGN_NAME avu
set BUILD_DIR build/avu
set SYNTH_NETLIST $BUILD_DIR/synth.v
set SDC_FILES {constraints/avu.sdc constraints/avu.drivers.sdc}
set ABSTRACT_SDC constraints/avu.sdc
foreach name {BUILD_DIR SYNTH_NETLIST SDC_FILES} {
  if {[info exists ::env($name)]} {
    set $name $::env($name)
  }
}

set MACRO_MASTERS {}
set BLOCK_MASTERS {avu_slice avu_sched}

# strips and channels are 27 x 0.432 um wide and 44 rows high, the largest steps of the site and track
# grids under 12 um; the die follows from the partition outlines
set CHANNEL_X 11.664
set CHANNEL_Y 11.88
set MAX_CHANNEL 12.0
set UTIL_TARGET ""

set BLOCK_ORIENTS {
  u_sched R0
  u_slice0 R0
  u_slice1 R0
  u_slice2 MX
  u_slice3 MX
}

set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MAX_SUPPLY_LAYER M9
set IO_PLACER_H M4
set IO_PLACER_V M5
set THROUGH_BUS_LAYER M6
set PDN_PIN_LAYER M9

set MACRO_HALO 1.0
set TAP_DISTANCE 25
set ROW_MIN_WIDTH 2.0

# the through-bus crosses on M6 in bit order, data then sideband, two tracks a bit between the supply straps
set THROUGH_BUS_BAND {0.38 0.73}
set THROUGH_BUS_PITCH 0.128
set THROUGH_BUS_FLOP SDFHx4_ASAP7_75t_L
set THROUGH_BUS_REPEATER BUFx12f_ASAP7_75t_L
set THROUGH_BUS_DRIVER INVx8_ASAP7_75t_L

set PIN_GROUPS {
  {{prob_*} left 0.18 0.36}
  {{kvf_i_*} left 0.37 0.74}
  {{apb_* clk rst_n pclk presetn scan_*} left 0.75 0.98}
  {val_* top 0.04 0.96}
  {res_* bottom 0.58 0.68}
  {{kvf_o_*} right 0.37 0.74}
}

# top logic lives in the strips and channels; flops are held to their area by guides, the cross guide
# reaching this far along each channel from the crossing, and the result guide this share of the die width
# beyond the result pins
set CROSS_REACH 100.0
set RESULT_MARGIN 0.03
set GUIDE_PASSES 4
set REGIONS {
  west {u_apb.* u_control.* u_clk_reset_sync.* u_pclk_reset_sync.* u_prob_ingress.* sched_rst_n*}
  north {u_value_ingress.*}
  south {u_drain.u_result.* u_drain.job_done*}
  counters {u_operand.tile* u_operand.groups_done* u_operand.start_q*}
  cross {u_operand.* u_drain.* cross_rst_n*}
}

# chains 0 to 23 start in the partitions as in the RTL (scan_in[4s+k] feeds chain k of u_slice<s>, scan_in[16+k]
# chain k of u_sched) and take top flops behind the partition's scan output; chain 24 holds the remaining clk
# flops and chain 25 the pclk flops
set SCAN_CHAINS {}
set SCAN_FEEDS [dict create]
for {set chain 0} {$chain < 24} {incr chain} {
  lappend SCAN_CHAINS [list scan_in\[$chain\] scan_out\[$chain\] clk]
  if {$chain < 16} {
    dict set SCAN_FEEDS scan_in\[$chain\] [list u_slice[expr {$chain / 4}] scan_in\[[expr {$chain % 4}]\]]
  } else {
    dict set SCAN_FEEDS scan_in\[$chain\] [list u_sched scan_in\[[expr {$chain - 16}]\]]
  }
}
lappend SCAN_CHAINS {scan_in[24] scan_out[24] clk} {scan_in[25] scan_out[25] pclk}
set PARTITION_STAGE 3_place
set SCAN_ENABLE scan_en
set SCAN_MAX_LENGTH 1200

# room left in each joined chain for flops that a late change adds to a partition
set SCAN_RESERVE 4
set SCAN_NO_END_PATTERN *sync*stage1*
set ENABLE_LEAF_SIZE 24
set ENABLE_BRANCH_SIZE 8

# delay cells for hold repair at the ports, where the budget counts from the reference register's early clock
# arrival and the input flop captures at its late one
set HOLD_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# the value-ready logic and the counters at the channel cross change after netlist freeze
set LATE_CHANGE_SITES {
  {u_value_ingress.rows* u_value_ingress.vw_key* u_operand.out_key*}
  {u_operand.tile* u_operand.groups_done*}
}
set SPARE_CELLS {NAND2x1 4 NOR2x1 4 INVx1 4 BUFx2 4 AO22x1 4 OAI21x1 4 XOR2x1 2}

# spare clusters on a grid, each within reach of every cell it may patch
set SPARE_PITCH 56
set SPARE_REACH 40
set SPARE_CLOCKS {clk pclk}
set SPARE_RECIPE {
  SDFHx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1 TIELOx1_ASAP7_75t_R 1
}

set PLACE_DENSITY 0.60
set MAX_FANOUT 24
