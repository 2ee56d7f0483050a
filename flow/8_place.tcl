# Placement

source flow/common.tcl
open_stage 7_scan_stitch
source $rc_file
set_routing_layers -signal $signal_layers

# Find the register that each SRAM read data pin drives
proc capture_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![string match $::sram_data_out_pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [$inst findITerm CLK] ne "NULL"} {
                lappend found [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] $inst]
            }
        }
    }
    return [lsort -real -index 0 $found]
}

proc row_at {y} {
    foreach row [[block] getRows] {
        lassign [$row getOrigin] row_x row_y
        if {abs([to_um $row_y] - $y) < 1e-3} {
            return $row
        }
    }
    return "NULL"
}

# Pin the SRAM capture registers in the rows beside the macro pins
# The read path leaves about 1.6 ns after the access, and the placer pulled these registers
# towards their loads, up to 570 um from the pins and across the next macro. Each goes under its
# pin in the nearest row outside the halo that still has room there, and is held while the rest
# is placed.
set held_registers {}
lassign [core_box_um] core_left core_bottom core_right core_top
foreach macro [macro_instances] {
    set box [$macro getBBox]
    set left [to_um [$box xMin]]
    set right [to_um [$box xMax]]
    if {[$macro getOrient] eq "R0"} {
        set first_row [expr {int(floor(([to_um [$box yMin]] - $macro_halo_um - $core_bottom) / $row_height_um + 1e-6)) - 1}]
        set step -1
    } else {
        set first_row [expr {int(ceil(([to_um [$box yMax]] + $macro_halo_um - $core_bottom) / $row_height_um - 1e-6))}]
        set step 1
    }
    set cursors {}
    for {set index 0} {$index < $capture_rows} {incr index} {
        lappend cursors $left
    }
    foreach entry [capture_registers $macro] {
        lassign $entry pin_x inst
        set width [to_um [[$inst getMaster] getWidth]]
        set wanted [expr {$pin_x - $width / 2}]
        set chosen -1
        for {set index 0} {$index < $capture_rows} {incr index} {
            if {[lindex $cursors $index] <= $wanted} {
                set chosen $index
                break
            }
        }
        if {$chosen < 0} {
            set chosen [lsearch -exact -real $cursors [tcl::mathfunc::min {*}$cursors]]
        }
        set x [expr {max([lindex $cursors $chosen], $wanted)}]
        set x [expr {$core_left + ceil(($x - $core_left) / $site_width_um - 1e-6) * $site_width_um}]
        if {$x + $width > $right} {
            flow_error "the capture registers of [$macro getName] do not fit in $capture_rows rows"
        }
        set y [expr {$core_bottom + ($first_row + $step * $chosen) * $row_height_um}]
        set row [row_at $y]
        if {$row eq "NULL"} {
            flow_error "no row at y $y for the capture registers of [$macro getName]"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation [to_dbu $x] [to_dbu $y]
        $inst setPlacementStatus FIRM
        lappend held_registers $inst
        lset cursors $chosen [expr {$x + $width}]
    }
}
puts "held [llength $held_registers] SRAM capture registers beside their pins"

# Place again, timing-driven unless the settings ask for wire length alone
# The pins are fixed, so the placer gets no -skip_io, which would also switch off its timing weights.
# Hold the revision tie cells in a block beside the register file
# Both tie cells of a bit stand side by side, so that a metal change of the bit stays local, and
# the block is fixed where the first placement put the register file.
set centre_x 0.0
set centre_y 0.0
set register_cells 0
foreach inst [[block] getInsts] {
    if {![string match $register_file_pattern [$inst getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set centre_x [expr {$centre_x + [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set centre_y [expr {$centre_y + [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr register_cells
}
if {!$register_cells} {
    flow_error "no placed cell matches $register_file_pattern"
}
set centre_x [expr {$centre_x / $register_cells}]
set centre_y [expr {$centre_y / $register_cells}]
set revision_pairs {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set pair {}
    foreach side {high low} {
        set inst [[block] findInst [format $revision_tie_pattern $bit $side]]
        if {$inst eq "NULL"} {
            flow_error "no revision tie cell [format $revision_tie_pattern $bit $side]"
        }
        lappend pair $inst
    }
    lappend revision_pairs $pair
}
set taken {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend taken [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
free_row_segments
set pairs_per_row [expr {($revision_bits + $revision_block_rows - 1) / $revision_block_rows}]
set pair_width [to_um [expr {[[[lindex $revision_pairs 0 0] getMaster] getWidth] + [[[lindex $revision_pairs 0 1] getMaster] getWidth]}]]
set place [find_free_block $centre_x $centre_y [expr {$pairs_per_row * $pair_width}] $revision_block_rows $taken 500]
if {$place eq ""} {
    flow_error "no room for the revision tie cells near the register file"
}
lassign $place block_x block_rows block_distance
foreach pair $revision_pairs index [lsearch -all $revision_pairs *] {
    lassign [lindex $block_rows [expr {$index / $pairs_per_row}]] y orient
    set x [expr {$block_x + ($index % $pairs_per_row) * $pair_width}]
    foreach inst $pair {
        $inst setOrient $orient
        $inst setLocation [to_dbu $x] [to_dbu $y]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set x [expr {$x + [to_um [[$inst getMaster] getWidth]]}]
    }
}
puts [format "revision tie cells: %d pairs at (%.2f, %.2f) um, %.1f um from the register file's centre" \
    [llength $revision_pairs] $block_x [lindex $block_rows 0 0] $block_distance]

# Keep the cell density low below the history column and in its channels
# Nets from the band below the column reach the rest only round the column's south-east corner or
# over the lowest macro, and each channel carries the read and write nets of two SRAMs to its
# mouth. A channel lies between a macro with its pins facing north and the next one above, facing
# south. The fixed cells, capture registers among them, are cut out of the blockages. These go
# again before legalization, which would take a density limit for a full blockage.
set history_boxes {}
foreach macro [macro_instances] {
    if {[[$macro getMaster] getName] ne $history_master} continue
    set box [$macro getBBox]
    lappend history_boxes [list [to_um [$box yMin]] [to_um [$box yMax]] [to_um [$box xMin]] [to_um [$box xMax]] [$macro getOrient]]
}
set history_boxes [lsort -real -index 0 $history_boxes]
set column_left [expr {[tcl::mathfunc::min {*}[lmap box $history_boxes {lindex $box 2}]] - $macro_halo_um}]
set column_right [expr {[tcl::mathfunc::max {*}[lmap box $history_boxes {lindex $box 3}]] + $macro_halo_um}]
set column_bottom [expr {[lindex $history_boxes 0 0] - $macro_halo_um}]
if {$edges eq "west_east"} {
    set density_regions [list [list "band below the column" $column_band_density \
        [list $core_left $core_bottom $column_right $column_bottom]]]
    set channel_span [list [lindex $history_boxes 0 2] $column_right]
} else {
    # Keep the corridor beside the column to about the density of the channels
    # It carries the setpoint bus and every net between the channels and the logic below.
    set density_regions [list [list "corridor beside the column" $corridor_density \
        [list $core_left $column_bottom $column_left $core_top]]]
    set channel_span [list $column_left $core_right]
}
foreach lower [lrange $history_boxes 0 end-1] upper [lrange $history_boxes 1 end] {
    if {[lindex $lower 4] ne "MX" || [lindex $upper 4] ne "R0"} continue
    lappend density_regions [list "history channel" $history_channel_density [list [lindex $channel_span 0] \
        [expr {[lindex $lower 1] + $macro_halo_um}] [lindex $channel_span 1] [expr {[lindex $upper 0] - $macro_halo_um}]]]
}
# Keep the passages at both ends of the profile pair to the channels' density
# Nets between the history channels, the profile pair and the logic beyond turn round the pair's
# ends, and the nets from the band run north beside the column's east end. With logic packed
# there, global routing left edges over capacity beside the pair and the lower channel's mouth. The
# west passage therefore reaches down to the band.
if {$edges eq "west_east"} {
    set profile_boxes [lmap macro [macro_instances] {
        if {[[$macro getMaster] getName] ne $profile_master} continue
        $macro getBBox
    }]
    set profile_left [to_um [tcl::mathfunc::min {*}[lmap box $profile_boxes {$box xMin}]]]
    set profile_right [to_um [tcl::mathfunc::max {*}[lmap box $profile_boxes {$box xMax}]]]
    set passage_bottom [expr {[to_um [tcl::mathfunc::min {*}[lmap box $profile_boxes {$box yMin}]]] - $facing_channel_um / 2}]
    set passage_top [expr {[to_um [tcl::mathfunc::max {*}[lmap box $profile_boxes {$box yMax}]]] + $facing_channel_um / 2}]
    lappend density_regions [list "passage west of the profile pair" $history_channel_density \
        [list $column_right $column_bottom [expr {$profile_left - $macro_halo_um}] $passage_top]]
    lappend density_regions [list "passage east of the profile pair" $history_channel_density \
        [list [expr {$profile_right + $macro_halo_um}] $passage_bottom $core_right $passage_top]]
}
set fixed_cells [fixed_cell_boxes]
set density_blockages {}
foreach region $density_regions {
    lassign $region name density box
    foreach piece [cut_fixed_cells $box $fixed_cells] {
        lassign $piece left bottom right top
        if {$right - $left < 0.01 || $top - $bottom < 0.01} continue
        lappend density_blockages [create_blockage -region $piece -max_density $density]
    }
    puts [format "%s: cells held to %d%% from (%.2f, %.2f) to (%.2f, %.2f) um" $name $density {*}$box]
}

# Stop on a timing setup without both clocks or without slack
# The placer drops its timing weights without an error when it finds no slack, and without the
# clocks it weights only the bounded reset and crossing paths.
if {$place_timing_driven} {
    foreach clock_name [list $core_clock_port $config_clock_port] {
        if {[llength [get_clocks -quiet $clock_name]] != 1} {
            flow_error "the timing setup has no clock $clock_name, so timing-driven placement cannot weight its paths"
        }
    }
    set worst_setup [worst_slack -max]
    if {![string is double -strict $worst_setup] || abs($worst_setup) > 1e6} {
        flow_error "the timing setup gives no setup slack ($worst_setup), so timing-driven placement cannot weight its paths"
    }
    puts [format "timing setup before placement: clocks %s, worst setup slack %.3f ns" [lmap clock [all_clocks] {get_full_name $clock}] $worst_setup]
}
if {$place_timing_driven} {
    set routability [expr {$place_routability_driven ? "-routability_driven" : ""}]
    if {[catch {global_placement -timing_driven {*}$routability -density $place_density} message]} {
        flow_error "timing-driven global placement failed: $message"
    }
    puts "global placement: timing-driven"
} else {
    global_placement -density $place_density
    puts "global placement: wire length alone, as the settings ask"
}

# Release the held registers and the density limits
foreach inst $held_registers {
    $inst setPlacementStatus PLACED
}
foreach blockage $density_blockages {
    odb::dbBlockage_destroy $blockage
}

# Take the placer's buffers off scan_en
# The placer's own repair strung the scan enable, which is held by case analysis here, into
# chains of small buffers and inverters some 6 ns deep. Those go, and a fan-out tree takes their
# place. The clock tree stage builds it again once the clock gates have their final places.
source flow/scan_enable_tree.tcl
set scan_enable_net [[[block] findBTerm $scan_enable_port] getNet]
set scan_enable_loads [scan_enable_take_off $scan_enable_net]
scan_enable_build $scan_enable_net $scan_enable_loads scan_enable

# Buffer the ports and repair slew, capacitance and fanout
# The port buffers leave out inputs under case analysis, so scan_en gets its own.
estimate_parasitics -placement
buffer_ports
insert_buffer -net [$scan_enable_net getName] -buffer_cell $scan_enable_trunk_buffer -buffer_name scan_enable_port \
    -net_name scan_enable_root
repair_design
global_connect
check_supply_pins

# Spread the port buffers of a dense pin band over the rows beneath it, each below its pin, so that
# no single rail's via stacks carry the whole band's current; legalization then packs them
proc spread_port_buffers {edge row_count} {
    set die [[block] getDieArea]
    set buffers {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set box [$bterm getBBox]
        switch $edge {
            north { set on_edge [expr {[$box yMax] >= [$die yMax] - [to_dbu 1]}] }
            south { set on_edge [expr {[$box yMin] <= [$die yMin] + [to_dbu 1]}] }
            default { flow_error "no port buffer band on edge '$edge'" }
        }
        if {!$on_edge} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            flow_error "port [$bterm getName] of the $edge band reaches [llength $iterms] pins, not one port buffer"
        }
        set inst [[lindex $iterms 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            flow_error "port [$bterm getName] of the $edge band reaches [$inst getName], not a buffer"
        }
        lappend buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
    }
    # The band's rows, from the edge inward
    set rows {}
    foreach row [[block] getRows] {
        lassign [$row getOrigin] x y
        lappend rows [list $y $row]
    }
    set rows [lsort -integer -index 0 -decreasing $rows]
    if {$edge eq "south"} {
        set rows [lreverse $rows]
    }
    set band_rows {}
    foreach entry $rows {
        set y [lindex $entry 0]
        if {[llength $band_rows] && [lindex $band_rows end 0] == $y} continue
        lappend band_rows $entry
        if {[llength $band_rows] == $row_count} break
    }
    if {[llength $band_rows] < $row_count} {
        flow_error "the $edge band has [llength $band_rows] rows, not $row_count"
    }
    set index 0
    foreach entry [lsort -integer -index 0 $buffers] {
        lassign $entry pin_x inst
        lassign [lindex $band_rows [expr {$index % $row_count}]] y row
        set width [[$inst getMaster] getWidth]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$pin_x - $width / 2}] $y
        $inst setPlacementStatus PLACED
        incr index
    }
    puts "port buffers of the $edge band: $index spread over $row_count rows"
}
if {$port_buffer_band_rows > 0} {
    spread_port_buffers $port_buffer_band_edge $port_buffer_band_rows
}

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
