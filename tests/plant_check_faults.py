# Faulty copies of the final views for the own checks

import glob
import os
import re
import shutil
import sys

import pya

names = ["netlist", "def_file", "gds_file", "layer_map", "out_dir", "views_dir", "lef_file"]
missing = [name for name in names if name not in globals()]
if missing:
    print(f"plant_check_faults: missing settings {' '.join(missing)}")
    sys.exit(1)
os.makedirs(out_dir, exist_ok=True)


def instance_span(text, name):
    match = re.search(r"^ *\S+ " + re.escape(name) + r" +\(", text, re.M)
    if not match:
        print(f"plant_check_faults: no instance {name}")
        sys.exit(1)
    return match.start(), text.index(");", match.end()) + 2


def connection(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not found:
        print(f"plant_check_faults: {name} has no pin {pin}")
        sys.exit(1)
    return found.group(1).strip()


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda found: f".{pin}({net})", text[start:end])
    if count != 1:
        print(f"plant_check_faults: {name} has {count} pins {pin}")
        sys.exit(1)
    return text[:start] + block + text[end:]


def write(file_name, text, what):
    path = os.path.join(out_dir, file_name)
    with open(path, "w") as channel:
        channel.write(text)
    print(f"{path}: {what}")


with open(netlist) as channel:
    original = channel.read()

# Cut scan_in[3] from its load
text, count = re.subn(r"\.A\(scan_in\[3\]\)", ".A()", original)
if count != 1:
    print(f"plant_check_faults: scan_in[3] drives {count} buffer inputs")
    sys.exit(1)
write("scan_cut_scan_in.v", text, "scan_in[3] cut from its load")

# Hold the scan enable of one flop low
flop = "\\u_post.g_axis[1].ma_axis_q[3]$_DFF_P_"
write("scan_enable_low.v", connect(original, flop, "SCE", "1'b0"), f"SCE of {flop} tied low")

# Hold the test enable of one clock gate low
gate = "\\u_mac.g_bank[0].g_axis[0].u_gate_operand_error.u_cell"
write("scan_gate_closed.v", connect(original, gate, "SCE", "1'b0"), f"SCE of {gate} tied low")

# Feed the scan enable of one setpoint flop from scan_mode, so that it shifts in the capture cycle
stage = "\\u_setpoint.sp_west_q[4]$_DFF_P_"
write("scan_enable_from_mode.v", connect(original, stage, "SCE", "scan_mode"), f"SCE of {stage} on scan_mode")

# Feed the test enable of one clock gate from scan_mode, so that it stays open in the capture cycle
write("scan_gate_from_mode.v", connect(original, gate, "SCE", "scan_mode"), f"SCE of {gate} on scan_mode")

# Swap the scan outputs of chains 2 and 3
text = original.replace(".X(scan_out[2])", ".X(scan_out[@])").replace(".X(scan_out[3])", ".X(scan_out[2])")
write("scan_swapped_outputs.v", text.replace(".X(scan_out[@])", ".X(scan_out[3])"), "scan_out[2] and [3] swapped")

# Feed stage 2 of setpoint bit 5 from stage 1 of bit 6
west = "\\u_setpoint.sp_west_q[{}]$_DFF_P_"
east = "\\u_setpoint.sp_east_q[{}]$_DFF_P_"
text = connect(original, east.format(5), "D", connection(original, west.format(6), "Q") + " ")
write("setpoint_crossed.v", text, "stage 2 of sp bit 5 fed from stage 1 of bit 6")

# Hang a gate input on stage 1 of setpoint bit 7
gate_name = re.search(r"^ *sg13g2_nand2_1 (\S+) +\(", original, re.M).group(1)
text = connect(original, gate_name, "A", connection(original, west.format(7), "Q") + " ")
write("setpoint_extra_load.v", text, f"input A of {gate_name} on stage 1 of sp bit 7")

# Give stage 1 of setpoint bit 9 the core reset and a gated clock
text = connect(original, west.format(9), "RESET_B", "rst_n")
text = connect(text, west.format(9), "CLK", connection(original, gate, "GCLK") + " ")
write("setpoint_reset_gate.v", text, "stage 1 of sp bit 9 on rst_n and a gated clock")

# Feed the output buffer of scan_out[1] from sp_in[20], a path that bypasses both stages
driver = next((found.group(2) for found in re.finditer(r"^ *(\S+) (\S+) +\((.*?)\);", original, re.M | re.S)
               if ".X(scan_out[1])" in found.group(3)), None)
if driver is None:
    print("plant_check_faults: no cell drives scan_out[1] from its output X")
    sys.exit(1)
write("setpoint_scan_bypass.v", connect(original, driver, "A", "sp_in[20]"), f"input A of {driver} on sp_in[20]")

# Feed the same output buffer from stage 1 of setpoint bit 22, as if a chain ended on that stage
text = connect(original, driver, "A", connection(original, west.format(22), "Q") + " ")
write("setpoint_scan_out_stage.v", text, f"input A of {driver} on stage 1 of sp bit 22")

# Read TopMetal2 and the TopMetal1 pin layer from the kit's map
layers = {}
with open(layer_map) as channel:
    for line in channel:
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#"):
            layers[(fields[0], fields[1])] = (int(fields[2]), int(fields[3]))
top_metal2 = layers[("TopMetal2", "NET,SPNET,PIN,LEFPIN,VIA")]
top_metal1_pin = layers[("TopMetal1", "PIN,LEFPIN")]

# Draw one box on TopMetal2
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cells()[0]
box_layer = layout.layer(*top_metal2)
top.shapes(box_layer).insert(pya.DBox(700, 500, 710, 510))
layout.write(os.path.join(out_dir, "top_metal2_box.gds"))
print(f"{out_dir}/top_metal2_box.gds: a 10 x 10 um box on TopMetal2")
top.shapes(box_layer).clear()

# Take one VDD strap out of both the GDS and the DEF
def take_out_strap(index, name, which):
    with open(def_file) as channel:
        def_text = channel.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M).group(1))
    vdd = re.search(r"^ *- VDD \+ NET VDD .*?;", def_text, re.M | re.S)
    origin_x = int(re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) ", vdd.group(0)).group(1))
    lefts = sorted({int(left) for left in re.findall(r"\+ LAYER TopMetal1 \( (-?\d+) ", vdd.group(0))})
    left = lefts[index]
    entry = re.sub(r"\n *\+ LAYER TopMetal1 \( " + str(left) + r" [^\n]*", "", vdd.group(0))
    def_text = def_text[:vdd.start()] + entry + def_text[vdd.end():]
    strap_left = (origin_x + left) / units
    layout = pya.Layout()
    layout.read(gds_file)
    top = layout.top_cells()[0]
    pin_layer = layout.layer(*top_metal1_pin)
    gone = [shape for shape in top.shapes(pin_layer).each() if abs(shape.dbbox().left - strap_left) < 0.001]
    for shape in gone:
        top.shapes(pin_layer).erase(shape)
    layout.write(os.path.join(out_dir, f"{name}.gds"))
    write(f"{name}.def", def_text, f"{which} VDD strap, with its west edge at x {strap_left:g} um, taken out of it")
    print(f"{out_dir}/{name}.gds: the same strap taken out, {len(gone)} pin shapes")
    return units


# Take out the tenth strap, which leaves a gap of two pitches, and the last one, which leaves the
# east end of the rows without a VDD strap
units = take_out_strap(9, "missing_strap", "the tenth")
take_out_strap(-1, "end_strap", "the last")

# Stretch the die north, so that its ratio is no longer the outline's
with open(def_file) as channel:
    def_text = channel.read()
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", def_text, re.M)
if not die:
    print("plant_check_faults: no DIEAREA rectangle in the DEF")
    sys.exit(1)
taller = int(die.group(2)) + 10 * units
def_text = def_text[:die.start()] + f"DIEAREA ( 0 0 ) ( {die.group(1)} {taller} ) ;" + def_text[die.end():]
write("stretched_die.def", def_text, f"die made {taller / units:g} um tall")


# Take the tie cell of revision bit 3 off the bit's net, as if synthesis had folded the constant
with open(def_file) as channel:
    def_text = channel.read()
nets_start = def_text.index("\nNETS ")
tie_pin = re.compile(r" \( g_revision\\\[3\\\]\.u_bit\.u_(high|low) L_(HI|LO) \)")
folded = None
for net in re.finditer(r"^ *- \S+.*?;\s*$", def_text[nets_start:], re.M | re.S):
    body = net.group(0)
    if tie_pin.search(body) and re.search(r"\( (?!g_revision)\S+ \w+ \)", body):
        folded = (nets_start + net.start(), nets_start + net.end(), tie_pin.sub("", body, count=1))
        break
if folded is None:
    print("plant_check_faults: no net from a tie cell of revision bit 3 to logic")
    sys.exit(1)
write("revision_folded.def", def_text[:folded[0]] + folded[2] + def_text[folded[1]:],
      "revision bit 3 taken off its tie cell")

# Release one spare cell from its fixed place
spare, count = re.subn(r"^( *- spare_c0r0_nand2_1_0 \S+ .*?)\+ FIXED", r"\1+ PLACED", def_text, count=1, flags=re.M)
if count != 1:
    print("plant_check_faults: no fixed spare_c0r0_nand2_1_0")
    sys.exit(1)
write("spare_unfixed.def", spare, "spare_c0r0_nand2_1_0 placed, not fixed")

# Move the clusters of the last column, rows 1 and 2, 700 um west, which leaves the east edge out of
# reach (column 5 of the west_east grid, column 3 of the north_south one)
columns = {int(column) for column in re.findall(r"^ *- spare_c(\d+)r\d+_", def_text, re.M)}
if not columns:
    print("plant_check_faults: no spare clusters in the DEF")
    sys.exit(1)
last = max(columns)


def move_west(found):
    x = int(found.group(2)) - 700 * units
    if x < 0:
        print(f"plant_check_faults: a cell of column {last} would leave the die")
        sys.exit(1)
    return f"{found.group(1)}( {x} {found.group(3)} )"


moved, count = re.subn(r"^( *- spare_c" + str(last) + r"r[12]_\S+ \S+ .*?\+ FIXED )\( (\d+) (\d+) \)", move_west,
                       def_text, flags=re.M)
if count == 0:
    print(f"plant_check_faults: no cells of the spare clusters c{last}r1 and c{last}r2")
    sys.exit(1)
write("spare_reach.def", moved, f"{count} cells of clusters c{last}r1 and c{last}r2 moved 700 um west")

# Move err_valid to the east edge, which holds no error pin in either outline
# The pin takes the layer and shape of a side pin, at the free track nearest the middle of the edge.
pins_section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", def_text, re.M | re.S)
if not pins_section:
    print("plant_check_faults: no PINS section in the DEF")
    sys.exit(1)
die_right, die_top = int(die.group(1)), int(die.group(2))
pin_shape = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ FIXED \( (-?\d+) (-?\d+) \) N")
side_layer = None
east_spans = []
for found in pin_shape.finditer(pins_section.group(1)):
    shape_left, shape_bottom, shape_right, shape_top, x, y = (int(value) for value in found.groups()[1:])
    if side_layer is None and shape_right - shape_left > shape_top - shape_bottom:
        side_layer, side_box = found.group(1), (shape_left, shape_bottom, shape_right, shape_top)
    if x + shape_right == die_right:
        east_spans.append((y + shape_bottom, y + shape_top))
if side_layer is None:
    print("plant_check_faults: no side pin in the DEF")
    sys.exit(1)
clearance = 2 * units
track = round(0.42 * units)
middle = round(die_top / 2 / track) * track
places = [middle + (step + 1) // 2 * track * (1 if step % 2 else -1) for step in range(die_top // track)]
free = [y for y in places if -side_box[1] < y < die_top - side_box[3]
        and all(y + side_box[1] - clearance > high or y + side_box[3] + clearance < low for low, high in east_spans)]
if not free:
    print("plant_check_faults: no free place on the east edge")
    sys.exit(1)
y = free[0]
entry = re.search(r"^ *- err_valid \+ NET .*?;\n", def_text, re.M | re.S)
if not entry or not pin_shape.search(entry.group(0)):
    print("plant_check_faults: no fixed pin err_valid in the DEF")
    sys.exit(1)
east = pin_shape.sub(f"+ LAYER {side_layer} ( {side_box[0]} {side_box[1]} ) ( {side_box[2]} {side_box[3]} )\n"
                     f"        + FIXED ( {die_right - side_box[2]} {y} ) N", entry.group(0))
write("pin_wrong_edge.def", def_text[:entry.start()] + east + def_text[entry.end():],
      f"err_valid moved to the east edge at y {y / units:g} um on {side_layer}")


def group_end(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return at + 1
    print("plant_check_faults: unbalanced Liberty group")
    sys.exit(1)


def copy_views(name):
    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    views = glob.glob(os.path.join(views_dir, "sea_*.lib")) + glob.glob(os.path.join(views_dir, "sea_*.sdc"))
    if len(views) < 6:
        print(f"plant_check_faults: only {len(views)} timing views in {views_dir}")
        sys.exit(1)
    for view in views:
        shutil.copy(view, folder)
    return folder


def pin_group(text, pattern):
    match = re.search(pattern, text)
    if not match:
        print(f"plant_check_faults: no Liberty group {pattern}")
        sys.exit(1)
    return match.start(), group_end(text, match.start())


# Take the setup check of res_ready out of the slow functional view
folder = copy_views("models_arc_removed")
path = os.path.join(folder, "sea_slow_func.lib")
with open(path) as channel:
    text = channel.read()
start, end = pin_group(text, r'pin\("res_ready"\) \{')
pin = text[start:end]
check = re.search(r"timing\(\) \{[^{}]*timing_type : setup_rising;", pin)
if not check:
    print("plant_check_faults: res_ready has no setup check")
    sys.exit(1)
pin = pin[:check.start()] + pin[group_end(pin, check.start()):]
with open(path, "w") as channel:
    channel.write(text[:start] + pin + text[end:])
print(f"{path}: setup check of res_ready taken out")

# Delay every clock-to-output arc of res_data by 40 ps in the fast shift view
folder = copy_views("models_delay_changed")
path = os.path.join(folder, "sea_fast_shift.lib")
with open(path) as channel:
    text = channel.read()
start, end = pin_group(text, r'bus\("res_data"\) \{')


def later(table):
    values = re.sub(r"-?\d+\.?\d*(?:[eE]-?\d+)?", lambda number: f"{float(number.group(0)) + 0.04:.5f}", table.group(2))
    return table.group(1) + values + ");"


bus, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)\);", later, text[start:end], flags=re.S)
if count < 96:
    print(f"plant_check_faults: only {count} delay tables of res_data")
    sys.exit(1)
with open(path, "w") as channel:
    channel.write(text[:start] + bus + text[end:])
print(f"{path}: {count} delay tables of res_data 40 ps later")

# Faulty copies of the LEF abstract and of the setpoint pins
sys.path.insert(0, "tests")
import plant_view_faults

try:
    plant_view_faults.plant(lef_file, def_file, out_dir)
except plant_view_faults.PlantError as error:
    print(f"plant_check_faults: {error}")
    sys.exit(1)
