# Functional constraints with 600 ps less of the clk period, a bad input for the flat timing check
source constraints/fxc_top_func.sdc
set_clock_uncertainty -setup 625 [get_clocks clk]
