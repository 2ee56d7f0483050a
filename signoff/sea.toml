include = ["signoff/sea.limits.toml", "signoff/sea_common.toml", "signoff/sea_power.toml"]
design = "$source_dir/design.json"

# The requirements' 133 MHz constraints on the all-layer build
# The flow closes one layout at the 150 MHz grade's period, and this configuration judges the same
# build at the requirements' 7.52 ns; signoff/sea_150.toml judges it at 6.667 ns.

# Layout
# By default the run judges this checkout's whole build in the requirements' outline, which
# make signoff writes to build/sea: the RTL copy and its design descriptions in source/, one at
# each clock, its synthesis in synth/, its routed layout in flow/ and the views in views/. The
# variables let a run judge another build, for example the flow's own
# (-D flow_dir=build/flow -D synth_dir=build/synth -D source_dir=build/ci-source, which make
# writes with make build/ci-source/design_150.json).
[vars]
flow_dir = "build/sea/flow"
synth_dir = "build/sea/synth"
source_dir = "build/sea/source"
views_dir = "build/sea/views"
# The views of this build committed in views/, which the build must write again
committed_dir = "views"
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
