# pac_top, functional mode (times in ps, loads in fF)

# Core and fabric clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable is held low by sign-off's functional mode. The layout flow leaves it free, so that
# the shift paths get their hold repair from this file too.
if {[info exists ::env(SCAN_EN)]} {
    set_case_analysis $::env(SCAN_EN) [get_ports scan_en]
} else {
    # scan_en moves only between shift and capture, at the 10 ns shift clock, so its own paths
    # get nine core cycles.
    set_multicycle_path -setup 9 -from [get_ports scan_en]
    # Its hold check stays at the launching edge.
    set_multicycle_path -hold 8 -from [get_ports scan_en]
    # The clock crossing's bound below would otherwise take scan_en's paths into hclk.
    set_max_delay -ignore_clock_latency 9999 -from [get_ports scan_en] -to [get_clocks hclk]
}

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Request link, west edge
set_input_delay {*}$core -max 450 [get_ports {req_valid req_data}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data}]
set_output_delay {*}$core -max 450 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Completion link, west edge
set_input_delay {*}$core -max 500 [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]
set_output_delay {*}$core -max 500 [get_ports {cpl_valid cpl_data}]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data}]

# Flush handshakes with the host (west) and the memory controllers (north and south)
set flush_inputs [get_ports {flush_req mem?_flush_ack}]
set flush_outputs [get_ports {flush_ack mem?_flush_req}]
set_input_delay {*}$core -max 610 $flush_inputs
set_input_delay {*}$core -min 0 $flush_inputs
set_output_delay {*}$core -max 610 $flush_outputs
set_output_delay {*}$core -min 0 $flush_outputs

# Memory links, north and south edges
set memory_inputs [get_ports {mem?_rd_credit mem?_fill_valid mem?_fill_data mem?_wr_credit}]
set memory_outputs [get_ports {mem?_rd_valid mem?_rd_line mem?_wr_valid mem?_wr_line mem?_wr_data mem?_wr_last}]
set_input_delay {*}$core -max 550 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 550 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# AHB-Lite register bus, east edge. hresetn is a synchronous reset on hclk and takes the bus budget.
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]
set_input_delay {*}$fabric -max 1600 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1600 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports, east edge. Chains 0 to 33 shift on clk and chain 34 on hclk. Chains 0 to 31 pass
# straight through to the slices, whose own budget of 600 ps leaves 300 ps for the spine wire.
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 300 [get_ports "$core_scan_in scan_en"]
set_input_delay {*}$core -min 0 [get_ports "$core_scan_in scan_en"]
set_output_delay {*}$core -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 300 [get_ports {scan_in[34]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$fabric -max 300 [get_ports {scan_out[34]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[34]}]

# rst_n asserts asynchronously at the reset synchronizer. Its bound keeps the synchronizer's
# stages within one core cycle of each other.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
# The synchronizer owns the release, so the raw reset has no hold check.
set_false_path -hold -from [get_ports rst_n]

# Register accesses cross between the asynchronous clocks by a level handshake through two-flop
# synchronizers, with the request words held while the level is seen. A bound of one core cycle
# lets those words settle before the synchronized level arrives.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks hclk] -to [get_clocks clk]
# The handshake holds its words on both sides, so no hold check applies across the crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge and the read data come back under the same bound.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks hclk]
# No hold check on the way back either, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
