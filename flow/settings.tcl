# Flow settings by stage

# Design and kit views
set design_top sea
set flow_dir $::env(FLOW_DIR)
set function_sdc constraints/sea_func.sdc
set tech_lef $::env(KIT_TECH_LEF)
set cell_lef $::env(KIT_CELL_LEF)
set sram_lefs $::env(KIT_SRAM_LEFS)
# The layout reads run-time copies of the SRAM views with tighter slew limits, when the build gives them
set slow_libs [expr {[info exists ::env(FLOW_SLOW_LIBS)] ? $::env(FLOW_SLOW_LIBS) : $::env(KIT_SLOW_LIBS)}]
set fast_libs $::env(KIT_FAST_LIBS)
set thread_count $::env(THREADS)
set power_net VDD
set ground_net VSS

# Outline
# SEA_OUTLINE picks one of three outlines of the same netlist: west_east, the requirements' block in
# its frozen outline, recovered, the same block 20% smaller from release 3.1 on, or north_south, the
# derivative of release 3.0 for the second chip. The first two share their edges.
set outline [expr {[info exists ::env(SEA_OUTLINE)] ? $::env(SEA_OUTLINE) : "west_east"}]
if {$outline ni {west_east recovered north_south}} {
    error "unknown outline '$outline', expected west_east, recovered or north_south"
}
set edges [expr {$outline eq "north_south" ? "north_south" : "west_east"}]

# Floorplan
# The outline is frozen at the RTL freeze and is a contract with the chip's top level, so the
# floorplan stage takes these figures and only checks the netlist against them. There synthesis
# gave 350,976 um2 of cells and 471,699 um2 of macros. At 53% they ask for 1,552,217 um2 of core,
# which 269 rows and 3,179 sites give at 1.501 to 1 (53.02%). The die is 1.5 to 1 around it. The
# core starts 38 sites and 3 rows from its corner, so that the rows and tracks of the core lie on
# the die's grid.
# The derivative turns the same die on end: 2,170 sites wide and 1.5 times as tall. Its core of
# 2,118 sites and 405 rows (1,556,375 um2) starts 26 sites and 4 rows from the corner.
# The recovered outline, from release 3.1 on, is the largest 1.5 to 1 die on the track grid within
# 1,300,000 um2 (2,898 sites by 2,208 Metal3 tracks). Its core of 2,858 sites and 241 rows starts
# 20 sites and 2 rows from the corner, and the synthesized cells and macros take 66.06% of it
# (Gladewater-SEA specification, Release 3.1: area recovery).
switch $outline {
    west_east {
        set frozen_die_um {1562.40 1041.60}
        set frozen_core_um {18.24 11.34 1544.16 1028.16}
        set aspect_ratio 1.5
        set target_utilization 0.53
        set utilization_band {0.52 0.54}
    }
    recovered {
        # SEA_RECOVERED_STEPS sizes a trial die in other steps of 10.08 x 6.72 um, whose band is wider
        set recovered_steps [expr {[info exists ::env(SEA_RECOVERED_STEPS)] ? $::env(SEA_RECOVERED_STEPS) : 138}]
        set recovered_width [expr {$recovered_steps * 10.08}]
        set recovered_height [expr {$recovered_steps * 6.72}]
        set recovered_rows [expr {int(floor(($recovered_height - 2 * 7.56) / 3.78 + 1e-6))}]
        set frozen_die_um [list [format %.2f $recovered_width] [format %.2f $recovered_height]]
        set frozen_core_um [list 9.60 7.56 [format %.2f [expr {$recovered_width - 9.60}]] [format %.2f [expr {7.56 + $recovered_rows * 3.78}]]]
        set aspect_ratio 1.5
        set target_utilization 0.66
        set utilization_band [expr {$recovered_steps == 138 ? {0.65 0.67} : {0.60 0.72}}]
    }
    north_south {
        set frozen_die_um {1041.60 1562.40}
        set frozen_core_um {12.48 15.12 1029.12 1546.02}
        set aspect_ratio [expr {1 / 1.5}]
        set target_utilization 0.53
        set utilization_band {0.52 0.54}
    }
}
set site_name CoreSite
set row_height_um 3.78
set site_width_um 0.48
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x_um 0.48
set track_pitch_y_um 0.42

# Macro placement
set history_master RM_IHPSG13_1P_256x64_c2_bm_bist
set profile_master RM_IHPSG13_1P_256x32_c2_bm_bist
set strips_min_core_width_um 1620.0
# The derivative stands the history column in the north-east corner, with its channels open to a
# corridor along the west edge
set macro_arrangement [expr {$edges eq "west_east" ? "auto" : "east_column"}]
set history_bank_pattern {hist_([eo])([01])}
set macro_halo_um 15.12
set south_band_height_um 60.48
set facing_channel_um 90.72
# The recovered outline closes the gap between the history pairs to their two keep-outs, so that it
# holds no row. Its first trials placed operand registers of the input stage in the gap's three rows,
# where the scan enable leaf of their group was legalized 155 um away round the macro.
set column_pair_gap_um [expr {$outline eq "recovered" ? 30.24 : 41.58}]

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set side_pin_pitch_um 2.52
set south_pin_pitch_um 3.84
set pin_length_um 1.0

# Power grid
set rail_layer Metal1
set rail_width_um 0.44
set macro_strap_layer Metal5
set macro_strap_width_um 2.0
# Metal5 is the only horizontal layer over the SRAMs, and the router counts only 7 of its 17 tracks
# in a gcell there as free. Straps at a pitch of 20 um took one or two of those, at 40 um none.
set macro_strap_pitch_um 40.0
set supply_pin_layer TopMetal1
set supply_strap_width_um 4.0
set supply_strap_pitch_um 75.6
set supply_strap_offset_um 7.36
# Two columns of cuts are plenty for a rail, and a stack as wide as the strap would wall off
# Metal2 and Metal4 under every strap.
set rail_via_columns 2

# Scan
set core_chain_count 7
set config_chain 7
set core_clock_port clk
set config_clock_port cfg_clk
set scan_enable_port scan_en
set scan_mode_port scan_mode
set scan_bin_height_um 15.12
# Bits of the setpoint bus, whose two stages of flops end no scan chain
set setpoint_bus_width 128
set scan_pin_edge [expr {$edges eq "west_east" ? "south" : "west"}]
set flop_scan_pairs {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Spare cells
# A spare gate joined into a path 300 um away costs up to 1.5 ns at the slow corner, derate
# included (scripts/spare_reach.py), and a grid of 6 x 4 tiles puts every point within 254 um of
# a tile's centre.
set spare_prefix spare_
set spare_recipe {
    sg13g2_inv_1 2 sg13g2_inv_4 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1
    sg13g2_a21oi_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1
    sg13g2_mux2_1 1 sg13g2_buf_2 2 sg13g2_buf_8 1 sg13g2_sdfrbp_1 2 sg13g2_tiehi 1 sg13g2_tielo 1
    sg13g2_antennanp 2
}
set spare_hold_cell sg13g2_tielo
set spare_hold_fanout 8
set spare_reset_driver u_core_reset.u_bypass
set spare_grid [expr {$edges eq "west_east" ? {6 4} : {4 6}}]
set spare_rows 3
set spare_reach_um 300
set spare_reach_step_um 7.56

# Revision register
set revision_bits 16
set revision_tie_pattern {g_revision[%d].u_bit.u_%s}
set revision_block_rows 2
set register_file_pattern u_reg_file.*

# Placement
set signal_layers Metal2-TopMetal1
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# The recovered outline leaves the cells about 73% of the free rows, so it places denser
set first_place_density [expr {$outline eq "recovered" ? 0.75 : 0.60}]
set place_density [expr {$outline eq "recovered" ? 0.75 : 0.60}]
set place_timing_driven 1
# The recovered outline's rows are about 71% full after repair, so the placer also spreads cells
# where its own route estimate finds congestion
set place_routability_driven [expr {$outline eq "recovered"}]
# Hold the band of rows below the history column to the logic that the west pins feed (about 12% of
# its rows) with room for repair, and the history channels, capture registers aside, to about the
# density of the logic around them. Without these limits multipliers filled the band and the
# channels (47% and 66% to 75% full), and their operands crowded the channels and the column's
# south-east corner. 30% in the band keeps the east half at the placement density (run record
# Three netlists on one flow).
set column_band_density [expr {$outline eq "recovered" ? 70 : 30}]
set history_channel_density [expr {$outline eq "recovered" ? 50 : 40}]
set corridor_density 30
# The derivative keeps the gap between its history pairs free of logic
set history_gap_blocked [expr {$outline eq "north_south"}]
# Port buffers of a dense pin band, spread over this many rows under it, with the edge that holds the
# band (no band: 0 rows). The derivative's 174 north pins stand at a 0.96 um pitch over 168 um, and
# their buffers, packed into the three rows beneath, drew their current through the via stacks of
# one VDD rail: 1.147% of drop, where the rest of the block stays below 0.2%
# (Gladewater-SEA specification, Release 3.0: the north-south derivative, Power grid).
set port_buffer_band_rows [expr {$outline eq "north_south" ? 16 : 0}]
set port_buffer_band_edge north
set sram_data_out_pattern {A_DOUT*}
set capture_rows 3
set scan_enable_tree_cells {sg13g2_buf_* sg13g2_inv_*}
set scan_enable_leaf_size 8
set scan_enable_leaf_buffer sg13g2_buf_4
set scan_enable_trunk_buffer sg13g2_buf_8
# A gap this wide between loads along the cut axis splits a group there rather than at its middle
set scan_enable_split_gap_um 40
# Largest distance from a leaf's centre to one of its loads when the tree is built
set scan_enable_leaf_radius_um 120
# In the recovered outline a leaf buffer starts at its load nearest the centre of its group, since a
# centre on a macro or in full rows left loads up to 237 um from their buffer after legalization
set scan_enable_buffer_at_load [expr {$outline eq "recovered"}]
set report_path_count 20
set stall_register_pattern {u_seq.stall*_q*}
set broadcast_register_pattern {u_mac.*.weight_*_q*}

# Clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_size 8
# Root of the tree and of each gate's branch
set clock_root_buffer sg13g2_buf_8
set clock_gate_buffer sg13g2_buf_8

# Space the tree's buffers by the slew at the next one
# 500 um of clock wire gives an estimated 107 ps at the slow corner from a sg13g2_buf_16 and 127 ps
# from a sg13g2_buf_8. Shorter spacing only adds levels.
set clock_buffer_distance_um 500

# Slew limit at every pin of both trees, slow corner
set clock_max_slew_ns 0.15
# Drivers of slow clock edges are made larger until every edge is this far under the limit
# The recovered outline's full rows move the pins further in legalization, and take a wider guard
set clock_slew_guard_ns [expr {$outline eq "recovered" ? 0.025 : 0.01}]
set clock_upsize_rounds 4

# Keep double spacing on the root nets alone
# With buffers sized by load the tree has more levels, and the default of half of them put 25
# wide-spaced nets through the history channels, where global routing left edges over capacity.
set clock_wide_spacing_levels root_only

set clock_max_skew_ns 0.15
set sram_clock_pin A_CLK
set sram_clock_lead_ns {0.3 0.5}
set sram_clock_lead_guard_ns 0.03
# Hold the SRAM clock edge to the register leaves' slew at the slow corner, under the 150 ps limit
set sram_clock_max_slew_ns 0.12
# A release 2.0 trial met 0.12 ns when the buffer was chosen and ended at 0.121 ns after legalization
set sram_clock_slew_guard_ns [expr {$outline eq "recovered" ? 0.02 : 0.01}]
# A far tree net can meet the lead with a long wire, which sg13g2_buf_16 drives when sg13g2_buf_8
# leaves a slow edge.
set sram_clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set sram_clock_tries 12
set config_tree_min_buffers 2
# Repair can shrink a scan enable leaf buffer to sg13g2_buf_1, which gives a 0.5 ns edge at 78 fF at
# the slow corner. Eight pins take 35 fF, which leaves 43 fF, or about 200 um of wire at 0.2 fF/um.
set scan_enable_max_distance_um 200

# Timing repair
# The hold uncertainty is the one of the constraints. The SRAM inputs ask for a larger hold margin.
set hold_uncertainty_ns 0.05
set hold_margin_ns 0.05
set sram_hold_margin_ns 0.1
set repair_slew_margin 25
set repair_cap_margin 20

# Global route
# Metal2 and Metal3 lose most capacity to pin access, so the router keeps them free for it.
# TopMetal1 has no pin access, and the router counts only two of its tracks in a gcell, which any
# reduction rounds down to one.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.0}
set antenna_diode sg13g2_antennanp
# Rounds of spreading cells round edges over capacity
# In the recovered outline the edges over capacity of one route moved from round to round, and
# cleared in the fifth (2, 3, 2, 1 and 0 edges).
set congestion_rounds 6
set antenna_ratio_margin 30

# Detailed route and finish
set route_bottom_layer Metal2
set route_top_layer TopMetal1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Fill is taken out this far around a cell that a change adds or moves, so that the cell can be legalized
set eco_legalize_window_um 20
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set routed_slew_margin 15
set routed_cap_margin 15
