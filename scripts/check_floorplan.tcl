# Floorplan and scan check of the placed design

source flow/common.tcl
set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/8_place.def"}]
set failures 0

proc pass {message} {
    puts "PASS  $message"
}

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } else {
        fail $message
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $placed_def
puts "checking $placed_def"
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::units}]
}

proc area_um2 {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Flow settings
# The requirements' block is 1.5 to 1 with its long side west to east, in its frozen outline or in
# the recovered one from release 3.1 on, and the derivative of release 3.0 is 1 to 1.5 with its long side
# north to south. The recovered outline starts at 66%.
expect {$outline in {west_east recovered north_south}} "outline is $outline"
set wide [expr {$edges eq "west_east"}]
set wanted_ratio [expr {$wide ? 1.5 : 1 / 1.5}]
set wanted_utilization [expr {$outline eq "recovered" ? 0.66 : 0.53}]
expect {$target_utilization == $wanted_utilization} \
    [format "starting utilization setting is %.0f%% (%.0f%%)" [expr {100 * $wanted_utilization}] [expr {100 * $target_utilization}]]
expect {abs($aspect_ratio - $wanted_ratio) < 1e-9} [format "aspect ratio setting is %.4f (%.4f)" $wanted_ratio $aspect_ratio]
expect {[lindex [split $signal_layers -] end] eq "TopMetal1"} "top signal layer is TopMetal1 ($signal_layers)"
expect {$supply_pin_layer eq "TopMetal1"} "supply pins are on TopMetal1"
expect {"TopMetal2" ni $track_layers} "no tracks are asked for on TopMetal2"

# Outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
expect {[$die xMin] == 0 && [$die yMin] == 0} "die starts at the origin"
expect {abs($ratio - $wanted_ratio) < 1e-4 && ($die_width > $die_height) == $wide} \
    [format "die is %.2f x %.2f um, ratio %.4f, long side %s" $die_width $die_height $ratio \
    [expr {$wide ? "west to east" : "north to south"}]]
if {$outline eq "recovered"} {
    expect {$die_width * $die_height <= 1300000} [format "die area %.0f um2 is at most 1,300,000 um2" [expr {$die_width * $die_height}]]
}
lassign $frozen_die_um frozen_width frozen_height
expect {abs($die_width - $frozen_width) < 1e-3 && abs($die_height - $frozen_height) < 1e-3} \
    [format "die is the frozen outline of %.2f x %.2f um" $frozen_width $frozen_height]
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set core_off 0
foreach value $core_box frozen $frozen_core_um {
    if {abs($value - $frozen) > 1e-3} { incr core_off }
}
expect {!$core_off} [format "core is the frozen box %.2f %.2f %.2f %.2f um" {*}$core_box]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
expect {[$core xMin] > [$die xMin] && [$core yMin] > [$die yMin] && [$core xMax] < [$die xMax] && [$core yMax] < [$die yMax]} \
    "core lies inside the die"

# Row and site grid
# The die lies on the routing grid, and the core holds whole sites and whole rows from its corner.
set off_grid {}
foreach {name value pitch} [list "die width" $die_width $track_pitch_x_um "die height" $die_height $track_pitch_y_um \
    "core width" $core_width $site_width_um "core height" $core_height $row_height_um \
    "core left" [um [$core xMin]] $site_width_um "core bottom" [um [$core yMin]] $row_height_um] {
    set steps [expr {$value / $pitch}]
    if {abs($steps - round($steps)) > 1e-6} {
        lappend off_grid [format "%s %.2f um is %.3f steps of %.2f um" $name $value $steps $pitch]
    }
}
expect {![llength $off_grid]} "die on the track grid, core of whole sites and rows ([join [expr {[llength $off_grid] ? $off_grid : {none off}}] {, }])"
set rows_found [llength [$block getRows]]
expect {$rows_found > 0} "the core has $rows_found rows"

# Utilization from the synthesized cells and the macros
set netlist_channel [open $::env(NETLIST)]
set netlist [read $netlist_channel]
close $netlist_channel
set cell_area 0.0
set cell_count 0
foreach {line master_name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+\S+\s*\(} $netlist] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "synthesized netlist names an unknown cell $master_name"
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    incr cell_count
}
set macro_area 0.0
set placed_area 0.0
set spare_area 0.0
set macros {}
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ${spare_prefix}* [$inst getName]]} {
        set spare_area [expr {$spare_area + [area_um2 $master]}]
        lappend spares $inst
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set placed_area [expr {$placed_area + [area_um2 $master]}]
    }
}
set core_area [expr {$core_width * $core_height}]
set starting [expr {($cell_area + $spare_area + $macro_area) / $core_area}]
lassign $utilization_band utilization_low utilization_high
expect {$starting >= $utilization_low && $starting <= $utilization_high} \
    [format "starting utilization %.2f%% within %.0f%% to %.0f%% (%d synthesized cells, %.0f um2, spare cells %.0f um2, macros %.0f um2)" \
    [expr {100 * $starting}] [expr {100 * $utilization_low}] [expr {100 * $utilization_high}] $cell_count $cell_area $spare_area $macro_area]
set placed [expr {($placed_area + $macro_area) / $core_area}]
puts [format "INFO  placed utilization %.2f%% (cells %.0f um2 and macros over the core)" [expr {100 * $placed}] $placed_area]

# Spare clusters: count, places, held inputs and open outputs
set wanted_spares 0
set wanted_holders 0
set spare_inputs 0
foreach {master_name count} $spare_recipe {
    incr wanted_spares $count
    incr spare_inputs [expr {$count * [llength [spare_held_pins [[ord::get_db] findMaster $master_name]]]}]
}
set cluster_count [expr {[lindex $spare_grid 0] * [lindex $spare_grid 1]}]
set wanted_holders [expr {$cluster_count * (($spare_inputs + $spare_hold_fanout - 1) / $spare_hold_fanout)}]
set wanted_spares [expr {$cluster_count * $wanted_spares}]
set spare_cells 0
set holders 0
set spare_faults {}
set centres [dict create]

# Spares that a metal-only change list takes (CHANGE_LIST, its use edits) must have every input on a
# net of the change and their output in use; the others stay held and open
set taken_spares {}
if {[info exists ::env(CHANGE_LIST)] && $::env(CHANGE_LIST) ne ""} {
    foreach line [split [read [open $::env(CHANGE_LIST)]] \n] {
        if {[regexp {^\s*use\s+(\S+)} $line -> name]} {
            lappend taken_spares $name
        }
    }
    puts "[llength $taken_spares] spare cells taken by $::env(CHANGE_LIST)"
}
set taken_seen 0
foreach inst $spares {
    set name [$inst getName]
    if {![regexp "^${spare_prefix}(c\\d+r\\d+)_" $name -> cluster]} {
        lappend spare_faults "$name names no cluster"
        continue
    }
    set box [$inst getBBox]
    dict lappend centres $cluster [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend spare_faults "$name is [$inst getPlacementStatus], not fixed"
    }
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set keepout [$macro getBBox]
        set halo [expr {round($macro_halo_um * $units)}]
        if {[$box xMin] < [$keepout xMax] + $halo && [$box xMax] > [$keepout xMin] - $halo \
                && [$box yMin] < [$keepout yMax] + $halo && [$box yMax] > [$keepout yMin] - $halo} {
            lappend spare_faults "$name lies in the keep-out of [$macro getName]"
        }
    }
    set is_holder [string match *_hold_* $name]
    if {$is_holder} { incr holders } else { incr spare_cells }
    set is_flop [expr {[$inst findITerm CLK] ne "NULL"}]
    if {$name in $taken_spares} {
        incr taken_seen
        set drives 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    lappend spare_faults "taken $name/$pin is open"
                } else {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [string match ${spare_prefix}*_hold_* [[$other getInst] getName]]} {
                            lappend spare_faults "taken $name/$pin is still held by a spare holder"
                        }
                    }
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                set drives 1
            }
        }
        if {!$drives} {
            lappend spare_faults "taken $name drives nothing"
        }
        continue
    }
    set held_pins {}
    if {!$is_holder} {
        set held_pins [expr {$is_flop ? "D" : [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && !$is_holder && !$is_flop && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            lappend spare_faults "[$inst getName]/$pin drives [$net getName]"
        }
        if {$is_flop && $pin in {CLK RESET_B SCE SCD} && $net eq "NULL"} {
            lappend spare_faults "[$inst getName]/$pin is open"
        }
        if {$pin in $held_pins} {
            set held 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match ${spare_prefix}*_hold_* [[$other getInst] getName]]} { set held 1 }
                }
            }
            if {!$held} {
                lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] is not held low by a spare holder"
            }
        }
    }
}
expect {$spare_cells == $wanted_spares && $holders == $wanted_holders} \
    "spare cells: $spare_cells of $wanted_spares and $holders of $wanted_holders input holders in [dict size $centres] clusters"
expect {$taken_seen == [llength $taken_spares]} "$taken_seen of the [llength $taken_spares] spare cells that the change list takes are in the layout"
expect {[llength $spare_faults] == 0} "spare cells fixed, out of the keep-outs, inputs held and gate outputs open (taken ones wired in), flip-flops clocked, reset and stitched [lrange $spare_faults 0 4]"
expect {$spare_cells >= 0.01 * $cell_count} \
    [format "spare cells are %.2f%% of the %d synthesized cells (at least 1%%)" [expr {100.0 * $spare_cells / max($cell_count, 1)}] $cell_count]

# Reach of the spare clusters from every row site, around the macros
set cluster_points {}
foreach {cluster points} $centres {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lappend cluster_points [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set farthest [lindex [farthest_from_clusters $cluster_points] 0]
expect {[llength $cluster_points] > 0 && $farthest <= $spare_reach_um} \
    [format "every row site within %.0f um of a spare cluster around the macros (farthest %.1f um)" $spare_reach_um $farthest]

# Revision bits: each from a tie cell of its own pair, read by logic, the pair side by side
set revision_faults {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set pair {}
    foreach side {high low} {
        # A DEF escapes the brackets of the generated names
        set name [format $revision_tie_pattern $bit $side]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            lappend revision_faults "bit $bit has no $side tie cell"
            continue
        }
        lappend pair $inst
    }
    if {[llength $pair] != 2} continue
    set driving 0
    foreach inst $pair {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set loads 0
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} { incr loads }
            }
            if {$loads} { incr driving }
        }
    }
    if {$driving != 1} {
        lappend revision_faults "bit $bit is read from $driving of its tie cells"
    }
    lassign $pair high low
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
        lappend revision_faults "the tie cells of bit $bit do not abut"
    }
}
expect {[llength $revision_faults] == 0} "revision bits: each read from one tie cell of its own abutting pair [lrange $revision_faults 0 4]"

# Macro orientation, bank E in R0 and bank O in MX, with the profile pair R0 over MX
expect {[llength $macros] == 6} "six macros ([llength $macros])"
set history {}
set profile {}
foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    if {[[$inst getMaster] getName] eq $history_master} {
        if {![regexp $history_bank_pattern $name -> bank half]} {
            fail "history macro $name has no bank in its name"
            continue
        }
        set wanted [expr {$bank eq "e" ? "R0" : "MX"}]
        expect {$orientation eq $wanted} "$name is $orientation, wanted $wanted (pins face [expr {$bank eq "e" ? "south" : "north"}])"
        dict set history $bank$half $inst
    } else {
        lappend profile $inst
    }
}
if {[llength $profile] == 2} {
    set profile [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $profile]
    lassign $profile upper lower
    expect {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"} \
        "profile pair faces: [$upper getName] [$upper getOrient] over [$lower getName] [$lower getOrient]"
} else {
    fail "two profile macros expected, found [llength $profile]"
}
foreach half {0 1} {
    if {[dict exists $history e$half] && [dict exists $history o$half]} {
        set even [[dict get $history e$half] getBBox]
        set odd [[dict get $history o$half] getBBox]
        expect {[$even yMin] > [$odd yMax]} "hist_e$half lies above hist_o$half, so the pins face each other"
    }
}

# Keep-outs around the macros
set halo [expr {round($macro_halo_um * $units)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders "[$inst getName] near [$macro getName]"
        }
    }
}
expect {![llength $intruders]} "no cell within $macro_halo_um um of a macro ([llength $intruders] found[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"

# Pin sides
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        incr unplaced
        continue
    }
    if {$wide} {
        switch -glob -- $name {
            err_* - sp_in* { set wanted west }
            res_* - sp_out* { set wanted east }
            default { set wanted south }
        }
    } else {
        switch -glob -- $name {
            err_* - sp_in* { set wanted north }
            res_* - sp_out* { set wanted south }
            default { set wanted west }
        }
    }
    set side [pin_side $bterm]
    if {$side ne $wanted} {
        lappend wrong "$name on $side"
    }
}
expect {!$unplaced && ![llength $wrong]} "every signal pin on its edge ([llength $wrong] wrong[expr {[llength $wrong] ? ", such as [lindex $wrong 0]" : ""}], $unplaced without a pin)"
# Each setpoint bit leaves across the block from where it enters, so both edges keep one bit order
set uneven 0
for {set bit 0} {$bit < 128} {incr bit} {
    set input [$block findBTerm "sp_in\[$bit\]"]
    set output [$block findBTerm "sp_out\[$bit\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        incr uneven
    } elseif {$wide && [[$input getBBox] yMin] != [[$output getBBox] yMin]} {
        incr uneven
    } elseif {!$wide && [[$input getBBox] xMin] != [[$output getBBox] xMin]} {
        incr uneven
    }
}
expect {!$uneven} [format "each sp_in bit %s its sp_out bit (%d not)" [expr {$wide ? "level with" : "above"}] $uneven]

# Supply pins and layers
set top_two 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} { set via [$wire getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getName] eq "TopMetal2"} { incr top_two }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_two }
        }
    }
}
expect {!$top_two} "nothing drawn on TopMetal2 ($top_two shapes)"
set tech_layer [[ord::get_db_tech] findLayer TopMetal2]
expect {[$block findTrackGrid $tech_layer] eq "NULL"} "no routing tracks on TopMetal2"
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    expect {[llength $layers] && [lsort -unique $layers] eq "TopMetal1"} "supply $net_name has its pins on TopMetal1 alone ([llength $layers] shapes)"
}

# Scan chains, traced through buffers and inverters from scan_in to scan_out
proc loads_through_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            set iterm [$inst findITerm CLK]
        } elseif {[$inst findITerm A] ne "NULL"} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set seen [dict create]
set core_lengths {}
for {set chain 0} {$chain <= $config_chain} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        fail "chain $chain has no scan_in net"
        continue
    }
    set net [$input getNet]
    set length 0
    set roots {}
    set last ""
    set broken ""
    while {1} {
        set loads [loads_through_buffers $net]
        if {[llength $loads] != 1} {
            set broken "[llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        set load [lindex $loads 0]
        if {[string match "*dbBTerm*" $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                set broken "ends at [$load getName]"
            }
            break
        }
        set last [$load getInst]
        if {[dict exists $seen [$last getName]]} {
            set broken "[$last getName] is in two chains or a loop"
            break
        }
        dict set seen [$last getName] $chain
        lappend roots [clock_root [$last findITerm CLK]]
        incr length
        set net [[$last findITerm Q] getNet]
        if {$net eq "NULL"} {
            set broken "[$last getName] drives nothing"
            break
        }
    }
    if {$broken ne ""} {
        fail "chain $chain is broken: $broken"
        continue
    }
    set roots [lsort -unique $roots]
    set wanted [expr {$chain == $config_chain ? $config_clock_port : $core_clock_port}]
    expect {$length > 0 && $roots eq $wanted} "chain $chain: $length flops, all on [join $roots {, }] (wanted $wanted)"
    if {$chain != $config_chain} {
        lappend core_lengths $length
    }
}
expect {[dict size $seen] == $scan_flops} "every scan flop is in a chain ([dict size $seen] of $scan_flops)"
if {[llength $core_lengths] == $core_chain_count} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    expect {$spread <= 1} "core chains balanced within one flop ($core_lengths)"
} else {
    fail "expected $core_chain_count core chains"
}

set figures [format "utilization %.2f%% from synthesis (%.0f%% wanted), %.2f%% placed, in %s" \
    [expr {100 * $starting}] [expr {100 * $target_utilization}] [expr {100 * $placed}] $placed_def]
if {$failures} {
    puts "check_floorplan: $failures checks failed, $figures"
    exit 1
}
puts "check_floorplan: all checks passed, $figures"
