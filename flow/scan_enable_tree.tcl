# Fan-out tree of scan_en, shared by the placement and clock tree stages
#
# scan_enable_take_off takes every buffer and inverter below a net off, connects their loads to the
# net itself and returns the loads. scan_enable_build splits the loads in two along the longer side
# of their spread until at most a leaf's worth is left, puts a buffer at the centre of each group, and
# repeats the levels up to the net, whose driver takes the last few.

proc scan_enable_tree_cell {inst} {
    foreach pattern $::scan_enable_tree_cells {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc scan_enable_take_off {root_net} {
    set pending [list [list $root_net 0]]
    set tree_cells {}
    set loads {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[scan_enable_tree_cell $inst]} {
                lappend tree_cells $inst
                set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
                set flips [string match *inv* [[$inst getMaster] getName]]
                lappend pending [list [$output getNet] [expr {$inverted ^ $flips}]]
            } else {
                lappend loads [list $iterm $inverted]
            }
        }
    }
    set inverted_loads [llength [lsearch -all -index 1 $loads 1]]
    if {$inverted_loads} {
        flow_error "$inverted_loads scan enable loads sit behind an odd number of inverters"
    }
    foreach inst $tree_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && $net ne $root_net && ![llength [$net getITerms]]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach entry $loads {
        set iterm [lindex $entry 0]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $root_net
    }
    puts "scan enable: [llength $tree_cells] buffers taken off [llength $loads] loads"
    return [lmap entry $loads {lindex $entry 0}]
}

proc scan_enable_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Largest distance, x plus y, from the centre of a group of items to one of them
proc scan_enable_radius {items} {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count)}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double($count)}]
    return [tcl::mathfunc::max {*}[lmap item $items {expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}}]]
}

# Split until each group has at most size items and, where radius_dbu is above 0, lies within that
# distance of its centre
proc scan_enable_split {items size {radius_dbu 0}} {
    if {[llength $items] <= 1 || ([llength $items] <= $size
        && ($radius_dbu <= 0 || [scan_enable_radius $items] <= $radius_dbu))} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set count [llength $sorted]
    set half [expr {$count / 2}]
    # Cut at the widest gap in the middle half when it is wider than the setting, so that an isolated
    # group of loads, such as a spare cluster, gets a leaf of its own instead of a share of a far one
    set gap_dbu [expr {round($::scan_enable_split_gap_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set widest 0
    for {set cut [expr {max(1, $count / 4)}]} {$cut <= [expr {min($count - 1, 3 * $count / 4)}]} {incr cut} {
        set gap [expr {[lindex $sorted $cut $axis] - [lindex $sorted [expr {$cut - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set widest_cut $cut
        }
    }
    if {$widest > $gap_dbu} {
        set half $widest_cut
    }
    return [concat [scan_enable_split [lrange $sorted 0 [expr {$half - 1}]] $size $radius_dbu] \
        [scan_enable_split [lrange $sorted $half end] $size $radius_dbu]]
}

# prefix names the buffers, so that a tree built again in a later stage keeps names apart
proc scan_enable_build {root_net loads prefix} {
    set items [lmap iterm $loads {concat [list $iterm] [scan_enable_point $iterm]}]
    set level 0
    set total 0
    while {[llength $items] > $::scan_enable_leaf_size} {
        set master [[ord::get_db] findMaster [expr {$level ? $::scan_enable_trunk_buffer : $::scan_enable_leaf_buffer}]]
        set next {}
        set index 0
        # The leaves keep their loads within the leaf radius, so that the moves of repair and
        # legalization leave every load well inside the distance that the stage checks
        set radius_dbu [expr {$level ? 0 : round($::scan_enable_leaf_radius_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
        foreach group [scan_enable_split $items $::scan_enable_leaf_size $radius_dbu] {
            set name "${prefix}_${level}_$index"
            set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
            set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group])}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group])}]
            # Start the buffer at the load nearest the centre, which stands in a row, so that
            # legalization in full rows or round a macro moves it little
            if {$::scan_enable_buffer_at_load} {
                set nearest [lindex [lsort -integer -index 0 [lmap item $group \
                    {list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] [lindex $item 1] [lindex $item 2]}]] 0]
                lassign $nearest distance x y
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $root_net
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        puts "scan enable tree level $level: [llength $next] buffers"
        incr total [llength $next]
        set items $next
        incr level
    }
    return $total
}

# Every net of the tree below a net, the net itself included, as STA objects
proc scan_enable_tree_nets {root_net} {
    set names [list [$root_net getName]]
    set pending [list $root_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![scan_enable_tree_cell [$iterm getInst]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend names [[$output getNet] getName]
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [get_nets $names]
}
