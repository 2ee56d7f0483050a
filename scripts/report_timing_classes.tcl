# Worst slack of each path class, at one corner and in one mode
#
# Every timed endpoint falls in exactly one class, so that a path cannot go unreported. For each
# class it prints the endpoints, those with negative slack, those within CLASS_NEAR_NS of zero, the
# worst slack and the worst path's start and end, for setup and for hold, one line each:
#   CLASS mode corner check class endpoints failing near worst_ns start end
# It reads one corner alone, so that no other corner's delays enter the session.
#
# Inputs (environment): CLASS_DB (routed database), CLASS_SPEF (parasitics of the corner),
# CLASS_CORNER (slow or fast), CLASS_LIBS, CLASS_SDC, CLASS_MODE, CLASS_OUT (table written),
# CLASS_NEAR_NS (default 0.2), and CLASS_ESTIMATE=global_route to time a globally routed database on
# the estimate of its routes in place of CLASS_SPEF.

source flow/common.tcl
set corner $::env(CLASS_CORNER)
set mode $::env(CLASS_MODE)
set out_file $::env(CLASS_OUT)
set near_ns [expr {[info exists ::env(CLASS_NEAR_NS)] ? $::env(CLASS_NEAR_NS) : 0.2}]

proc class_fail {message} {
    puts "CLASSES FAIL: $message"
    exit 1
}

foreach library $::env(CLASS_LIBS) {
    read_liberty $library
}
read_db $::env(CLASS_DB)
# A trial judged at global route has no extraction, and takes the estimate of its global routes
if {[info exists ::env(CLASS_ESTIMATE)] && $::env(CLASS_ESTIMATE) eq "global_route"} {
    source $rc_file
    estimate_parasitics -global_routing
} else {
    read_spef $::env(CLASS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_thread_count $thread_count

# Time each gate input alone, as the sign-off does
source $::env(LAYOUT_HOOKS)
time_inputs_alone

# Names that decide a class
set macro_cells [lmap inst [macro_instances] {$inst getName}]
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set input_groups {
    port_in_err {err_*}
    port_in_sp {sp_in*}
    port_in_res {res_ready}
    port_in_reg {reg_*}
    port_in_scan {scan_*}
    port_in_reset {rst_n cfg_rst_n}
}
set output_groups {
    port_out_err {err_*}
    port_out_sp {sp_out*}
    port_out_res {res_*}
    port_out_reg {reg_*}
    port_out_scan {scan_*}
}

proc instance_of {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return ""
    }
    return [string range $pin_name 0 [expr {$slash - 1}]]
}

proc master_of {instance} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
        return ""
    }
    return [[$inst getMaster] getName]
}

proc group_of {groups port} {
    foreach {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    class_fail "port $port is in no group"
}

# Class of one path, from its start and end pins and clocks
proc path_class {start end start_clock end_clock} {
    set start_inst [instance_of $start]
    set end_inst [instance_of $end]
    set end_pin [file tail $end]
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return crossing
    }
    if {$start_inst eq ""} {
        return [group_of $::input_groups $start]
    }
    if {$end_inst eq ""} {
        return [group_of $::output_groups $end]
    }
    if {$end_pin eq "RESET_B"} {
        return reset_release
    }
    if {$start_inst in $::macro_cells} {
        return sram_read
    }
    if {$end_inst in $::macro_cells} {
        return sram_input
    }
    set end_master [master_of $end_inst]
    if {$end_master in $::gate_masters} {
        if {[string match u_seq.stall* $start_inst]} {
            return stall_to_gates
        }
        return gate_enable
    }
    if {[string match u_seq.stall* $start_inst]} {
        return stall_other
    }
    if {([string match u_history.g_bank* $start_inst] || [string match u_profile.active_capture* $start_inst])
        && ([string match u_mac.*weight_* $end_inst] || [string match u_mac.*operand_* $end_inst])} {
        return broadcast
    }
    if {[string match u_input.square_* $end_inst]} {
        return squarer
    }
    return register
}

set classes {
    register squarer sram_read sram_input stall_to_gates stall_other gate_enable broadcast
    port_in_err port_in_sp port_in_res port_in_reg port_in_scan port_in_reset
    port_out_err port_out_sp port_out_res port_out_reg port_out_scan crossing reset_release
}

set lines {}
foreach check {setup hold} delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        class_fail "no $check path at the $corner corner in $mode"
    }
    set table {}
    foreach class $classes {
        dict set table $class [list 0 0 0 "" "" ""]
    }
    foreach path $paths {
        set slack [expr {[get_property $path slack] * 1.0}]
        if {$slack > 1e29} {
            continue
        }
        set start_pin [get_property $path startpoint]
        set end_pin [get_property $path endpoint]
        set start [get_full_name $start_pin]
        set end [get_full_name $end_pin]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        set start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "" : [get_name $start_clock]}]
        set end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "" : [get_name $end_clock]}]
        set class [path_class $start $end $start_clock $end_clock]
        if {![dict exists $table $class]} {
            class_fail "path $start to $end fell in the unknown class $class"
        }
        lassign [dict get $table $class] count failing near worst worst_start worst_end
        incr count
        if {$slack < 0} {
            incr failing
        }
        if {$slack < $near_ns} {
            incr near
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_start $start
            set worst_end $end
        }
        dict set table $class [list $count $failing $near $worst $worst_start $worst_end]
    }
    foreach class $classes {
        lassign [dict get $table $class] count failing near worst worst_start worst_end
        if {!$count} {
            continue
        }
        set line [format "%s %s %s %s %d %d %d %.3f %s %s" $mode $corner $check $class $count $failing $near \
            $worst $worst_start $worst_end]
        puts "CLASS $line"
        lappend lines $line
    }
}

# Path sets that the classes above split by each endpoint's worst path
# The stall reaches every clock-gate enable and the SRAMs' memory enables, and the broadcast runs
# from the capture registers to the data pins of the weight and operand registers. Each set is timed
# whole, from its own start points, so that a path whose endpoint is classed by another start is
# still seen.
proc pins_of {patterns pin_names} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {![string match $pattern $name]} continue
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] in $pin_names || ([llength $pin_names] == 1
                    && [string match [lindex $pin_names 0] [[$iterm getMTerm] getName]])} {
                    lappend pins [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/[[$iterm getMTerm] getName]"]
                }
            }
            break
        }
    }
    return [concat {*}$pins]
}
# Enable pins of every clock gate, by master
set gate_pins {}
foreach master $gate_masters {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    if {[llength $cells]} {
        lappend gate_pins {*}[get_pins -of_objects $cells -filter "lib_pin_name == GATE"]
    }
}
set path_sets [list \
    stall_to_enables [pins_of {u_seq.stall*} {Q}] \
        [concat $gate_pins [pins_of $macro_cells {A_MEN}]] \
    broadcast_weights [pins_of {u_profile.active_capture_*} {Q}] [pins_of {u_mac.*weight_*} {D}] \
    broadcast_history [pins_of {u_history.g_bank*error_* u_history.g_bank*square_*} {Q}] [pins_of {u_mac.*operand_*} {D}] \
]
foreach {set_name from_pins to_pins} $path_sets {
    if {![llength $from_pins] || ![llength $to_pins]} {
        class_fail "path set $set_name has [llength $from_pins] start and [llength $to_pins] end pins"
    }
    puts "path set $set_name: [llength $from_pins] start and [llength $to_pins] end pins"
    foreach check {setup hold} delay {max min} {
        set paths [find_timing_paths -from $from_pins -to $to_pins -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack]
        set slacks [lmap path $paths {expr {[get_property $path slack] * 1.0}}]
        set slacks [lmap slack $slacks {expr {$slack > 1e29 ? [continue] : $slack}}]
        if {![llength $slacks]} {
            if {$mode eq "func" || $check eq "setup"} {
                class_fail "path set $set_name has no timed $check path in $mode"
            }
            continue
        }
        set worst_path [lindex $paths 0]
        set line [format "%s %s %s set:%s %d %d %d %.3f %s %s" $mode $corner $check $set_name [llength $slacks] \
            [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]] \
            [llength [lmap slack $slacks {expr {$slack < $near_ns ? 1 : [continue]}}]] [lindex $slacks 0] \
            [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]
        puts "CLASS $line"
        lappend lines $line
    }
}

set channel [open $out_file w]
puts $channel "# mode corner check class endpoints failing near(<${near_ns}ns) worst_ns worst_start worst_end"
puts $channel [join $lines \n]
close $channel
puts "CLASSES DONE: [llength $lines] rows in $out_file"
