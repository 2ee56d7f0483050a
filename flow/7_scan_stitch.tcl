# Scan stitching by location

source flow/common.tcl
open_stage 6_global_place

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Follow a clock pin back through gates and buffers to its port
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set iterm $clock_pin
        } else {
            set inputs [signal_inputs $inst]
            if {[llength $inputs] != 1} {
                return ""
            }
            set iterm [lindex $inputs 0]
        }
    }
    return ""
}

# Find what drives a data pin through buffers and inverters: a flop, a tie cell or a gate
proc data_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return "NULL"
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        if {[is_scan_flop $inst] || [llength $inputs] == 0 || [llength $inputs] > 1} {
            return $inst
        }
        set iterm [lindex $inputs 0]
    }
    return "NULL"
}

# Sort the flops by clock
set core_flops {}
set config_flops {}
foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq $core_clock_port} {
        lappend core_flops $inst
    } elseif {$root eq $config_clock_port} {
        lappend config_flops $inst
    } else {
        flow_error "flop [$inst getName] is clocked from '$root', neither $core_clock_port nor $config_clock_port"
    }
}
puts "scan flops: [llength $core_flops] on $core_clock_port, [llength $config_flops] on $config_clock_port"

# Mark the first stages of synchronizers, which no chain may end on
set domain [dict create]
foreach inst $core_flops { dict set domain $inst $core_clock_port }
foreach inst $config_flops { dict set domain $inst $config_clock_port }
set first_stages [dict create]
foreach inst [concat $core_flops $config_flops] {
    set source [data_source [$inst findITerm D]]
    if {$source eq "NULL"} continue
    if {[dict exists $domain $source]} {
        if {[dict get $domain $source] ne [dict get $domain $inst]} {
            dict set first_stages $inst 1
        }
    } elseif {![llength [signal_inputs $source]]} {
        dict set first_stages $inst 1
    }
}
puts "synchronizer first stages: [dict size $first_stages]"

# Mark the setpoint bus stages, which no chain may end on either: a chain's last flop drives its
# scan_out port, which would then toggle with setpoint data and load the bus
# (Gladewater-SEA specification, Test). The first stage's data pin reaches an sp_in
# port through buffers and inverters alone, and the second stage's data pin a first stage.
proc from_bus_input {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            foreach bterm $bterms {
                if {[string match sp_in* [$bterm getName]]} { return 1 }
            }
            return 0
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        if {[is_scan_flop $inst] || [llength $inputs] != 1} {
            return 0
        }
        set iterm [lindex $inputs 0]
    }
    return 0
}
set bus_stages [dict create]
foreach inst $core_flops {
    if {[from_bus_input [$inst findITerm D]]} {
        dict set bus_stages $inst 1
    }
}
set first_bus_stages [dict size $bus_stages]
foreach inst $core_flops {
    set source [data_source [$inst findITerm D]]
    if {$source ne "NULL" && [dict exists $bus_stages $source] && ![dict exists $bus_stages $inst]} {
        dict set bus_stages $inst 2
    }
}
puts "setpoint bus stages: $first_bus_stages first, [expr {[dict size $bus_stages] - $first_bus_stages}] second"
if {[dict size $bus_stages] != 2 * $setpoint_bus_width} {
    flow_error "found [dict size $bus_stages] setpoint bus stage flops, not [expr {2 * $setpoint_bus_width}]"
}

# Location along the stripes first, across them second
# Stripes run from the edge that holds the scan pins, so on the derivative, whose scan pins are on
# the west edge, the two axes trade places.
proc location {inst} {
    lassign [$inst getLocation] x y
    if {$::scan_pin_edge eq "west"} {
        return [list [to_um $y] [to_um $x]]
    }
    return [list [to_um $x] [to_um $y]]
}

proc sort_by_x {flops} {
    set keyed [lmap inst $flops { list [lindex [location $inst] 0] $inst }]
    return [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
}

# Order flops up one half of a stripe and down the other, in rows of bins
proc serpentine {flops} {
    set by_x [sort_by_x $flops]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set bins [dict create]
        foreach inst $part {
            lassign [location $inst] x y
            dict lappend bins [expr {int(floor($y / $::scan_bin_height_um))}] [list $x $inst]
        }
        set rows [lsort -integer [dict keys $bins]]
        if {$direction eq "down"} {
            set rows [lreverse $rows]
        }
        set leftward 0
        foreach row $rows {
            set cells [lsort -real -index 0 [dict get $bins $row]]
            if {$leftward} {
                set cells [lreverse $cells]
            }
            foreach cell $cells {
                lappend order [lindex $cell 1]
            }
            set leftward [expr {!$leftward}]
        }
    }
    return $order
}

# Order flops by nearest neighbour from a start point
proc nearest_chain {flops x y} {
    set order {}
    set left $flops
    while {[llength $left]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach inst $left {
            lassign [location $inst] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $left $best]
        lappend order $inst
        lassign [location $inst] x y
        set left [lreplace $left $best $best]
    }
    return $order
}

# End a chain on its last flop that is neither a synchronizer first stage nor a setpoint bus stage,
# moved to the end when flops of those kinds follow it
proc may_end {inst} {
    return [expr {![dict exists $::first_stages $inst] && ![dict exists $::bus_stages $inst]}]
}

proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        if {[may_end [lindex $chain $index]]} break
    }
    if {$index == 0 && ![may_end [lindex $chain 0]]} {
        flow_error "every flop of a chain is a synchronizer first stage or a setpoint bus stage"
    }
    if {$index != $last} {
        set keep [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $keep
    }
    return $chain
}

# Split the core flops into balanced stripes along the scan pins' edge
set by_x [sort_by_x $core_flops]
set chains {}
set total [llength $by_x]
set start 0
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $core_chain_count}]
    lappend chains [safe_end [serpentine [lrange $by_x $start [expr {$end - 1}]]]]
    set start $end
}
set config_pin [[[block] findBTerm "scan_in\[$config_chain\]"] getBBox]
set config_at [list [to_um [$config_pin xMin]] [to_um [$config_pin yMin]]]
if {$scan_pin_edge eq "west"} {
    set config_at [lreverse $config_at]
}
lappend chains [safe_end [nearest_chain $config_flops {*}$config_at]]

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        flow_error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain and move its scan output from the tie cell to the last flop
set chain_index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$chain_index\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    set bterm [[block] findBTerm "scan_out\[$chain_index\]"]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {!$loads} {
            set tie [driver_of $old]
            odb::dbNet_destroy $old
            if {$tie ne "NULL" && ![llength [signal_inputs [$tie getInst]]]} {
                odb::dbInst_destroy [$tie getInst]
            }
        } elseif {[string match scan_out* [$old getName]]} {
            # Rename a tie net that still feeds logic, so that it no longer reads as a port
            $old rename "scan_out_tie"
        }
    }
    $bterm connect $previous
    puts [format "chain %d: %d flops, %s to %s" $chain_index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr chain_index
}

# Check every scan flop is stitched
foreach inst [concat $core_flops $config_flops] {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        flow_error "flop [$inst getName] is in no chain"
    }
}

write_verilog $flow_dir/7_scan_stitch.v
save_stage 7_scan_stitch
