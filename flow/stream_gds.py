# GDS stream of the final DEF

import os
import sys

import pya

names = ["def_file", "gds_file", "top", "tech_file", "lef_files", "gds_files"]
missing = [name for name in names if name not in globals()]
if missing:
    print(f"stream_gds: missing settings {' '.join(missing)}")
    sys.exit(1)

# Read the DEF with the kit's layer map and the views it was made with
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)
config.lef_files = lef_files.split()
config.read_lef_with_def = False
options.lefdef_config = config
layout = pya.Layout()
print(f"stream_gds: reading {def_file}")
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"stream_gds: no cell {top} in {def_file}")
    sys.exit(1)

# Empty the cells that stand for library views, keeping the router's vias
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Merge the cell and SRAM layouts
for path in gds_files.split():
    print(f"stream_gds: merging {path}")
    layout.read(path)

# Fail on any placed cell that no layout filled
# Only the top's own children are checked, because the SRAM layouts hold a few empty cells of their own.
empty = [layout.cell(index).name for index in top_cell.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    print(f"stream_gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Write the design's tree alone
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)
extra_tops = [cell.name for cell in output.top_cells() if cell.name != top]
if extra_tops:
    print(f"stream_gds: unexpected top cells {' '.join(extra_tops)}")
    sys.exit(1)
# Leave out the time stamps, so that the digest of a rebuilt GDS equals the released one's
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
output.write(gds_file, save_options)
print(f"stream_gds: wrote {gds_file} with {output.cells()} cells")
