# The slice's functional constraints with 300 ps more setup uncertainty, which no path of the slice meets
source constraints/pac_slice_func.sdc
set_clock_uncertainty -setup 335 [get_clocks clk]
