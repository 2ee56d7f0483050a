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

# Resolve each mean-arrival reference into a named register
set channel [open $mode_sdc]
set text [read $channel]
close $channel
set references {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+([^\]\s]+)\]} $text] {
    if {[dict exists $references $clock]} continue
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        flow_error "at_mean_arrival $clock gave no reference pin: $words"
    }
    dict set references $clock [get_full_name [lindex $words $at+1]]
}
if {![dict size $references]} {
    flow_error "$mode_sdc asks for no mean clock arrival"
}

# Measure each reference register's clock arrival, early and late, at each corner
# The arrival counts from the clock edge ahead of the driving cell of the clock port.
set arrivals {}
dict for {clock pin} $references {
    foreach corner $corners {
        with_output_to_variable report [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
            flow_error "no rising arrival of $clock at $pin at the $corner corner"
        }
        lappend arrivals [format "#   arrival %-5s %-8s %s %.3f %.3f" $corner $clock $pin $early $late]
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
puts $channel "# The port budgets count from the clock at the register that was nearest the mean clock arrival"
puts $channel "# at both corners of this layout, named in each reference pin, so that the file needs no helper."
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
