#!/usr/bin/env python3
# Setpoint bus pin order from the final layout

import csv
import hashlib
import os
import re
import sys

BUS_WIDTH = 128
SIDES = (("sp_in", "west"), ("sp_out", "east"))
# The derivative of release 3.0 takes the bus in on the north edge and out on the south edge
NORTH_SOUTH_SIDES = (("sp_in", "north"), ("sp_out", "south"))


def stop(message):
    print(f"PIN ORDER FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    stop("usage: write_pin_order.py DEF CSV RST")
def_file, csv_file, rst_file = sys.argv[1:]
if not os.path.isfile(def_file):
    stop(f"no file {def_file}")

# Read the units, the die and the setpoint pins of the DEF
print(f"reading {def_file}")
with open(def_file, "rb") as channel:
    raw = channel.read()
digest = hashlib.sha256(raw).hexdigest()[:12]
text = raw.decode()
del raw
units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
pins_match = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not (units_match and die_match and pins_match):
    stop(f"no UNITS, rectangular DIEAREA or PINS section in {def_file}")
units = int(units_match.group(1))
die_left, die_bottom, die_right, die_top = (int(value) for value in die_match.groups())

pins = {}
for entry in re.split(r"^\s*- ", pins_match.group(1), flags=re.M)[1:]:
    name = entry.split()[0]
    found = re.fullmatch(r"(sp_in|sp_out)\[(\d+)\]", name)
    if not found:
        continue
    shapes = re.findall(r"\+ LAYER (\S+) (?:\S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if len(shapes) != 1 or len(places) != 1:
        stop(f"{name} has {len(shapes)} shapes and {len(places)} placements, where one of each is read")
    layer, *corners = shapes[0]
    x, y, orientation = places[0]
    if orientation != "N":
        stop(f"{name} is placed in orientation {orientation}, which is not read")
    left, bottom, right, top = (int(value) for value in corners)
    box = (int(x) + left, int(y) + bottom, int(x) + right, int(y) + top)
    touches = [side for side, hit in (("west", box[0] == die_left), ("east", box[2] == die_right),
                                      ("south", box[1] == die_bottom), ("north", box[3] == die_top)) if hit]
    edge = touches[0] if len(touches) == 1 else "+".join(touches) or "inside"
    pins[(found.group(1), int(found.group(2)))] = {"name": name, "layer": layer, "box": box, "edge": edge}
print(f"{len(pins)} setpoint pins in a die of ({die_left} {die_bottom}) ({die_right} {die_top}) at {units} units per um")

# Choose the outline from the edge of sp_in[0]: west to east, or north to south
if ("sp_in", 0) in pins and pins[("sp_in", 0)]["edge"] == "north":
    SIDES = NORTH_SOUTH_SIDES
along = 1 if SIDES[0][1] == "west" else 0
across = "y" if along else "x"
order = "from south to north" if along else "from west to east"

# Check every bit, its edges and places, and the order along the edges
problems = []
for bus, _ in SIDES:
    extra = sorted(bit for name, bit in pins if name == bus and bit >= BUS_WIDTH)
    if extra:
        problems.append(f"{bus} has bits beyond {BUS_WIDTH - 1}: {extra[:4]}")
    absent = [bit for bit in range(BUS_WIDTH) if (bus, bit) not in pins]
    if absent:
        problems.append(f"{bus} misses bits {absent[:8]}")
if not problems:
    for bit in range(BUS_WIDTH):
        west, east = pins[("sp_in", bit)], pins[("sp_out", bit)]
        for pin, (_, side) in zip((west, east), SIDES):
            if pin["edge"] != side:
                problems.append(f"{pin['name']} is on the {pin['edge']} edge, not the {side}")
        west_y = west["box"][along] + west["box"][along + 2]
        east_y = east["box"][along] + east["box"][along + 2]
        if west_y != east_y:
            problems.append(f"{west['name']} and {east['name']} stand at {across} {west_y / 2 / units:g} and "
                            f"{east_y / 2 / units:g} um")
        if bit:
            for bus, _ in SIDES:
                below, here = pins[(bus, bit - 1)]["box"], pins[(bus, bit)]["box"]
                if here[along] + here[along + 2] <= below[along] + below[along + 2]:
                    problems.append(f"{bus}[{bit}] is not {'north' if along else 'east'} of {bus}[{bit - 1}]")
for problem in problems:
    print(f"FAIL  {problem}")
if problems:
    stop(f"{len(problems)} problems in the setpoint pins of {def_file}")


def um(value):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def center(box):
    return um((box[0] + box[2]) / 2), um((box[1] + box[3]) / 2)


# Write the view, one row a pin, in the order along the edges
os.makedirs(os.path.dirname(os.path.abspath(csv_file)), exist_ok=True)
with open(csv_file, "w", newline="") as channel:
    table = csv.writer(channel, lineterminator="\n")
    table.writerow(["bit", "pin", "edge", "layer", "x_um", "y_um", "left_um", "bottom_um", "right_um", "top_um"])
    for bit in range(BUS_WIDTH):
        for bus, _ in SIDES:
            pin = pins[(bus, bit)]
            box = pin["box"]
            table.writerow([bit, pin["name"], pin["edge"], pin["layer"], *center(box), *(um(value) for value in box)])
print(f"wrote {csv_file}")

# Write the table for the integration notes
lines = [
    f".. Generated by scripts/write_pin_order.py, which make views and make pin-order run, from",
    f"   {def_file} (sha256 {digest}). Regenerate it from the final layout, never edit it.",
    "",
    f".. csv-table:: Setpoint pin order, {order}",
    '   :header: "Bit", "Layer", "``sp_in`` center (um)", "``sp_out`` center (um)", '
    '"``sp_in`` rectangle (um)", "``sp_out`` rectangle (um)"',
    "",
]
for bit in range(BUS_WIDTH):
    west, east = pins[("sp_in", bit)], pins[("sp_out", bit)]
    cells = [str(bit), west["layer"] if west["layer"] == east["layer"] else f"{west['layer']} / {east['layer']}"]
    cells += ["({}, {})".format(*center(pin["box"])) for pin in (west, east)]
    cells += ["({}, {}) ({}, {})".format(*(um(value) for value in pin["box"])) for pin in (west, east)]
    lines.append("   " + ", ".join(f'"{cell}"' for cell in cells))
os.makedirs(os.path.dirname(os.path.abspath(rst_file)), exist_ok=True)
with open(rst_file, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print(f"wrote {rst_file}")

first, last = pins[("sp_in", 0)]["box"], pins[("sp_in", BUS_WIDTH - 1)]["box"]
if along:
    print(f"PIN ORDER PASS: {BUS_WIDTH} bits, sp_in on the west and sp_out on the east edge at equal heights, "
          f"from y {center(first)[1]} to {center(last)[1]} um")
else:
    print(f"PIN ORDER PASS: {BUS_WIDTH} bits, sp_in on the north and sp_out on the south edge at equal x, "
          f"from x {center(first)[0]} to {center(last)[0]} um")
