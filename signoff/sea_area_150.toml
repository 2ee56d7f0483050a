include = ["signoff/sea_area_150.limits.toml", "signoff/sea_common.toml", "signoff/sea_area_power.toml"]
design = "$source_dir/design_150.json"

# The 150 MHz grade of release 3.2, the requirements' block in the recovered outline
# The flow closes the layout at the grade's 6.667 ns, and this configuration judges it there;
# signoff/sea_area.toml judges the same build at the requirements' 7.52 ns.

# Layout
# By default the run judges release 3.2, which make release-3.2 writes to build/release-3.2: the
# RTL copy and its design descriptions in source/, its synthesis in synth/, its routed layout in
# flow/ and the views in views/.
[vars]
flow_dir = "build/release-3.2/flow"
synth_dir = "build/release-3.2/synth"
source_dir = "build/release-3.2/source"
views_dir = "build/release-3.2/views"
# Release 3.2's committed views, which its build must write again
committed_dir = "views/release_3.2"
layout = "12_finish"

[files]
synth = "$synth_dir/sea.v"
def = "$flow_dir/$layout.def"
gds = "$flow_dir/sea.gds"

# Modes, with the core period of the grade
[[mode]]
name = "func"
sdc = ["constraints/sea_func.sdc"]
vars = { SEA_CLK_PERIOD_NS = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/sea_shift.sdc"]
vars = { SEA_CLK_PERIOD_NS = "6.667" }
