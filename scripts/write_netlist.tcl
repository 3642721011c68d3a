set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/platform.tcl
source flow/lib/stage.tcl

read_lefs
read_def $::env(DEF)

# scan chains and buffers included; supply nets are left out, as in the synthesized netlist
write_verilog $::env(NETLIST)
