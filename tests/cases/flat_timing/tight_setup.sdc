# Read after the slice's functional constraints: 300 ps more setup uncertainty, which no path of the slice meets
set_clock_uncertainty -setup 335 [get_clocks clk]
