# Slice of the persistent atomic completer, hardened once and placed eight times.
kind = "block"
kit = "asap7"

# Twice the planned 26,000 cells.
cells = 52000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The drop limit is 3% at 1.25 times the peak workload's power, so 2.4% at the
# workload's own power, shared by the slice (0.4%) and the top (2.0%).
[limits]
ir_drop_pct = 0.4

# The SRAM model's Liberty already charges 2.55 mW per macro at 900 MHz; the
# 256x128 macro gets the rest of its required 3.0 mW here. The 256x64 macro's
# model already exceeds its required 1.8 mW.
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 0.45 }

# Outline at RTL freeze: 1:1.6 at 53% starting utilization (core 135.972 by 217.620 um,
# die 30,354 um2), with a few rows of rounding.
[[goal]]
figure = "die_area_um2"
max = 30400
