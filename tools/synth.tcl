lassign $argv level out threads
if {$level ni {avu avu_slice avu_sched} || $out eq ""} {
  error "usage: tools/synth.tcl avu|avu_slice|avu_sched OUTPUT_FOLDER \[THREADS\]"
}
if {$threads eq ""} {
  set threads 4
}
file mkdir $out
set_thread_count $threads

# slow corner, kit cells first so that their units hold
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $libraries/asap7sc7p5t_[format $group $flavour]
  }
}

# memories of each level, typical views only
set macros [dict create \
  avu_slice {fakeram_256x128 fakeregfile_128x64} \
  avu_sched {fakeram_256x128} \
  avu {}]
foreach macro [dict get $macros $level] {
  read_liberty $libraries/$macro.lib
}

# scan flops and clock gates come only from the layout and the RTL, and every flop needs a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# registers stay as written, so that equivalence and the rtl check pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# a late derate beyond the layout's leaves room for what placement loses
set_layout_estimate -figures {derate 0.05}

# sources
set package rtl/avu_pkg.sv
set common [lsort [glob rtl/common/*.sv]]
if {[info exists ::env(AVU_MAC_ROWS)] && $::env(AVU_MAC_ROWS) ne ""} {
  read_rtl -define AVU_MAC_ROWS=$::env(AVU_MAC_ROWS)
}
switch $level {
  avu_slice {
    read_rtl -top avu_slice $package {*}$common {*}[lsort [glob rtl/slice/*.sv]]
  }
  avu_sched {
    read_rtl -top avu_sched $package {*}$common {*}[lsort [glob rtl/sched/*.sv]]
  }
  avu {
    read_rtl -top avu -blackbox avu_slice -blackbox avu_sched \
      $package {*}$common {*}[lsort [glob rtl/top/*.sv]] rtl/slice/avu_slice.sv rtl/sched/avu_sched.sv
  }
}
link_design

# instantiated clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

# so do the tie cells of the revision byte, which a metal-only change reconnects
set ties [get_cells -hierarchical -filter {ref_name =~ TIE*}]
if {[llength $ties]} {
  set_dont_touch $ties
}

# constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/$level.sdc
read_sdc constraints/$level.drivers.sdc

synthesize -effort high -stages $out/synth_stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
