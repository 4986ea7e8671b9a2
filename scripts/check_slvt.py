#!/usr/bin/env python3
"""SLVT share of each level's standard cells, from its final netlist or DEF."""

import argparse
import glob
import os
import re
import sys

LIMIT_PCT = 25.0
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}
VT_OF_SUFFIX = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
NOT_INSTANCES = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_lef(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            cells[name] = {
                "class": kind.group(1).split() if kind else [],
                "area": float(size.group(1)) * float(size.group(2)) if size else 0.0,
            }
    return cells


def instances(path):
    text = open(path).read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            sys.exit(f"check_slvt: no COMPONENTS in {path}")
        return [(master, name) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)]
    found = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M)
    return [(master, name) for master, name in found if master not in NOT_INSTANCES]


def count(path, lef):
    tally = {"cells": 0, "area": 0.0, "physical": 0, "macros": {}, "unknown": set()}
    for vt in VT_OF_SUFFIX.values():
        tally[vt] = 0
        tally[vt + "_area"] = 0.0
    for master, _ in instances(path):
        if "_ASAP7_" not in master:
            tally["macros"][master] = tally["macros"].get(master, 0) + 1
            continue
        match = re.match(r".*_ASAP7_75t_(SL|L|R|SRAM)$", master)
        view = lef.get(master)
        if view is None or not match:
            tally["unknown"].add(master)
            continue
        if PHYSICAL_CLASSES & set(view["class"][1:]):
            tally["physical"] += 1
            continue
        vt = VT_OF_SUFFIX[match.group(1)]
        tally["cells"] += 1
        tally["area"] += view["area"]
        tally[vt] += 1
        tally[vt + "_area"] += view["area"]
    return tally


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=NETLIST",
                        help="level name and its final netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share of cells, in percent")
    parser.add_argument("--lef-dir", default=LEF_DIR)
    arguments = parser.parse_args()

    lef = read_lef(sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))))
    if not lef:
        print(f"FAIL slvt:lef: no cell LEF in {arguments.lef_dir}")
        return 1

    failures = 0
    tallies = {}
    for entry in arguments.levels:
        level, _, path = entry.partition("=")
        if not path or not os.path.isfile(path):
            print(f"FAIL slvt:{level}: no netlist at {path or '(none given)'}")
            failures += 1
            continue
        tally = count(path, lef)
        tallies[level] = tally
        if tally["unknown"]:
            print(f"FAIL slvt:{level}: cells without a LEF view: {', '.join(sorted(tally['unknown'])[:5])}")
            failures += 1
            continue
        if not tally["cells"]:
            print(f"FAIL slvt:{level}: no standard cell in {path}")
            failures += 1
            continue
        cells_pct = share(tally["SLVT"], tally["cells"])
        area_pct = share(tally["SLVT_area"], tally["area"])
        mix = ", ".join(f"{vt} {tally[vt]}" for vt in ("SLVT", "LVT", "RVT", "SRAM") if tally[vt])
        verdict = "PASS" if cells_pct <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} slvt:{level}: {cells_pct:.2f}% of {tally['cells']} cells are SLVT (at most {arguments.limit:g}%); "
              f"{area_pct:.2f}% of {tally['area']:.1f} um2; {mix}; "
              f"left out: {tally['physical']} fill, decap and tap cells, "
              + (", ".join(f"{number} {master}" for master, number in sorted(tally["macros"].items())) or "no macro")
              + f" ({path})")

    # Whole design, where one level instantiates another as a macro
    for top, tally in tallies.items():
        blocks = {level: number for level, number in tally["macros"].items() if level in tallies}
        if not blocks:
            continue
        cells = tally["cells"] + sum(number * tallies[level]["cells"] for level, number in blocks.items())
        slvt = tally["SLVT"] + sum(number * tallies[level]["SLVT"] for level, number in blocks.items())
        parts = " + ".join(f"{number} x {level}" for level, number in blocks.items())
        print(f"NOTE slvt:design: {share(slvt, cells):.2f}% of {cells} cells are SLVT ({top} + {parts})")

    print(f"slvt: {len(arguments.levels) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
