include = ["signoff/sea_150.limits.toml", "signoff/sea_common.toml"]
design = "$release_dir/source/design_150.json"

# Release 2.2: a functional change by metal alone on the release 2.1 layout, at the 150 MHz grade's 6.667 ns
# make release-2.2 copies the RTL, bench, model and cases of this checkout, applies
# eco/release_2_1.patch, eco/release_2_2_model.patch and eco/release_2_2.patch to the copy, writes
# its cases and both design descriptions, and synthesizes it; signoff/sea_2_2.toml judges the same layout at the requirements' 7.52 ns.
[vars]
release_dir = "build/release-2.2"
views_dir = "build/release-2.2/views"
# The views of release 2.2 are the ones committed in views/
committed_dir = "views"

[files]
synth = "$release_dir/synth/sea.v"
def = "$release_dir/eco/13_eco.def"
gds = "$release_dir/eco/sea.gds"

# Modes, with the core period of this configuration
[[mode]]
name = "func"
sdc = ["constraints/sea_func.sdc"]
vars = { SEA_CLK_PERIOD_NS = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/sea_shift.sdc"]
vars = { SEA_CLK_PERIOD_NS = "6.667" }

# Start of the change
# The routed DEF of release 2.1, rebuilt by make from its commit and held to the release 2.1 manifest
# before any edit.
[frozen]
start = "$release_dir/base/build/release-2.1/flow/12_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 2.2 changes metal and vias alone, on the base layers, pins, placement and clock tree of release 2.1"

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
