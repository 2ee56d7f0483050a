# Scan enable tree of the final layout

source flow/common.tcl
read_libraries
read_db $::flow_dir/12_finish.odb
set ::clock_tree_built 1
read_sdc constraints/sea_shift.sdc
read_spef $::flow_dir/12_finish.spef

# Count the tree from the port, with no budget outside the block
set_input_delay 0 -clock clk [get_ports $scan_enable_port]
set_input_delay 0 -clock cfg_clk -add_delay [get_ports $scan_enable_port]

# Read the arrival and slew at every scan enable pin
set latest 0.0
set earliest 1e9
set worst_slew 0.0
set pins [get_pins -hierarchical */SCE]
foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
if {![llength $pins]} {
    flow_error "no scan enable pin found"
}
puts [format "scan_en tree at the slow corner: %d pins, %.3f to %.3f ns from the port, worst slew %.3f ns" \
    [llength $pins] $earliest $latest $worst_slew]
