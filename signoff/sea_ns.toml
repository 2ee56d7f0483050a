include = ["signoff/sea.limits.toml", "signoff/sea_common.toml", "signoff/sea_ns_power.toml"]
design = "$source_dir/design.json"

# The requirements' 133 MHz constraints on release 3.0, the north-south derivative
# The flow closes the derivative's layout at the grade's 6.667 ns, and this configuration judges it
# at the grade's 6.667 ns, and this configuration judges the same build at 7.52 ns. The limits are the
# first chip's, and only the feed points of the supply follow the derivative's outline.

# Layout
# By default the run judges release 3.0, which make release-3.0 writes to build/release-3.0: the
# RTL copy and its design descriptions in source/, its synthesis in synth/, its routed layout in
# flow/ and the views in views/.
[vars]
flow_dir = "build/release-3.0/flow"
synth_dir = "build/release-3.0/synth"
source_dir = "build/release-3.0/source"
views_dir = "build/release-3.0/views"
# Release 3.0's committed views, which its build must write again
committed_dir = "views/release_3.0"
layout = "12_finish"

[files]
synth = "$synth_dir/sea.v"
def = "$flow_dir/$layout.def"
gds = "$flow_dir/sea.gds"

# Modes, with the core period of the requirements
[[mode]]
name = "func"
sdc = ["constraints/sea_func.sdc"]
vars = { SEA_CLK_PERIOD_NS = "7.52" }

[[mode]]
name = "shift"
sdc = ["constraints/sea_shift.sdc"]
vars = { SEA_CLK_PERIOD_NS = "7.52" }
