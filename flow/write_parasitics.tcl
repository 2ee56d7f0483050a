# Parasitics of each corner

# Extract as the sign-off does
# The sign-off extracts the DEF with the nominal rules and the technology LEF's via resistances,
# and scales the capacitance for its corners. The layout tool's own extractor gave 3.7% more
# capacitance, and its database holds the lower via resistances of the wire estimates.
set views_dir $::env(VIEWS_DIR)
foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEF) $::env(KIT_SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)
set_thread_count $::env(THREADS)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set nominal $views_dir/work/nominal.spef
write_spef $nominal

# Write one file a corner with its capacitance scale
# The date, program and version lines are cleared, so that a rebuild gives the same file.
set channel [open $nominal]
set body [read $channel]
close $channel
foreach {corner scale} $::env(VIEW_RC_SCALES) {
    set text [regsub -line {^\*C_UNIT 1 PF$} $body "*C_UNIT $scale PF"]
    foreach field {DATE VENDOR PROGRAM VERSION} {
        set text [regsub -line "^\\*$field .*\$" $text "*$field \"\""]
    }
    set channel [open $views_dir/sea_$corner.spef w]
    puts -nonewline $channel $text
    close $channel
    puts "wrote the $corner parasitics with the capacitance scaled by $scale"
}
