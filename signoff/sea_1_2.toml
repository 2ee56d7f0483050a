include = ["signoff/sea.limits.toml", "signoff/sea_common.toml"]

# RTL and testbench of release 1.2
# make release-1.2 copies the RTL and testbench of this checkout, applies
# eco/release_1_2.patch (REVISION 0x0102) and writes this design.json for the copy.
design = "build/release-1.2/source/design.json"

# Metal-only change on the release 1.1 layout
[vars]
release_dir = "build/release-1.2"

[files]
synth = "$release_dir/synth/sea.v"
def = "$release_dir/eco/13_eco.def"
gds = "$release_dir/eco/sea.gds"

# Start of the change
# The routed DEF of release 1.1, rebuilt by make from its commit and held to the release 1.1
# manifest before any edit.
[frozen]
start = "$release_dir/base/build/flow/12_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 1.2 changes metal and vias alone, on the base layers, pins and clock tree of release 1.1"

# Hand-off views committed in views/, which the release build writes anew
[[rebuilt]]
committed = "views/sea.lef"
built = "$release_dir/views/sea.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$release_dir/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$release_dir/views/*.sdc"

[[rebuilt]]
committed = "views/sea_setpoint_pins.csv"
built = "$release_dir/views/sea_setpoint_pins.csv"

[[rebuilt]]
committed = "views/sea_scan_chains.csv"
built = "$release_dir/views/sea_scan_chains.csv"

# Targets of the change
# No cell is added, moved or resized, and the router redoes only the nets of the change list.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
