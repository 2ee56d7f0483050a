# TopMetal2 and supply pins in the final GDS

import os
import re
import sys

import pya

SUPPLY_NETS = ("VDD", "VSS")
STRAP_WIDTH_UM = 4.0
STRAP_PITCH_UM = 75.6

failures = []


def fail(message):
    print(f"FAIL  {message}")
    failures.append(message)


names = ["gds_file", "def_file", "layer_map"]
missing = [name for name in names if name not in globals()]
if missing:
    print(f"TOP METAL FAIL: missing settings {' '.join(missing)}")
    sys.exit(1)
for path in (gds_file, def_file, layer_map):
    if not os.path.isfile(path):
        print(f"TOP METAL FAIL: no file {path}")
        sys.exit(1)

# Read the GDS layer numbers from the kit's map
layer_numbers = {}
label_layers = {}
with open(layer_map) as channel:
    for line in channel:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = fields
        if name == "NAME":
            label_layers[purposes] = (int(number), int(datatype))
        else:
            layer_numbers.setdefault(name, {})[purposes] = (int(number), int(datatype))
try:
    forbidden = {name: {number for number, datatype in layer_numbers[name].values()} for name in ("TopMetal2", "TopVia2")}
    top_metal_pin = layer_numbers["TopMetal1"]["PIN,LEFPIN"]
    top_metal_label = label_layers["TopMetal1/PIN"]
except KeyError as missing_entry:
    print(f"TOP METAL FAIL: the layer map has no entry {missing_entry}")
    sys.exit(1)
print(f"layer map {layer_map}: TopMetal2 is layer {' '.join(map(str, forbidden['TopMetal2']))}, "
      f"TopVia2 layer {' '.join(map(str, forbidden['TopVia2']))}, "
      f"TopMetal1 pins {top_metal_pin[0]}/{top_metal_pin[1]}, labels {top_metal_label[0]}/{top_metal_label[1]}")

# Read the GDS
layout = pya.Layout()
print(f"reading {gds_file}")
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"TOP METAL FAIL: {len(tops)} top cells in {gds_file}")
    sys.exit(1)
top = tops[0]
cells = [top.cell_index()] + list(top.called_cells())
print(f"top cell {top.name} with {len(cells) - 1} cells below it")

# Count shapes on every datatype of TopMetal2 and TopVia2, in the top cell and every cell it places
for name, numbers in forbidden.items():
    count = 0
    where = set()
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).layer not in numbers:
            continue
        for cell_index in cells:
            shapes = layout.cell(cell_index).shapes(layer_index).size()
            if shapes:
                count += shapes
                where.add(layout.cell(cell_index).name)
    if count:
        fail(f"{count} shape{'s' if count > 1 else ''} on {name} in {', '.join(sorted(where)[:5])}")
    else:
        print(f"PASS  nothing on {name}, any datatype, in {len(cells)} cells")

# Read the supply pins and the outline of the DEF, which name each pin's net
with open(def_file) as channel:
    text = channel.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not (units and die and pins):
    print(f"TOP METAL FAIL: no UNITS, DIEAREA or PINS section in {def_file}")
    sys.exit(1)
scale = 1.0 / int(units.group(1))
die_box = [int(value) * scale for value in die.groups()]

# Read the span of the rows, which the straps feed
rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
if not rows or any(int(by) != 1 or int(step) <= 0 for _, _, _, by, step, _ in rows):
    print(f"TOP METAL FAIL: no rows of one site height, stepping east, in {def_file}")
    sys.exit(1)
rows_left = min(int(x) for x, *_ in rows) * scale
rows_right = max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows) * scale
def_straps = {}
for entry in pins.group(1).split(";"):
    header = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
    if not header or header.group(2) not in SUPPLY_NETS:
        continue
    net = header.group(2)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not place or place.group(3) != "N":
        fail(f"supply pin {header.group(1)} has no placement in orientation N, which this check reads")
        continue
    origin_x, origin_y = int(place.group(1)), int(place.group(2))
    for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        left, bottom, right, top_edge = (int(value) for value in corners)
        box = pya.DBox((origin_x + left) * scale, (origin_y + bottom) * scale,
                       (origin_x + right) * scale, (origin_y + top_edge) * scale)
        if layer != "TopMetal1":
            fail(f"supply pin of {net} on {layer}")
        def_straps.setdefault(net, []).append(box)
print(f"DEF {def_file}: die {die_box[2] - die_box[0]:.2f} x {die_box[3] - die_box[1]:.2f} um, "
      f"{len(rows)} rows from x {rows_left:g} to {rows_right:g} um, "
      + ", ".join(f"{len(def_straps.get(net, []))} {net} pin shapes" for net in SUPPLY_NETS))

# Match every TopMetal1 pin shape of the GDS with a supply pin of the DEF
layer_index = layout.find_layer(*top_metal_pin)
gds_boxes = [] if layer_index is None else [shape.dbbox() for shape in top.shapes(layer_index).each()]
net_of = {}
for net, boxes in def_straps.items():
    for box in boxes:
        net_of[(round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))] = net
strays = []
gds_straps = {net: [] for net in SUPPLY_NETS}
for box in gds_boxes:
    key = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
    if key in net_of:
        gds_straps[net_of.pop(key)].append(box)
    else:
        strays.append(box)
if strays:
    fail(f"{len(strays)} TopMetal1 pin shapes of the GDS are no supply pin of the DEF, such as {strays[0]}")
if net_of:
    fail(f"{len(net_of)} supply pin shapes of the DEF are missing from the GDS, such as {sorted(net_of)[0]}")

# Check each net's straps against the integration notes
die_height = die_box[3] - die_box[1]
centers = {}
for net in SUPPLY_NETS:
    boxes = gds_straps[net]
    full = [box for box in boxes if abs(box.bottom - die_box[1]) < 0.001 and abs(box.top - die_box[3]) < 0.001]
    if not full:
        fail(f"{net} has no TopMetal1 strap over the whole height of the block")
        continue
    wrong_width = [box for box in full if abs(box.width() - STRAP_WIDTH_UM) > 0.001]
    if wrong_width:
        fail(f"{len(wrong_width)} {net} straps are not {STRAP_WIDTH_UM} um wide, such as {wrong_width[0]}")
    outside = [box for box in boxes if not any(box.inside(strap) for strap in full)]
    if outside:
        fail(f"{len(outside)} {net} pin shapes lie off its straps, such as {outside[0]}")
    xs = sorted(round(box.center().x, 3) for box in full)
    gaps = sorted(set(round(right - left, 3) for left, right in zip(xs, xs[1:])))
    if gaps != [STRAP_PITCH_UM]:
        fail(f"{net} straps are spaced {', '.join(f'{gap:g}' for gap in gaps)} um apart, not {STRAP_PITCH_UM} um")
    # Hold each end of the rows within a pitch of the net's outermost strap
    # The die margin outside the rows holds no cell to feed, and its width differs between outlines.
    if xs[0] - rows_left > STRAP_PITCH_UM or rows_right - xs[-1] > STRAP_PITCH_UM:
        fail(f"{net} straps from x {xs[0]:g} to {xs[-1]:g} um leave more than a pitch of the rows, "
             f"x {rows_left:g} to {rows_right:g} um, without a strap")
    centers[net] = xs
    print(f"{net}: {len(full)} straps {STRAP_WIDTH_UM:g} um wide over {die_height:.2f} um, x {xs[0]:g} to {xs[-1]:g} um, "
          f"spacing {', '.join(f'{gap:g}' for gap in gaps)} um, {len(boxes) - len(full)} more pin shapes on them")

# Check that each label names the strap it stands on
label_index = layout.find_layer(*top_metal_label)
labels = [] if label_index is None else [shape for shape in top.shapes(label_index).each() if shape.is_text()]
labelled = set()
for shape in labels:
    text_name = shape.text_string
    point = pya.DPoint(shape.text_dtrans.disp.x, shape.text_dtrans.disp.y)
    if text_name not in SUPPLY_NETS:
        continue
    if not any(box.contains(point) for box in gds_straps[text_name]):
        fail(f"label {text_name} at {point} is not on a {text_name} strap")
    labelled.add(text_name)
for net in SUPPLY_NETS:
    if net not in labelled:
        fail(f"no TopMetal1 label names {net}")

if failures:
    print(f"TOP METAL FAIL: {len(failures)} of the checks above")
    sys.exit(1)
print("TOP METAL PASS: no TopMetal2 or TopVia2 shape, "
      + ", ".join(f"{len(centers[net])} {net} straps at {STRAP_PITCH_UM:g} um from x {centers[net][0]:g} um"
                  for net in SUPPLY_NETS))
