# the clock tree inside u_slice2 30% slower than built, which moves its registers some 50 ps after the top's
set_timing_derate -clock -early -cell_delay 1.3 [get_cells u_slice2/*]
set_timing_derate -clock -late -cell_delay 1.3 [get_cells u_slice2/*]
