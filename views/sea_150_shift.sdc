# Gladewater-SEA scan shift mode, hand-off copy

# The port budgets count from the clock at one register of each clock, named in its reference
# pin, so that the file needs no helper. It is the register nearest the mean clock arrival at both
# corners of the all-layer layout. A metal-only change keeps it while it stays within 10 ps of
# the register nearest the mean of the changed layout.
# A top level that reads the Liberty views, which have no inner pins, counts each budget from
# the clock edge plus that register's arrival below, in ns, which includes the clock port's
# driving cell given further down. As in flat timing, a -max delay takes the late arrival and
# a -min delay the early one.
#
#           corner clock    reference pin, early and late arrival
#   arrival slow  clk      u_mac.g_bank[0].g_axis[0].product_square_q[30]$_DFF_P_/CLK 1.471 1.626
#   arrival fast  clk      u_mac.g_bank[0].g_axis[0].product_square_q[30]$_DFF_P_/CLK 0.610 0.674
#   arrival slow  cfg_clk  u_reg_bridge.reg_rdata_q[6]$_DFF_PN0_/CLK 0.571 0.631
#   arrival fast  cfg_clk  u_reg_bridge.reg_rdata_q[6]$_DFF_PN0_/CLK 0.242 0.267

# Core clock
# The functional core period of the grade, which bounds the crossings below: 7.52 ns (133 MHz)
# unless the run gives SEA_CLK_PERIOD_NS, which is 6.667 ns for the 150 MHz grade
set clk_period 6.667
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Configuration clock
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.225 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# Test controls
# Hold scan_mode high, so that every clock gate can be opened and the resets come straight from the
# ports. scan_en stays free, because the tester switches it between the last shift edge and the
# capture edge, so both the shift and the capture paths are timed at the shift clock.
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk cfg_clk}]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Count port delays from the mean clock arrival at the registers
set core_reference [list -clock clk -reference_pin [get_pins {u_mac.g_bank[0].g_axis[0].product_square_q[30]$_DFF_P_/CLK}]]
set config_reference [list -clock cfg_clk -reference_pin [get_pins {u_reg_bridge.reg_rdata_q[6]$_DFF_PN0_/CLK}]]

# Scan ports
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 3.0 $core_scan_in
set_input_delay {*}$core_reference -min 0.0 $core_scan_in
set_output_delay {*}$core_reference -max 3.0 $core_scan_out
set_output_delay {*}$core_reference -min 0.0 $core_scan_out
set_input_delay {*}$config_reference -max 3.0 [get_ports {scan_in[7]}]
set_input_delay {*}$config_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$config_reference -max 3.0 [get_ports {scan_out[7]}]
set_output_delay {*}$config_reference -min 0.0 [get_ports {scan_out[7]}]

# Scan enable
# It reaches the flip-flops and clock gates of both clocks, so it gets the scan budget against each.
set_input_delay {*}$core_reference -max 3.0 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_en]
set_input_delay {*}$config_reference -max 3.0 -add_delay [get_ports scan_en]
set_input_delay {*}$config_reference -min 0.0 -add_delay [get_ports scan_en]

# Error stream
set error_inputs [get_ports {err_valid err_x[*] err_y[*] err_focus[*] err_field_start err_field_end}]
set_input_delay {*}$core_reference -max 3.0 $error_inputs
set_input_delay {*}$core_reference -min 0.0 $error_inputs
set_output_delay {*}$core_reference -max 3.0 [get_ports err_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports err_ready]

# Setpoint bus
set_input_delay {*}$core_reference -max 3.4 [get_ports {sp_in[*]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {sp_in[*]}]
set_output_delay {*}$core_reference -max 3.4 [get_ports {sp_out[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {sp_out[*]}]

# Results
set_input_delay {*}$core_reference -max 3.8 [get_ports res_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_reference -max 3.8 $result_outputs
set_output_delay {*}$core_reference -min 0.0 $result_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config_reference -max 9.0 $register_inputs
set_input_delay {*}$config_reference -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config_reference -max 9.0 $register_outputs
set_output_delay {*}$config_reference -min 0.0 $register_outputs

# Resets
# Give each asynchronous reset a zero input delay on its own clock, only so that every input is
# constrained. Under scan_mode the resets bypass the synchronizers and reach every flip-flop of
# their domain, so bound them by one shift period and drop the removal check.
set_input_delay {*}$core_reference 0.0 [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$config_reference 0.0 [get_ports cfg_rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Crossings between clk and cfg_clk
# Shift paths never cross, since no chain mixes the two clocks. Keep the functional crossings
# bounded to one functional core period, as in the functional mode, and drop their hold check,
# as the two clocks stay asynchronous. The bound starts at the registers, so that scan_en, which
# carries a delay against each clock, is timed at the shift clock at the registers of both.
set_max_delay $clk_period -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [all_registers -clock cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
