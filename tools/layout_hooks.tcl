# Layout tool settings

# Turn off the repairs against crosstalk
# Without this, repair buffers resets, macro inputs and wires over the SRAMs against coupling
# noise, which no limit of the block asks for.
set_signoff_parts -noise_cures 0

# Estimate wires from the extraction rules
# Repairs before routing then see the wire loads that the final extraction will give.
set_extraction_rules_file -flow $::rcx_rules

# Repair slew, load, setup and hold on the extracted wires of the routed design
# Each round routes its changes again and is undone if it loses. Detours of the detailed route
# left a few nets over their slew limit where the estimates before routing had met it.
proc repair_routed_layout {rules slew_margin cap_margin hold_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
        -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap} -hold_margin $hold_margin
}

# Bound the clock tree's skew
# The tree builder spends skew on timing unless a bound holds it.
set ::clock_tree_tool_options [list -max_skew $::clock_max_skew_ns]

# Time each input of a gate alone, as the sign-off's timer does
# The layout tool times inputs that carry one signal as switching together. At res_ready, where a
# signal and its complement meet on one a221oi, that took 50 ps off the early path, so the timing
# views and the path classes call this to give the sign-off's figures.
proc time_inputs_alone {} {
    set_joint_inputs 0
}
