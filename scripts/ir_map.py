# Supply drop map
# Usage: python3 scripts/ir_map.py IR_DIR PNG --vdd VOLTS [--band north|south|whole] [--depth UM] [--span UM]
#        [--bin UM] [--scale-max PERCENT]
# IR_DIR holds VDD.voltage.csv and VSS.voltage.csv of the sign-off's drop analysis (its ir folder).
# A bin shows the worse drop of the two supplies at the cell pins in it, in percent of the rail.
# Colours: dark blue at 0, light blue at 1/6 of the scale, yellow at 1/3, red at 2/3 and white at the
# top and above; with the default --scale-max of 1.5 these are 0, 0.25, 0.5, 1 and 1.5%. Black: no cell pin.
# north, south: the rows within --depth um of that edge, from the west edge for --span um (0 for all),
# in bins of --bin um (default 2) along each row, 4 pixels each. whole: the die from its origin to the
# farthest pin in square bins (default 4 um) of 1 to 4 pixels, so that the map stays within 960 pixels.
# A ring marks the worst bin. The legend below the map gives the scale and the worst value.
# The script prints the worst drop of each supply, and fails on a missing or unreadable file,
# an unparsed line or an empty map.

import argparse
import csv
import math
import os
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("ir_dir")
parser.add_argument("png")
parser.add_argument("--vdd", type=float, required=True)
parser.add_argument("--band", choices=["north", "south", "whole"], default="north")
parser.add_argument("--depth", type=float, default=120.0, help="um from the band's edge")
parser.add_argument("--span", type=float, default=0.0, help="um from the west edge; 0 spans every cell of the band")
parser.add_argument("--bin", type=float, default=0.0, help="bin size in um; 2 for a band, 4 for the whole block")
parser.add_argument("--scale-max", type=float, default=1.5, help="drop in percent at the top of the colour scale")
arguments = parser.parse_args()
if arguments.vdd <= 0:
    parser.error("--vdd must be above 0")
if not 0.05 <= arguments.scale_max <= 100:
    parser.error("--scale-max must lie between 0.05 and 100")
if arguments.bin < 0:
    parser.error("--bin must be above 0")
whole = arguments.band == "whole"
bin_um = arguments.bin or (4.0 if whole else 2.0)
row_height = 3.78
columns_wanted = ("Instance", "X location", "Y location", "Voltage")


def read(net):
    path = os.path.join(arguments.ir_dir, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        sys.exit(f"ir_map: FAIL no {path}")
    points = []
    line_number = 1
    try:
        with open(path, newline="") as channel:
            reader = csv.DictReader(channel)
            missing = [name for name in columns_wanted if name not in (reader.fieldnames or [])]
            if missing:
                sys.exit(f"ir_map: FAIL no column {', '.join(missing)} in the header of {path}")
            for line_number, row in enumerate(reader, 2):
                try:
                    x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
                    instance = row["Instance"].strip()
                except (KeyError, TypeError, AttributeError, ValueError):
                    sys.exit(f"ir_map: FAIL cannot read line {line_number} of {path}")
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    sys.exit(f"ir_map: FAIL cannot read line {line_number} of {path}")
                drop = (arguments.vdd - volts) if net == "VDD" else volts
                points.append((x, y, 100.0 * drop / arguments.vdd, instance))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        sys.exit(f"ir_map: FAIL cannot read {path} after line {line_number}: {error}")
    if not points:
        sys.exit(f"ir_map: FAIL no points in {path}")
    return points


supplies = {net: read(net) for net in ("VDD", "VSS")}
every = [point for points in supplies.values() for point in points]

# Choose the mapped area and its grid
if whole:
    west = min(0.0, min(point[0] for point in every))
    south_edge = min(0.0, min(point[1] for point in every))
    columns = int((max(point[0] for point in every) - west) / bin_um) + 1
    lines = int((max(point[1] for point in every) - south_edge) / bin_um) + 1
    bin_pixels = max(1, min(4, 960 // max(columns, lines)))
    in_map = every
else:
    top = max(point[1] for point in every)
    bottom = min(point[1] for point in every)
    if arguments.band == "north":
        low, high = top - arguments.depth, top + row_height
    else:
        low, high = bottom - row_height, bottom + arguments.depth
    in_band = [point for point in every if low <= point[1] <= high]
    if not in_band:
        sys.exit(f"ir_map: FAIL no cell pins in the {arguments.band} band")
    columns = int((arguments.span or max(point[0] for point in in_band)) / bin_um) + 6
    lines = int((high - low) / row_height) + 1
    bin_pixels = 4
    in_map = in_band


# Place a pin on the grid
# A pin on a bin's edge, such as a cell origin on a row, is put in one bin by the small
# tolerance, because rounding of the division would otherwise scatter a row over two lines.
tolerance = 1e-6


def grid_key(x, y):
    if whole:
        return int((x - west) / bin_um + tolerance), lines - 1 - int((y - south_edge) / bin_um + tolerance)
    if x >= columns * bin_um:
        return None
    return min(columns - 1, max(0, int(x / bin_um + tolerance))), min(lines - 1, int((high - y) / row_height + tolerance))


# Report each supply and keep the worse drop of each bin
worst_bin = {}
for net, points in supplies.items():
    worst_all = max(points, key=lambda point: point[2])
    summary = f"ir_map: {net} worst drop {worst_all[2]:.3f}% at {worst_all[3]} ({worst_all[0]:.1f}, {worst_all[1]:.1f}) um"
    if whole:
        mapped = points
        summary += f", {len(points)} pins"
    else:
        mapped = [point for point in points if low <= point[1] <= high]
        worst_band = max(mapped, key=lambda point: point[2]) if mapped else None
        summary += (f"; in the {arguments.band} band {worst_band[2]:.3f}% at {worst_band[3]}, {len(mapped)} pins" if mapped
                    else f"; no pins in the {arguments.band} band")
    print(summary)
    print(f"ir_map: {net} pins over 0.5%: {sum(point[2] > 0.5 for point in points)} of {len(points)}")
    for point in mapped:
        key = grid_key(point[0], point[1])
        if key is not None and (key not in worst_bin or point[2] > worst_bin[key][0]):
            worst_bin[key] = (point[2], net, point)
if not worst_bin:
    sys.exit(f"ir_map: FAIL no cell pins within {columns * bin_um:.0f} um of the west edge")
worst_key, (worst_drop, worst_net, worst_point) = max(worst_bin.items(), key=lambda item: item[1][0])
print(f"ir_map: worst bin {worst_drop:.3f}% of {worst_net} at {worst_point[3]} ({worst_point[0]:.1f}, {worst_point[1]:.1f}) um"
      + (f", above the scale's {arguments.scale_max:g}% and drawn white" if worst_drop > arguments.scale_max else ""))

# Colour scale
stop_shares = (0.0, 1 / 6, 1 / 3, 2 / 3, 1.0)
stop_colours = ((20, 20, 90), (30, 110, 200), (240, 200, 40), (230, 40, 30), (255, 255, 255))
stops = [(share * arguments.scale_max, rgb) for share, rgb in zip(stop_shares, stop_colours)]


def colour(value):
    for (low_value, low_colour), (high_value, high_colour) in zip(stops, stops[1:]):
        if value <= high_value:
            share = max(0.0, (value - low_value) / (high_value - low_value))
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# Glyphs of 5 x 7 pixels for the legend, one row of five a word
font = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.", "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####", "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.", "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.", "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.", "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..", ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##", "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...", ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "-": "..... ..... ..... ##### ..... ..... .....", " ": "..... ..... ..... ..... ..... ..... .....",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..", "D": "####. #...# #...# #...# #...# #...# ####.",
    "S": ".#### #.... #.... .###. ....# ....# ####.", "a": "..... ..... .###. ....# .#### #...# .####",
    "b": "#.... #.... #.##. ##..# #...# #...# ####.", "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####", "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...", "h": "#.... #.... #.##. ##..# #...# #...# #...#",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.", "k": "#.... #.... #..#. #.#.. ##... #.#.. #..#.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.", "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#", "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# ####. #.... #....", "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.", "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#", "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
}
glyph_scale = 2


def text_width(text):
    return (len(text) * 6 - 1) * glyph_scale


# Lay out the legend under the map
if whole:
    title = f"whole block, {bin_um:g} um bins"
else:
    title = f"{arguments.band} band, {arguments.depth:g} um deep, {bin_um:g} um bins"
caption = "drop in % of rail, worse of VDD and VSS"
worst_text = (f"worst {worst_drop:.3f}% {worst_net} at ({worst_point[0]:.1f}, {worst_point[1]:.1f}) um"
              + (", above the scale" if worst_drop > arguments.scale_max else ""))
empty_text = "black: no cell pin"
stop_labels = [f"{value:.3g}%" for value, _ in stops]
margin = 24
bar_width = 600
bar_top, bar_height = 62, 18
panel_height = 164
map_width, map_height = columns * bin_pixels, lines * bin_pixels
panel_width = 2 * margin + max([bar_width] + [text_width(text) for text in (title, caption, worst_text, empty_text)])
width, height = max(map_width, panel_width), map_height + panel_height
image = bytearray(width * height * 3)


def fill(left, top, box_width, box_height, rgb):
    left, right = max(0, left), min(width, left + box_width)
    if right <= left:
        return
    run = bytes(rgb) * (right - left)
    for y in range(max(0, top), min(height, top + box_height)):
        image[(y * width + left) * 3:(y * width + right) * 3] = run


def write(text, left, top, rgb=(255, 255, 255)):
    for index, character in enumerate(text):
        for row, pattern in enumerate(font[character].split()):
            for column, mark in enumerate(pattern):
                if mark == "#":
                    fill(left + (index * 6 + column) * glyph_scale, top + row * glyph_scale, glyph_scale, glyph_scale, rgb)


# Draw the bins
for (column, line), (drop, _, _) in worst_bin.items():
    fill(column * bin_pixels, line * bin_pixels, bin_pixels, bin_pixels, colour(drop))

# Ring the worst bin, white inside black so it shows on every colour
centre_x = (worst_key[0] + 0.5) * bin_pixels
centre_y = (worst_key[1] + 0.5) * bin_pixels
radius = max(8.0, 2.0 * bin_pixels + 3)
for y in range(int(centre_y - radius - 3), int(centre_y + radius + 4)):
    for x in range(int(centre_x - radius - 3), int(centre_x + radius + 4)):
        distance = math.hypot(x + 0.5 - centre_x, y + 0.5 - centre_y)
        if 0 <= x < map_width and 0 <= y < map_height and abs(distance - radius) <= 2.0:
            fill(x, y, 1, 1, (255, 255, 255) if abs(distance - radius) <= 0.8 else (0, 0, 0))

# Draw the legend
panel_top = map_height
fill(0, panel_top, width, panel_height, (64, 64, 64))
fill(0, panel_top, width, 1, (160, 160, 160))
write(title, margin, panel_top + 10)
write(caption, margin, panel_top + 34)
fill(margin - 1, panel_top + bar_top - 1, bar_width + 2, bar_height + 2, (255, 255, 255))
for offset in range(bar_width):
    fill(margin + offset, panel_top + bar_top, 1, bar_height, colour(arguments.scale_max * offset / (bar_width - 1)))
for (value, _), label in zip(stops, stop_labels):
    tick = margin + round(value / arguments.scale_max * (bar_width - 1))
    fill(tick - 1, panel_top + bar_top + bar_height + 1, 2, 6, (255, 255, 255))
    label_left = min(max(tick - text_width(label) // 2, 4), width - 4 - text_width(label))
    write(label, label_left, panel_top + bar_top + bar_height + 10)
marker = margin + round(min(1.0, max(0.0, worst_drop / arguments.scale_max)) * (bar_width - 1))
fill(marker - 2, panel_top + bar_top - 5, 5, bar_height + 10, (0, 0, 0))
fill(marker, panel_top + bar_top - 4, 1, bar_height + 8, (255, 255, 255))
write(worst_text, margin, panel_top + 114)
write(empty_text, margin, panel_top + 138)

# Write the PNG
raw = b"".join(b"\x00" + bytes(image[y * width * 3:(y + 1) * width * 3]) for y in range(height))
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(arguments.png, "wb") as channel:
    channel.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
if whole:
    print(f"ir_map: whole block of {columns * bin_um:.0f} x {lines * bin_um:.0f} um in {bin_um:g} um bins,"
          f" at {width} x {height} pixels, written to {arguments.png}")
else:
    print(f"ir_map: {arguments.band} band of {arguments.depth:.0f} um ({lines} rows), {columns * bin_um:.0f} um from the west edge,"
          f" at {width} x {height} pixels, written to {arguments.png}")
