# the clock tree inside u_sched 80% slower than built, some 140 ps late at SS: the top's flops then launch into
# the scheduler well before its registers capture, so hold across its pins must fail
set_timing_derate -clock -early -cell_delay 1.8 [get_cells u_sched/*]
set_timing_derate -clock -late -cell_delay 1.8 [get_cells u_sched/*]
