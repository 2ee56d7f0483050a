include = ["signoff/sea.limits.toml", "signoff/sea_common.toml"]
design = "design.json"

# All-layer build from this checkout
# The committed views in views/ are those of the current release, a metal-only change on an earlier
# layout, so they are held to that change's build by signoff/sea_1_2.toml and not to this one.

# Layout
# The build folders are variables, so that a run can judge a copy of the build made elsewhere
# (signoff run -D flow_dir=build/other -D synth_dir=build/other).
# A metal-only change is judged with -D flow_dir=build/eco/CASE -D layout=13_eco.
[vars]
flow_dir = "build/flow"
synth_dir = "build/synth"
layout = "12_finish"

[files]
synth = "$synth_dir/sea.v"
def = "$flow_dir/$layout.def"
gds = "$flow_dir/sea.gds"
