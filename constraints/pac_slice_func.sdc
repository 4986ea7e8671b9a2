# pac_slice, functional mode (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models come with a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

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
}

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine edge: requests, completions, flush, undo-log readback, reset and scan
set spine_inputs [get_ports {in_valid in_mark in_line in_word in_opcode in_size in_tag in_operand in_bad
    out_ready release_held log_rd_valid log_rd_index log_rd_word rst_n scan_en scan_in}]
set spine_outputs [get_ports {in_ready out_valid out_data drained log_rd_done log_rd_data scan_out}]
set_input_delay {*}$outside -max 600 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# The request fields and the readback controls cross the whole spine from the west end, and
# arrive at the far slices up to 607 ps after the slices' registers are clocked (run 14).
# The completion handshake, drained and the readback data feed wide merges in the spine,
# which need them from the slice within 200 to 260 ps. These pins take budgets from those
# arrivals with a margin on both sides.
set_input_delay {*}$outside -max 640 [get_ports {in_mark in_line in_word in_opcode in_size in_tag in_operand
    in_bad release_held log_rd_valid log_rd_index log_rd_word}]
set_output_delay {*}$outside -max 700 [get_ports in_ready]
# out_valid, a register output of the slice that leaves it about 170 ps after the reference clock
# (run 18), drives the completion column's 150-bit load enable and takes 850 ps (run 18c left the
# top 14 ps inside 790).
set_output_delay {*}$outside -max 850 [get_ports out_valid]
set_output_delay {*}$outside -max 790 [get_ports drained]
set_output_delay {*}$outside -max 820 [get_ports {log_rd_done log_rd_data}]

# Memory edge: fill and drain credit links
set memory_inputs [get_ports {mem_rd_credit mem_fill_valid mem_fill_data mem_wr_credit}]
set memory_outputs [get_ports {mem_rd_valid mem_rd_line mem_wr_valid mem_wr_line mem_wr_data mem_wr_last}]
set_input_delay {*}$outside -max 600 $memory_inputs
# The top wires these pins straight to its own ports, with no rows nearby for a hold buffer,
# and at the fast corner the top's registers are clocked about 35 ps ahead of the slice's.
# The slice takes that hold on its side, with 10 ps more than the 50 ps that left a memory
# input 0.8 ps short at sign-off (run 11b).
set_input_delay {*}$outside -min -60 $memory_inputs
set_output_delay {*}$outside -max 600 $memory_outputs
# These pins also go straight to the top's ports. With 5% OCV at the fast corner the slice's
# earliest launch comes up to 20 ps ahead of the top's registers, so the slice holds its
# outputs 25 ps past the edge.
set_output_delay {*}$outside -min -25 $memory_outputs
