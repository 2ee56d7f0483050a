# Setpoint bus stages in the final layout

source flow/settings.tcl
set layout_file $::env(CHECK_LAYOUT)
set bus_width 128

# Read the layout views and the DEF or netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
if {![file exists $layout_file]} {
    puts "SETPOINT FAIL: no layout $layout_file"
    exit 1
}
if {[string match *.def $layout_file]} {
    read_def $layout_file
} else {
    read_verilog $layout_file
    link_design $design_top
}
set block [ord::get_db_block]
puts "checking the setpoint bus in $layout_file"

proc is_buffer {master} {
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc is_inverter {master} {
    return [string match sg13g2_inv_* $master]
}

proc has_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return 1 }
    }
    return 0
}

proc clean {name} {
    return [string map {\\ ""} $name]
}

# Collect what a net reaches through buffers and inverters: flop D pins, ports and anything else
# Scan data pins and cells without outputs (antenna diodes) may hang on the path, because
# scan_en deselects the first and the second carry nothing on.
proc reach {net} {
    set result [dict create flops {} ports {} others {} buffers 0]
    set pending [list [list $net 0]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item current inverted
        if {[dict exists $seen [$current getName]]} {
            dict lappend result others "a loop through net [clean [$current getName]]"
            continue
        }
        dict set seen [$current getName] 1
        set drivers 0
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                dict lappend result ports [list [$bterm getName] $inverted]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
                continue
            }
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_buffer $master] || [is_inverter $master]} {
                set output [$inst findITerm [expr {[is_buffer $master] ? "X" : "Y"}]]
                dict incr result buffers
                if {[$output getNet] eq "NULL"} {
                    dict lappend result others "[clean [$inst getName]] drives nothing"
                } else {
                    lappend pending [list [$output getNet] [expr {$inverted ^ [is_inverter $master]}]]
                }
            } elseif {$pin eq "D" && [$inst findITerm Q] ne "NULL"} {
                dict lappend result flops [list $inst $inverted]
            } elseif {$pin eq "SCD"} {
                continue
            } elseif {![has_output $inst]} {
                continue
            } else {
                dict lappend result others "[clean [$inst getName]]/$pin ($master)"
            }
        }
        if {$drivers != 1} {
            dict lappend result others "net [clean [$current getName]] has $drivers drivers"
        }
    }
    return $result
}

# Trace a pin back through buffers and inverters to a port or another cell
proc source_of {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list none $inverted] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return [list none $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $master] || [is_inverter $master]} {
            set inverted [expr {$inverted ^ [is_inverter $master]}]
            set iterm [$inst findITerm A]
            continue
        }
        return [list $master $inverted]
    }
    return [list "a loop of buffers" $inverted]
}

# Check that a stage flop is clocked by clk alone, has no reset and shifts only under scan_en
proc stage_faults {inst} {
    set faults {}
    lassign [source_of [$inst findITerm CLK]] root inverted
    if {$root ne $::core_clock_port || $inverted} {
        lappend faults "clock from $root[expr {$inverted ? ", inverted" : ""}]"
    }
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL"} {
        lassign [source_of $reset] root inverted
        if {$root ne "sg13g2_tiehi" || $inverted} {
            lappend faults "RESET_B from $root"
        }
    }
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL"} {
        lassign [source_of $enable] root inverted
        if {$root ne $::scan_enable_port || $inverted} {
            lappend faults "SCE from $root"
        }
    }
    return $faults
}

# Follow each bit through its two stages
set failures 0
set used [dict create]
set buffer_count 0
for {set bit 0} {$bit < $bus_width} {incr bit} {
    set input [$block findBTerm "sp_in\[$bit\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        puts "FAIL  sp_in\[$bit\] is missing or not connected"
        incr failures
        continue
    }
    set net [$input getNet]
    set stages {}
    set parity 0
    set faults {}
    for {set segment 0} {$segment < 3} {incr segment} {
        set found [reach $net]
        incr buffer_count [dict get $found buffers]
        foreach other [dict get $found others] {
            lappend faults "segment $segment touched by $other"
        }
        set flops [dict get $found flops]
        set ports [dict get $found ports]
        if {$segment < 2} {
            if {[llength $flops] != 1 || [llength $ports]} {
                lappend faults "segment $segment reaches [llength $flops] flops and [llength $ports] ports"
                break
            }
            lassign [lindex $flops 0] inst inverted
            set name [clean [$inst getName]]
            if {[dict exists $used $name]} {
                lappend faults "$name also carries sp_in\[[dict get $used $name]\]"
            }
            dict set used $name $bit
            foreach fault [stage_faults $inst] {
                lappend faults "$name: $fault"
            }
            lappend stages $name
            set parity [expr {$parity ^ $inverted}]
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                lappend faults "$name drives nothing"
                break
            }
        } else {
            set names [lmap port $ports {lindex $port 0}]
            if {[llength $flops] || $names ne [list "sp_out\[$bit\]"]} {
                lappend faults "segment 2 reaches [llength $flops] flops and ports [join $names {, }]"
                break
            }
            set parity [expr {$parity ^ [lindex $ports 0 1]}]
        }
    }
    if {![llength $faults] && $parity} {
        lappend faults "sp_out\[$bit\] is inverted"
    }
    if {[llength $faults]} {
        puts "FAIL  bit $bit: [join $faults {; }]"
        incr failures
    } elseif {$bit % 32 == 0 || $bit == $bus_width - 1} {
        puts "bit $bit: sp_in -> [join $stages { -> }] -> sp_out"
    }
}

if {$failures} {
    puts "SETPOINT FAIL: $failures of $bus_width bits"
    exit 1
}
puts "SETPOINT PASS: $bus_width bits through exactly two flops on $core_clock_port ([dict size $used] flops),\
    $buffer_count buffers and inverters, nothing else on the paths"
