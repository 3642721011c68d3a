# clk and pclk. clk: the functional period in ps is the mode's variable CLK_PERIOD, 1000 at the 1.0 GHz grade and 909 at
# the 1.1 GHz grade; one file serves both
if {![info exists ::env(CLK_PERIOD)]} {
  error "CLK_PERIOD (the functional clk period in ps) is not set"
}
set clk_period $::env(CLK_PERIOD)
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is low in functional operation, and the shift constraints time the scan paths at 10 ns
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# outside loads
set_load 10 [all_outputs]

# link budgets of the specification, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# probabilities
set_input_delay {*}$outside -max 400 [get_ports {prob_valid prob_data* prob_scale*}]
set_input_delay {*}$outside -min 0 [get_ports {prob_valid prob_data* prob_scale*}]
set_output_delay {*}$outside -max 400 [get_ports prob_ready]
set_output_delay {*}$outside -min 0 [get_ports prob_ready]

# values
set_input_delay {*}$outside -max 550 [get_ports {val_valid val_data*}]
set_input_delay {*}$outside -min 0 [get_ports {val_valid val_data*}]
set_output_delay {*}$outside -max 550 [get_ports val_ready]
set_output_delay {*}$outside -min 0 [get_ports val_ready]

# results
set_input_delay {*}$outside -max 500 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 500 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data*}]

# through-bus
set_input_delay {*}$outside -max 450 [get_ports kvf_i_*]
set_input_delay {*}$outside -min 0 [get_ports kvf_i_*]
set_output_delay {*}$outside -max 450 [get_ports kvf_o_*]
set_output_delay {*}$outside -min 0 [get_ports kvf_o_*]

# apb
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan chains 0 to 24 run on clk and chain 25 on pclk
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 25} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 400 [get_ports [concat scan_en $scan_inputs]]
set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $scan_inputs]]
set_output_delay {*}$outside -max 400 [get_ports $scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $scan_outputs]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[25]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[25]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[25]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[25]}]

# the clk chains carry data only while scan_en is high, in mode shift, which times them at 10 ns. With scan_en
# at 0 every scan flop and partition takes its functional input, and the tester samples scan_out only in
# shift, so setup from scan_in and to scan_out is cut here. Hold stays.
set_false_path -setup -from [get_ports $scan_inputs]
set_false_path -setup -to [get_ports $scan_outputs]

# on a clk edge the synchronizer output can only rise, because it falls only through its asynchronous reset,
# which is bounded from rst_n below. The assertion release_quiet in avu shows that the gated outputs are all
# low when it rises, so no port changes on that edge.
set_false_path -setup -from [get_cells {u_clk_reset_sync.rst_out_n*}] -to [get_ports {prob_ready val_ready res_valid}]

# rst_n and presetn are asynchronous and reach only their reset synchronizers,
# so they are bounded by one clk period instead of timed to a clock
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous, and every crossing passes a two-flop synchronizer or carries data
# that the handshake holds for two cycles of the receiving clock, so one clk period bounds it
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
