# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the probability buffer has a typical view only, so it carries twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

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
set_input_delay {*}$outside -max $budget [get_ports {rst_n cfg_* pi_valid pi_data* pi_scale* vw_rows* dc_credit dc_done dc_done_row*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_* pi_valid pi_data* pi_scale* vw_rows* dc_credit dc_done dc_done_row*}]
set_output_delay {*}$outside -max $budget [get_ports {pi_credit op_* dc_valid dc_row* dc_scale* dc_zero dc_last}]
set_output_delay {*}$outside -min 0 [get_ports {pi_credit op_* dc_valid dc_row* dc_scale* dc_zero dc_last}]
