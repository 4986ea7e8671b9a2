#!/usr/bin/env python3
"""Every SRAM's clock pin must hang on the ungated clock: in a netlist before the clock tree its
clk pin is on the clk port's net, and no clock gate's output reaches it. usage: NETLIST [CLOCK]"""
import re
import sys

netlist = open(sys.argv[1]).read()
clock = sys.argv[2] if len(sys.argv) > 2 else "clk"

instances = re.findall(r"\b(fakeram_\w+)\s+(\\?\S+)\s*\((.*?)\);", netlist, re.S)
if not instances:
    sys.exit(f"check_sram_clocks: no SRAM instance in {sys.argv[1]}")

gated = set(re.findall(r"\.GCLK\(\s*(\\?\S+?)\s*\)", netlist))
failures = 0
for master, name, pins in instances:
    match = re.search(r"\.clk\(\s*(\\?\S+?)\s*\)", pins)
    net = match.group(1) if match else None
    if net == clock and net not in gated:
        print(f"PASS {name} ({master}): clk on {net}")
    else:
        failures += 1
        print(f"FAIL {name} ({master}): clk on {net}, not on the ungated {clock}")
print(f"sram clocks: {len(instances) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
