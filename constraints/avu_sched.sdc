# clk: the functional period in ps is the mode's variable CLK_PERIOD, 1000 at the 1.0 GHz grade and 909 at
# the 1.1 GHz grade; one file serves both
if {![info exists ::env(CLK_PERIOD)]} {
  error "CLK_PERIOD (the functional clk period in ps) is not set"
}
set clk_period $::env(CLK_PERIOD)
create_clock -name clk -period $clk_period [get_ports clk]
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

# port budgets: 550 ps outside at both grades (55% of the 1.0 GHz period)
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 550

# configuration
set_input_delay {*}$outside -max $budget [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]

# probability ingress and value rows loaded
set_input_delay {*}$outside -max $budget [get_ports {pi_valid pi_data* pi_scale* vw_rows*}]
set_input_delay {*}$outside -min 0 [get_ports {pi_valid pi_data* pi_scale* vw_rows*}]
set_output_delay {*}$outside -max $budget [get_ports pi_credit]
set_output_delay {*}$outside -min 0 [get_ports pi_credit]

# operand bus
set_output_delay {*}$outside -max $budget [get_ports op_*]
set_output_delay {*}$outside -min 0 [get_ports op_*]

# drain commands
set_input_delay {*}$outside -max $budget [get_ports {dc_credit dc_done dc_done_row*}]
set_input_delay {*}$outside -min 0 [get_ports {dc_credit dc_done dc_done_row*}]
set_output_delay {*}$outside -max $budget [get_ports {dc_valid dc_row* dc_scale* dc_zero dc_last}]
set_output_delay {*}$outside -min 0 [get_ports {dc_valid dc_row* dc_scale* dc_zero dc_last}]

# reset, already synchronized by the top and registered at the pin
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan_en is low in functional operation, and the shift constraints time the scan paths at 10 ns
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
