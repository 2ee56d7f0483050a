# Timing view of one corner

source flow/common.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# Read only this corner's libraries
# A session with both corners gave the fast view the slow clock-to-output, which hides hold
# misses at the top level.
foreach library [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
    read_liberty $library
}
read_db $flow_dir/12_finish.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_thread_count $thread_count
read_spef $views_dir/$design_top.spef

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $views_dir/${design_top}_$corner.lib
puts "wrote the $corner timing view"
