# Scan enable tree of the final layout

source flow/common.tcl
set layout_db [expr {[info exists ::env(SCAN_ENABLE_DB)] ? $::env(SCAN_ENABLE_DB) : "$::flow_dir/12_finish.odb"}]
set parasitics [expr {[info exists ::env(SCAN_ENABLE_SPEF)] ? $::env(SCAN_ENABLE_SPEF) : "$::flow_dir/12_finish.spef"}]
set max_slew_ns $::env(SCAN_ENABLE_MAX_SLEW_NS)
set max_insertion_ns [expr {[info exists ::env(SCAN_ENABLE_MAX_INSERTION_NS)] ? $::env(SCAN_ENABLE_MAX_INSERTION_NS) : ""}]
read_libraries
read_db $layout_db
set ::clock_tree_built 1
read_sdc constraints/sea_shift.sdc
read_spef $parasitics

# Count the tree from the port, with no budget outside the block
set_input_delay 0 -clock clk [get_ports $scan_enable_port]
set_input_delay 0 -clock cfg_clk -add_delay [get_ports $scan_enable_port]

# Read the arrival and slew at every scan enable pin
set rows {}
foreach pin [get_pins -hierarchical */SCE] {
    set latest [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set earliest [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend rows [list [get_full_name $pin] $earliest $latest $slew]
}
if {![llength $rows]} {
    flow_error "no scan enable pin found"
}
set earliest [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set latest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
set worst_slew [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
puts "layout $layout_db with parasitics $parasitics"
puts [format "scan_en tree at the slow corner: %d pins, %.3f to %.3f ns from the port, worst slew %.3f ns" \
    [llength $rows] $earliest $latest $worst_slew]

# List the slowest edges and the latest pins
puts "slowest edges:"
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 4] {
    puts [format "  %-70s arrival %.3f to %.3f ns, slew %.3f ns" {*}$row]
}
puts "latest pins:"
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 4] {
    puts [format "  %-70s arrival %.3f to %.3f ns, slew %.3f ns" {*}$row]
}

# Fail on an edge over the limit
set slow_pins [lmap row $rows {expr {[lindex $row 3] > $max_slew_ns ? [lindex $row 0] : [continue]}}]
if {[llength $slow_pins]} {
    flow_error "[llength $slow_pins] scan enable pins have an edge over $max_slew_ns ns: [lrange $slow_pins 0 9]"
}

# Fail on a late pin, where a bound is given
if {$max_insertion_ns ne ""} {
    set late_pins [lmap row $rows {expr {[lindex $row 2] > $max_insertion_ns ? [lindex $row 0] : [continue]}}]
    if {[llength $late_pins]} {
        flow_error "[llength $late_pins] scan enable pins arrive later than $max_insertion_ns ns: [lrange $late_pins 0 9]"
    }
    puts "SCAN ENABLE PASS: every edge within $max_slew_ns ns, every pin within $max_insertion_ns ns"
} else {
    puts "SCAN ENABLE PASS: every edge within $max_slew_ns ns"
}
