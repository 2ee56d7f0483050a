# Antenna ratios of the nets of a change list on a changed database

source flow/common.tcl
source scripts/antenna_ratios.tcl

proc ratios_fail {message} {
    puts "ANTENNA RATIOS FAIL: $message"
    exit 1
}

read_db $::env(ANTENNA_DB)
set change_file $::env(ANTENNA_CHANGES)

# Collect the nets that the change list creates or connects pins to
set names {}
foreach line [split [read [open $change_file]] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        net { lappend names [lindex $words 1] }
        connect { lappend names [lindex $words 2] }
    }
}
set names [lsort -unique $names]
if {![llength $names]} {
    ratios_fail "$change_file creates and connects no net"
}
set nets {}
foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        ratios_fail "no net $name in $::env(ANTENNA_DB)"
    }
    lappend nets $net
}
puts "[llength $nets] nets of $change_file"

# Report each net's worst ratio against the kit's limit
set over [write_antenna_ratios $nets $::env(ANTENNA_OUT) 1.0 \
    "Antenna ratios of the nets of $change_file in $::env(ANTENNA_DB); written by scripts/report_antenna_ratios.tcl"]
if {[llength $over]} {
    ratios_fail "[llength $over] nets over their limit, see $::env(ANTENNA_OUT)"
}
puts "ANTENNA RATIOS PASS: [llength $nets] nets within their limits, see $::env(ANTENNA_OUT)"
