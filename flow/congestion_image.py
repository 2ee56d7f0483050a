# Picture of global-route usage

import csv
import struct
import sys
import zlib

csv_file, png_file = sys.argv[1], sys.argv[2]
directions = {"horizontal": ["Metal3", "Metal5"], "vertical": ["Metal2", "Metal4", "TopMetal1"]}
scale = 4

# Read the usage of each gcell
with open(csv_file) as channel:
    rows = list(csv.DictReader(channel))
if not rows:
    sys.exit(f"congestion_image: no gcells in {csv_file}")
xs = sorted({float(row["x_um"]) for row in rows})
ys = sorted({float(row["y_um"]) for row in rows})
column = {x: index for index, x in enumerate(xs)}
line = {y: index for index, y in enumerate(ys)}


def ratio(row, layers):
    usage = sum(float(row[f"{layer}_usage"]) for layer in layers)
    capacity = sum(float(row[f"{layer}_capacity"]) for layer in layers)
    return usage / capacity if capacity else 0.0


def colour(value):
    stops = [(0.0, (20, 20, 90)), (0.4, (30, 110, 200)), (0.7, (240, 200, 40)), (0.9, (230, 40, 30)), (1.0, (255, 255, 255))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = max(0.0, (value - low) / (high - low))
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# Colour each gcell by the fuller of its two directions, and macros grey
width, height = len(xs) * scale, len(ys) * scale
pixels = [[(0, 0, 0)] * width for _ in range(height)]
over = 0
for row in rows:
    blocked = all(float(row[f"{layer}_usage"]) >= float(row[f"{layer}_capacity"]) for layer in ("Metal2", "Metal3", "Metal4"))
    worst = max(ratio(row, layers) for layers in directions.values())
    shade = (110, 110, 110) if blocked else colour(worst)
    if not blocked and worst >= 0.9:
        over += 1
    top = (len(ys) - 1 - line[float(row["y_um"])]) * scale
    left = column[float(row["x_um"])] * scale
    for dy in range(scale):
        pixels[top + dy][left:left + scale] = [shade] * scale

# Write the PNG
raw = b"".join(b"\x00" + bytes(value for pixel in pixel_row for value in pixel) for pixel_row in pixels)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(png_file, "wb") as channel:
    channel.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"congestion_image: {len(xs)} x {len(ys)} gcells, {over} with a direction at or over 90% of its tracks, written to {png_file}")
