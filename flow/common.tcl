# Stage helpers

source flow/settings.tcl

proc read_libraries {} {
    foreach library $::slow_libs {
        read_liberty $library
    }
}

# Read both corners' libraries, each under its own corner
proc read_corner_libraries {} {
    define_corners slow fast
    foreach library $::slow_libs {
        read_liberty -corner slow $library
    }
    foreach library $::fast_libs {
        read_liberty -corner fast $library
    }
}

proc open_stage {name {corners slow}} {
    if {$corners eq "both"} {
        read_corner_libraries
    } else {
        read_libraries
    }
    read_db $::flow_dir/$name.odb
    read_sdc $::function_sdc
    set_thread_count $::thread_count
    if {[info exists ::env(LAYOUT_HOOKS)]} {
        source $::env(LAYOUT_HOOKS)
    }
}

# Widen the hold targets of the repair in this session alone
# The SRAM inputs get their larger margin through a clock uncertainty on the macro clock pins,
# and the scan controls are freed, so that the shift paths are repaired for hold too.
proc prepare_hold_repair {} {
    set names [lmap inst [macro_instances] {$inst getName}]
    set pins [get_pins -of_objects [get_cells $names] -filter "name == $::sram_clock_pin"]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty_ns + $::sram_hold_margin_ns - $::hold_margin_ns}] $pins
    unset_case_analysis [get_ports [list $::scan_enable_port $::scan_mode_port]]
}

# Worst slack and total negative slack in ns, by corner and side
proc corner_slack {corner side} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $corner} {
            return [list [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
        }
    }
    flow_error "no corner $corner"
}

# Print setup and hold at both corners in one line each, for the run tables
proc report_corners {stage} {
    foreach corner {slow fast} {
        lassign [corner_slack $corner max] setup_wns setup_tns
        lassign [corner_slack $corner min] hold_wns hold_tns
        puts [format "timing %s %s: setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" \
            $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    }
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    puts "saved stage $name"
}

proc block {} {
    return [ord::get_db_block]
}

proc to_um {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {first second} {
    string compare [$first getName] [$second getName]
}

proc flow_error {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc core_box_um {} {
    set core [[block] getCoreArea]
    return [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]
}

proc macro_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

# Fail on a macro outside the core, off the placement grid or over another one
proc check_macros {} {
    set core [[block] getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [macro_instances]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            flow_error "macro $name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            flow_error "macro $name is off the manufacturing grid"
        }
        if {([$box xMin] - [$core xMin]) % [to_dbu $::site_width_um] || ([$box yMin] - [$core yMin]) % [to_dbu $::row_height_um]} {
            flow_error "macro $name is off the site and row grid"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[string compare [$first getName] [$second getName]] >= 0} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                flow_error "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
    puts "checked [llength $macros] macros: inside the core, on grid, apart"
}

# Fail on any cell or macro supply pin without a net
proc check_supply_pins {} {
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        flow_error "$open supply pins are unconnected"
    }
    puts "checked supply pins: all connected"
}
