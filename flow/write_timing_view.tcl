# Timing view of one corner and mode

source flow/common.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set parasitics $views_dir/${design_top}_$corner.spef

# Read only this corner's libraries and parasitics
# A session with both corners gave the fast view the slow clock-to-output, which hides hold
# misses at the top level.
foreach library $::env(VIEW_[string toupper $corner]_LIBS) {
    read_liberty $library
}
read_db $::env(FINAL_DB)
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_thread_count $thread_count

# Check that only this corner is loaded
set scenes [lmap scene [sta::scenes] {$scene name}]
if {[llength $scenes] != 1} {
    flow_error "the $corner view session has the corners $scenes, not one"
}

# Time each gate input alone, as the sign-off does
# Inputs timed as switching together made the early path from res_ready 50 ps shorter in the view
# than in the sign-off's flat timing.
source $::env(LAYOUT_HOOKS)
time_inputs_alone

# Read the parasitics again after the constraints
# Nets reduced while the constraints asked for the mean clock arrival would keep the load that
# they had before set_load.
read_spef $parasitics

write_timing_model -library_name ${design_top}_${corner}_$mode -cell_name $design_top \
    $views_dir/${design_top}_${corner}_$mode.lib
puts "wrote the $corner timing view of the $mode mode"
