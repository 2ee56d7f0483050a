# Metal-only change on the final database

source flow/common.tcl
open_stage 12_finish both
source $rc_file
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set change_file $::env(ECO_CHANGES)
set eco_dir $::env(ECO_DIR)
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "metal"}]
if {$eco_mode ni {metal all_layers}} {
    flow_error "unknown change mode $eco_mode, expected metal or all_layers"
}
file mkdir $eco_dir/reports
puts "change list $change_file in the $eco_mode mode"

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        flow_error "no instance $name"
    }
    return $inst
}

proc find_iterm {path} {
    set split [string last / $path]
    if {$split < 1} {
        flow_error "$path is not INSTANCE/PIN"
    }
    set inst [find_inst [string range $path 0 [expr {$split - 1}]]]
    set pin [string range $path [expr {$split + 1}] end]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        flow_error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Count the drivers of a net: output pins of cells and input ports
proc driver_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

proc net_driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] $net
    }
}

# Place, master and orientation of every instance, to prove that none changed
proc instance_snapshot {} {
    set snapshot {}
    foreach inst [[block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $snapshot
}

# Instances added, removed or moved between two snapshots
proc changed_instances {before after} {
    set changed {}
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        if {![dict exists $before $name] || ![dict exists $after $name] \
                || [dict get $before $name] ne [dict get $after $name]} {
            lappend changed $name
        }
    }
    return $changed
}

proc place_on_site {inst x y} {
    set site_x [expr {round($x / $::site_width_um) * $::site_width_um}]
    set row_y [expr {round($y / $::row_height_um) * $::row_height_um}]
    $inst setLocation [to_dbu $site_x] [to_dbu $row_y]
    $inst setPlacementStatus PLACED
}

# Take out the fill cells under a cell that is added or moved in the all-layer mode
proc clear_fill_under {inst} {
    set box [$inst getBBox]
    foreach other [[block] getInsts] {
        if {$other eq $inst || ![string match sg13g2_fill_* [[$other getMaster] getName]]} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] \
                && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            odb::dbInst_destroy $other
        }
    }
}

# Find the two tie cells of a revision bit
proc revision_ties {bit} {
    set high [find_inst [format $::revision_tie_pattern $bit high]]
    set low [find_inst [format $::revision_tie_pattern $bit low]]
    return [list [$high findITerm L_HI] [$low findITerm L_LO]]
}

set before [instance_snapshot]
set touched_nets {}
set edit_count 0
set placed_cells {}

# Lift dont_touch for the edits, which may rewire the spare and revision cells, and set it again after
set kept_instances [lmap inst [[block] getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
set kept_nets [lmap net [[block] getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach object [concat $kept_instances $kept_nets] {
    $object setDoNotTouch 0
}

# Route the changed nets again on top of the existing global route
global_route -start_incremental

# Apply the edits in order
set line_number 0
foreach line [split [read [open $change_file]] \n] {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    set where "$change_file line $line_number"
    switch -- [lindex $words 0] {
        disconnect {
            if {[llength $words] != 2} { flow_error "$where: disconnect takes INSTANCE/PIN" }
            set iterm [find_iterm [lindex $words 1]]
            set net [$iterm getNet]
            if {$net eq "NULL"} { flow_error "$where: [iterm_name $iterm] is not connected" }
            touch $net
            $iterm disconnect
            puts "disconnected [iterm_name $iterm] from [$net getName]"
        }
        connect {
            if {[llength $words] != 3} { flow_error "$where: connect takes INSTANCE/PIN NET" }
            set iterm [find_iterm [lindex $words 1]]
            set net [[block] findNet [lindex $words 2]]
            if {$net eq "NULL"} { flow_error "$where: no net [lindex $words 2]" }
            if {[$iterm getNet] ne "NULL"} {
                flow_error "$where: [iterm_name $iterm] is on [[$iterm getNet] getName]; disconnect it first"
            }
            if {[$iterm isOutputSignal] && [driver_count $net] > 0} {
                flow_error "$where: [$net getName] already has a driver"
            }
            $iterm connect $net
            touch $net
            puts "connected [iterm_name $iterm] to [$net getName]"
        }
        net {
            if {[llength $words] != 2} { flow_error "$where: net takes a new net's name" }
            if {[[block] findNet [lindex $words 1]] ne "NULL"} { flow_error "$where: net [lindex $words 1] exists" }
            odb::dbNet_create [block] [lindex $words 1]
            puts "created net [lindex $words 1]"
        }
        use {
            if {[llength $words] != 2} { flow_error "$where: use takes a spare cell" }
            set inst [find_inst [lindex $words 1]]
            if {![string match ${spare_prefix}* [$inst getName]] || [string match *_hold_* [$inst getName]]} {
                flow_error "$where: [$inst getName] is not a spare cell"
            }
            set released 0
            set kept 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isInputSignal]} continue
                if {![string match ${spare_prefix}*_hold_* [net_driver_name $net]]} {
                    # A spare flip-flop keeps its clock, reset and scan pins, which stand on the clock
                    # tree, the core reset and its scan chain from the start
                    if {[string match *sdfrbp* [[$inst getMaster] getName]] \
                            && [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} {
                        incr kept
                        continue
                    }
                    flow_error "$where: [iterm_name $iterm] is in use on [$net getName]"
                }
                touch $net
                $iterm disconnect
                incr released
            }
            puts "took spare [$inst getName] ([[$inst getMaster] getName]), $released inputs released, $kept kept"
        }
        tie {
            if {[llength $words] != 3 || [lindex $words 2] ni {high low}} { flow_error "$where: tie takes BIT high|low" }
            lassign [revision_ties [lindex $words 1]] high low
            if {[lindex $words 2] eq "high"} {
                set from $low
                set to $high
            } else {
                set from $high
                set to $low
            }
            set net [$from getNet]
            if {$net eq "NULL"} {
                flow_error "$where: revision bit [lindex $words 1] is already [lindex $words 2]"
            }
            if {[$to getNet] ne "NULL"} {
                touch [$to getNet]
                $to disconnect
            }
            $from disconnect
            $to connect $net
            touch $net
            puts "moved revision bit [lindex $words 1] ([$net getName]) to [iterm_name $to]"
        }
        add {
            if {$eco_mode ne "all_layers"} { flow_error "$where: adding a cell changes the base layers" }
            if {[llength $words] != 5} { flow_error "$where: add takes MASTER INSTANCE X Y" }
            set master [[ord::get_db] findMaster [lindex $words 1]]
            if {$master eq "NULL"} { flow_error "$where: no cell [lindex $words 1]" }
            set inst [odb::dbInst_create [block] $master [lindex $words 2]]
            place_on_site $inst [lindex $words 3] [lindex $words 4]
            clear_fill_under $inst
            lappend placed_cells $inst
            puts "added [lindex $words 2] ([lindex $words 1])"
        }
        move {
            if {$eco_mode ne "all_layers"} { flow_error "$where: moving a cell changes the base layers" }
            if {[llength $words] != 4} { flow_error "$where: move takes INSTANCE X Y" }
            set inst [find_inst [lindex $words 1]]
            place_on_site $inst [lindex $words 2] [lindex $words 3]
            clear_fill_under $inst
            lappend placed_cells $inst
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
            puts "moved [lindex $words 1]"
        }
        default {
            flow_error "$where: unknown edit [lindex $words 0]"
        }
    }
    incr edit_count
}
if {$edit_count == 0} {
    flow_error "$change_file holds no edit"
}
foreach object [concat $kept_instances $kept_nets] {
    $object setDoNotTouch 1
}

# Legalize the added and moved cells of the all-layer mode alone
# A requested place can hold a placed cell, and rows alternate in orientation, so the fill within
# the window around each such cell goes, every other cell is locked for the step, and the cells
# are legalized onto free sites in their rows' orientation. Fill then goes back into the empty sites.
if {[llength $placed_cells]} {
    set window [to_dbu $eco_legalize_window_um]
    foreach inst $placed_cells {
        set box [$inst getBBox]
        foreach other [[block] getInsts] {
            if {![string match sg13g2_fill_* [[$other getMaster] getName]]} continue
            set other_box [$other getBBox]
            if {[$other_box xMax] > [$box xMin] - $window && [$other_box xMin] < [$box xMax] + $window \
                    && [$other_box yMax] > [$box yMin] - $window && [$other_box yMin] < [$box yMax] + $window} {
                odb::dbInst_destroy $other
            }
        }
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {$inst in $placed_cells || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
    foreach inst $placed_cells {
        puts [format "legalized %s at (%.2f, %.2f) %s" [$inst getName] [to_um [lindex [$inst getLocation] 0]] \
            [to_um [lindex [$inst getLocation] 1]] [$inst getOrient]]
    }
}

# Stop if any placed instance changed in the metal-only mode
set after [instance_snapshot]
set changed_instances [changed_instances $before $after]
puts "[llength $changed_instances] instances added, removed or moved"
if {$eco_mode eq "metal" && [llength $changed_instances] > 0} {
    flow_error "the metal-only mode changed instances: [lrange $changed_instances 0 9]"
}

# Drop the nets that the edits left without any pin
foreach {name net} $touched_nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
        puts "removed the empty net $name"
    }
}

# Route the changed nets again
# Supply nets are left alone; global_connect puts the pins of an added cell on them.
global_connect
foreach {name net} $touched_nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[dict size $touched_nets] nets to route again: [dict keys $touched_nets]"
global_route -end_incremental -congestion_report_file $eco_dir/reports/13_congestion.rpt
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $eco_dir/reports/13_route_drc.rpt -verbose 1
drt::check_drc -output_file $eco_dir/reports/13_check_drc.rpt

# Measure every changed net against the kit's antenna limits
# The router bridges layers until a net passes, so a long net can end just under its limit. The
# table gives each net's worst ratio as a share of its limit, and a net over it takes a spare diode.
source scripts/antenna_ratios.tcl
set routed_nets {}
foreach {name net} $touched_nets {
    if {[$net getSigType] ni {POWER GROUND}} {
        lappend routed_nets $net
    }
}
set over_limit [write_antenna_ratios $routed_nets $eco_dir/reports/13_antenna_ratios.rpt 1.0 \
    "Antenna ratios of the nets that $change_file routes again; written by flow/13_eco.tcl"]
set antenna_count [check_antennas -report_file $eco_dir/reports/13_antennas.rpt]
puts "antenna violations after the change: $antenna_count"
if {$antenna_count > 0 || [llength $over_limit]} {
    flow_error "$antenna_count antenna violations, [llength $over_limit] changed nets over their limit\
        (reports/13_antenna_ratios.rpt); connect a spare sg13g2_antennanp beside the gate pin to the net in the change list"
}

# Stop if routing added a cell in the metal-only mode
# The incremental global route cures an antenna with a new diode where bridges of metal cannot, and
# a new cell changes the base layers.
set routing_changes {}
foreach name [changed_instances $after [instance_snapshot]] {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        lappend routing_changes "$name (removed)"
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    lappend routing_changes "$name ([[$inst getMaster] getName] on [join $nets ,])"
}
puts "[llength $routing_changes] instances added, removed or moved by routing"
if {$eco_mode eq "metal" && [llength $routing_changes]} {
    flow_error "routing changed instances in the metal-only mode: [lrange $routing_changes 0 9];\
        connect a spare sg13g2_antennanp to each such net in the change list"
}

# Write the changed database, DEF and netlist
write_db $eco_dir/13_eco.odb
write_def $eco_dir/13_eco.def
write_verilog $eco_dir/13_eco.v

# Report timing on the extracted wires at both corners, as the final stage does
set ::clock_tree_built 1
read_sdc $function_sdc
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/13_eco.spef
read_spef $eco_dir/13_eco.spef
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count $report_path_count \
        -format full_clock_expanded -fields {slew cap fanout} > $eco_dir/reports/13_eco_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count $report_path_count \
        -format full_clock_expanded > $eco_dir/reports/13_eco_hold_$corner.rpt
}
report_corners 13_eco
puts "saved stage 13_eco in $eco_dir"
