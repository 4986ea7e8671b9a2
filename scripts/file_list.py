#!/usr/bin/env python3
"""Simulation file list: the design's RTL, our SRAM models, the kit's clock-gate model, then extra files."""
import json
import os
import sys

design = json.load(open(sys.argv[1]))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog")
files = list(design["files"])
files += ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v"]
files.append(os.path.join(platform, "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v"))
files += sys.argv[2:]
for name in files:
    if not os.path.exists(name):
        sys.exit(f"file list: {name} does not exist")
    print(name)
