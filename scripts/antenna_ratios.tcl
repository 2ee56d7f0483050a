# Antenna ratios of changed nets

# Half-perimeter of a net's pins, in um
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# Worst ratio of one net as a share of its limit, read from the antenna check's detailed report
# Each ratio line of the report is followed by the limit that applies to it, where a limit of 0
# means that the rule does not apply on that layer. Any other line stops the check, so that a
# changed report format cannot pass as a clean net. Returns share, pin, layer, kind, ratio and limit.
proc worst_antenna_ratio {net report} {
    check_antennas -verbose -net [$net getName] -report_file $report
    set worst [list 0.0 - - - 0.0 0.0]
    set ratio ""
    set pin ""
    set layer ""
    set pins 0
    set handle [open $report]
    set text [read $handle]
    close $handle
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        } elseif {[regexp {^Net: (\S+)$} $line -> name]} {
            if {$name ne [$net getName]} {
                error "$report holds net $name, expected [$net getName]"
            }
        } elseif {[regexp {^Pin: +(\S+)} $line -> pin]} {
            incr pins
        } elseif {[regexp {^Layer: +(\S+)$} $line -> layer]} {
            continue
        } elseif {[regexp {^(Partial|Cumulative) (area|side area) ratio: +([0-9.]+)$} $line -> - - ratio]} {
            continue
        } elseif {[regexp {^Required ratio: +([0-9.]+) \(([A-Za-z ]+)\)$} $line -> limit kind]} {
            if {$ratio eq ""} {
                error "$report: a limit without a ratio before it at $pin, $layer"
            }
            if {$limit > 0 && $ratio / $limit > [lindex $worst 0]} {
                set worst [list [expr {$ratio / $limit}] $pin $layer $kind $ratio $limit]
            }
            set ratio ""
        } else {
            error "$report: cannot read the line '$line'"
        }
    }
    if {$pins == 0 && [gate_pin_count $net] > 0} {
        error "$report lists none of the [gate_pin_count $net] gate pins of [$net getName]"
    }
    return $worst
}

# Count the pins of a net that have a gate area in the cell library
proc gate_pin_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm hasDefaultAntennaModel] && [llength [[$mterm getDefaultAntennaModel] getGateArea]]} {
            incr count
        }
    }
    return $count
}

# Write the worst ratio of each net, one line each, and return the nets over the allowed share
proc write_antenna_ratios {nets report_file allowed_share title} {
    set out [open $report_file w]
    puts $out "# $title"
    puts $out [format "# allowed share of the kit's limit: %.0f%%" [expr {100 * $allowed_share}]]
    puts $out "# net pins span_um share_percent pin layer kind ratio limit"
    set over {}
    set worst {}
    set scratch [file rootname $report_file]_net.rpt
    foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets] {
        lassign [worst_antenna_ratio $net $scratch] share pin layer kind ratio limit
        set line [format "NET %s %d %.0f %.1f %s %s {%s} %.2f %.2f" [$net getName] [llength [$net getITerms]] \
            [net_span $net] [expr {100 * $share}] $pin $layer $kind $ratio $limit]
        puts $out $line
        if {$share > $allowed_share} {
            lappend over $line
        }
        if {![llength $worst] || $share > [lindex $worst 0]} {
            set worst [list $share $line]
        }
    }
    file delete $scratch
    if {[llength $worst]} {
        puts $out "WORST [lindex $worst 1]"
        puts "worst antenna ratio of the changed nets: [lindex $worst 1]"
    }
    close $out
    return $over
}
