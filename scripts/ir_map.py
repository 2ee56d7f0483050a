# Map of the static supply drop in a band of rows, from the sign-off's drop analysis
# Usage: python3 scripts/ir_map.py IR_DIR PNG --vdd VOLTS [--band north|south] [--depth UM] [--span UM]
# IR_DIR holds the analysis's VDD.voltage.csv and VSS.voltage.csv (the ir folder of a sign-off run).
# The map spans the band's cells from the west edge, in bins of 2 um along each row of cells, each bin
# 4 x 4 pixels; a bin takes the worse drop of the two supplies at the cells whose supply pin lies in
# it, as a share of the supply voltage:
# dark blue at 0, light blue at 0.25%, yellow at 0.5%, red at 1% and white at 1.5% and above; places
# without a cell pin are black. The script prints the worst drop of each supply in the band and in the
# whole block, and fails on a missing or unreadable file.

import argparse
import csv
import os
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("ir_dir")
parser.add_argument("png")
parser.add_argument("--vdd", type=float, required=True)
parser.add_argument("--band", choices=["north", "south"], default="north")
parser.add_argument("--depth", type=float, default=120.0)
parser.add_argument("--span", type=float, default=0.0, help="um from the west edge; 0 spans every cell of the band")
arguments = parser.parse_args()
row_height = 3.78
row_pixels = 4
bin_um = 2.0


def read(net):
    path = os.path.join(arguments.ir_dir, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        sys.exit(f"ir_map: FAIL no {path}")
    points = []
    with open(path) as channel:
        for line_number, row in enumerate(csv.DictReader(channel), 2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_map: FAIL cannot read line {line_number} of {path}")
            drop = (arguments.vdd - volts) if net == "VDD" else volts
            points.append((x, y, 100.0 * drop / arguments.vdd, row["Instance"]))
    if not points:
        sys.exit(f"ir_map: FAIL no points in {path}")
    return points


supplies = {net: read(net) for net in ("VDD", "VSS")}
every = [point for points in supplies.values() for point in points]
top = max(point[1] for point in every)
bottom = min(point[1] for point in every)
if arguments.band == "north":
    low, high = top - arguments.depth, top + row_height
else:
    low, high = bottom - row_height, bottom + arguments.depth
in_band = [point for point in every if low <= point[1] <= high]
if not in_band:
    sys.exit(f"ir_map: FAIL no cell pins in the {arguments.band} band")
bins = int((arguments.span or max(point[0] for point in in_band)) / bin_um) + 6
width = bins * row_pixels
lines = int((high - low) / row_height) + 1
height = lines * row_pixels


def colour(value):
    stops = [(0.0, (20, 20, 90)), (0.25, (30, 110, 200)), (0.5, (240, 200, 40)), (1.0, (230, 40, 30)), (1.5, (255, 255, 255))]
    for (low_value, low_colour), (high_value, high_colour) in zip(stops, stops[1:]):
        if value <= high_value:
            share = max(0.0, (value - low_value) / (high_value - low_value))
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


worst_pixel = {}
for net, points in supplies.items():
    band = [point for point in points if low <= point[1] <= high]
    worst_all = max(points, key=lambda point: point[2])
    worst_band = max(band, key=lambda point: point[2]) if band else None
    print(f"ir_map: {net} worst drop {worst_all[2]:.3f}% at {worst_all[3]} ({worst_all[0]:.1f}, {worst_all[1]:.1f}) um"
          + (f"; in the {arguments.band} band {worst_band[2]:.3f}% at {worst_band[3]}, {len(band)} pins" if band else
             f"; no pins in the {arguments.band} band"))
    print(f"ir_map: {net} pins over 0.5%: {sum(point[2] > 0.5 for point in points)} of {len(points)}")
    for x, y, drop, _ in band:
        if x >= bins * bin_um:
            continue
        key = (min(bins - 1, max(0, int(x / bin_um))), min(lines - 1, int((high - y) / row_height)))
        worst_pixel[key] = max(worst_pixel.get(key, 0.0), drop)

pixels = [[(0, 0, 0)] * width for _ in range(height)]
for (column, line), drop in worst_pixel.items():
    for dy in range(row_pixels):
        pixels[line * row_pixels + dy][column * row_pixels:(column + 1) * row_pixels] = [colour(drop)] * row_pixels

raw = b"".join(b"\x00" + bytes(value for pixel in pixel_row for value in pixel) for pixel_row in pixels)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(arguments.png, "wb") as channel:
    channel.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"ir_map: {arguments.band} band of {arguments.depth:.0f} um ({lines} rows), {bins * bin_um:.0f} um from the west edge,"
      f" at {width} x {height} pixels, written to {arguments.png}")
