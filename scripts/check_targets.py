#!/usr/bin/env python3
"""Targets of the specification that neither sign-off nor another own check measures."""

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import inserted_cells  # noqa: E402

SRAMS_PER_SLICE = {"fakeram_256x128": 5, "fakeram_256x64": 1}
SLICES = 8
DEPTH_RANGE = (8, 32)
PORT_WIDTHS = {"req_data": 320, "cpl_data": 150, "ahb_hwdata": 32, "ahb_hrdata": 32}
PORT_WIDTHS.update({f"mem{index}_{name}": width for index in range(SLICES)
                    for name, width in (("fill_data", 256), ("wr_data", 256), ("rd_line", 31), ("wr_line", 31))})
BUMP_PITCH_UM = 50.0
BUMP_PAD_UM = 16.0
BUMP_LAYER = "M9"
# 3% at 1.25 times the peak workload's power, shared by the slice and the top
IR_DROP_PCT = 3.0
IR_POWER_FACTOR = 1.25
# Release 1.1: the top's own cells on the routed top, its SLVT share below release 1.0's (run 15b),
# and the cells inserted on the request bus and the completion columns at most half of run 14's
TOP_CELLS_MAX = 23000
TOP_SLVT_PCT_BELOW = 14.37
INSERTED_MAX = {"request bus": 5829 // 2, "completion columns": 3088 // 2}

results = []
pending = {}


def read_pending(path):
    """Rows of the pending list with a targets:ITEM key, as sign-off keeps its own open items."""
    if not path:
        return
    for line in open(path):
        key, _, reason = line.strip().partition(" ")
        if key.startswith("targets:"):
            pending[key.split(":", 1)[1]] = {"reason": reason.strip(), "failed": False}


def record(verdict, item, text):
    if verdict == "FAIL" and item in pending:
        pending[item]["failed"] = True
        verdict = "OPEN"
    results.append(verdict)
    print(f"{verdict} targets:{item}: {text}")


def readable(path, item):
    if path and os.path.isfile(path):
        return True
    record("FAIL", item, f"no input at {path}")
    return False


def masters(path):
    found = {}
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", open(path).read(), re.M):
        found[master] = found.get(master, 0) + 1
    return found


def check_macros(slice_netlist, top_netlist):
    if not readable(slice_netlist, "macros") or not readable(top_netlist, "macros"):
        return
    in_slice = masters(slice_netlist)
    in_top = masters(top_netlist)
    wrong = [f"{in_slice.get(name, 0)} {name} (needs {number})" for name, number in SRAMS_PER_SLICE.items()
             if in_slice.get(name, 0) != number]
    slices = in_top.get("pac_slice", 0)
    if slices != SLICES:
        wrong.append(f"{slices} pac_slice at the top (needs {SLICES})")
    total = slices * sum(in_slice.get(name, 0) for name in SRAMS_PER_SLICE)
    srams = ", ".join(f"{in_slice.get(name, 0)} {name}" for name in SRAMS_PER_SLICE)
    record("FAIL" if wrong else "PASS", "macros",
           f"{total} SRAMs in {slices} slices of {srams}" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    cells = {name: number for name, number in in_slice.items() if "_ASAP7_" in name}
    top_cells = {name: number for name, number in in_top.items() if "_ASAP7_" in name}
    total_cells = sum(top_cells.values()) + slices * sum(cells.values())
    print(f"NOTE targets:cells: slice {sum(cells.values())}, top {sum(top_cells.values())}, "
          f"whole design {total_cells} standard cells (fill, tap and decap cells are not in the netlists)")


def check_top_cells(top_netlist):
    if not readable(top_netlist, "top_cells") or not readable(top_netlist, "top_slvt"):
        return
    cells = {name: number for name, number in masters(top_netlist).items() if "_ASAP7_" in name}
    total = sum(cells.values())
    slvt = sum(number for name, number in cells.items() if name.endswith("_SL"))
    record("PASS" if 0 < total <= TOP_CELLS_MAX else "FAIL", "top_cells",
           f"{total} standard cells of the top's own (at most {TOP_CELLS_MAX})")
    share = 100.0 * slvt / total if total else 100.0
    record("PASS" if share < TOP_SLVT_PCT_BELOW else "FAIL", "top_slvt",
           f"{slvt} SLVT cells, {share:.2f}% of the top's own (below {TOP_SLVT_PCT_BELOW}%)")


def check_inserted(top_def, limits):
    if not readable(top_def, "inserted"):
        return
    try:
        table, _, unknown = inserted_cells.count(top_def)
    except (OSError, ValueError) as error:
        record("FAIL", "inserted", str(error))
        return
    if unknown:
        record("FAIL", "inserted", f"{unknown} inserted cells without an input net")
        return
    found = {name: sum(table[kind][name] for kind in table) for name in limits}
    over = [f"{name} {found[name]} (at most {limit})" for name, limit in limits.items() if found[name] > limit]
    text = ", ".join(f"{name} {found[name]} (at most {limit})" for name, limit in limits.items())
    record("FAIL" if over else "PASS", "inserted", f"cells inserted by the layout flow: {text}")


def check_depth(package):
    if not readable(package, "fwd_depth"):
        return
    match = re.search(r"\bFWD_DEPTH_DEFAULT\s*=\s*(\d+)", open(package).read())
    if not match:
        record("FAIL", "fwd_depth", f"no FWD_DEPTH_DEFAULT in {package}")
        return
    depth = int(match.group(1))
    overrides = []
    for folder, _, files in os.walk(os.path.dirname(package)):
        for name in files:
            if name.endswith(".sv"):
                overrides += re.findall(r"\.FWD_DEPTH\s*\(\s*(\d+)\s*\)", open(os.path.join(folder, name)).read())
    values = [depth] + [int(value) for value in overrides]
    low, high = DEPTH_RANGE
    ok = all(low <= value <= high for value in values)
    record("PASS" if ok else "FAIL", "fwd_depth",
           f"FWD_DEPTH {depth}" + (f", overridden to {', '.join(overrides)}" if overrides else "") + f" (from {low} to {high})")


def check_ports(netlist):
    if not readable(netlist, "ports"):
        return
    text = open(netlist).read()
    module = re.search(r"^module\s+pac_top\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        record("FAIL", "ports", f"no module pac_top in {netlist}")
        return
    widths = {}
    for high, low, names in re.findall(r"^\s*(?:input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in names.replace(",", " ").split():
            widths[name] = abs(int(high) - int(low)) + 1 if high else 1
    wrong = [f"{name} {widths.get(name, 'missing')} (needs {width})" for name, width in PORT_WIDTHS.items()
             if widths.get(name) != width]
    record("FAIL" if wrong else "PASS", "ports",
           f"{len(PORT_WIDTHS) - len(wrong)} of {len(PORT_WIDTHS)} link ports at their widths" + (f"; wrong: {', '.join(wrong[:6])}" if wrong else ""))


def check_bumps(sources):
    if not readable(sources, "bumps"):
        return
    with open(sources, "rb") as file:
        feeds = tomllib.load(file).get("power", {}).get("sources", {})
    if set(feeds) != {"VDD", "VSS"}:
        record("FAIL", "bumps", f"feed points for {sorted(feeds)} in {sources}, not VDD and VSS")
        return

    # Group each net's feed points by pad, then take the pad centres.
    pads = []
    for net, points in feeds.items():
        groups = []
        for layer, x, y in points:
            if layer != BUMP_LAYER:
                record("FAIL", "bumps", f"a {net} feed point on {layer} at ({x}, {y}), not on {BUMP_LAYER}")
                return
            for group in groups:
                if abs(group[0][0] - x) <= BUMP_PAD_UM and abs(group[0][1] - y) <= BUMP_PAD_UM:
                    group.append((x, y))
                    break
            else:
                groups.append([(x, y)])
        pads += [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group), net,
                  len({x for x, _ in group}) * len({y for _, y in group})) for group in groups]

    # A pad's feed points lie on its own net's straps, which sit 1.9 um to one side of the
    # bump's centre line, so pads within half a pad of each other share a column or row.
    def lines(values):
        groups = []
        for value in sorted(values):
            if groups and value - groups[-1][-1] <= BUMP_PAD_UM / 2:
                groups[-1].append(value)
            else:
                groups.append([value])
        return [(group[0], group[-1], sum(group) / len(group)) for group in groups]

    def index(value, found):
        return next(number for number, (low, high, _) in enumerate(found) if low <= value <= high)

    columns = lines(x for x, _, _, _ in pads)
    rows = lines(y for _, y, _, _ in pads)
    grid = {(index(x, columns), index(y, rows)): net for x, y, net, _ in pads}

    # Pads of one net along a row or a column lie a whole number of pitches apart. A pad at
    # the array's edge can lose feed points beyond a strap's end, and its centre is then not
    # known, so only pads with every feed point are measured.
    whole = max(points for *_, points in pads)
    off_pitch = []
    for axis in (0, 1):
        lanes = {}
        for pad in (pad for pad in pads if pad[3] == whole):
            lanes.setdefault((pad[2], index(pad[1 - axis], rows if axis == 0 else columns)), []).append(pad[axis])
        for positions in lanes.values():
            positions.sort()
            for step in (b - a for a, b in zip(positions, positions[1:])):
                if round(step / BUMP_PITCH_UM) == 0 or abs(step - round(step / BUMP_PITCH_UM) * BUMP_PITCH_UM) > 0.5:
                    off_pitch.append(round(step, 2))
    off_pitch += [round(b[2] - a[2], 2) for found in (columns, rows) for a, b in zip(found, found[1:])
                  if abs(b[2] - a[2] - BUMP_PITCH_UM) > BUMP_PAD_UM / 4]
    partial = sum(1 for *_, points in pads if points != whole)
    missing = len(columns) * len(rows) - len(grid)
    same = sum(1 for (column, row), net in grid.items()
               for neighbour in ((column + 1, row), (column, row + 1)) if grid.get(neighbour) == net)
    ok = not off_pitch and not missing and not same
    record("PASS" if ok else "FAIL", "bumps",
           f"{len(pads)} bumps ({sum(net == 'VDD' for _, _, net, _ in pads)} VDD) in {len(columns)} columns and {len(rows)} rows"
           + (f"; pitches off {BUMP_PITCH_UM:g} um: {sorted(set(off_pitch))[:4]}" if off_pitch else f" at {BUMP_PITCH_UM:g} um")
           + (f"; {missing} sites without a bump" if missing else "")
           + (f"; {same} neighbours on the same net" if same else "; VDD and VSS alternate")
           + (f"; {partial} edge pads with part of their feed points, not measured" if partial else ""))


def check_ir(slice_report, top_report):
    if not readable(slice_report, "ir_drop") or not readable(top_report, "ir_drop"):
        return
    drops = {}
    for level, path in (("slice", slice_report), ("top", top_report)):
        drops[level] = json.load(open(path)).get("figures", {}).get("ir_drop_pct")
        if drops[level] is None:
            record("FAIL", "ir_drop", f"no ir_drop_pct in {path}")
            return
    total = (drops["slice"] + drops["top"]) * IR_POWER_FACTOR
    record("PASS" if total <= IR_DROP_PCT else "FAIL", "ir_drop",
           f"({drops['slice']:.3f}% slice + {drops['top']:.3f}% top) x {IR_POWER_FACTOR:g} = {total:.3f}% "
           f"at {IR_POWER_FACTOR:g} times the workload's power (at most {IR_DROP_PCT:g}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-netlist", default="build/signoff/pac_slice/layout/final.v")
    parser.add_argument("--top-netlist", default="build/signoff/pac_top/layout/final.v")
    parser.add_argument("--top-synth", default="build/synth/pac_top/synth.v", help="for the port widths")
    parser.add_argument("--package", default="rtl/pac_pkg.sv", help="holds FWD_DEPTH_DEFAULT")
    parser.add_argument("--bumps", default="build/pac_top/results/asap7/pac_top/base/bump_sources.toml")
    parser.add_argument("--slice-report", default="build/signoff/pac_slice/report.json")
    parser.add_argument("--top-report", default="build/signoff/pac_top/report.json")
    parser.add_argument("--top-def", default="build/pac_top/results/asap7/pac_top/base/6_final.def")
    parser.add_argument("--inserted-max", action="append", default=[], metavar="CLASS=COUNT",
                        help="another bound on a class of inserted cells")
    parser.add_argument("--pending", default="signoff/pending",
                        help="open items: a failing item with a targets:ITEM row is open, not failed")
    arguments = parser.parse_args()
    read_pending(arguments.pending)
    limits = dict(INSERTED_MAX)
    for bound in arguments.inserted_max:
        name, _, value = bound.rpartition("=")
        limits[name] = int(value)

    check_macros(arguments.slice_netlist, arguments.top_netlist)
    check_depth(arguments.package)
    check_ports(arguments.top_synth)
    check_bumps(arguments.bumps)
    check_ir(arguments.slice_report, arguments.top_report)
    check_top_cells(arguments.top_netlist)
    check_inserted(arguments.top_def, limits)

    # A pending row under which nothing fails must go
    for item, row in pending.items():
        if not row["failed"]:
            results.append("FAIL")
            print(f"FAIL targets:{item}: listed as pending, but it does not fail")
        else:
            print(f"open targets:{item}: {row['reason']}")
    failures = results.count("FAIL")
    opened = results.count("OPEN")
    print(f"targets: {len(results) - failures - opened} passed, {opened} open, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
