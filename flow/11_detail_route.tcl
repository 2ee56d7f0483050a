# Detailed route

source flow/common.tcl
open_stage 10_global_route both
source $rc_file
set_routing_layers -signal $signal_layers -clock $signal_layers

# Route on the guides of the global route stage
file mkdir $flow_dir/reports
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $flow_dir/reports/11_route_drc.rpt -verbose 1

# Repair on the extracted wires and route the changes
set ::clock_tree_built 1
read_sdc $function_sdc
prepare_hold_repair
repair_routed_layout $rcx_rules $routed_slew_margin $routed_cap_margin $hold_margin_ns
global_connect

# Check antennas and the router's rules
set antenna_count [check_antennas -report_file $flow_dir/reports/11_antennas.rpt]
puts "antenna violations after routing: $antenna_count"
drt::check_drc -output_file $flow_dir/reports/11_check_drc.rpt
check_macros

save_stage 11_detail_route
