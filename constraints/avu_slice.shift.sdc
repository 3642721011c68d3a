# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# both memories have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# outside loads
set_load 10 [all_outputs]

# port budgets, 55% of the period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 5500

# scan chains
# scan_en is timed as an input, so its buffer tree to every scan flop and clock gate is checked at the shift period
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports
set_input_delay {*}$outside -max $budget [get_ports {rst_n vw_* op_* dr_req dr_addr* dr_tag*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n vw_* op_* dr_req dr_addr* dr_tag*}]
set_output_delay {*}$outside -max $budget [get_ports {dr_rvalid dr_rtag* dr_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {dr_rvalid dr_rtag* dr_rdata*}]
