# Abstract and netlist for the hand-off

source flow/common.tcl
set views_dir $::env(VIEWS_DIR)
read_libraries
read_db $::env(FINAL_DB)
set_thread_count $thread_count
file mkdir $views_dir

write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
write_verilog $views_dir/$design_top.v
puts "wrote the abstract and the netlist to $views_dir"
