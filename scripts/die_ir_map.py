#!/usr/bin/env python3
"""Whole-die static IR-drop map per rail: each slice's own drop added to the top's at its pins."""

import argparse
import csv
import json
import math
import os
import re
import sys

from ir_map import colour, write_png

POWER_FACTOR = 1.25
RAILS = ("VDD", "VSS")
COLUMNS = ("Instance", "X location", "Y location", "Voltage")

# DEF orientations: a point (x, y) of a macro w wide and h high, relative to the placed corner
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    return path


def read_def(path, master=None):
    """Design name, die box in um, and the placements of one master (name, x, y, orientation)."""
    design = units = die = None
    placements = []
    in_components = False
    statement = ""
    with open(need(path)) as source:
        for line in source:
            if not in_components:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers
                elif line.startswith("COMPONENTS"):
                    if master is None:
                        break
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             statement, re.S)
            statement = ""
            if match and match.group(2) == master:
                name, _, x, y, orientation = match.groups()
                placements.append((name.replace("\\", ""), int(x), int(y), orientation))
    if design is None or units is None or not die or len(die) < 4 or len(die) % 2:
        raise InputError(f"no DESIGN, UNITS or DIEAREA in {path}")
    xs, ys = die[0::2], die[1::2]
    box = tuple(value / units for value in (min(xs), min(ys), max(xs), max(ys)))
    placements = [(name, x / units, y / units, orientation) for name, x, y, orientation in placements]
    return design, box, placements


def read_supply(path):
    with open(need(path)) as source:
        match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", source.read(), re.M)
    if not match:
        raise InputError(f"no supply voltage line in {path}")
    return float(match.group(1))


def read_drops(path, supply, ground):
    """(instance, x, y, drop in V) of every pin in a drop analysis' voltage table."""
    points = []
    with open(need(path), newline="") as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header is None or any(column not in header for column in COLUMNS):
            raise InputError(f"{path} has no header with {', '.join(COLUMNS)}")
        index = [header.index(column) for column in COLUMNS]
        for row in reader:
            if len(row) != len(header):
                raise InputError(f"{path} line {reader.line_num}: {len(row)} fields, not {len(header)}")
            try:
                x, y, volts = (float(row[position]) for position in index[1:])
            except ValueError:
                x = y = volts = math.nan
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise InputError(f"{path} line {reader.line_num}: not a number in {','.join(row)}")
            points.append((row[index[0]].replace("\\", ""), x, y, volts if ground else supply - volts))
    if not points:
        raise InputError(f"no pin voltages in {path}")
    return points


def figure(report, key):
    try:
        return float(json.load(open(need(report)))["figures"][key])
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"no {key} in {report} ({error})")


def place_name(x, y, boxes):
    for name, (left, bottom, right, top) in boxes.items():
        if left <= x <= right and bottom <= y <= top:
            return name
    if any(bottom <= y <= top for left, bottom, right, top in boxes.values()):
        return "between slices"
    above = any(bottom >= y for _, bottom, _, _ in boxes.values())
    below = any(top <= y for _, _, _, top in boxes.values())
    if above and below:
        return "spine"
    return "south edge strip" if above else "north edge strip"


def draw(path, die, width, cells, boxes, worst):
    x_low, y_low, x_high, y_high = die
    height = len(cells)
    scale = max((cell for row in cells for cell in row if cell is not None), default=0.0) or 1.0
    pixels = [[(0, 0, 0) if cell is None else colour(cell / scale) for cell in row] for row in cells]

    def pixel(x, y):
        column = min(width - 1, max(0, int((x - x_low) / (x_high - x_low) * width)))
        line = min(height - 1, max(0, int((y_high - y) / (y_high - y_low) * height)))
        return column, line

    # slice outlines
    for left, bottom, right, top in boxes.values():
        (column_low, line_high), (column_high, line_low) = pixel(left, bottom), pixel(right, top)
        for column in range(column_low, column_high + 1):
            pixels[line_low][column] = pixels[line_high][column] = (110, 110, 110)
        for line in range(line_low, line_high + 1):
            pixels[line][column_low] = pixels[line][column_high] = (110, 110, 110)

    # worst point as a white cross
    column, line = pixel(worst[0], worst[1])
    for step in range(-6, 7):
        if 0 <= column + step < width:
            pixels[line][column + step] = (255, 255, 255)
        if 0 <= line + step < height:
            pixels[line + step][column] = (255, 255, 255)
    write_png(path, width, height, pixels)


def rail_map(rail, slice_run, top_run, supply, die, slice_box, placements, width, png):
    ground = rail == "VSS"
    slice_points = read_drops(os.path.join(slice_run, "ir", f"{rail}.voltage.csv"), supply, ground)
    top_points = read_drops(os.path.join(top_run, "ir", f"{rail}.voltage.csv"), supply, ground)

    slice_left, slice_bottom, slice_right, slice_top = slice_box
    slice_width, slice_height = slice_right - slice_left, slice_top - slice_bottom
    boxes = {}
    for name, x, y, orientation in placements:
        if orientation not in ORIENTATIONS:
            raise InputError(f"{name} has orientation {orientation}")
        turned = orientation in ("W", "E", "FW", "FE")
        size = (slice_height, slice_width) if turned else (slice_width, slice_height)
        boxes[name] = (x, y, x + size[0], y + size[1])

    # The top's analysis holds each slice as one node per net, which takes the slice's whole
    # current from its pin shapes. That node's drop is added to every point of the slice.
    nodes = {}
    own = []
    for instance, x, y, drop in top_points:
        if instance in boxes:
            left, bottom, right, top = boxes[instance]
            if not (left <= x <= right and bottom <= y <= top):
                raise InputError(f"{rail}: {instance}'s node at ({x:.3f}, {y:.3f}) lies outside its placement")
            nodes[instance] = drop
        else:
            own.append((x, y, drop))
    missing = sorted(set(boxes) - set(nodes))
    if missing:
        raise InputError(f"{rail}: the top's analysis has no node for {', '.join(missing)}")
    if not own:
        raise InputError(f"{rail}: the top's analysis has no pins of its own cells")

    x_low, y_low, x_high, y_high = die
    height = max(1, int(round(width * (y_high - y_low) / (x_high - x_low))))
    cells = [[None] * width for _ in range(height)]

    def add(x, y, drop):
        column = min(width - 1, max(0, int((x - x_low) / (x_high - x_low) * width)))
        line = min(height - 1, max(0, int((y_high - y) / (y_high - y_low) * height)))
        if cells[line][column] is None or drop > cells[line][column]:
            cells[line][column] = drop

    # top's own cells
    rows = []
    worst_own = max(own, key=lambda point: point[2])
    for x, y, drop in own:
        add(x, y, drop)
    rows.append([rail, place_name(worst_own[0], worst_own[1], boxes), worst_own[0], worst_own[1], worst_own[2], 0.0])

    # slices, placed and turned
    slice_worst = max(slice_points, key=lambda point: point[3])
    for name, x0, y0, orientation in placements:
        turn = ORIENTATIONS[orientation]
        base = nodes[name]
        for _, x, y, drop in slice_points:
            x_die, y_die = turn(x - slice_left, y - slice_bottom, slice_width, slice_height)
            add(x0 + x_die, y0 + y_die, base + drop)
        x_die, y_die = turn(slice_worst[1] - slice_left, slice_worst[2] - slice_bottom, slice_width, slice_height)
        rows.append([rail, name, x0 + x_die, y0 + y_die, base, slice_worst[3]])

    worst = max(rows, key=lambda row: row[4] + row[5])
    draw(png, die, width, cells, boxes, worst[2:4])
    return [row + [row is worst] for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slice_run", help="the slice's sign-off run folder")
    parser.add_argument("top_run", help="a top run whose power and IR checks counted the slices at that run's power")
    parser.add_argument("supply", type=float, help="volts")
    parser.add_argument("stem", help="writes STEM_vdd.png, STEM_vss.png and STEM.csv")
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    try:
        slice_design, slice_box, _ = read_def(os.path.join(args.slice_run, "layout", "final.def"))
        _, die, placements = read_def(os.path.join(args.top_run, "layout", "final.def"), slice_design)
        if not placements:
            raise InputError(f"no {slice_design} placed in {args.top_run}/layout/final.def")

        # Both analyses must stand on the same supply.
        for run in (args.slice_run, args.top_run):
            log = os.path.join(run, "ir", "VDD.log")
            if abs(read_supply(log) - args.supply) > 1e-6:
                raise InputError(f"{log} analyses at {read_supply(log):g} V, not {args.supply:g} V")

        # The top's run must count every slice at the slice run's own power; a top run made
        # before the slice's counts them with no power at all.
        slice_mw = figure(os.path.join(args.slice_run, "report.json"), "power_mw")
        top_macro_mw = figure(os.path.join(args.top_run, "report.json"), "macro_power_mw")
        if abs(top_macro_mw - len(placements) * slice_mw) > 0.01 * len(placements) * slice_mw:
            raise InputError(f"the top's run counts its {len(placements)} slices at {top_macro_mw:.2f} mW, "
                             f"not {len(placements)} x {slice_mw:.2f} mW of the slice's run")

        rows = []
        for rail in RAILS:
            rows += rail_map(rail, args.slice_run, args.top_run, args.supply, die, slice_box, placements,
                             args.width, f"{args.stem}_{rail.lower()}.png")
    except (InputError, OSError) as error:
        sys.exit(f"die_ir_map: FAIL: {error}")

    with open(f"{args.stem}.csv", "w", newline="") as out:
        out.write(f"# Written by scripts/die_ir_map.py from the slice's and the top's sign-off drop analyses at "
                  f"{args.supply:g} V. Static drop scales linearly with current, so the last two columns are "
                  f"the workload's drops times {POWER_FACTOR:g}.\n")
        writer = csv.writer(out)
        writer.writerow(["rail", "where", "x_um", "y_um", "top_mv", "slice_mv", "total_mv", "total_pct",
                         "worst_of_rail", f"total_mv_x{POWER_FACTOR:g}", f"total_pct_x{POWER_FACTOR:g}"])
        for rail, where, x, y, top, own, worst in rows:
            total = top + own
            writer.writerow([rail, where, f"{x:.3f}", f"{y:.3f}", f"{top * 1000:.3f}", f"{own * 1000:.3f}",
                             f"{total * 1000:.3f}", f"{100 * total / args.supply:.3f}", "yes" if worst else "no",
                             f"{POWER_FACTOR * total * 1000:.3f}", f"{100 * POWER_FACTOR * total / args.supply:.3f}"])

    placed = {name for name, *_ in placements}
    for rail, where, x, y, top, own, worst in rows:
        if worst:
            total = top + own
            parts = (f"{top * 1000:.2f} mV at its pins and {own * 1000:.2f} mV in the slice" if where in placed
                     else "the top's own cells")
            print(f"die_ir_map: {rail} worst {total * 1000:.2f} mV ({100 * total / args.supply:.3f}%) at "
                  f"({x:.1f}, {y:.1f}) um in {where} ({parts}); {POWER_FACTOR:g} times the power: "
                  f"{POWER_FACTOR * total * 1000:.2f} mV ({100 * POWER_FACTOR * total / args.supply:.3f}%)")
    print(f"die_ir_map: wrote {args.stem}_vdd.png, {args.stem}_vss.png and {args.stem}.csv")


if __name__ == "__main__":
    main()
