# the clock tree inside u_sched 2.6 times as slow as built, some 400 ps late at SS: the top's flops and ports
# then launch into the scheduler well before its registers capture, so hold across its pins must fail
set_timing_derate -clock -early -cell_delay 2.6 [get_cells u_sched/*]
set_timing_derate -clock -late -cell_delay 2.6 [get_cells u_sched/*]
