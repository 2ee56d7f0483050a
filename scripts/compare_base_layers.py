# Base layers of two layouts

# Compares every GDS layer below Metal1 of a changed layout with the release's, shape for shape
# after flattening. The metal stack is read from the kit: the technology LEF gives the routing and
# cut layers from Metal1 upward in order, and the kit's layer map gives their GDS numbers.
# Run: klayout -zz -r compare_base_layers.py -rd base_gds=A -rd changed_gds=B -rd tech_lef=LEF
#      -rd layer_map=MAP [-rd report=FILE]

import re
import sys

import pya


def fail(message):
    print(f"BASE LAYERS FAIL: {message}")
    sys.exit(1)


# Read the metal stack from the technology LEF
def metal_stack(lef_file):
    text = open(lef_file).read()
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", match.group(2), re.M)
        if kind:
            layers.append((match.group(1), kind.group(1)))
    names = [layer for layer, kind in layers if kind in ("ROUTING", "CUT")]
    if "Metal1" not in names:
        fail(f"no routing layer Metal1 in {lef_file}")
    return names[names.index("Metal1"):]


# Map the stack's names to GDS layer numbers
def stack_numbers(map_file, names):
    numbers = {}
    for line in open(map_file):
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and words[0] in names:
            numbers.setdefault(words[0], set()).add(int(words[2]))
    missing = [name for name in names if name not in numbers]
    if missing:
        fail(f"the layer map gives no GDS layer for {', '.join(missing)}")
    return set().union(*numbers.values())


def read_layout(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_keys(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def count_shapes(layout, top, index):
    count = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        count += 1
        iterator.next()
    return count


base_gds = globals().get("base_gds")
changed_gds = globals().get("changed_gds")
tech_lef = globals().get("tech_lef")
layer_map = globals().get("layer_map")
report_file = globals().get("report")
for key, value in (("base_gds", base_gds), ("changed_gds", changed_gds), ("tech_lef", tech_lef), ("layer_map", layer_map)):
    if not value:
        fail(f"no {key} given")

names = metal_stack(tech_lef)
excluded = stack_numbers(layer_map, names)
print(f"metal stack from the technology LEF: {' '.join(names)}")
print(f"GDS layers left out: {' '.join(str(number) for number in sorted(excluded))}")

base, base_top = read_layout(base_gds)
changed, changed_top = read_layout(changed_gds)
if base_top.name != changed_top.name:
    fail(f"top cells differ: {base_top.name} and {changed_top.name}")

# Compare each base layer after flattening
base_layers = layer_keys(base)
changed_layers = layer_keys(changed)
compared = sorted(key for key in set(base_layers) | set(changed_layers) if key[0] not in excluded)
if not compared:
    fail("no layer below Metal1 in either layout")
lines = []
differing = 0
for key in compared:
    base_region = pya.Region()
    changed_region = pya.Region()
    base_count = changed_count = 0
    if key in base_layers:
        base_region = pya.Region(base_top.begin_shapes_rec(base_layers[key]))
        base_count = count_shapes(base, base_top, base_layers[key])
    if key in changed_layers:
        changed_region = pya.Region(changed_top.begin_shapes_rec(changed_layers[key]))
        changed_count = count_shapes(changed, changed_top, changed_layers[key])
    difference = base_region ^ changed_region
    area = difference.area() * base.dbu * base.dbu
    same = difference.is_empty() and base_count == changed_count
    if not same:
        differing += 1
    line = (f"{'equal' if same else 'DIFFERS'} {key[0]}/{key[1]}: {base_count} and {changed_count} shapes, "
            f"{area:.3f} um2 differ")
    print(line)
    lines.append(line)

if report_file:
    with open(report_file, "w") as report:
        report.write("\n".join(lines) + "\n")

if differing:
    fail(f"{differing} of {len(compared)} layers below Metal1 differ")
print(f"BASE LAYERS PASS: {len(compared)} layers below Metal1 equal")
