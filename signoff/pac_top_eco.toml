include = ["signoff/pac_top.limits.toml", "signoff/pac_top.coverage.toml", "signoff/pac_top.bumps.toml"]
design = "designs/pac_top_eco.json"

# Release 1.2: the top is not laid out again. Its released layout takes the ECO'd slice, whose
# GDS is merged into the top's again, and its DEF is written again from the released database, so
# that the frozen check compares two files of one layout.
[files]
synth = "build/synth/pac_top/synth.v"
def = "build/pac_top/results/asap7/pac_top/eco/6_final.def"
gds = "build/pac_top/results/asap7/pac_top/eco/6_final.gds"

[frozen]
start = "build/pac_top/results/asap7/pac_top/base/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# The bump feed points are committed, and must equal those of the grid that was built
[[rebuilt]]
committed = "signoff/pac_top.bumps.toml"
built = "build/pac_top/results/asap7/pac_top/base/bump_sources.toml"

# Sign-off holds scan_en by mode; the layout flow reads the functional SDC with scan_en free.
[[mode]]
name = "func"
sdc = ["constraints/pac_top_func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/pac_top_shift.sdc"]

# The hardened slice after the ECO; its LEF, GDS and timing views come from the ECO'd layout.
[[macro]]
name = "pac_slice"
lef = "build/pac_slice/views_eco/pac_slice.lef"
gds = "build/pac_slice/results/asap7/pac_slice/eco/6_final.gds"
lib = { slow = "build/pac_slice/views_eco/pac_slice_slow.lib", typical = "build/pac_slice/views_eco/pac_slice_typ.lib", fast = "build/pac_slice/views_eco/pac_slice_fast.lib" }

# The SRAMs inside the slices
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# hresetn is a synchronous reset on hclk and arrives with the AHB-Lite bus.
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.6]

# Scan ports in the functional mode. Chains 0 to 31 pass straight through to the slices, whose own
# budget of 0.6 ns leaves 0.3 ns for the wire along the spine.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]

# Scan ports take 4.0 ns outside while shifting.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# While shifting, the functional ports keep their functional budgets.
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*flush_*"
modes = ["shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "mem*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in the scan flip-flops after the floorplan and stitches the top's three chains after global placement"

# Inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["req_data[316]", "req_data[317]", "req_data[318]", "req_data[319]"]
reason = "reserved bits of the request link, which the completer ignores"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, and the slave acts on htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "LOG_SEL, the only writable register, holds 11 bits, so the upper write data bits are never stored"

# Register accesses cross between clk and hclk by a four-phase level handshake through pac_sync.
# core_ready tells the fabric side that the core domain is out of reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.access_req", "u_regfile.access_ack", "u_regfile.core_ready"]
reason = "request and acknowledge levels of the register handshake, and the core's out-of-reset flag, each through a two-flop synchronizer"

# The access words stay stable while the request level is high, and the core side takes them only
# after it has seen that level.
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.access_word", "u_ahb_slave.access_write", "u_ahb_slave.access_wdata"]
reason = "address, direction and write data of an access, held while the request is high and read once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.access_rdata"]
reason = "read data, held while the acknowledge is high and taken once the synchronized acknowledge is seen"

# rst_n asserts asynchronously and is released through the reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset pin, asserted asynchronously at the reset synchronizer and released on clk"

# Release 1.1: the top's own power in the workload below release 1.0's 10.913 mW. power_mw holds
# the slices too once their own run has passed or is open (run 17), so their share comes off.
[[goal]]
figure = "top_own_power_mw"
value = "power_mw - macro_power_mw"
max = 10.9
