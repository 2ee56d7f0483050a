# Hand-off constraints of one mode

source flow/common.tcl
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set mode_sdc $::env(VIEW_MODE_SDC)
set corners {slow fast}

# Read both corners with their own parasitics
# The reference registers must serve at both corners, since one file serves both.
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(VIEW_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(FINAL_DB)
foreach corner $corners {
    read_spef -corner $corner $views_dir/${design_top}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $mode_sdc
set_thread_count $thread_count
foreach corner $corners {
    read_spef -corner $corner $views_dir/${design_top}_$corner.spef
}

# Read the reference registers to keep, if the run names a hand-off of the released layout
# A metal-only change keeps the released references, so that the chip's constraints keep their
# clock reference. Choosing afresh would let a few picoseconds of rerouting move it to another
# register.
set kept {}
if {[info exists ::env(VIEW_REFERENCE_SDC)] && $::env(VIEW_REFERENCE_SDC) ne ""} {
    set reference_sdc $::env(VIEW_REFERENCE_SDC)
    if {![file readable $reference_sdc]} {
        flow_error "no hand-off constraints $reference_sdc to take the reference registers from"
    }
    set channel [open $reference_sdc]
    set released [read $channel]
    close $channel
    foreach {call clock pin} [regexp -all -inline {\[list -clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]\]} $released] {
        dict set kept $clock $pin
    }
    if {![dict size $kept]} {
        flow_error "$reference_sdc names no reference register"
    }
    puts "reference registers kept from $reference_sdc: $kept"
}

# Resolve each mean-arrival reference into a named register
set channel [open $mode_sdc]
set text [read $channel]
close $channel
set references {}
set nearest {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+([^\]\s]+)\]} $text] {
    if {[dict exists $references $clock]} continue
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        flow_error "at_mean_arrival $clock gave no reference pin: $words"
    }
    dict set nearest $clock [get_full_name [lindex $words $at+1]]
    dict set references $clock [dict get $nearest $clock]
    if {![dict size $kept]} continue
    if {![dict exists $kept $clock]} {
        flow_error "$reference_sdc keeps no reference register of $clock"
    }
    set pin [dict get $kept $clock]
    if {![llength [get_pins -quiet $pin]]} {
        flow_error "the kept reference register $pin of $clock is not in this layout"
    }
    dict set references $clock $pin
}
if {![dict size $references]} {
    flow_error "$mode_sdc asks for no mean clock arrival"
}

# Clock arrival at a register, early and late, in ns
# It counts from the clock edge ahead of the driving cell of the clock port.
proc clock_arrival {clock pin corner} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        flow_error "no rising arrival of $clock at $pin at the $corner corner"
    }
    return [list $early $late]
}

# Measure each reference register at each corner, and hold a kept one near the mean
# A kept register must stay within 10 ps, early and late, of the register nearest the mean of this
# layout, which a fresh choice would name. The distance is budget that the chip gains or loses
# against the sign-off, and 10 ps is half the tolerance of the comparison with flat timing.
set reference_limit_ps 10.0
set arrivals {}
dict for {clock pin} $references {
    foreach corner $corners {
        lassign [clock_arrival $clock $pin $corner] early late
        lappend arrivals [format "#   arrival %-5s %-8s %s %.3f %.3f" $corner $clock $pin $early $late]
        set mean [mean_clock_arrival $clock $corner]
        puts [format "reference of %s at the %s corner: %s, %+.1f ps from the mean of %.3f ns" \
            $clock $corner $pin [expr {(($early + $late) / 2.0 - $mean) * 1000.0}] $mean]
        set fresh [dict get $nearest $clock]
        if {$fresh eq $pin} continue
        lassign [clock_arrival $clock $fresh $corner] fresh_early fresh_late
        set distance [expr {max(abs($early - $fresh_early), abs($late - $fresh_late)) * 1000.0}]
        puts [format "  kept in place of %s, %.1f ps away" $fresh $distance]
        if {$distance > $reference_limit_ps} {
            flow_error [format "the kept reference %s of %s lies %.1f ps from %s, the register nearest the mean at the %s corner, over %.0f ps" \
                $pin $clock $distance $fresh $corner $reference_limit_ps]
        }
    }
}

# Replace the helper and its calls by the named registers
# Give the copy the core period of this run in place of the choice by SEA_CLK_PERIOD_NS
set period_block "set clk_period 7.52\nif {\[info exists ::env(SEA_CLK_PERIOD_NS)\]} {\n    set clk_period \$::env(SEA_CLK_PERIOD_NS)\n}\n"
if {[string first $period_block $text] < 0} {
    flow_error "$mode_sdc has no core period block in the form that this copy resolves"
}
set period [expr {[info exists ::env(SEA_CLK_PERIOD_NS)] ? $::env(SEA_CLK_PERIOD_NS) : 7.52}]
set text [string map [list $period_block "set clk_period $period\n"] $text]
puts "core period of the copy: $period ns"

set lines {}
foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} continue
    dict for {clock pin} $references {
        set line [string map [list "\[at_mean_arrival $clock\]" \
            "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $line]
    }
    lappend lines $line
}
set body [join [lrange $lines 1 end] \n]
foreach word {at_mean_arrival mean_clock_arrival /opt/ ::env} {
    if {[string first $word $body] >= 0} {
        flow_error "$mode_sdc still needs '$word' after the references were resolved"
    }
}

# Write the file with its reason and the arrivals in front
set output $::env(VIEW_SDC_OUT)
set channel [open $output w]
puts $channel "[lindex $lines 0], hand-off copy"
puts $channel ""
puts $channel "# The port budgets count from the clock at one register of each clock, named in its reference"
puts $channel "# pin, so that the file needs no helper. It is the register nearest the mean clock arrival at both"
puts $channel "# corners of the all-layer layout. A metal-only change keeps it while it stays within [format %.0f $reference_limit_ps] ps of"
puts $channel "# the register nearest the mean of the changed layout."
puts $channel "# A top level that reads the Liberty views, which have no inner pins, counts each budget from"
puts $channel "# the clock edge plus that register's arrival below, in ns, which includes the clock port's"
puts $channel "# driving cell given further down. As in flat timing, a -max delay takes the late arrival and"
puts $channel "# a -min delay the early one."
puts $channel "#"
puts $channel "#           corner clock    reference pin, early and late arrival"
puts $channel [join $arrivals \n]
puts $channel $body
close $channel
puts "wrote $output with the references [dict values $references]"
