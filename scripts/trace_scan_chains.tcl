# Scan chain lengths from a netlist

source flow/settings.tcl
set netlist_file $::env(CHECK_NETLIST)
set arguments_file $::env(CHAIN_ARGUMENTS)
set flops_file $::env(CHAIN_FLOPS)
file delete -force $arguments_file $flops_file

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
set chain_flops [dict create]
set chain_inversions [dict create]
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
    set flops {}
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
        lappend flops [list $last $inverted]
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
    dict set chain_flops $chain $flops
    dict set chain_inversions $chain $inverted
    incr total $length
}

if {$failures} {
    puts "SCAN TRACE FAIL: $failures of [expr {$config_chain + 1}] chains could not be traced in $netlist_file"
    exit 1
}
set channel [open $arguments_file w]
puts $channel [join $arguments \n]
close $channel

# Write the flip-flops in chain order as testbench tasks for the capture simulation
# The tasks reach into the kit's simulation models: each scan flip-flop's multiplexer output
# int_fwire_d, and the SRAM model's array memory and read register dr_r.
proc escaped {name} {
    return "\\$name "
}
set macros {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend macros [string map {\\ ""} [$inst getName]]
    }
}
set sections [dict create describe {} force {} release {} read {} sample {}]
set index 0
dict for {chain flops} $chain_flops {
    dict lappend sections describe "    add_chain($chain, [dict get $chain_inversions $chain]);"
    foreach flop $flops {
        lassign $flop name inverted
        set cell [escaped $name]
        dict lappend sections describe "    add_flop($chain, \"$name\", $inverted);"
        dict lappend sections force "    if (loaded\[$index\]) force reference.${cell}.int_fwire_d = 1'b1;\
            else force reference.${cell}.int_fwire_d = 1'b0;"
        dict lappend sections release "    release reference.${cell}.int_fwire_d;"
        dict lappend sections read "    reference_state\[$index\] = reference.${cell}.Q;"
        dict lappend sections read "    capture_state\[$index\] = capture.${cell}.Q;"
        dict lappend sections sample "    reference_data\[$index\] = reference.${cell}.int_fwire_d;"
        incr index
    }
}
set fill {}
set compare {}
foreach name $macros {
    set model "[escaped $name].i_SRAM_1P_behavioral_bm_bist"
    lappend fill "    for (int address = 0; address < \$size(capture.${model}.memory); address++) begin" \
        "      word = next_random();" \
        "      capture.${model}.memory\[address\] = word;" \
        "      reference.${model}.memory\[address\] = word;" \
        "    end" \
        "    word = next_random();" \
        "    capture.${model}.dr_r = word;" \
        "    reference.${model}.dr_r = word;"
    lappend compare "    differences = 0;" \
        "    for (int address = 0; address < \$size(capture.${model}.memory); address++) begin" \
        "      if (capture.${model}.memory\[address\] !== reference.${model}.memory\[address\]) differences++;" \
        "    end" \
        "    if (capture.${model}.dr_r !== reference.${model}.dr_r) differences++;" \
        "    report_memory(\"$name\", differences);"
}
set channel [open $flops_file w]
puts $channel "// Scan flip-flops and SRAM macros of $netlist_file, written by scripts/trace_scan_chains.tcl\n"
foreach {task body} [list describe_chains [dict get $sections describe] \
                         force_reference_state [dict get $sections force] \
                         release_reference_state [dict get $sections release] \
                         read_state [dict get $sections read] \
                         sample_reference_data [dict get $sections sample]] {
    puts $channel "task automatic ${task}();\n[join $body \n]\nendtask\n"
}
puts $channel "task automatic fill_memories();\n    logic \[63:0\] word;\n[join $fill \n]\nendtask\n"
puts $channel "task automatic compare_memories();\n    int differences;\n[join $compare \n]\nendtask"
close $channel
puts "wrote [llength $macros] SRAM macros and $index flops in chain order to $flops_file"
puts "traced [expr {$config_chain + 1}] chains, $total flops, lengths written to $arguments_file"
