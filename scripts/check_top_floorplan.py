#!/usr/bin/env python3
"""Hold the top's placed DEF and its flow settings to the floorplan rules."""

import argparse
import re
import sys

MAX_CHANNEL_UM = 12.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]
SLICE_MASTER = "pac_slice"
SIDE_RULES = [
    ("west", r"(clk|rst_n|req_.*|cpl_.*|flush_req|flush_ack)"),
    ("east", r"(hclk|hresetn|ahb_.*|scan_.*)"),
    ("north", r"mem[0-3]_.*"),
    ("south", r"mem[4-7]_.*"),
]


def statements(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text):
        tracks.setdefault((layer, axis), (int(start), int(step)))

    components = []
    for statement in statements(text, "COMPONENTS"):
        fields = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        components.append({
            "name": fields[1], "master": fields[2],
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        })

    pins = []
    for statement in statements(text, "PINS"):
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins.append({
            "name": statement.split()[1], "layers": layers,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        })

    special = []
    for statement in statements(text, "SPECIALNETS"):
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(M\d+|Pad)\b", statement))
        special.append({"name": statement.split()[1], "use": use.group(1) if use else "SIGNAL",
                        "layers": layers})

    nets = []
    for statement in statements(text, "NETS"):
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(M\d+|Pad)\b", statement))
        nets.append({"name": statement.split()[1], "layers": layers})

    return units, die, tracks, components, pins, special, nets


def read_macro_size(path, macro):
    text = open(path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not match:
        raise ValueError("%s has no MACRO %s with a SIZE" % (path, macro))
    return float(match.group(1)), float(match.group(2))


def read_make_variables(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of pac_top")
    parser.add_argument("--lef", required=True, help="LEF abstract of pac_slice")
    parser.add_argument("--config", required=True, help="flow settings of pac_top (config.mk)")
    args = parser.parse_args()

    failures = []
    passes = []

    def check(ok, message):
        print("%s  %s" % ("pass" if ok else "FAIL", message))
        (passes if ok else failures).append(message)

    try:
        units, die, tracks, components, pins, special, nets = read_def(args.def_path)
        width, height = read_macro_size(args.lef, SLICE_MASTER)
        settings = read_make_variables(args.config)
    except (OSError, ValueError, AttributeError) as error:
        print("FAIL  inputs unreadable: %s" % error)
        print("check_top_floorplan: 0 passed, 1 failed")
        return 1

    die_x0, die_y0, die_x1, die_y1 = die
    slice_width = round(width * units)
    slice_height = round(height * units)
    slices = [c for c in components if c["master"] == SLICE_MASTER]
    check(len(slices) == 8, "eight %s instances placed (found %d)" % (SLICE_MASTER, len(slices)))
    unplaced = [c["name"] for c in slices if c["x"] is None]
    check(not unplaced, "every slice is placed %s" % (unplaced or ""))
    slices = [c for c in slices if c["x"] is not None]

    # Rows and orientations
    middle = (die_y0 + die_y1) / 2
    north = sorted([c for c in slices if c["y"] + slice_height / 2 > middle], key=lambda c: c["x"])
    south = sorted([c for c in slices if c["y"] + slice_height / 2 <= middle], key=lambda c: c["x"])
    check(len(north) == len(south), "two rows of equal length (%d north, %d south)" % (len(north), len(south)))
    for component in north:
        check(component["orient"] == "N", "%s in the north row is R0 (DEF %s)" % (component["name"], component["orient"]))
    for component in south:
        check(component["orient"] == "FS", "%s in the south row is MX (DEF %s)" % (component["name"], component["orient"]))

    # Track grid: a slice's own M6 tracks sit at the same offset from its origin
    # as the top's from the die, so mirrored it needs a different origin.
    grid_y = tracks.get(("M6", "Y"))
    grid_x = tracks.get(("M6", "X"))
    check(grid_y is not None and grid_x is not None, "M6 tracks in the DEF")
    if grid_y and grid_x:
        offset = grid_y[0] - die_y0
        for component in slices:
            if component["orient"] in ("FS", "S", "MX"):
                lowest_track = component["y"] + slice_height - 2 * offset
            else:
                lowest_track = component["y"]
            on_y = (lowest_track - die_y0) % grid_y[1] == 0
            on_x = (component["x"] - die_x0) % grid_x[1] == 0
            check(on_x and on_y, "%s at (%.3f, %.3f) keeps the M6 track grid" % (
                component["name"], component["x"] / units, component["y"] / units))

    # Channels between neighbours in a row, and the spine between the rows
    for row_name, row in (("north", north), ("south", south)):
        for left, right in zip(row, row[1:]):
            channel = (right["x"] - left["x"] - slice_width) / units
            check(0 < channel <= MAX_CHANNEL_UM, "channel %s-%s is %.3f um (at most %.0f)" % (
                left["name"], right["name"], channel, MAX_CHANNEL_UM))
    if north and south:
        spine = (min(c["y"] for c in north) - max(c["y"] for c in south) - slice_height) / units
        check(spine > 0, "spine between the rows is %.3f um" % spine)

    # Pin sides
    tolerance = units
    slice_span = {c["name"]: (c["x"], c["x"] + slice_width) for c in slices}
    wrong_side = []
    off_slice = []
    for pin in pins:
        if pin["x"] is None:
            wrong_side.append(pin["name"] + " (unplaced)")
            continue
        side = None
        if pin["x"] - die_x0 <= tolerance:
            side = "west"
        elif die_x1 - pin["x"] <= tolerance:
            side = "east"
        elif die_y1 - pin["y"] <= tolerance:
            side = "north"
        elif pin["y"] - die_y0 <= tolerance:
            side = "south"
        wanted = [rule_side for rule_side, pattern in SIDE_RULES if re.fullmatch(pattern, pin["name"])]
        if not wanted or side != wanted[0]:
            wrong_side.append("%s on %s" % (pin["name"], side))
            continue
        index = re.match(r"mem(\d+)_", pin["name"])
        if index:
            span = slice_span.get("u_slice" + index.group(1))
            if span is None or not span[0] <= pin["x"] <= span[1]:
                off_slice.append(pin["name"])
    check(not wrong_side, "every pin on its side (%d pins) %s" % (len(pins), wrong_side[:5] or ""))
    check(not off_slice, "memory pins over their own slice %s" % (off_slice[:5] or ""))

    # Routing layers
    check(settings.get("MAX_ROUTING_LAYER") == "M7",
          "flow routes signals up to M7 (MAX_ROUTING_LAYER %s)" % settings.get("MAX_ROUTING_LAYER"))
    check(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
          "flow routes signals from M1 or M2 (MIN_ROUTING_LAYER %s)" % settings.get("MIN_ROUTING_LAYER"))
    high_pins = [p["name"] for p in pins if any(layer not in SIGNAL_LAYERS for layer in p["layers"])]
    check(not high_pins, "pins on M1 to M7 only %s" % (high_pins[:5] or ""))
    high_nets = [n["name"] for n in nets if n["layers"] - set(SIGNAL_LAYERS)]
    high_nets += [n["name"] for n in special
                  if n["use"] not in ("POWER", "GROUND") and n["layers"] - set(SIGNAL_LAYERS)]
    check(not high_nets, "signal wires on M1 to M7 only %s" % (high_nets[:5] or ""))
    for use in ("POWER", "GROUND"):
        layers = set()
        for net in special:
            if net["use"] == use:
                layers |= net["layers"]
        check(set(SUPPLY_ONLY_LAYERS) <= layers, "%s straps on M8 and M9 (%s)" % (
            use.lower(), " ".join(sorted(layers & set(SUPPLY_ONLY_LAYERS))) or "none"))

    print("check_top_floorplan: %d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
