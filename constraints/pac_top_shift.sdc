# pac_top, scan shift mode (times in ps, loads in fF)

# Shift clocks, one for each domain's chains
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Every flip-flop shifts in this mode, and the reset synchronizer is held inactive.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Scan ports, east edge, at 4.0 ns outside. Chains 0 to 33 shift on clk and chain 34 on hclk.
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[34]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[34]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[34]}]

# Request and completion links, at the functional budgets
set_input_delay {*}$core -max 450 [get_ports {req_valid req_data}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data}]
set_output_delay {*}$core -max 450 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]
set_input_delay {*}$core -max 500 [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]
set_output_delay {*}$core -max 500 [get_ports {cpl_valid cpl_data}]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data}]

# Flush handshakes and memory links, at the functional budgets
set flush_inputs [get_ports {flush_req mem?_flush_ack}]
set flush_outputs [get_ports {flush_ack mem?_flush_req}]
set_input_delay {*}$core -max 610 $flush_inputs
set_input_delay {*}$core -min 0 $flush_inputs
set_output_delay {*}$core -max 610 $flush_outputs
set_output_delay {*}$core -min 0 $flush_outputs
set memory_inputs [get_ports {mem?_rd_credit mem?_fill_valid mem?_fill_data mem?_wr_credit}]
set memory_outputs [get_ports {mem?_rd_valid mem?_rd_line mem?_wr_valid mem?_wr_line mem?_wr_data mem?_wr_last}]
set_input_delay {*}$core -max 550 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 550 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# AHB-Lite register bus, at the functional budget
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]
set_input_delay {*}$fabric -max 1600 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1600 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# rst_n asserts asynchronously at the reset synchronizer. Its bound keeps the synchronizer's
# stages within one core cycle of each other.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
# The synchronizer owns the release, so the raw reset has no hold check.
set_false_path -hold -from [get_ports rst_n]

# The clocks stay asynchronous while shifting, and no chain crosses between them. Paths from
# hclk to clk keep the functional mode's bound of one core cycle.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks hclk] -to [get_clocks clk]
# The register handshake holds its words on both sides, so no hold check applies across the crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Paths from clk to hclk keep the same bound.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks hclk]
# No hold check on the way back either, for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
