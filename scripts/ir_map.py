#!/usr/bin/env python3
"""Static IR-drop map of one supply net, from the drop analysis' per-pin voltages, as a PNG.

usage: ir_map.py VOLTAGE_CSV SUPPLY_V OUT_PNG [--ground] [--width PIXELS] [--scale PERCENT]

Each pixel takes the worst drop of the pins inside it, from blue (no drop) to red (the scale,
by default the worst drop found). Pixels without a pin stay black. The worst drop and the scale
are printed, so that a document can quote them with the picture.
"""
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 170, 230), (0, 190, 60), (240, 220, 0), (220, 20, 20)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(fraction), len(stops) - 2)
    part = fraction - index
    low, high = stops[index], stops[index + 1]
    return tuple(int(low[channel] + (high[channel] - low[channel]) * part) for channel in range(3))


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("supply", type=float)
    parser.add_argument("png")
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--scale", type=float)
    args = parser.parse_args()

    points = []
    with open(args.csv) as source:
        for row in csv.DictReader(source):
            volts = float(row["Voltage"])
            drop = volts if args.ground else args.supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit("ir_map: no pin voltages in %s" % args.csv)

    x_low = min(point[0] for point in points)
    x_high = max(point[0] for point in points)
    y_low = min(point[1] for point in points)
    y_high = max(point[1] for point in points)
    width = args.width
    height = max(1, int(round(width * (y_high - y_low) / max(x_high - x_low, 1e-9))))
    worst = max(point[2] for point in points)
    scale = args.scale / 100.0 * args.supply if args.scale else worst

    cells = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = min(width - 1, int((x - x_low) / (x_high - x_low) * width))
        line = min(height - 1, int((y_high - y) / (y_high - y_low) * height))
        if cells[line][column] is None or drop > cells[line][column]:
            cells[line][column] = drop
    pixels = [[(0, 0, 0) if cell is None else colour(cell / scale) for cell in row] for row in cells]
    write_png(args.png, width, height, pixels)
    print("ir_map: %s worst %.2f mV (%.3f%%), scale %.2f mV, %d pins, %dx%d pixels"
          % (args.png, worst * 1000, 100 * worst / args.supply, scale * 1000, len(points), width, height))


if __name__ == "__main__":
    main()
