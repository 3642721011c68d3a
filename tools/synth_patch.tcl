lassign $argv source top out
if {$source eq "" || $top eq "" || $out eq ""} {
  error "usage: tools/synth_patch.tcl SOURCE TOP OUTPUT_FOLDER"
}
file mkdir $out

# the kinds of the spare clusters only, all regular threshold
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF_RVT_SS_nldm_220122.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz
               SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
  read_liberty $libraries/asap7sc7p5t_$group
}
set spare_kinds {NAND2x1 NOR2x1 INVx1 BUFx2 AO22x1 AOI22x1 OAI21x1 XOR2x1 TIEHIx1 TIELOx1 DFFHQNx1}
set banned {}
foreach cell [get_lib_cells */*] {
  if {[string map {_ASAP7_75t_R ""} [get_name $cell]] ni $spare_kinds} {
    lappend banned [get_name $cell]
  }
}
set_dont_use $banned
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top $source
link_design

# cells that the source instantiates stay as they are
set placed_cells [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_*}]
if {[llength $placed_cells]} {
  set_dont_touch $placed_cells
}
synthesize -effort high
report_cell_usage > $out/patch_cells.txt
write_netlist $out/patch.v
