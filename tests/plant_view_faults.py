#!/usr/bin/env python3
# Faulty copies of the LEF abstract and of the setpoint pins

import os
import re
import sys

COVERED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


class PlantError(Exception):
    pass


def write(out_dir, file_name, text, what):
    path = os.path.join(out_dir, file_name)
    with open(path, "w") as channel:
        channel.write(text)
    print(f"{path}: {what}")


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def pin_span(text, name):
    match = re.search(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", text, re.M | re.S)
    if not match:
        raise PlantError(f"the LEF has no pin {name}")
    return match.start(), match.end()


def pin_rects(text, name):
    start, end = pin_span(text, name)
    return list(re.finditer(r"RECT +(\S+) (\S+) (\S+) (\S+) ;", text[start:end])), start, end


def replace_rect(text, name, index, values):
    rects, start, end = pin_rects(text, name)
    if len(rects) <= index:
        raise PlantError(f"pin {name} has {len(rects)} rectangles")
    rect = rects[index]
    line = "RECT  " + " ".join(number(value) for value in values) + " ;"
    return text[:start + rect.start()] + line + text[start + rect.end():]


def def_pin_span(text, name):
    match = re.search(r"^    - " + re.escape(name) + r" \+ NET .*?;\n", text, re.M | re.S)
    if not match:
        raise PlantError(f"the DEF has no pin {name}")
    return match.start(), match.end()


def def_placement(text, name):
    start, end = def_pin_span(text, name)
    found = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \) N", text[start:end])
    if not found:
        raise PlantError(f"the DEF pin {name} is not FIXED in orientation N")
    return found, start


def set_def_placement(text, name, x, y):
    found, start = def_placement(text, name)
    return text[:start + found.start()] + f"+ FIXED ( {x} {y} ) N" + text[start + found.end():]


def plant(lef_file, def_file, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    with open(lef_file) as channel:
        lef = channel.read()
    with open(def_file) as channel:
        layout = channel.read()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", lef, re.M)
    obstruction = re.search(r"^  OBS\n.*?^  END\n", lef, re.M | re.S)
    if not (size and obstruction):
        raise PlantError(f"no SIZE or OBS in {lef_file}")
    width, height = float(size.group(1)), float(size.group(2))

    # Cover every layer of the block, as the layout tool's bloated abstract does, so that each fault
    # below is the only one of its copy
    full = f"     RECT  0 0 {number(width)} {number(height)} ;\n"
    covered_block = "  OBS\n" + "".join(f"    LAYER {layer} ;\n{full}" for layer in COVERED_LAYERS) + "  END\n"
    covered = lef[:obstruction.start()] + covered_block + lef[obstruction.end():]
    write(out_dir, "abstract_covered.lef", covered, "obstruction over the outline on Metal1 to TopMetal1, no fault")

    # Move sp_in[5] one pin pitch along its edge, onto the place of sp_in[6]
    # That is north on the west edge of west_east and east on the north edge of north_south.
    rects, _, _ = pin_rects(covered, "sp_in[5]")
    step_x, step_y = (float(pin_rects(covered, "sp_in[6]")[0][0].group(index)) - float(rects[0].group(index))
                      for index in (1, 2))
    if not (step_x or step_y):
        raise PlantError("sp_in[5] and sp_in[6] share one place")
    left, bottom, right, top = (float(value) for value in rects[0].groups())
    text = replace_rect(covered, "sp_in[5]", 0, (left + step_x, bottom + step_y, right + step_x, top + step_y))
    write(out_dir, "abstract_moved_pin.lef", text, f"sp_in[5] moved by ({number(step_x)}, {number(step_y)}) um")

    # Put sp_out[3] on Metal4, off its own layer (Metal3 in west_east, Metal2 in north_south)
    start, end = pin_span(covered, "sp_out[3]")
    layers = re.findall(r"^ *LAYER (\S+) ;", covered[start:end], flags=re.M)
    if len(layers) != 1 or layers[0] == "Metal4":
        raise PlantError(f"sp_out[3] is on {' '.join(layers) or 'no layer'}, where one layer but Metal4 is expected")
    block = re.sub(r"^( *)LAYER \S+ ;", r"\1LAYER Metal4 ;", covered[start:end], flags=re.M)
    write(out_dir, "abstract_wrong_layer.lef", covered[:start] + block + covered[end:],
          f"sp_out[3] moved from {layers[0]} to Metal4")

    # Drop sp_out[64] from the LEF
    start, end = pin_span(covered, "sp_out[64]")
    write(out_dir, "abstract_missing_pin.lef", covered[:start] + covered[end:], "sp_out[64] left out")

    # Mirror reg_ack to the opposite edge in both the LEF and the DEF: from the south edge to the
    # north edge in west_east, from the west edge to the east edge in north_south
    rects, _, _ = pin_rects(covered, "reg_ack")
    left, bottom, right, top = (float(value) for value in rects[0].groups())
    if bottom == 0 or top == height:
        mirrored, across = (left, height - top, right, height - bottom), "y"
        edge = "north" if bottom == 0 else "south"
    elif left == 0 or right == width:
        mirrored, across = (width - right, bottom, width - left, top), "x"
        edge = "east" if left == 0 else "west"
    else:
        raise PlantError("reg_ack touches no edge of the LEF outline")
    text = replace_rect(covered, "reg_ack", 0, mirrored)
    write(out_dir, "abstract_wrong_edge.lef", text, f"reg_ack mirrored to the {edge} edge")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", layout, re.M)
    found, _ = def_placement(layout, "reg_ack")
    start, end = def_pin_span(layout, "reg_ack")
    if across == "y":
        x, y = found.group(1), int(die.group(2)) + int(die.group(4)) - int(found.group(2))
        entry = re.sub(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                       lambda box: f"( {box.group(1)} {-int(box.group(4))} ) ( {box.group(3)} {-int(box.group(2))} )",
                       layout[start:end])
    else:
        x, y = int(die.group(1)) + int(die.group(3)) - int(found.group(1)), found.group(2)
        entry = re.sub(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                       lambda box: f"( {-int(box.group(3))} {box.group(2)} ) ( {-int(box.group(1))} {box.group(4)} )",
                       layout[start:end])
    text = layout[:start] + entry + layout[end:]
    write(out_dir, "abstract_wrong_edge.def", set_def_placement(text, "reg_ack", x, y),
          f"reg_ack mirrored to the {edge} edge")

    # Widen the outline by one site
    text = covered.replace(size.group(0), f"  SIZE {number(width + 0.48)} BY {size.group(2)} ;")
    write(out_dir, "abstract_outline.lef", text, "SIZE 0.48 um wider than the die")

    # Leave Metal4 without obstruction
    text = covered.replace(f"    LAYER Metal4 ;\n{full}", "")
    write(out_dir, "abstract_no_metal4.lef", text, "no Metal4 obstruction")

    # Open a 10 um square in the Metal5 obstruction at the middle of the block
    middle_x, middle_y = round(width / 2, 2), round(height / 2, 2)
    pieces = [(0, 0, width, middle_y - 5), (0, middle_y + 5, width, height),
              (0, middle_y - 5, middle_x - 5, middle_y + 5), (middle_x + 5, middle_y - 5, width, middle_y + 5)]
    holed = "".join("     RECT  " + " ".join(number(value) for value in piece) + " ;\n" for piece in pieces)
    text = covered.replace(f"    LAYER Metal5 ;\n{full}", f"    LAYER Metal5 ;\n{holed}")
    write(out_dir, "abstract_hole.lef", text, f"10 um square hole in Metal5 at ({number(middle_x)}, {number(middle_y)})")

    # Add a TopMetal2 obstruction
    box = f"     RECT  10 10 {number(width - 10)} 20 ;\n"
    text = covered.replace(covered_block, covered_block[:-len("  END\n")] + f"    LAYER TopMetal2 ;\n{box}  END\n")
    write(out_dir, "abstract_top_metal2.lef", text, "a TopMetal2 obstruction")

    # Shift the third full-height VDD strap 10 um east
    rects, _, _ = pin_rects(covered, "VDD")
    full_height = [index for index, rect in enumerate(rects) if float(rect.group(2)) == 0 and float(rect.group(4)) == height]
    if len(full_height) < 3:
        raise PlantError(f"VDD has {len(full_height)} full-height straps")
    left, bottom, right, top = (float(value) for value in rects[full_height[2]].groups())
    text = replace_rect(covered, "VDD", full_height[2], (left + 10, bottom, right + 10, top))
    write(out_dir, "abstract_supply_strap.lef", text, f"VDD strap at x {number(left)} um shifted 10 um east")

    # Swap setpoint bits 40 and 41 on both edges
    text = layout
    for bus in ("sp_in", "sp_out"):
        lower, _ = def_placement(text, f"{bus}[40]")
        upper, _ = def_placement(text, f"{bus}[41]")
        lower_place, upper_place = lower.groups(), upper.groups()
        text = set_def_placement(text, f"{bus}[40]", *upper_place)
        text = set_def_placement(text, f"{bus}[41]", *lower_place)
    write(out_dir, "pin_order_swapped.def", text, "setpoint bits 40 and 41 swapped on both edges")

    # Move sp_out[9] one pin pitch along its edge, off the line of sp_in[9]
    # That is north on the east edge of west_east and east on the south edge of north_south.
    found, _ = def_placement(layout, "sp_out[9]")
    upper, _ = def_placement(layout, "sp_out[10]")
    step_x, step_y = (int(upper.group(index)) - int(found.group(index)) for index in (1, 2))
    if not (step_x or step_y):
        raise PlantError("sp_out[9] and sp_out[10] share one place")
    text = set_def_placement(layout, "sp_out[9]", int(found.group(1)) + step_x, int(found.group(2)) + step_y)
    write(out_dir, "pin_order_offset.def", text, f"sp_out[9] moved by ({step_x}, {step_y}) DEF units")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: plant_view_faults.py LEF DEF OUT_DIR")
        sys.exit(1)
    try:
        plant(*sys.argv[1:])
    except PlantError as error:
        print(f"plant_view_faults: {error}")
        sys.exit(1)
