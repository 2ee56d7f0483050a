# Constraint check on the stitched netlist

source flow/common.tcl
read_libraries
read_db $flow_dir/7_scan_stitch.odb

# Fail on any pattern of the constraints that matches nothing
proc checked_query {command arguments} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" ni $options} {
        foreach pattern $patterns {
            if {![llength [unchecked_$command {*}$options $pattern]]} {
                flow_error "$command $pattern in $::env(CHECK_SDC) matches nothing"
            }
        }
    }
    return [unchecked_$command {*}$arguments]
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command unchecked_$command
    proc $command {args} "checked_query $command \$args"
}
read_sdc $::env(CHECK_SDC)
puts "every query of $::env(CHECK_SDC) matches"

# Fail on unconstrained endpoints, inputs or outputs without delay, unclocked registers and loops
set report $flow_dir/reports/check_setup_[file rootname [file tail $::env(CHECK_SDC)]].rpt
file mkdir [file dirname $report]
check_setup -verbose > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
    puts $findings
    flow_error "check_setup is not clean for $::env(CHECK_SDC)"
}
puts "check_setup is clean for $::env(CHECK_SDC)"
