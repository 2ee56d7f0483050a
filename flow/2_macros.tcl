# Macro placement

source flow/common.tcl
open_stage 1_floorplan

lassign [core_box_um] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]

# Find the history banks and the profile pair by master and name
set history [dict create]
foreach inst [instances_of $history_master] {
    if {![regexp $history_bank_pattern [$inst getName] -> bank half]} {
        flow_error "history macro [$inst getName] has no bank in its name"
    }
    dict set history $bank$half $inst
}
if {[lsort [dict keys $history]] ne {e0 e1 o0 o1}} {
    flow_error "expected history banks e0 e1 o0 o1, found [dict keys $history]"
}
set profile [instances_of $profile_master]
if {[llength $profile] != 2} {
    flow_error "expected two profile macros, found [llength $profile]"
}
set history_width [to_um [[[dict get $history e0] getMaster] getWidth]]
set macro_height [to_um [[[dict get $history e0] getMaster] getHeight]]
set profile_width [to_um [[[lindex $profile 0] getMaster] getWidth]]

# Choose the arrangement, since two history macros side by side need the full width
set arrangement $macro_arrangement
if {$arrangement eq "auto"} {
    set arrangement [expr {$core_width >= $strips_min_core_width_um ? "strips" : "column"}]
}
puts [format "core width %.1f um: history in %s" $core_width $arrangement]

proc snap_x {x} {
    lassign [core_box_um] left
    return [expr {$left + floor(($x - $left) / $::site_width_um + 1e-6) * $::site_width_um}]
}

# Snap to a row boundary, downwards unless asked to round up
proc snap_y {y {direction down}} {
    lassign [core_box_um] left bottom
    set rows [expr {($y - $bottom) / $::row_height_um}]
    set rows [expr {$direction eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
    return [expr {$bottom + $rows * $::row_height_um}]
}

proc put_macro {inst x y orientation} {
    set x [snap_x $x]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "placed %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
    return $y
}

set east_x [expr {$core_right - $history_width}]
if {$arrangement eq "strips"} {
    # Place bank E along the north edge, pins facing south
    set north_y [snap_y [expr {$core_top - $macro_height}]]
    put_macro [dict get $history e0] $core_left $north_y R0
    put_macro [dict get $history e1] $east_x $north_y R0

    # Place bank O above the south band, pins facing north
    set south_y [snap_y [expr {$core_bottom + $south_band_height_um}] up]
    put_macro [dict get $history o0] $core_left $south_y MX
    put_macro [dict get $history o1] $east_x $south_y MX

    set middle_left $core_left
    set middle_y [expr {($south_y + $macro_height + $north_y) / 2}]
} elseif {$arrangement eq "east_column"} {
    # Stack the banks in a column of two facing pairs in the north-east corner
    set y [put_macro [dict get $history e0] $east_x [snap_y [expr {$core_top - $macro_height}]] R0]
    set y [put_macro [dict get $history o0] $east_x [snap_y [expr {$y - $facing_channel_um - $macro_height}]] MX]
    set y [put_macro [dict get $history e1] $east_x [snap_y [expr {$y - $column_pair_gap_um - $macro_height}]] R0]
    set column_bottom [put_macro [dict get $history o1] $east_x [snap_y [expr {$y - $facing_channel_um - $macro_height}]] MX]

    # Face the profile pair across the middle of the logic below the column
    set profile_x [expr {($core_left + $core_right - $profile_width) / 2}]
    set middle_y [expr {($core_bottom + $column_bottom - $macro_halo_um) / 2}]
} else {
    # Stack the banks in a west column of two facing pairs
    set y [put_macro [dict get $history e0] $core_left [snap_y [expr {$core_top - $macro_height}]] R0]
    set y [put_macro [dict get $history o0] $core_left [snap_y [expr {$y - $facing_channel_um - $macro_height}]] MX]
    set y [put_macro [dict get $history e1] $core_left [snap_y [expr {$y - $column_pair_gap_um - $macro_height}]] R0]
    put_macro [dict get $history o1] $core_left [snap_y [expr {$y - $facing_channel_um - $macro_height}]] MX

    # Level the profile pair's channel between the two history channels
    # The MAC takes its operands from both history channels and its weights from the profile pair.
    # With the profile channel level with the lower history channel, the MAC crowded that
    # channel's mouth, and global routing overflowed there.
    set middle_left [expr {$core_left + $history_width + $macro_halo_um}]
    set channels {}
    foreach {lower upper} {o0 e0 o1 e1} {
        lappend channels [expr {([to_um [[[dict get $history $lower] getBBox] yMax]] + [to_um [[[dict get $history $upper] getBBox] yMin]]) / 2}]
    }
    set middle_y [expr {([lindex $channels 0] + [lindex $channels 1]) / 2}]
}

# Face the profile pair across the middle of the logic
if {$arrangement ne "east_column"} {
    set profile_x [expr {($middle_left + $core_right - $profile_width) / 2}]
}
set lower_y [put_macro [lindex $profile 1] $profile_x [snap_y [expr {$middle_y - $facing_channel_um / 2 - $macro_height}]] MX]
put_macro [lindex $profile 0] $profile_x [snap_y [expr {$lower_y + $macro_height + $facing_channel_um}] up] R0

check_macros

# Keep cells out of a halo around every macro
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um
lassign [core_box_um] core_left core_bottom core_right core_top
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set left [expr {max($core_left, [to_um [$box xMin]] - $macro_halo_um)}]
    set bottom [expr {max($core_bottom, [to_um [$box yMin]] - $macro_halo_um)}]
    set right [expr {min($core_right, [to_um [$box xMax]] + $macro_halo_um)}]
    set top [expr {min($core_top, [to_um [$box yMax]] + $macro_halo_um)}]
    create_blockage -region [list $left $bottom $right $top] -inst [$inst getName]
}

# Take the rows out of the gap between the two history pairs
# Its three rows lie between the backs of two macros, so a register placed there reaches its
# multiplier only round a macro. The first trial of the derivative placed operand registers there,
# 1.3 ns from their multipliers. The rows west of the column stay.
proc cut_rows_in {left bottom right top} {
    set cut 0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[to_um [$box yMax]] <= $bottom + 1e-6 || [to_um [$box yMin]] >= $top - 1e-6} continue
        if {[to_um [$box xMax]] <= $left + 1e-6 || [to_um [$box xMin]] >= $right - 1e-6} continue
        set site [$row getSite]
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set row_left [$box xMin]
        set row_right [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {([to_dbu $left] - $row_left) / $spacing}]
        if {$west_sites > 0} {
            odb::dbRow_create [block] ${name}_west $site $row_left $y $orient HORIZONTAL $west_sites $spacing
        }
        set east_start [expr {$row_left + int(ceil(double([to_dbu $right] - $row_left) / $spacing)) * $spacing}]
        set east_sites [expr {($row_right - $east_start) / $spacing}]
        if {$east_sites > 0} {
            odb::dbRow_create [block] ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $spacing
        }
        incr cut
    }
    return $cut
}

if {$history_gap_blocked} {
    set pairs {}
    foreach inst [instances_of $history_master] {
        set box [$inst getBBox]
        lappend pairs [list [to_um [$box yMin]] [to_um [$box yMax]] [$inst getOrient] [to_um [$box xMin]] [to_um [$box xMax]]]
    }
    set pairs [lsort -real -index 0 $pairs]
    foreach lower [lrange $pairs 0 end-1] upper [lrange $pairs 1 end] {
        if {[lindex $lower 2] ne "R0" || [lindex $upper 2] ne "MX"} continue
        set gap [list [expr {max($core_left, [lindex $lower 3] - $macro_halo_um)}] [lindex $lower 1] \
            [expr {min($core_right, [lindex $lower 4] + $macro_halo_um)}] [lindex $upper 0]]
        set cut [cut_rows_in {*}$gap]
        puts [format "gap between the history pairs: %d rows cut from (%.2f, %.2f) to (%.2f, %.2f) um" $cut {*}$gap]
    }
}

# Keep vertical wires out of the die margin beside the history column
# Nets between the band under the column and its channels crowded into that margin on Metal2 and
# Metal4, where global routing overflowed. They cross over the macros on TopMetal1 instead.
if {$arrangement in {column east_column}} {
    set column_bottom $core_top
    foreach inst [instances_of $history_master] {
        set column_bottom [expr {min($column_bottom, [to_um [[$inst getBBox] yMin]])}]
    }
    set die_box [[block] getDieArea]
    if {$arrangement eq "column"} {
        set margin [list 0 $core_left]
    } else {
        set margin [list $core_right [to_um [$die_box xMax]]]
    }
    foreach layer {Metal2 Metal4} {
        odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] [to_dbu [lindex $margin 0]] \
            [to_dbu $column_bottom] [to_dbu [lindex $margin 1]] [to_dbu $core_top]
    }
}

save_stage 2_macros
