# Slack of the paths through the cells that a metal-only change list takes, at one corner
#
# For each cell that the change list takes with a use edit, it reports the worst setup and hold path
# through the cell's output (for a flip-flop, into its data pin and out of its clock pin), with the
# path's start and end and the half-perimeter of the pins of each net that the cell drives or reads,
# which is the detour out to the spare and back. One line each:
#   PATH cell master check slack_ns start end legs_um
# It fails on a negative slack, and on a taken cell that no timed path passes.
#
# Inputs (environment): CHANGE_DB (the changed database), CHANGE_SPEF (its parasitics at the corner),
# CHANGE_LIBS (the corner's Liberty), CHANGE_LIST (the change list), CHANGE_OUT (table written).

source flow/common.tcl

proc paths_fail {message} {
    puts "CHANGE PATHS FAIL: $message"
    exit 1
}

foreach library $::env(CHANGE_LIBS) {
    read_liberty $library
}
read_db $::env(CHANGE_DB)
read_spef $::env(CHANGE_SPEF)
set ::clock_tree_built 1
read_sdc $function_sdc
set_thread_count $thread_count
source $::env(LAYOUT_HOOKS)
time_inputs_alone

set taken {}
foreach line [split [read [open $::env(CHANGE_LIST)]] \n] {
    if {[regexp {^\s*use\s+(\S+)} $line -> name]} {
        lappend taken $name
    }
}
if {![llength $taken]} {
    paths_fail "$::env(CHANGE_LIST) takes no cell"
}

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

# Worst path of one kind through a pin, as slack, start and end
proc worst_path {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(CHANGE_OUT) w]
puts $out "# Paths through the cells that $::env(CHANGE_LIST) takes, period $::env(SEA_CLK_PERIOD_NS) ns,\
    parasitics $::env(CHANGE_SPEF); written by scripts/report_change_paths.tcl"
puts $out "# cell master check slack_ns start end legs_um"
set failures {}
set worst_setup 1e9
set worst_hold 1e9
foreach name $taken {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        paths_fail "no cell $name"
    }
    set master [[$inst getMaster] getName]
    set legs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend legs "[[$iterm getMTerm] getName]:[format %.0f [net_span [$iterm getNet]]]"
    }
    if {[$inst findITerm CLK] ne "NULL"} {
        set through [list -to [get_pins $name/D]]
        set from [list -from [get_pins $name/CLK]]
        set selections [list setup_in $through hold_in $through setup_out $from hold_out $from]
    } elseif {[string match sg13g2_antennanp $master] || [string match sg13g2_tie* $master]} {
        continue
    } else {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [[$iterm getMTerm] getName] }
        }
        set through [list -through [get_pins $name/$output]]
        set selections [list setup $through hold $through]
    }
    foreach {check selection} $selections {
        set kind [expr {[string match setup* $check] ? "max" : "min"}]
        set result [worst_path $kind {*}$selection]
        if {![llength $result]} {
            lappend failures "$name: no timed $check path"
            continue
        }
        lassign $result slack start end
        puts $out [format "PATH %s %s %s %.3f %s %s %s" $name $master $check $slack $start $end [join $legs ,]]
        if {$slack < 0} {
            lappend failures [format "%s: %s slack %.3f ns" $name $check $slack]
        }
        if {$kind eq "max"} {
            set worst_setup [expr {min($worst_setup, $slack)}]
        } else {
            set worst_hold [expr {min($worst_hold, $slack)}]
        }
    }
}
close $out
puts [format "worst setup %.3f ns and worst hold %.3f ns through the %d taken cells, in %s" $worst_setup $worst_hold \
    [llength $taken] $::env(CHANGE_OUT)]
if {[llength $failures]} {
    paths_fail "[llength $failures] problems: [lrange $failures 0 4]"
}
puts "CHANGE PATHS PASS"
