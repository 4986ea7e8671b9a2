# Top level of the persistent atomic completer, with the eight slices as hardened blocks.
kind = "block"
kit = "asap7"

# Twice the planned 16,000 cells of the top's own logic.
cells = 32000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Ahead of mem*, so that mem<i>_flush_req and mem<i>_flush_ack take the flush budget.
[[timing.port]]
name = "*flush_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "mem*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The top's share of the 2.4% drop allowed at the workload's own power.
[limits]
ir_drop_pct = 2.0

[power]
corner = "SS"

# Throughput: no request stalls in the sustained workload at one request per cycle.
[[goal]]
figure = "bench_req_stall_cycles"
max = 0

# Hit latency, ingress to completion, without contention.
[[goal]]
figure = "bench_hit_latency"
max = 12

# Back-to-back atomics to one line of one slice.
[[goal]]
figure = "bench_same_line_interval"
max = 2.0

# Outline at RTL freeze: two rows of four slices at their 53% outline, 10 um channels
# (12 um allowed), the spine and the port-buffer strips (die 586.912 by 502.981 um).
[[goal]]
figure = "die_area_um2"
max = 296000
