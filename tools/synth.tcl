# Synthesis of sea

# Take the output folder, the SDC and the RTL files from the command line
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Read the slow libraries, cells first
# Scan flops come in after the floorplan, and clock gates only where the RTL places them.
read_liberty -dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*} \
    [lindex $::env(KIT_SLOW_LIBS) 0]
foreach library [lrange $::env(KIT_SLOW_LIBS) 1 end] {
    read_liberty $library
}

# Read the technology and cell views
read_lef -tech $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF) {*}$::env(KIT_SRAM_LEFS)

# Keep every register of the RTL under its own name
# The stall register copies are equal to each other by design and must survive as separate flops.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n cfg_rst_n}

# Read the RTL and the functional constraints
read_rtl -top sea {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# Keep both tie cells of every revision bit and the bit's net
# The read logic must read the net rather than fold the constant, so that a metal change of the
# tie sets the bit.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_tiehi || ref_name == sg13g2_tielo" *]
set_dont_touch [get_nets revision*]

# Build and report
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/sea.v
