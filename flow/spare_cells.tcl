# Spare cell clusters

set segments [free_row_segments]

# Size one cluster and share its cells over the rows, widest first
set cluster_cells [spare_cluster_cells]
set hold_count [llength [lsearch -all -index 0 $cluster_cells hold_*]]
set row_cells [lrepeat $spare_rows {}]
set row_widths [lrepeat $spare_rows 0.0]
foreach cell [lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $cluster_cells] {
    set narrowest [lsearch -exact -real $row_widths [tcl::mathfunc::min {*}$row_widths]]
    lset row_cells $narrowest [concat [lindex $row_cells $narrowest] [list $cell]]
    lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [to_um [[lindex $cell 1] getWidth]]}]
}
set cluster_width [expr {ceil([tcl::mathfunc::max {*}$row_widths] / $site_width_um - 1e-6) * $site_width_um}]
puts [format "spare cluster: %d cells and %d input holders, %d rows of %.2f um" \
    [expr {[llength $cluster_cells] - $hold_count}] $hold_count $spare_rows $cluster_width]

# Nets of the spare flip-flops: the core clock, the core reset and the scan enable
set spare_clock_net [[[block] findBTerm $core_clock_port] getNet]
set spare_scan_enable_net [[[block] findBTerm $scan_enable_port] getNet]
set reset_driver [[block] findInst $spare_reset_driver]
if {$reset_driver eq "NULL" || [[$reset_driver findITerm X] getNet] eq "NULL"} {
    flow_error "no reset net at $spare_reset_driver"
}
set spare_reset_net [[$reset_driver findITerm X] getNet]

# Place each cluster at its tile's centre, or at the nearest free place
lassign [core_box_um] core_left core_bottom core_right core_top
lassign $spare_grid columns grid_rows
set tile_width [expr {($core_right - $core_left) / $columns}]
set tile_height [expr {($core_top - $core_bottom) / $grid_rows}]
set cluster_height [expr {$spare_rows * $row_height_um}]
# Keep the clusters out of the rows beside each macro's pins, which its capture registers take
set taken {}
foreach macro [macro_instances] {
    set box [$macro getBBox]
    set band [expr {$macro_halo_um + $capture_rows * $row_height_um}]
    if {[$macro getOrient] eq "R0"} {
        lappend taken [list [to_um [$box xMin]] [expr {[to_um [$box yMin]] - $band}] [to_um [$box xMax]] [to_um [$box yMin]]]
    } else {
        lappend taken [list [to_um [$box xMin]] [to_um [$box yMax]] [to_um [$box xMax]] [expr {[to_um [$box yMax]] + $band}]]
    }
}
set centres {}
set spare_total 0
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set want_x [expr {$core_left + ($column + 0.5) * $tile_width}]
        set want_y [expr {$core_bottom + ($row + 0.5) * $tile_height}]
        set best [find_free_block $want_x $want_y $cluster_width $spare_rows $taken [expr {2 * $spare_reach_um}]]
        if {$best eq ""} {
            flow_error "no room for spare cluster c${column}r${row}"
        }
        lassign $best x rows best_distance
        set bottom [lindex $rows 0 0]
        lappend taken [list $x $bottom [expr {$x + $cluster_width}] [expr {$bottom + $cluster_height}]]
        lappend centres [list [expr {$x + $cluster_width / 2}] [expr {$bottom + $cluster_height / 2}]]

        # Create the cells, hold their inputs low and fix them in place
        set cluster c${column}r${row}
        set hold_nets {}
        for {set index 0} {$index < $hold_count} {incr index} {
            lappend hold_nets [odb::dbNet_create [block] ${spare_prefix}${cluster}_low_$index]
        }
        set next_input 0
        foreach cells $row_cells placement $rows {
            lassign $placement y orient
            set cursor $x
            foreach cell $cells {
                lassign $cell role master
                set inst [odb::dbInst_create [block] $master ${spare_prefix}${cluster}_$role]
                $inst setOrient $orient
                $inst setLocation [to_dbu $cursor] [to_dbu $y]
                $inst setPlacementStatus FIRM
                set cursor [expr {$cursor + [to_um [$master getWidth]]}]
                if {[string match hold_* $role]} {
                    [$inst findITerm L_LO] connect [lindex $hold_nets [string range $role 5 end]]
                    $inst setDoNotTouch 1
                    continue
                }
                foreach pin [spare_held_pins $master] {
                    [$inst findITerm $pin] connect [lindex $hold_nets [expr {$next_input / $spare_hold_fanout}]]
                    incr next_input
                }
                if {[$inst findITerm CLK] ne "NULL"} {
                    [$inst findITerm CLK] connect $spare_clock_net
                    [$inst findITerm RESET_B] connect $spare_reset_net
                    [$inst findITerm SCE] connect $spare_scan_enable_net
                } else {
                    $inst setDoNotTouch 1
                }
                incr spare_total
            }
        }
        foreach net $hold_nets {
            $net setDoNotTouch 1
        }
        puts [format "spare cluster %s at (%.2f, %.2f) um, %.1f um from its tile's centre" $cluster $x $bottom $best_distance]
    }
}
global_connect

# Stop when a row site lies beyond the reach of every cluster
lassign [farthest_from_clusters $centres] farthest farthest_x farthest_y
puts [format "spare cells: %d in %d clusters, farthest row site %.1f um from a cluster around the macros, at (%.2f, %.2f)" \
    $spare_total [llength $centres] $farthest $farthest_x $farthest_y]
if {$farthest > $spare_reach_um} {
    flow_error [format "a row site lies %.1f um from the nearest spare cluster, over the reach of %.0f um" $farthest $spare_reach_um]
}
