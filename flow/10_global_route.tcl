# Global route

source flow/common.tcl
open_stage 9_clock_tree both
source $rc_file
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Route
# The router writes a congestion report only when some edge is over its capacity, so old
# reports go first.
file mkdir $flow_dir/reports
file delete {*}[glob -nocomplain $flow_dir/reports/10_congestion*.rpt]
global_route -congestion_report_file $flow_dir/reports/10_congestion.rpt -verbose
set ::clock_tree_built 1
read_sdc $function_sdc
estimate_parasitics -global_routing
report_corners 10_global_route_first

# Repair on the routed wires
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -skip_pin_swap
prepare_hold_repair
repair_timing -hold -hold_margin $hold_margin_ns -skip_pin_swap
read_sdc $function_sdc
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $flow_dir/reports/10_congestion_repair.rpt

# Repair antennas with diodes and reroute what they touched
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
set antenna_count [check_antennas -report_file $flow_dir/reports/10_antennas.rpt]
puts "antenna violations after repair: $antenna_count"

# Spread the cells around gcells whose edges stay over capacity
# The router marks each gcell edge over its adjusted capacity, and marks nothing on a route
# without one, so the old marks go before each route. Each round keeps cells out of the marked
# gcells and a ring of neighbours, one gcell wider in each round, because an edge that stays over
# after a round is crowded by wires that pass through more than by the cells beside it. It then
# legalizes and routes the moved cells' nets again. The fixed spare
# and revision cells are cut out of the blockages.
proc clear_route_marks {} {
    set category [[block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

proc route_marks {} {
    set category [[block] findMarkerCategory "Global route"]
    if {$category eq "NULL"} {
        return {}
    }
    return [lmap marker [$category getAllMarkers] {$marker getBBox}]
}

set fixed_cells [fixed_cell_boxes]

lassign [core_box_um] core_left core_bottom core_right core_top
for {set round 0} {1} {incr round} {
    clear_route_marks
    global_route -start_incremental
    global_route -end_incremental
    set marks [route_marks]
    puts "congestion round $round: [llength $marks] gcell edges over their adjusted capacity"
    if {![llength $marks] || $round == $congestion_rounds} break
    global_route -start_incremental
    foreach box $marks {
        set reach [expr {($round + 1) * ([to_um [$box xMax]] - [to_um [$box xMin]])}]
        set region [list [expr {max($core_left, [to_um [$box xMin]] - $reach)}] \
            [expr {max($core_bottom, [to_um [$box yMin]] - $reach)}] [expr {min($core_right, [to_um [$box xMax]] + $reach)}] \
            [expr {min($core_top, [to_um [$box yMax]] + $reach)}]]
        foreach piece [cut_fixed_cells $region $fixed_cells] {
            lassign $piece left bottom right top
            if {$right - $left < 0.01 || $top - $bottom < 0.01} continue
            create_blockage -region $piece
        }
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
}

# Stop on any gcell edge over its adjusted capacity
# The router goes on where an edge still has free tracks, but such a route leaves the detailed
# router and any later change no room there.
if {[llength $marks]} {
    write_db $flow_dir/10_global_route_overflow.odb
    set places [lmap box $marks {format "(%.1f %.1f)" [to_um [$box xMin]] [to_um [$box yMin]]}]
    flow_error "global routing leaves [llength $marks] gcell edges over their adjusted capacity, at [join $places {, }]"
}
puts "global routing: no gcell edge over its adjusted capacity"

# Report timing on the global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count $report_path_count \
        -format full_clock_expanded -fields {slew cap fanout} > $flow_dir/reports/10_global_route_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count $report_path_count \
        -format full_clock_expanded > $flow_dir/reports/10_global_route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/10_global_route_electrical.rpt
report_corners 10_global_route
report_design_area
check_macros

save_stage 10_global_route
