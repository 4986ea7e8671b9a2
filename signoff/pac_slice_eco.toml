include = ["signoff/pac_slice.limits.toml", "signoff/pac_slice.coverage.toml", "signoff/pac_slice_eco.frozen.toml"]
design = "designs/pac_slice_eco.json"

# Release 1.2: the ECO on release 1.1's routed slice. files.synth is the patched RTL synthesized with
# the released settings, against which the routed netlist is proved.
[files]
synth = "build/eco/synth/pac_slice/synth.v"
def = "build/pac_slice/results/asap7/pac_slice/eco/6_final.def"
gds = "build/pac_slice/results/asap7/pac_slice/eco/6_final.gds"

# The frozen table is generated from the ECO's patch and must equal the one just built
[[rebuilt]]
committed = "signoff/pac_slice_eco.frozen.toml"
built = "build/eco/pac_slice/frozen.toml"

# Sign-off holds scan_en by mode; the layout flow reads the functional SDC with scan_en free.
[[mode]]
name = "func"
sdc = ["constraints/pac_slice_func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/pac_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The slice's own port budgets: 0.6 ns outside on the spine and memory edges, driven and loaded
# as the top's ports are.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# The memory pins go straight to the top's ports, with no room for a hold buffer between.
# With OCV at the fast corner the slice's registers are clocked up to 35 ps after the top's
# and launch up to 20 ps before them, so the slice keeps that hold on its side.
[[timing.port]]
name = "mem_*"
input_ns = [-0.06, 0.6]
output_ns = [-0.025, 0.6]

# While shifting, the top's scan ports take 4.0 ns and the wire across the spine up to 1.0 ns.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in the scan flip-flops after the floorplan and stitches four chains after global placement, and the ECO puts its new flip-flops on those chains"

# The ECO's size against the plan's estimate (Replay selection and forward progress, ECO)
[[goal]]
figure = "cells_added"
max = 590

[[goal]]
figure = "cells_removed"
max = 160

[[goal]]
figure = "cells_resized"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1400

# The forward-progress bound at FWD_DEPTH = 8, as the testbench measures it
[[goal]]
figure = "bench_parked_wait_max"
max = 622
