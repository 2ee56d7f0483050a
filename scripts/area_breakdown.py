#!/usr/bin/env python3
"""Area of a placed or routed block by floorplan region, by cell kind and by unit."""
# Logic cells carry flat names, so each is given the unit of the first named register that its
# output reaches, or of the first that reaches its input when none lies ahead of it.

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("lef_files", nargs="+")
parser.add_argument("--halo", type=float, default=15.12, help="keep-out around each macro, um")
parser.add_argument("--label", default="")
args = parser.parse_args()


def stop(message):
    print(f"AREA BREAKDOWN FAIL: {message}")
    sys.exit(1)


# Read the cell sizes and output pins
sizes = {}
outputs = collections.defaultdict(set)
for lef in args.lef_files:
    text = open(lef).read()
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
        if size:
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", macro.group(2), re.S):
            if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                outputs[macro.group(1)].add(pin.group(1))
if not sizes:
    stop("no MACRO with a SIZE in the LEF files")

# Read the die, rows, components and nets
text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
rows = []
for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
    site = sizes.get(row.group(1))
    x, y = int(row.group(2)) / units, int(row.group(3)) / units
    count = int(row.group(4))
    step = int(row.group(6)) / units
    rows.append((x, y, x + count * step, y + (site[1] if site else 3.78)))
if not rows:
    stop(f"no ROW in {args.def_file}")
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    stop(f"no COMPONENTS in {args.def_file}")
cells = {}
for entry in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
    name, master, rest = entry.groups()
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    if master not in sizes:
        stop(f"no LEF size for {master} of {name}")
    if not place:
        stop(f"{name} is not placed")
    width, height = sizes[master]
    if place.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(place.group(1)) / units, int(place.group(2)) / units
    cells[name.replace("\\", "")] = (master, x, y, x + width, y + height)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
drivers = {}
loads = collections.defaultdict(list)
inputs_of = collections.defaultdict(list)
for net in re.finditer(r"^\s*- (\S+)(.*?);", nets.group(1) if nets else "", re.M | re.S):
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", net.group(2)) if inst != "PIN"]
    source = [inst for inst, pin in pins if inst in cells and pin in outputs[cells[inst][0]]]
    sinks = [inst for inst, pin in pins if inst in cells and pin not in outputs[cells[inst][0]]]
    for inst in source:
        loads[inst].extend(sinks)
        for sink in sinks:
            inputs_of[sink].append(inst)

core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
area = lambda box: max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return area((max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3])))


# Sort the cells by kind
def kind_of(name, master):
    if master.startswith("RM_"):
        return "macro"
    if "fill" in master or "decap" in master:
        return "fill"
    if name.startswith("spare_"):
        return "spare"
    if name.startswith("scan_enable"):
        return "scan enable tree"
    if name.startswith(("clkbuf", "clkload", "clock_", "sram_clock")) or re.match(r"^u_\S*clock", name):
        return "clock tree"
    if "antenna" in master:
        return "diode"
    if "lgcp" in master:
        return "clock gate"
    if re.match(r"sg13g2_s?df", master) or "dll" in master:
        return "flip-flop"
    if "tie" in master:
        return "tie"
    if name.startswith(("rebuffer", "hold", "input", "output", "fanout", "load_slew", "split", "wire", "max_", "place")):
        return "repair and port buffer"
    return "logic"


kinds = {name: kind_of(name, master) for name, (master, *_box) in cells.items()}


# Give each cell its unit
def named_unit(name):
    match = re.match(r"(u_\w+)\.", name)
    return match.group(1) if match else None


unit = {name: named_unit(name) for name in cells}
for direction in (loads, inputs_of):
    pending = [name for name in cells if unit[name] is None and kinds[name] not in ("fill", "macro")]
    for name in pending:
        seen, frontier, found = {name}, [name], None
        while frontier and not found:
            following = []
            for current in frontier:
                for other in direction.get(current, []):
                    if other in seen:
                        continue
                    seen.add(other)
                    if named_unit(other) and kinds[other] == "flip-flop":
                        found = named_unit(other)
                        break
                    following.append(other)
                if found:
                    break
            frontier = following[:20000]
        if found and direction is loads:
            unit[name] = found
        elif found and unit[name] is None:
            unit[name] = found
for name in cells:
    if unit[name] is None:
        unit[name] = "(none)"

# Regions of the floorplan
macros = {name: box for name, (master, *box) in cells.items() if master.startswith("RM_")}
history = sorted((box for name, box in macros.items() if "hist" in name), key=lambda box: box[1])
profile = sorted((box for name, box in macros.items() if "prof" in name), key=lambda box: box[1])
if len(history) != 4 or len(profile) != 2:
    stop(f"expected four history and two profile macros, found {len(history)} and {len(profile)}")
halo = args.halo
regions = []


def between(lower, upper, left, right):
    return (left, lower[3], right, upper[1])


history_left = min(box[0] for box in history)
history_right = max(box[2] for box in history)
channel_boxes = []
gap_boxes = []
for lower, upper in zip(history, history[1:]):
    span = upper[1] - lower[3]
    box = between(lower, upper, history_left, history_right)
    (channel_boxes if span > 2 * halo + 20 else gap_boxes).append(box)
profile_channel = between(profile[0], profile[1], min(box[0] for box in profile), max(box[2] for box in profile))
column = (max(core[0], history_left - halo), max(core[1], history[0][1] - halo), min(core[2], history_right + halo),
          min(core[3], history[-1][3] + halo))
pair = (max(core[0], profile[0][0] - halo), max(core[1], profile[0][1] - halo), min(core[2], profile[0][2] + halo),
        min(core[3], profile[1][3] + halo))
band = (core[0], core[1], column[2], column[1]) if column[1] > core[1] + 1 else None
for index, box in enumerate(channel_boxes):
    regions.append((f"history channel {index + 1}", box, "channel"))
for box in gap_boxes:
    regions.append(("gap between the history pairs", box, "gap"))
regions.append(("profile channel", profile_channel, "channel"))
column_rest = area(column) - sum(area(box) for box in history) - sum(area(box) for box in channel_boxes + gap_boxes)
pair_rest = area(pair) - sum(area(box) for box in profile) - area(profile_channel)
if band:
    regions.append(("band below the column", band, "logic"))

# Standard cells in each region, by the area of their overlap
standard = {name: box for name, (master, *box) in cells.items() if kinds[name] not in ("fill", "macro")}
standard_total = sum(area(box) for box in standard.values())


def cells_in(box):
    return sum(overlap(box, cell) for cell in standard.values())


title = f" of {args.label}" if args.label else ""
print(f"Area breakdown{title} from {args.def_file}")
print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um = {area(die):,.0f} um2, "
      f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um = {area(core):,.0f} um2")
print(f"{'region':38s} {'area um2':>11s} {'share':>6s} {'cells um2':>10s} {'density':>8s}")


def line(name, size, cell_area=None):
    density = f"{100 * cell_area / size:7.1f}%" if cell_area is not None and size > 0 else ""
    cell_text = f"{cell_area:10,.0f}" if cell_area is not None else ""
    print(f"{name:38s} {size:11,.0f} {100 * size / area(die):5.1f}% {cell_text:>10s} {density}")


line("die-to-core margin", area(die) - area(core))
line("history macros (4)", sum(area(box) for box in history))
line("profile macros (2)", sum(area(box) for box in profile))
for name, box, _ in regions:
    line(name, area(box), cells_in(box))
line("keep-outs of the history column", column_rest, None)
line("keep-outs of the profile pair", pair_rest, None)
inside = [box for _, box, _ in regions] + [column, pair]
rest = area(core) - area(column) - area(pair) - (area(band) if band else 0) + overlap(column, pair)
rest_cells = standard_total - cells_in(column) - cells_in(pair) - (cells_in(band) if band else 0)
line("logic east of the column", rest, rest_cells)
row_area = sum(area(row) for row in rows)
print(f"rows {row_area:,.0f} um2, standard cells {standard_total:,.0f} um2, {100 * standard_total / row_area:.1f}% of the rows")

# Cells by kind and by unit
print()
print(f"{'kind':26s} {'cells':>7s} {'area um2':>10s} {'share':>6s}")
by_kind = collections.defaultdict(lambda: [0, 0.0])
for name, box in standard.items():
    by_kind[kinds[name]][0] += 1
    by_kind[kinds[name]][1] += area(box)
for kind, (count, size) in sorted(by_kind.items(), key=lambda item: -item[1][1]):
    print(f"{kind:26s} {count:7d} {size:10,.0f} {100 * size / standard_total:5.1f}%")
print()
kind_names = [kind for kind, _ in sorted(by_kind.items(), key=lambda item: -item[1][1])]
print(f"{'unit':14s} {'cells':>7s} {'area um2':>10s} " + " ".join(f"{kind[:12]:>12s}" for kind in kind_names))
by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
counts = collections.Counter()
for name, box in standard.items():
    by_unit[unit[name]][kinds[name]] += area(box)
    counts[unit[name]] += 1
for name, shares in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
    print(f"{name:14s} {counts[name]:7d} {sum(shares.values()):10,.0f} " + " ".join(f"{shares[kind]:12,.0f}" for kind in kind_names))
print("AREA BREAKDOWN DONE")
