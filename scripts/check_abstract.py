# LEF abstract against the final layout

import os
import re
import sys

import pya

BOTTOM_LAYER = "Metal1"
TOP_LAYER = "TopMetal1"
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}

# Edge of each signal pin in each outline, by its name without the bit index
# The requirements' block (west_east, and recovered from release 3.1 on) takes the error stream and the
# setpoint bus in on the west edge, and the derivative of release 3.0 (north_south) takes them in on
# the north edge.
INPUT_PINS = r"err_\w+|sp_in"
OUTPUT_PINS = r"res_\w+|sp_out"
CONTROL_PINS = r"reg_\w+|clk|cfg_clk|rst_n|cfg_rst_n|scan_\w+"
OUTLINE_EDGES = {
    "west_east": [("west", INPUT_PINS), ("east", OUTPUT_PINS), ("south", CONTROL_PINS)],
    "recovered": [("west", INPUT_PINS), ("east", OUTPUT_PINS), ("south", CONTROL_PINS)],
    "north_south": [("north", INPUT_PINS), ("south", OUTPUT_PINS), ("west", CONTROL_PINS)],
}

failures = {}


def fail(kind, message):
    print(f"FAIL  {kind}: {message}")
    failures.setdefault(kind, []).append(message)


def stop(message):
    print(f"ABSTRACT FAIL: {message}")
    sys.exit(1)


names = ["lef_file", "def_file", "tech_lef"]
missing = [name for name in names if name not in globals()]
if missing:
    stop(f"missing settings {' '.join(missing)}")
for path in (lef_file, def_file, tech_lef):
    if not os.path.isfile(path):
        stop(f"no file {path}")

# Take the outline from SEA_OUTLINE, with the flow settings' default
outline_name = os.environ.get("SEA_OUTLINE", "west_east")
if outline_name not in OUTLINE_EDGES:
    stop(f"unknown outline '{outline_name}', expected {' or '.join(OUTLINE_EDGES)}")
EDGE_RULES = OUTLINE_EDGES[outline_name]
print(f"outline {outline_name}: " + ", ".join(f"{pattern} on the {edge} edge" for edge, pattern in EDGE_RULES))


def words_of(line):
    return line.split("#")[0].split()


# Read the layer stack and the largest spacing of each routing layer
def read_technology(path):
    stack = []
    spacing = {}
    layer = None
    in_table = False
    with open(path) as channel:
        for line in channel:
            words = words_of(line)
            if not words:
                continue
            if layer is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer, layer_type = words[1], None
                continue
            if words == ["END", layer]:
                if layer_type in ("ROUTING", "CUT"):
                    stack.append((layer, layer_type))
                layer, in_table = None, False
                continue
            if words[0] == "TYPE":
                layer_type = words[1]
            elif words[0] == "SPACING" and layer_type == "ROUTING":
                spacing[layer] = max(spacing.get(layer, 0.0), float(words[1]))
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH":
                values = [float(word) for word in words[2:] if word != ";"]
                spacing[layer] = max([spacing.get(layer, 0.0)] + values)
                in_table = ";" not in words
    return stack, spacing


stack, spacing = read_technology(tech_lef)
layer_names = [name for name, _ in stack]
if BOTTOM_LAYER not in layer_names or TOP_LAYER not in layer_names:
    stop(f"the technology LEF {tech_lef} has no layer {BOTTOM_LAYER} or {TOP_LAYER}")
low, high = layer_names.index(BOTTOM_LAYER), layer_names.index(TOP_LAYER)
block_layers = layer_names[low:high + 1]
above_layers = layer_names[high + 1:]
covered_layers = [name for name, layer_type in stack[low:high + 1] if layer_type == "ROUTING"]
missing_spacing = [name for name in covered_layers if name not in spacing]
if missing_spacing:
    stop(f"no spacing for {' '.join(missing_spacing)} in {tech_lef}")
print(f"technology {tech_lef}: block layers {' '.join(block_layers)}, above them {' '.join(above_layers)}")

# Read the DEF: units, die, signal and supply pins, and the supply straps
print(f"reading {def_file}")
with open(def_file) as channel:
    def_text = channel.read()
units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
die_match = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", def_text, re.M)
pins_match = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", def_text, re.M | re.S)
special_match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", def_text, re.M | re.S)
if not (units_match and die_match and pins_match and special_match):
    stop(f"no UNITS, DIEAREA, PINS or SPECIALNETS section in {def_file}")
units = int(units_match.group(1))
corners = [tuple(int(value) for value in point) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", die_match.group(1))]
if len(corners) != 2:
    stop(f"the die of {def_file} is a polygon of {len(corners)} points, which this check does not read")
die = pya.Box(pya.Point(*corners[0]), pya.Point(*corners[1]))
outline = pya.Box(0, 0, die.width(), die.height())


def region_of(boxes):
    region = pya.Region()
    for box in boxes:
        region.insert(box)
    return region


def um(value):
    return f"{value / units:g}"


def box_text(box):
    return f"({um(box.left)} {um(box.bottom)}) ({um(box.right)} {um(box.top)})"


def read_def_pins(text):
    pins = {}
    for entry in re.split(r"^\s*- ", text, flags=re.M)[1:]:
        tokens = entry.replace(";", " ; ").split()
        name = tokens[0]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = [{"shapes": [], "place": None}]
        index = 1
        while index < len(tokens) and tokens[index] != ";":
            if tokens[index] != "+":
                stop(f"DEF pin {name}: unparsed word {tokens[index]}")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = tokens[index]
                index += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                if ports[-1]["shapes"] or ports[-1]["place"]:
                    ports.append({"shapes": [], "place": None})
            elif keyword == "LAYER":
                layer = tokens[index]
                index += 1
                while tokens[index] != "(":
                    index += 2
                values = [int(tokens[index + offset]) for offset in (1, 2, 5, 6)]
                index += 8
                ports[-1]["shapes"].append((layer, pya.Box(*values)))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                ports[-1]["place"] = (int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4])
                index += 5
            else:
                stop(f"DEF pin {name}: the statement + {keyword} is not read by this check")
        for port in ports:
            if not port["shapes"]:
                continue
            if not port["place"]:
                stop(f"DEF pin {name} has shapes without a placement")
            x, y, orientation = port["place"]
            if orientation != "N":
                stop(f"DEF pin {name} is placed in orientation {orientation}, which this check does not read")
            for layer, box in port["shapes"]:
                pin["shapes"].append((layer, box.moved(x - die.left, y - die.bottom)))
        pins[name] = pin
    return pins


# Read the wires of each special net, as boxes by layer
def read_special_wires(text):
    wires = {}
    for entry in re.split(r"^\s*- ", text, flags=re.M)[1:]:
        tokens = entry.replace(";", " ; ").split()
        net = tokens[0]
        index = 1
        while index < len(tokens) and tokens[index] != ";":
            if tokens[index] in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                stop(f"special net {net}: + {tokens[index]} {tokens[index + 1]}, which this check does not read")
            if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NEW"):
                index += 1
                continue
            layer, width = tokens[index + 1], int(tokens[index + 2])
            index += 3
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            points = []
            while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else 0
                    points.append((x, y, extension))
                    index = close + 1
                else:
                    if layer in block_layers[-1:] + above_layers:
                        stop(f"special net {net}: via {tokens[index]} in a {layer} wire, which this check does not read")
                    index += 1
            half = width // 2
            # Special wires end flush with their points, unless a point gives an extension
            for start, end in zip(points, points[1:]):
                box = pya.Box(min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
                if box.width() == 0:
                    box = pya.Box(box.left - half, box.bottom - start[2], box.right + half, box.top + end[2])
                elif box.height() == 0:
                    box = pya.Box(box.left - start[2], box.bottom - half, box.right + end[2], box.top + half)
                else:
                    stop(f"special net {net}: a diagonal {layer} wire, which this check does not read")
                wires.setdefault(net, {}).setdefault(layer, []).append(box.moved(-die.left, -die.bottom))
    return wires


def_pins = read_def_pins(pins_match.group(1))
special_wires = read_special_wires(special_match.group(1))
design_match = re.search(r"^DESIGN (\S+) ;", def_text, re.M)
design = design_match.group(1) if design_match else None
del def_text
print(f"DEF design {design}: die {box_text(die)}, {len(def_pins)} pins, special nets {' '.join(sorted(special_wires))}")

# Read the LEF macro line by line, and stop on any line that is not understood
print(f"reading {lef_file}")
macros = []
macro = None
state = "top"
with open(lef_file) as channel:
    lines = list(enumerate(channel, 1))
for number, line in lines:
    words = words_of(line)
    if not words:
        continue
    where = f"{lef_file}:{number}"
    if state == "top":
        if words[0] == "MACRO":
            macro = {"name": words[1], "size": None, "origin": (0, 0), "pins": {}, "obstruction": {}}
            macros.append(macro)
            state = "macro"
        elif words[0] == "UNITS":
            state = "units"
        elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or words == ["END", "LIBRARY"]:
            pass
        else:
            stop(f"{where}: unparsed line {line.strip()}")
    elif state == "units":
        if words == ["END", "UNITS"]:
            state = "top"
    elif state == "macro":
        if words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
            macro["size"] = (words[1], words[3])
        elif words[0] == "ORIGIN":
            macro["origin"] = (words[1], words[2])
        elif words[0] in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
            pass
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            pin_name = words[1]
            state = "pin"
        elif words == ["OBS"]:
            layer = None
            state = "obstruction"
        elif words == ["END", macro["name"]]:
            state = "top"
        else:
            stop(f"{where}: unparsed line {line.strip()}")
    elif state == "pin":
        if words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = words[1]
        elif words[0].startswith("ANTENNA") or words[0] in ("SHAPE", "TAPERRULE", "PROPERTY"):
            pass
        elif words == ["PORT"]:
            layer = None
            state = "port"
        elif words == ["END", pin_name]:
            state = "macro"
        else:
            stop(f"{where}: unparsed line {line.strip()}")
    elif state in ("port", "obstruction"):
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            values = [word for word in words[1:] if word != ";"]
            if values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                stop(f"{where}: unparsed line {line.strip()}")
            shape = (layer, values)
            if state == "port":
                pin["shapes"].append(shape)
            else:
                macro["obstruction"].setdefault(layer, []).append(values)
        elif words[0] == "CLASS" and state == "port":
            pass
        elif words == ["END"]:
            state = "pin" if state == "port" else "macro"
        else:
            stop(f"{where}: the line {line.strip()} is not read by this check")
if len(macros) != 1:
    stop(f"{len(macros)} macros in {lef_file}, where one is expected")
if macro["name"] != design:
    fail("outline", f"the macro is named {macro['name']}, the DEF's design {design}")


# Convert LEF microns to DEF units, which must fall on the DEF grid
def to_units(value):
    scaled = float(value) * units
    if abs(scaled - round(scaled)) > 1e-6:
        stop(f"the LEF value {value} is off the DEF grid of 1/{units} um")
    return int(round(scaled))


origin = [to_units(value) for value in macro["origin"]]


def lef_box(values):
    left, bottom, right, top = (to_units(value) for value in values)
    return pya.Box(left + origin[0], bottom + origin[1], right + origin[0], top + origin[1])


lef_pins = {}
for name, pin in macro["pins"].items():
    lef_pins[name] = {"direction": pin["direction"], "use": pin["use"],
                      "shapes": [(layer, lef_box(values)) for layer, values in pin["shapes"]]}
obstruction = {layer: [lef_box(values) for values in boxes] for layer, boxes in macro["obstruction"].items()}
print(f"LEF macro {macro['name']}: size {macro['size'][0]} x {macro['size'][1]} um, {len(lef_pins)} pins, "
      f"obstruction on {' '.join(obstruction)}")

# Compare the outline with the die
if macro["size"] is None:
    fail("outline", "the macro has no SIZE")
else:
    size = [to_units(value) for value in macro["size"]]
    if size != [die.width(), die.height()]:
        fail("outline", f"SIZE {um(size[0])} x {um(size[1])} um, die {um(die.width())} x {um(die.height())} um")
    else:
        print(f"PASS  outline {um(size[0])} x {um(size[1])} um equals the die")

# Compare the set of pins, and each pin's direction, use and shapes
for name in sorted(set(def_pins) - set(lef_pins)):
    fail("pin set", f"{name} is in the DEF but not in the LEF")
for name in sorted(set(lef_pins) - set(def_pins)):
    fail("pin set", f"{name} is in the LEF but not in the DEF")
common = sorted(set(lef_pins) & set(def_pins))
matched = 0
for name in common:
    lef_pin, def_pin = lef_pins[name], def_pins[name]
    for field in ("direction", "use"):
        if lef_pin[field] != def_pin[field]:
            fail("pin kind", f"{name} has {field} {lef_pin[field]} in the LEF and {def_pin[field]} in the DEF")
    if def_pin["use"] in ("POWER", "GROUND"):
        continue
    lef_shapes = sorted((layer, box.left, box.bottom, box.right, box.top) for layer, box in lef_pin["shapes"])
    def_shapes = sorted((layer, box.left, box.bottom, box.right, box.top) for layer, box in def_pin["shapes"])
    if [shape[0] for shape in lef_shapes] != [shape[0] for shape in def_shapes]:
        fail("pin layer", f"{name} is on {' '.join(shape[0] for shape in lef_shapes)} in the LEF "
             f"and on {' '.join(shape[0] for shape in def_shapes)} in the DEF")
    elif lef_shapes != def_shapes:
        fail("pin position", f"{name} is at {' '.join(box_text(pya.Box(*shape[1:])) for shape in lef_shapes)} in the LEF "
             f"and at {' '.join(box_text(pya.Box(*shape[1:])) for shape in def_shapes)} in the DEF")
    else:
        matched += 1
signal_count = len([name for name in common if def_pins[name]["use"] not in ("POWER", "GROUND")])
print(f"{matched} of {signal_count} signal pins have the DEF's layer and rectangles")


# Find the one edge that a pin touches
def edge_of(shapes):
    if not shapes:
        return "none"
    bounds = pya.Box()
    for _, box in shapes:
        bounds += box
    sides = [side for side, touches in (("west", bounds.left == outline.left), ("east", bounds.right == outline.right),
                                        ("south", bounds.bottom == outline.bottom), ("north", bounds.top == outline.top))
             if touches]
    return sides[0] if len(sides) == 1 else "+".join(sides) or "inside"


# Check each signal pin's edge against the requirements, in both views
edge_counts = {}
for source, pins in (("LEF", lef_pins), ("DEF", def_pins)):
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        required = [edge for edge, pattern in EDGE_RULES if re.fullmatch(pattern, base)]
        found = edge_of(pin["shapes"])
        if not required:
            fail("pin edge", f"{name} has no edge in the {outline_name} outline, and the {source} places it {found}")
        elif found != required[0]:
            fail("pin edge", f"{name} is on the {found} edge in the {source}, "
                 f"the {outline_name} outline wants {required[0]}")
        elif source == "LEF":
            edge_counts[found] = edge_counts.get(found, 0) + 1
print("pins by edge in the LEF: " + ", ".join(f"{edge} {count}" for edge, count in sorted(edge_counts.items())))

# Check that nothing lies above the block's layers or on an unknown layer
for name, pin in lef_pins.items():
    for layer, box in pin["shapes"]:
        if layer in above_layers:
            fail("top metal", f"pin {name} has a shape on {layer} at {box_text(box)}")
        elif layer not in block_layers:
            fail("top metal", f"pin {name} has a shape on the unknown layer {layer}")
for layer, boxes in obstruction.items():
    if layer in above_layers:
        fail("top metal", f"{len(boxes)} obstruction shapes on {layer}, such as {box_text(boxes[0])}")
    elif layer not in block_layers:
        fail("top metal", f"{len(boxes)} obstruction shapes on the unknown layer {layer}")

# Check that the obstruction covers each layer, but for the pins and a clearance around them
# A point of a layer may be free of obstruction only inside a pin shape of that layer grown by the
# largest spacing of the layer in the technology LEF, so that the top can reach the pin and nothing else.
outline_region = pya.Region(outline)
for layer in covered_layers:
    pin_boxes = [box for pin in lef_pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
    obstruction_region = pya.Region()
    for box in obstruction.get(layer, []):
        obstruction_region.insert(box)
    covered = (obstruction_region + region_of(pin_boxes)).merged()
    holes = outline_region - covered
    clearance = int(round(spacing[layer] * units))
    access = region_of([box.enlarged(clearance, clearance) for box in pin_boxes]) & outline_region
    open_area = (holes - access).merged()
    outside = obstruction_region - outline_region
    if not obstruction.get(layer):
        fail("obstruction", f"no obstruction on {layer}")
    elif not open_area.is_empty():
        largest = max(open_area.each(), key=lambda polygon: polygon.area())
        share = 100.0 * open_area.area() / outline.area()
        fail("obstruction", f"{layer} is open outside pin access on {open_area.area() / units ** 2:.3f} um2 "
             f"({share:.1f}% of the outline) in {open_area.count()} areas, the largest of "
             f"{largest.area() / units ** 2:.3f} um2 within {box_text(largest.bbox())}")
    else:
        print(f"PASS  obstruction covers {layer} but for {len(pin_boxes)} pin shapes and {spacing[layer]:g} um around them")
    if not outside.is_empty():
        fail("obstruction", f"{layer} obstruction reaches outside the outline at {box_text(outside.bbox())}")

# Check the supply pins against the TopMetal1 straps of the special nets and the DEF's supply pins
for name, use in SUPPLY_USES.items():
    lef_pin, def_pin = lef_pins.get(name), def_pins.get(name)
    if not lef_pin or lef_pin["use"] != use:
        fail("supply", f"the LEF has no pin {name} with USE {use}")
        continue
    if not def_pin or def_pin["use"] != use:
        fail("supply", f"the DEF has no pin {name} with USE {use}")
        continue
    off_layer = [layer for layer, _ in lef_pin["shapes"] if layer != TOP_LAYER]
    if off_layer:
        fail("supply", f"{name} has {len(off_layer)} shapes on {' '.join(sorted(set(off_layer)))}, not {TOP_LAYER}")
    lef_region = region_of([box for layer, box in lef_pin["shapes"] if layer == TOP_LAYER]).merged()
    strap_region = region_of(special_wires.get(name, {}).get(TOP_LAYER, [])).merged()
    pin_region = region_of([box for layer, box in def_pin["shapes"] if layer == TOP_LAYER]).merged()
    if strap_region.is_empty():
        fail("supply", f"the DEF's special net {name} has no {TOP_LAYER} wire")
        continue
    for what, region in (("special net wires", strap_region), ("supply pin", pin_region)):
        difference = lef_region ^ region
        if not difference.is_empty():
            fail("supply", f"{name} differs from the DEF's {what} on {TOP_LAYER} by {difference.area() / units ** 2:.3f} um2, "
                 f"within {box_text(difference.bbox())}")
    straps = sorted(lef_region.each(), key=lambda polygon: polygon.bbox().left)
    widths = sorted({um(polygon.bbox().width()) for polygon in straps})
    print(f"{name}: {len(straps)} {TOP_LAYER} straps, {' '.join(widths)} um wide, x {um(straps[0].bbox().left)} "
          f"to {um(straps[-1].bbox().right)} um")
for name, pin in lef_pins.items():
    if pin["use"] in ("POWER", "GROUND") and name not in SUPPLY_USES:
        fail("supply", f"the LEF has the further supply pin {name}")

if failures:
    print("ABSTRACT FAIL: " + ", ".join(f"{kind} {len(messages)}" for kind, messages in failures.items()))
    sys.exit(1)
print(f"ABSTRACT PASS: {signal_count} signal pins and {len(SUPPLY_USES)} supply pins equal the layout's, "
      f"on the edges of the {outline_name} outline, outline {um(die.width())} x {um(die.height())} um, "
      f"{BOTTOM_LAYER} to {TOP_LAYER} covered, nothing above {TOP_LAYER}")
