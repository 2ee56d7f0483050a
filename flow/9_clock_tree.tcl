# Clock tree

source flow/common.tcl
open_stage 8_place both
source $rc_file
set_routing_layers -signal $signal_layers

# Take the SRAM clock pins off the tree
# The tree builder would balance the macros against the registers. They are hung on an earlier
# level once the register tree stands.
foreach inst [macro_instances] {
    [$inst findITerm $sram_clock_pin] disconnect
}

# Build both trees
# The tree builder sizes every buffer by its load. It also roots the branch behind each clock gate
# with the root buffer, so a small root keeps those branches from starting on a large cell.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_leaf_size -distance_between_buffers $clock_buffer_distance_um \
    -apply_ndr $clock_wide_spacing_levels {*}$clock_tree_tool_options

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Put a buffer beside each clock gate that drives more than one load
# The gate has the drive of a size 1 cell, and the tree builder hangs two leaf buffers straight on
# the output of a small gate, which gave 0.20 ns edges there at the slow corner. The gate is then
# faster by about as much as the buffer adds, so the branch keeps its delay.
proc buffer_clock_gate {inst} {
    set gated_clock [$inst findITerm GCLK]
    set branch_net [$gated_clock getNet]
    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
    if {[[block] findInst "clkbuf_gate_$name"] ne "NULL"} {
        return
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::clock_gate_buffer] "clkbuf_gate_$name"]
    set gate_net [odb::dbNet_create [block] "clknet_gate_$name"]
    $gate_net setSigType CLOCK
    $gated_clock disconnect
    $gated_clock connect $gate_net
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm X] connect $branch_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

set gate_buffer_count 0
foreach inst [[block] getInsts] {
    set gated_clock [$inst findITerm GCLK]
    if {$gated_clock eq "NULL" || [$gated_clock getNet] eq "NULL"} continue
    if {[input_count [$gated_clock getNet]] <= 1} continue
    buffer_clock_gate $inst
    incr gate_buffer_count
}
puts "clock gates: $gate_buffer_count given a buffer of their own"
estimate_parasitics -placement

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc late_arrival {iterm} {
    set pattern [string map {[ \\[ ] \\]} [pin_name $iterm]]
    return [get_property [get_pins $pattern] arrival_max_rise]
}

proc late_slew {iterm} {
    set pattern [string map {[ \\[ ] \\]} [pin_name $iterm]]
    return [get_property [get_pins $pattern] slew_max_rise]
}

# Collect the buffer outputs of the ungated clk tree, from the port down
set clock_port_net [[[block] findBTerm $core_clock_port] getNet]
set tree_nets [list $clock_port_net]
set pending [list $clock_port_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] ni $clock_buffers} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend tree_nets [$output getNet]
                lappend pending [$output getNet]
            }
        }
    }
}
puts "clk tree: [llength $tree_nets] ungated nets"

# Find the capture registers of an SRAM, which its read data reaches first
proc capture_arrival {inst} {
    set arrivals {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set clock [[$load getInst] findITerm CLK]
            if {[$load isInputSignal] && $clock ne "NULL"} {
                lappend arrivals [late_arrival $clock]
            }
        }
    }
    if {![llength $arrivals]} {
        flow_error "SRAM [$inst getName] drives no register"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc sram_lead {inst} {
    return [expr {[capture_arrival $inst] - [late_arrival [$inst findITerm $::sram_clock_pin]]}]
}

# Hang each SRAM on the tree net that clocks it closest to the wanted lead
# A buffer beside the chosen net's driver carries the long wire, so that the net's own
# registers see only one more input. Candidates are ranked by a guess of the buffer and wire
# delay and tried from the best one on, until one meets both the lead window and the slew limit
# at the macro's clock pin. A far driver can meet the lead with a slow edge. The window and the slew
# limit are narrowed by guards, because repair and legalization still move the capture registers'
# clock and the buffer a little.
lassign $sram_clock_lead_ns lead_low lead_high
set lead_wanted [expr {($lead_low + $lead_high) / 2}]
set buffer_delay_ns 0.12
set wire_delay_ns_per_um 2e-4
foreach inst [macro_instances] {
    set name [$inst getName]
    set capture [capture_arrival $inst]
    set target [expr {$capture - $lead_wanted}]
    set clock_iterm [$inst findITerm $sram_clock_pin]
    lassign [pin_point $clock_iterm] pin_x pin_y

    set candidates {}
    foreach net $tree_nets {
        if {[input_count $net] >= $clock_leaf_size} continue
        set driver [driver_pin $net]
        if {$driver eq "NULL"} {
            set guess $buffer_delay_ns
            set point [pin_point [lindex [[[block] findBTerm $core_clock_port] getBPins] 0]]
        } else {
            set guess [expr {[late_arrival $driver] + $buffer_delay_ns}]
            set point [pin_point $driver]
        }
        set distance [expr {abs([lindex $point 0] - $pin_x) + abs([lindex $point 1] - $pin_y)}]
        lappend candidates [list [expr {abs($guess - $target) + $distance * $wire_delay_ns_per_um}] $net $point]
    }

    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $sram_clock_buffers 0]] \
        "sram_clock_buffer_[string map {. _} $name]"]
    set sram_net [odb::dbNet_create [block] "sram_clock_[string map {. _} $name]"]
    $sram_net setSigType CLOCK
    [$buffer findITerm X] connect $sram_net
    $clock_iterm connect $sram_net
    set best {}
    foreach master_name $sram_clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master_name]
        foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$sram_clock_tries - 1}]] {
            lassign $candidate score net point
            [$buffer findITerm A] connect $net
            $buffer setLocation [to_dbu [lindex $point 0]] [to_dbu [lindex $point 1]]
            $buffer setPlacementStatus PLACED
            estimate_parasitics -placement
            set lead [expr {$capture - [late_arrival $clock_iterm]}]
            set slew [late_slew $clock_iterm]
            set miss [expr {max(0.0, $lead_low + $sram_clock_lead_guard_ns - $lead, $lead - $lead_high + $sram_clock_lead_guard_ns) \
                + max(0.0, $slew - $sram_clock_max_slew_ns + $sram_clock_slew_guard_ns)}]
            if {![llength $best] || $miss < [lindex $best 0]} {
                set best [list $miss $net $point $master_name]
            }
            [$buffer findITerm A] disconnect
            if {$miss == 0} break
        }
        if {[lindex $best 0] == 0} break
    }
    lassign $best miss net point master_name
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    [$buffer findITerm A] connect $net
    $buffer setLocation [to_dbu [lindex $point 0]] [to_dbu [lindex $point 1]]
    estimate_parasitics -placement
    set lead [expr {$capture - [late_arrival $clock_iterm]}]
    puts [format "%s: clocked %.3f ns before its capture registers, slew %.3f ns, from %s through %s" $name $lead \
        [late_slew $clock_iterm] [$net getName] $master_name]
}

# Check that cfg_clk got a tree of its own
set config_net [[[block] findBTerm $config_clock_port] getNet]
set config_buffers 0
set pending [list $config_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            if {$net eq $config_net} {
                flow_error "register [$inst getName] hangs on the $config_clock_port port net"
            }
            continue
        }
        incr config_buffers
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
if {$config_buffers < $config_tree_min_buffers} {
    flow_error "$config_clock_port has $config_buffers tree cells"
}
puts "cfg_clk tree: $config_buffers cells"

# Build the scan enable tree again for the clock gates' final places
# The tree builder moves clock gates toward their registers, so the tree of the placement stage no
# longer fits them. Everything below the port buffer is taken off and built anew from the gates'
# and flip-flops' places now, ahead of repair and legalization, which move cells only a little.
source flow/scan_enable_tree.tcl
set scan_enable_port_loads [lmap iterm [[[[block] findBTerm $scan_enable_port] getNet] getITerms] \
    {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $scan_enable_port_loads] != 1 || ![scan_enable_tree_cell [[lindex $scan_enable_port_loads 0] getInst]]} {
    flow_error "$scan_enable_port drives [llength $scan_enable_port_loads] pins, where the placement stage left one port buffer"
}
set scan_enable_port_buffer [[lindex $scan_enable_port_loads 0] getInst]
set scan_enable_root_net [[$scan_enable_port_buffer findITerm X] getNet]
set scan_enable_loads [scan_enable_take_off $scan_enable_root_net]
set scan_enable_buffers [scan_enable_build $scan_enable_root_net $scan_enable_loads scan_enable_cts]
puts "scan enable: tree built again after the clock tree, $scan_enable_buffers buffers for [llength $scan_enable_loads] loads"

# Read the edge at every pin of both trees, and list those over a limit, the worst first
proc clock_pin_slew {iterm} {
    set pin [get_pins [string map {[ \\[ ] \\]} [pin_name $iterm]]]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc clock_slew_misses {limit} {
    set ::slew_pin_count 0
    set ::worst_clock_slew 0.0
    set misses {}
    foreach port [list $::core_clock_port $::config_clock_port] {
        set pending [list [[[block] findBTerm $port] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                set slew [clock_pin_slew $iterm]
                incr ::slew_pin_count
                set ::worst_clock_slew [expr {max($::worst_clock_slew, $slew)}]
                if {$slew > $limit} {
                    lappend misses [list $slew [pin_name $iterm] $net]
                }
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
                set gated_clock [$inst findITerm GCLK]
                if {$gated_clock eq "NULL" && [$inst findITerm CLK] ne "NULL"} continue
                if {$gated_clock ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [lsort -real -decreasing -index 0 $misses]
}

# Split a clock net whose driver is already the largest buffer
# Such a net's far pins keep a slow edge from the wire itself. A copy of the driver on the same
# input net takes the half of the loads farther from the driver and stands at their centre, so both
# halves stay on the same level of the tree.
set split_count 0
proc split_clock_net {net} {
    set driver [driver_pin $net]
    set inst [$driver getInst]
    lassign [pin_point $driver] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [concat [list $iterm] [pin_point $iterm]]
        }
    }
    if {[llength $loads] < 2} {
        return 0
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $loads]
    set half [expr {[llength $loads] / 2}]
    set far {}
    set far_distance -1.0
    foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set centre_x 0.0
        set centre_y 0.0
        foreach load $part {
            set centre_x [expr {$centre_x + [lindex $load 1] / [llength $part]}]
            set centre_y [expr {$centre_y + [lindex $load 2] / [llength $part]}]
        }
        set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
        if {$distance > $far_distance} {
            set far $part
            set far_distance $distance
            set far_centre [list $centre_x $centre_y]
        }
    }
    set name "split_$::split_count"
    incr ::split_count
    set copy [odb::dbInst_create [block] [$inst getMaster] "clkbuf_$name"]
    set copy_net [odb::dbNet_create [block] "clknet_$name"]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation [to_dbu [lindex $far_centre 0]] [to_dbu [lindex $far_centre 1]]
    $copy setPlacementStatus PLACED
    puts [format "clock tree: %s split, %d of its %d loads moved to %s at (%.1f, %.1f)" [$net getName] [llength $far] \
        [llength $loads] [$copy getName] {*}$far_centre]
    return 1
}

# Give the next larger buffer to the driver of each clock net with a slow edge
# The tree builder sizes each buffer from its own estimate of the load, and on a long branch it
# left edges of up to 0.164 ns at the slow corner. A clock gate with such a net gets a buffer
# beside it, and a net whose driver is the largest buffer is split. A guard under the limit is kept
# for repair and legalization, which move the pins a little.
set upsized 0
for {set round 0} {$round < $clock_upsize_rounds} {incr round} {
    set drivers {}
    set gates {}
    set splits {}
    foreach miss [clock_slew_misses [expr {$clock_max_slew_ns - $clock_slew_guard_ns}]] {
        set net [lindex $miss 2]
        set driver [driver_pin $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            if {$inst ni $gates} {
                lappend gates $inst
            }
            continue
        }
        set size [lsearch $clock_buffers [[$inst getMaster] getName]]
        if {$size < 0 || $inst in $drivers} continue
        if {$size == [llength $clock_buffers] - 1} {
            if {$net ni $splits} {
                lappend splits $net
            }
            continue
        }
        lappend drivers $inst
    }
    if {![llength $drivers] && ![llength $gates] && ![llength $splits]} break
    foreach inst $gates {
        buffer_clock_gate $inst
        incr upsized
    }
    foreach inst $drivers {
        set larger [lindex $clock_buffers [expr {[lsearch $clock_buffers [[$inst getMaster] getName]] + 1}]]
        $inst swapMaster [[ord::get_db] findMaster $larger]
        incr upsized
    }
    foreach net $splits {
        incr upsized [split_clock_net $net]
    }
    estimate_parasitics -placement
}
puts "clock tree: $upsized drivers of slow clock edges given a larger buffer, a buffer beside a clock gate or a split net"

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $function_sdc
estimate_parasitics -placement
report_clock_latency
report_corners 9_clock_tree_built

# Repair slew and setup, then hold
# Slew and load keep a margin, because detours in detailed routing took one address net 8%
# over its slew limit.
# The scan enable nets are held by case analysis and carry no setup path, so setup repair keeps off
# them; it would otherwise rebuffer leaves that the tree has just fitted to their loads.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set scan_enable_tree_nets [scan_enable_tree_nets $scan_enable_root_net]
set_dont_touch $scan_enable_tree_nets
repair_timing -setup -skip_pin_swap
unset_dont_touch $scan_enable_tree_nets
prepare_hold_repair
repair_timing -hold -hold_margin $hold_margin_ns -skip_pin_swap
read_sdc $function_sdc

# Legalize
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supply_pins

# Find the scan enable leaves as net, polarity, driver and loads
proc scan_enable_leaves {} {
    set leaves {}
    set pending [list [list [[[block] findBTerm $::scan_enable_port] getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            set tree_cell 0
            foreach pattern $::scan_enable_tree_cells {
                if {[string match $pattern $master]} {
                    set tree_cell 1
                }
            }
            if {!$tree_cell} {
                lappend loads $iterm
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverted ^ [string match *inv* $master]}]]
                }
            }
        }
        if {![llength $loads]} continue
        set driver [driver_pin $net]
        if {$driver eq "NULL"} {
            flow_error "scan enable net [$net getName] drives [llength $loads] loads without a buffer"
        }
        lappend leaves [list $net $inverted $driver $loads]
    }
    return $leaves
}

proc pin_distance {first second} {
    lassign [pin_point $first] first_x first_y
    lassign [pin_point $second] second_x second_y
    return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

# Report timing at both corners
estimate_parasitics -placement
file mkdir $flow_dir/reports
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count $report_path_count \
        -format full_clock_expanded -fields {slew cap fanout} > $flow_dir/reports/9_clock_tree_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count $report_path_count \
        -format full_clock_expanded > $flow_dir/reports/9_clock_tree_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/9_clock_tree_electrical.rpt
foreach corner {slow fast} {
    puts "clock latency at the $corner corner"
    report_clock_latency -corner $corner
}
report_clock_skew
report_corners 9_clock_tree

# Count the clk tree cells and levels, from the port to every sink
set level_of_net [dict create [$clock_port_net getId] 0]
set pending [list $clock_port_net]
set cell_count [dict create]
set sink_levels {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set level [dict get $level_of_net [$net getId]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || ([$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL")} {
            lappend sink_levels $level
            continue
        }
        dict incr cell_count $master
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                dict set level_of_net [[$output getNet] getId] [expr {$level + 1}]
                lappend pending [$output getNet]
            }
        }
    }
}
set buffer_total 0
dict for {master count} $cell_count {
    if {$master in $clock_buffers} {
        incr buffer_total $count
    }
}
puts [format "clk tree: %d buffers, %d sinks on %d to %d levels, cells %s" $buffer_total [llength $sink_levels] \
    [tcl::mathfunc::min {*}$sink_levels] [tcl::mathfunc::max {*}$sink_levels] $cell_count]

# Report power at the slow corner
# The clocks' nets toggle at their own frequency, and the other nets at the default input activity.
report_power -corner slow
report_design_area

# Stop on a clock edge over the limit at any pin of either tree
# The sign-off reads the edges at the register clock pins alone. The buffers' and gates' own pins
# are read here too, on placement estimates at the slow corner.
set slew_misses [clock_slew_misses $clock_max_slew_ns]
puts [format "clock slew: worst %.3f ns over %d pins of both trees at the slow corner" $::worst_clock_slew $::slew_pin_count]
if {[llength $slew_misses]} {
    lassign [lindex $slew_misses 0] slew pin
    flow_error [format "%d clock pins over %s ns, the worst %s at %.3f ns" [llength $slew_misses] $clock_max_slew_ns $pin $slew]
}

# Stop on an SRAM clock lead outside the planned window, or a slow edge at the macro
# The read path budget counts on both, so the stage fails rather than passing a layout that misses them.
set sram_misses {}
foreach inst [macro_instances] {
    set lead [sram_lead $inst]
    set slew [late_slew [$inst findITerm $sram_clock_pin]]
    puts [format "%s: clocked %.3f ns before its capture registers at the slow corner, slew %.3f ns" \
        [$inst getName] $lead $slew]
    if {$lead < $lead_low || $lead > $lead_high} {
        lappend sram_misses [format "%s lead %.3f ns outside %s to %s ns" [$inst getName] $lead $lead_low $lead_high]
    }
    if {$slew > $sram_clock_max_slew_ns} {
        lappend sram_misses [format "%s clock slew %.3f ns over %s ns" [$inst getName] $slew $sram_clock_max_slew_ns]
    }
}
if {[llength $sram_misses]} {
    flow_error "SRAM clock: [join $sram_misses {, }]"
}

# Stop on a scan enable pin far from its leaf driver
set far_pins {}
set pin_count 0
foreach leaf [scan_enable_leaves] {
    lassign $leaf net inverted driver loads
    foreach iterm $loads {
        incr pin_count
        set distance [pin_distance $iterm $driver]
        if {$distance > $scan_enable_max_distance_um} {
            lappend far_pins [list $distance [pin_name $iterm] [pin_name $driver]]
        }
    }
}
set far_pins [lsort -real -decreasing -index 0 $far_pins]
foreach far_pin $far_pins {
    lassign $far_pin distance pin driver
    puts [format "scan enable pin %s is %.0f um from its leaf driver %s" $pin $distance $driver]
}
if {[llength $far_pins]} {
    lassign [lindex $far_pins 0] distance pin driver
    flow_error [format "%d of %d scan enable pins lie over %s um from their leaf driver, the farthest %s at %.0f um from %s" \
        [llength $far_pins] $pin_count $scan_enable_max_distance_um $pin $distance $driver]
}
puts "scan enable: $pin_count pins, each within $scan_enable_max_distance_um um of its leaf driver"

save_stage 9_clock_tree
