# Scan flop swap

source flow/common.tcl
open_stage 3_pins

set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    flow_error "port $scan_enable_port has no net"
}

# Replace every flop by its scan twin, keeping name and connections
set swapped 0
foreach {plain scan} $flop_scan_pairs {
    set scan_master [[ord::get_db] findMaster $scan]
    if {$scan_master eq "NULL"} {
        flow_error "no master $scan"
    }
    foreach inst [instances_of $plain] {
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create [block] $scan_master $name]
        foreach {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $scan_enable
        incr swapped
    }
}
puts "swapped $swapped flops for scan flops"

# Check that no plain flop is left
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set flop [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
    if {$flop && [$master findMTerm SCE] eq "NULL"} {
        flow_error "flop [$inst getName] ([$master getName]) has no scan twin"
    }
}

save_stage 4_scan_swap
