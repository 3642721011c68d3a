# clk and pclk
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# outside loads
set_load 10 [all_outputs]

# port budgets, 40% of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set budget 4000

# scan chains 0 to 24 run on clk and chain 25 on pclk
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 25} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max $budget [get_ports $scan_inputs]
set_input_delay {*}$outside -min 0 [get_ports $scan_inputs]
set_output_delay {*}$outside -max $budget [get_ports $scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $scan_outputs]
set_input_delay {*}$apb_outside -max $budget [get_ports {scan_in[25]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[25]}]
set_output_delay {*}$apb_outside -max $budget [get_ports {scan_out[25]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[25]}]

# scan_en is driven on clk and reaches the pclk flops too. The tester holds it through the whole shift,
# so its path into the pclk domain is bounded by one shift period in place of the crossing bound below.
set_input_delay {*}$outside -max $budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]

# clk links
set_input_delay {*}$outside -max $budget [get_ports {prob_valid prob_data* prob_scale* val_valid val_data* res_ready kvf_i_*}]
set_input_delay {*}$outside -min 0 [get_ports {prob_valid prob_data* prob_scale* val_valid val_data* res_ready kvf_i_*}]
set_output_delay {*}$outside -max $budget [get_ports {prob_ready val_ready res_valid res_data* kvf_o_*}]
set_output_delay {*}$outside -min 0 [get_ports {prob_ready val_ready res_valid res_data* kvf_o_*}]

# apb
set_input_delay {*}$apb_outside -max $budget [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max $budget [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# rst_n and presetn are asynchronous and reach only their reset synchronizers,
# so they are bounded instead of timed to a clock
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk stay asynchronous in shift and no chain mixes them, so the crossings are bounded as in func
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
