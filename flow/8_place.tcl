# Placement

source flow/common.tcl
open_stage 7_scan_stitch
source $rc_file
set_routing_layers -signal $signal_layers

# Place again, timing-driven where the placer manages it
# The pins are fixed, so the placer gets no -skip_io, which would also switch off its timing weights.
if {$place_timing_driven && ![catch {global_placement -timing_driven -density $place_density} message]} {
    puts "global placement: timing-driven"
} else {
    if {$place_timing_driven} {
        puts "global placement: timing-driven run failed ($message), placing by wire length"
    }
    global_placement -density $place_density
}

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
global_connect
check_supply_pins

# Legalize
detailed_placement
check_placement -verbose
check_macros

# Report timing at the slow corner
estimate_parasitics -placement
file mkdir $flow_dir/reports
report_checks -path_delay max -group_path_count $report_path_count -format full_clock_expanded \
    -fields {slew cap fanout} > $flow_dir/reports/8_place_setup.rpt
report_checks -path_delay min -group_path_count $report_path_count > $flow_dir/reports/8_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/8_place_electrical.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

# List paths by start, end, slack and the number of cells between them
proc path_summary {title paths file limit} {
    set rows {}
    foreach path_end $paths {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set data {}
        foreach pin [[$path_end path] pins] {
            lappend data $pin
            if {$pin eq $start} break
        }
        set cells {}
        foreach pin [lrange $data 1 end-1] {
            lappend cells [get_full_name [$pin instance]]
        }
        set depth [llength [lsort -unique $cells]]
        lappend rows [list [expr {[$path_end slack] * 1e9}] [get_full_name $start] [get_full_name $end] $depth]
    }
    set channel [open $file a]
    puts $channel $title
    puts $channel [format "%9s %6s  %s" slack cells "start -> end"]
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$limit - 1}]] {
        lassign $row slack start end depth
        puts $channel [format "%9.3f %6d  %s -> %s" $slack $depth $start $end]
    }
    puts $channel ""
    close $channel
}

set summary $flow_dir/reports/8_place_paths.rpt
file delete $summary
path_summary "worst setup paths" [find_timing_paths -path_delay max -group_path_count $report_path_count \
    -endpoint_path_count 1 -sort_by_slack] $summary $report_path_count
set stall_registers [get_cells -hierarchical $stall_register_pattern]
path_summary "stall nets" [find_timing_paths -from $stall_registers -path_delay max \
    -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] $summary 5
set broadcast_registers [get_cells -hierarchical $broadcast_register_pattern]
path_summary "weight broadcast" [find_timing_paths -to $broadcast_registers -path_delay max \
    -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] $summary 5
puts [read [open $summary]]

save_stage 8_place
