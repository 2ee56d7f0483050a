# Fill and final database

source flow/common.tcl
open_stage 11_detail_route both
source $rc_file

# Fill the rows
# Decap cells are left out because they break the kit's Metal1 spacing rule (M1.b).
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# Write the final database before extraction, which drops the router's patches
save_stage 12_finish
write_verilog $flow_dir/12_finish.v

# Report timing on the extracted wires at both corners
set ::clock_tree_built 1
read_sdc $function_sdc
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/12_finish.spef
read_spef $flow_dir/12_finish.spef
file mkdir $flow_dir/reports
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count $report_path_count \
        -format full_clock_expanded -fields {slew cap fanout} > $flow_dir/reports/12_finish_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count $report_path_count \
        -format full_clock_expanded > $flow_dir/reports/12_finish_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/12_finish_electrical.rpt
report_clock_latency
report_corners 12_finish
report_design_area
