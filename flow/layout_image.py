# Layout picture

import sys

import pya

missing = [name for name in ["gds_file", "layer_file", "image_file", "width"] if name not in globals()]
if missing:
    print(f"layout_image: missing settings {' '.join(missing)}")
    sys.exit(1)

# Draw every level of the hierarchy in the kit's colours
view = pya.LayoutView()
view.load_layout(gds_file)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()

# Keep the signal metals and the cell outlines, which show the macros and the logic
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (189, 4)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

# Keep the outline's proportions, with a little room for the frame
outline = view.cellview(0).cell.dbbox()
height = int(int(width) * outline.height() / outline.width() * 1.02)
view.save_image(image_file, int(width), height)
print(f"layout_image: wrote {image_file}")
