# Scan chain lengths from a netlist

source flow/settings.tcl
set netlist_file $::env(CHECK_NETLIST)
set arguments_file $::env(CHAIN_ARGUMENTS)
file delete -force $arguments_file

# Read the layout views and the netlist or DEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
if {![file exists $netlist_file]} {
    puts "SCAN TRACE FAIL: no netlist $netlist_file"
    exit 1
}
if {[string match *.def $netlist_file]} {
    read_def $netlist_file
} else {
    read_verilog $netlist_file
    link_design $design_top
}
set block [ord::get_db_block]
puts "tracing scan chains in $netlist_file"

# Follow a net through buffers and inverters to its scan loads, counting inversions
proc scan_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item current inverted
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list $bterm $inverted]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend pending [list $output $inverted] }
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending [list $output [expr {!$inverted}]] }
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list $iterm $inverted]
            }
        }
    }
    return $found
}

# Walk each chain from scan_in to scan_out
set failures 0
set arguments {}
set total 0
for {set chain 0} {$chain <= $config_chain} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        puts "FAIL  chain $chain: scan_in\[$chain\] is not connected"
        incr failures
        continue
    }
    set net [$input getNet]
    set length 0
    set inverted 0
    set first ""
    set last "scan_in\[$chain\]"
    set visited [dict create]
    set broken ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set broken "[llength $loads] scan loads after $last"
            break
        }
        lassign [lindex $loads 0] load flip
        set inverted [expr {$inverted ^ $flip}]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                set broken "reaches [$load getName] after $last"
            }
            break
        }
        set inst [$load getInst]
        set last [string map {\\ ""} [$inst getName]]
        if {[dict exists $visited $last]} {
            set broken "loops back to $last"
            break
        }
        dict set visited $last 1
        if {$first eq ""} { set first $last }
        incr length
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set broken "$last drives nothing"
            break
        }
    }
    if {$broken ne ""} {
        puts "FAIL  chain $chain: $broken"
        incr failures
        continue
    }
    puts [format "chain %d: %d flops, %s, from %s to %s" $chain $length \
        [expr {$inverted ? "inverted" : "not inverted"}] $first $last]
    lappend arguments "+chain_length_$chain=$length" "+chain_inverted_$chain=$inverted"
    incr total $length
}

if {$failures} {
    puts "SCAN TRACE FAIL: $failures of [expr {$config_chain + 1}] chains could not be traced in $netlist_file"
    exit 1
}
set channel [open $arguments_file w]
puts $channel [join $arguments \n]
close $channel
puts "traced [expr {$config_chain + 1}] chains, $total flops, lengths written to $arguments_file"
