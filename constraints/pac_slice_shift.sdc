# pac_slice, scan shift mode (times in ps, loads in fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models come with a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Every flip-flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains. The top feeds scan_in and takes scan_out straight from its east-edge ports, which
# have 4.0 ns outside, so the slice's share allows 1.0 ns for the wire across the spine.
set_input_delay {*}$outside -max 5000 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 5000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Spine edge, at the functional budgets
set spine_inputs [get_ports {in_valid in_mark in_line in_word in_opcode in_size in_tag in_operand in_bad
    out_ready release_held log_rd_valid log_rd_index log_rd_word rst_n}]
set spine_outputs [get_ports {in_ready out_valid out_data drained log_rd_done log_rd_data}]
set_input_delay {*}$outside -max 600 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
set_input_delay {*}$outside -max 640 [get_ports {in_mark in_line in_word in_opcode in_size in_tag in_operand
    in_bad release_held log_rd_valid log_rd_index log_rd_word}]
set_output_delay {*}$outside -max 700 [get_ports in_ready]
set_output_delay {*}$outside -max 850 [get_ports out_valid]
set_output_delay {*}$outside -max 790 [get_ports drained]
set_output_delay {*}$outside -max 820 [get_ports {log_rd_done log_rd_data}]

# Memory edge, at the functional budgets
set memory_inputs [get_ports {mem_rd_credit mem_fill_valid mem_fill_data mem_wr_credit}]
set memory_outputs [get_ports {mem_rd_valid mem_rd_line mem_wr_valid mem_wr_line mem_wr_data mem_wr_last}]
set_input_delay {*}$outside -max 600 $memory_inputs
# The slice takes the top's hold on these pins, as in the functional mode.
set_input_delay {*}$outside -min -60 $memory_inputs
set_output_delay {*}$outside -max 600 $memory_outputs
# These pins also go straight to the top's ports. With 5% OCV at the fast corner the slice's
# earliest launch comes up to 20 ps ahead of the top's registers, so the slice holds its
# outputs 25 ps past the edge.
set_output_delay {*}$outside -min -25 $memory_outputs
