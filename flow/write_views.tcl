# Hand-off views

source flow/common.tcl
set views_dir $::env(VIEWS_DIR)
read_libraries
read_db $flow_dir/12_finish.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_thread_count $thread_count
file mkdir $views_dir

# Write the abstract, the netlist and the constraints
write_abstract_lef $views_dir/$design_top.lef
write_verilog $views_dir/$design_top.v
write_sdc $views_dir/$design_top.sdc

# Extract the routed wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $views_dir/$design_top.spef
puts "wrote the abstract, netlist, constraints and parasitics to $views_dir"
