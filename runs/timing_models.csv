mode,corner,group,check,flat_ns,handoff_ns,handoff_difference_ns,model_ns,model_difference_ns,verdict,flat_path
func,slow,error_in,setup,1.4484,1.4496,+0.0012,1.4536,+0.0052,agrees,err_valid -> u_input.slot0_q[18]$_DFFE_PP_/D
func,slow,error_in,hold,0.5414,0.5403,-0.0011,0.5278,-0.0136,agrees,err_x[1] -> u_input.slot1_q[1]$_DFFE_PP_/D
func,slow,err_ready,setup,3.4213,3.4201,-0.0012,3.4142,-0.0071,agrees,u_input.ready_q$_DFF_PN0_/Q -> err_ready
func,slow,err_ready,hold,0.6969,0.6980,+0.0011,0.7028,+0.0059,agrees,u_input.ready_q$_DFF_PN0_/Q -> err_ready
func,slow,sp_in,setup,1.9275,1.9287,+0.0012,1.9329,+0.0054,agrees,sp_in[84] -> u_setpoint.sp_west_q[84]$_DFF_P_/D
func,slow,sp_in,hold,0.5544,0.5533,-0.0011,0.5491,-0.0053,agrees,sp_in[122] -> u_setpoint.sp_west_q[122]$_DFF_P_/D
func,slow,sp_out,setup,2.5043,2.5031,-0.0012,2.4982,-0.0061,agrees,u_setpoint.sp_east_q[124]$_DFF_P_/Q -> sp_out[124]
func,slow,sp_out,hold,0.6537,0.6548,+0.0011,0.6594,+0.0057,agrees,u_setpoint.sp_east_q[64]$_DFF_P_/Q -> sp_out[64]
func,slow,res_ready,setup,0.9134,0.9146,+0.0012,0.9188,+0.0054,agrees,res_ready -> u_post.fifo_count_q[2]$_DFF_PN0_/D
func,slow,res_ready,hold,0.7564,0.7553,-0.0011,0.7504,-0.0060,agrees,res_ready -> u_post.res_valid_q$_DFF_PN0_/D
func,slow,res_out,setup,2.3647,2.3635,-0.0012,2.3584,-0.0063,agrees,u_post.res_data_q[69]$_DFF_P_/Q -> res_data[69]
func,slow,res_out,hold,0.4328,0.4339,+0.0011,0.4381,+0.0053,agrees,u_post.res_data_q[8]$_DFF_P_/Q -> res_data[8]
func,slow,reg_in,setup,9.8954,9.8954,+0.0000,9.8993,+0.0039,agrees,reg_addr[1] -> u_reg_bridge.held_address_q[1]$_DFFE_PP_/D
func,slow,reg_in,hold,0.4082,0.4081,-0.0001,0.4037,-0.0045,agrees,reg_req -> u_reg_bridge.port_request_q$_DFF_PN0_/D
func,slow,reg_out,setup,10.0616,10.0616,+0.0000,10.0567,-0.0049,agrees,u_reg_bridge.reg_ack_q$_DFFE_PN0P_/Q -> reg_ack
func,slow,reg_out,hold,0.4284,0.4285,+0.0001,0.4323,+0.0039,agrees,u_reg_bridge.reg_rdata_q[26]$_DFFE_PN0P_/Q -> reg_rdata[26]
func,slow,scan_in,setup,3.0751,3.0763,+0.0012,3.0810,+0.0059,agrees,scan_in[5] -> u_post.g_axis[0].min_ma_axis_q[0]$_DFFE_PP_/SCD
func,slow,scan_in,hold,0.3402,0.3401,-0.0001,0.3356,-0.0046,agrees,scan_in[7] -> u_reg_bridge.reg_rdata_q[31]$_DFFE_PN0P_/SCD
func,slow,scan_out,setup,3.3330,3.3318,-0.0012,3.3257,-0.0073,agrees,u_reg_file.access_address_q[11]$_DFFE_PP_/Q -> scan_out[1]
func,slow,scan_out,hold,0.4396,0.4407,+0.0011,0.4450,+0.0054,agrees,u_post.g_fifo[3].entry_q[15]$_DFF_P_/Q -> scan_out[6]
func,slow,scan_en,setup,,,,,,held by case analysis,
func,slow,scan_en,hold,,,,,,held by case analysis,
func,slow,scan_mode,setup,,,,,,held by case analysis,
func,slow,scan_mode,hold,,,,,,held by case analysis,
func,slow,rst_n,setup,4.7581,4.7593,+0.0012,6.7081,+1.9500,"maximum delay, compared at the clock",rst_n -> u_core_reset.stage2_q$_DFF_PN0_/RESET_B
func,slow,rst_n,hold,,,,,,false path on every side,
func,slow,cfg_rst_n,setup,19.0992,19.0992,+0.0000,19.4447,+0.3455,"maximum delay, compared at the clock",cfg_rst_n -> u_config_reset.stage2_q$_DFF_PN0_/RESET_B
func,slow,cfg_rst_n,hold,,,,,,false path on every side,
func,slow,rst_n,setup at the clock,6.4979,6.4991,+0.0012,6.5036,+0.0057,agrees,rst_n -> u_core_reset.stage2_q$_DFF_PN0_/RESET_B
func,slow,cfg_rst_n,setup at the clock,19.2319,19.2319,+0.0000,19.2357,+0.0038,agrees,cfg_rst_n -> u_config_reset.stage2_q$_DFF_PN0_/RESET_B
func,fast,error_in,setup,3.1600,3.1597,-0.0003,3.1621,+0.0021,agrees,err_valid -> u_input.slot0_q[18]$_DFFE_PP_/D
func,fast,error_in,hold,0.1895,0.1898,+0.0003,0.1857,-0.0038,agrees,err_x[1] -> u_input.slot1_q[1]$_DFFE_PP_/D
func,fast,err_ready,setup,3.9829,3.9833,+0.0004,3.9802,-0.0027,agrees,u_input.ready_q$_DFF_PN0_/Q -> err_ready
func,fast,err_ready,hold,0.2168,0.2165,-0.0003,0.2183,+0.0015,agrees,u_input.ready_q$_DFF_PN0_/Q -> err_ready
func,fast,sp_in,setup,3.2022,3.2018,-0.0004,3.2043,+0.0021,agrees,sp_in[84] -> u_setpoint.sp_west_q[84]$_DFF_P_/D
func,fast,sp_in,hold,0.1441,0.1444,+0.0003,0.1424,-0.0017,agrees,sp_in[122] -> u_setpoint.sp_west_q[122]$_DFF_P_/D
func,fast,sp_out,setup,3.3978,3.3981,+0.0003,3.3954,-0.0024,agrees,u_setpoint.sp_east_q[124]$_DFF_P_/Q -> sp_out[124]
func,fast,sp_out,hold,0.2220,0.2217,-0.0003,0.2236,+0.0016,agrees,u_setpoint.sp_east_q[64]$_DFF_P_/Q -> sp_out[64]
func,fast,res_ready,setup,2.5371,2.5368,-0.0003,2.5392,+0.0021,agrees,res_ready -> u_post.fifo_count_q[2]$_DFF_PN0_/D
func,fast,res_ready,hold,0.2265,0.2268,+0.0003,0.2247,-0.0018,agrees,res_ready -> u_post.res_valid_q$_DFF_PN0_/D
func,fast,res_out,setup,3.0875,3.0879,+0.0004,3.0849,-0.0026,agrees,u_post.res_data_q[69]$_DFF_P_/Q -> res_data[69]
func,fast,res_out,hold,0.1474,0.1471,-0.0003,0.1486,+0.0012,agrees,u_post.res_data_q[8]$_DFF_P_/Q -> res_data[8]
func,fast,reg_in,setup,10.4446,10.4446,+0.0000,10.4474,+0.0028,agrees,reg_addr[1] -> u_reg_bridge.held_address_q[1]$_DFFE_PP_/D
func,fast,reg_in,hold,0.1171,0.1171,+0.0000,0.1143,-0.0028,agrees,reg_req -> u_reg_bridge.port_request_q$_DFF_PN0_/D
func,fast,reg_out,setup,10.4972,10.4971,-0.0001,10.4935,-0.0037,agrees,u_reg_bridge.reg_ack_q$_DFFE_PN0P_/Q -> reg_ack
func,fast,reg_out,hold,0.1464,0.1464,+0.0000,0.1490,+0.0026,agrees,u_reg_bridge.reg_rdata_q[26]$_DFFE_PN0P_/Q -> reg_rdata[26]
func,fast,scan_in,setup,3.8049,3.8046,-0.0003,3.8069,+0.0020,agrees,scan_in[5] -> u_post.g_axis[0].min_ma_axis_q[0]$_DFFE_PP_/SCD
func,fast,scan_in,hold,0.1061,0.1061,+0.0000,0.1032,-0.0029,agrees,scan_in[7] -> u_reg_bridge.reg_rdata_q[31]$_DFFE_PN0P_/SCD
func,fast,scan_out,setup,3.9294,3.9297,+0.0003,3.9265,-0.0029,agrees,u_reg_file.access_address_q[11]$_DFFE_PP_/Q -> scan_out[1]
func,fast,scan_out,hold,0.1448,0.1446,-0.0002,0.1465,+0.0017,agrees,u_post.g_fifo[3].entry_q[15]$_DFF_P_/Q -> scan_out[6]
func,fast,scan_en,setup,,,,,,held by case analysis,
func,fast,scan_en,hold,,,,,,held by case analysis,
func,fast,scan_mode,setup,,,,,,held by case analysis,
func,fast,scan_mode,hold,,,,,,held by case analysis,
func,fast,rst_n,setup,6.3748,6.3745,-0.0003,7.2114,+0.8366,"maximum delay, compared at the clock",rst_n -> u_core_reset.stage2_q$_DFF_PN0_/RESET_B
func,fast,rst_n,hold,,,,,,false path on every side,
func,fast,cfg_rst_n,setup,19.6314,19.6314,+0.0000,19.7896,+0.1582,"maximum delay, compared at the clock",cfg_rst_n -> u_config_reset.stage2_q$_DFF_PN0_/RESET_B
func,fast,cfg_rst_n,hold,,,,,,false path on every side,
func,fast,rst_n,setup at the clock,6.9926,6.9923,-0.0003,6.9946,+0.0020,agrees,rst_n -> u_core_reset.stage2_q$_DFF_PN0_/RESET_B
func,fast,cfg_rst_n,setup at the clock,19.5685,19.5686,+0.0001,19.5713,+0.0028,agrees,cfg_rst_n -> u_config_reset.stage2_q$_DFF_PN0_/RESET_B
shift,slow,error_in,setup,33.9284,33.9296,+0.0012,33.9336,+0.0052,agrees,err_valid -> u_input.slot0_q[18]$_DFFE_PP_/D
shift,slow,error_in,hold,0.5414,0.5403,-0.0011,0.5278,-0.0136,agrees,err_x[1] -> u_input.slot1_q[1]$_DFFE_PP_/D
shift,slow,err_ready,setup,35.9013,35.9001,-0.0012,35.8942,-0.0071,agrees,u_input.ready_q$_DFF_PN0_/Q -> err_ready
shift,slow,err_ready,hold,0.6969,0.6980,+0.0011,0.7028,+0.0059,agrees,u_input.ready_q$_DFF_PN0_/Q -> err_ready
shift,slow,sp_in,setup,34.4075,34.4087,+0.0012,34.4129,+0.0054,agrees,sp_in[84] -> u_setpoint.sp_west_q[84]$_DFF_P_/D
shift,slow,sp_in,hold,0.5544,0.5533,-0.0011,0.5491,-0.0053,agrees,sp_in[122] -> u_setpoint.sp_west_q[122]$_DFF_P_/D
shift,slow,sp_out,setup,34.9843,34.9831,-0.0012,34.9782,-0.0061,agrees,u_setpoint.sp_east_q[124]$_DFF_P_/Q -> sp_out[124]
shift,slow,sp_out,hold,0.6536,0.6547,+0.0011,0.6593,+0.0057,agrees,u_setpoint.sp_east_q[64]$_DFF_P_/Q -> sp_out[64]
shift,slow,res_ready,setup,33.3934,33.3946,+0.0012,33.3988,+0.0054,agrees,res_ready -> u_post.fifo_count_q[2]$_DFF_PN0_/D
shift,slow,res_ready,hold,0.7564,0.7553,-0.0011,0.7504,-0.0060,agrees,res_ready -> u_post.res_valid_q$_DFF_PN0_/D
shift,slow,res_out,setup,34.8447,34.8435,-0.0012,34.8385,-0.0062,agrees,u_post.res_data_q[69]$_DFF_P_/Q -> res_data[69]
shift,slow,res_out,hold,0.4328,0.4339,+0.0011,0.4382,+0.0054,agrees,u_post.res_data_q[8]$_DFF_P_/Q -> res_data[8]
shift,slow,reg_in,setup,29.8954,29.8954,+0.0000,29.8993,+0.0039,agrees,reg_addr[1] -> u_reg_bridge.held_address_q[1]$_DFFE_PP_/D
shift,slow,reg_in,hold,0.4082,0.4081,-0.0001,0.4037,-0.0045,agrees,reg_req -> u_reg_bridge.port_request_q$_DFF_PN0_/D
shift,slow,reg_out,setup,30.0617,30.0617,+0.0000,30.0568,-0.0049,agrees,u_reg_bridge.reg_ack_q$_DFFE_PN0P_/Q -> reg_ack
shift,slow,reg_out,hold,0.4285,0.4286,+0.0001,0.4324,+0.0039,agrees,u_reg_bridge.reg_rdata_q[26]$_DFFE_PN0P_/Q -> reg_rdata[26]
shift,slow,scan_in,setup,35.5551,35.5563,+0.0012,35.5610,+0.0059,agrees,scan_in[5] -> u_post.g_axis[0].min_ma_axis_q[0]$_DFFE_PP_/SCD
shift,slow,scan_in,hold,0.3402,0.3401,-0.0001,0.3356,-0.0046,agrees,scan_in[7] -> u_reg_bridge.reg_rdata_q[31]$_DFFE_PN0P_/SCD
shift,slow,scan_out,setup,35.8130,35.8118,-0.0012,35.8057,-0.0073,agrees,u_reg_file.access_address_q[11]$_DFFE_PP_/Q -> scan_out[1]
shift,slow,scan_out,hold,0.4396,0.4407,+0.0011,0.4451,+0.0055,agrees,u_post.g_fifo[3].entry_q[15]$_DFF_P_/Q -> scan_out[6]
shift,slow,scan_en,setup,,,,,,held by case analysis,
shift,slow,scan_en,hold,,,,,,held by case analysis,
shift,slow,scan_mode,setup,,,,,,held by case analysis,
shift,slow,scan_mode,hold,,,,,,held by case analysis,
shift,slow,rst_n,setup,32.9134,32.9146,+0.0012,34.9043,+1.9909,"maximum delay, compared at the clock",rst_n -> u_input.count_q[0]$_DFF_PN0_/RESET_B
shift,slow,rst_n,hold,,,,,,false path on every side,
shift,slow,cfg_rst_n,setup,37.8865,37.8865,+0.0000,38.2336,+0.3471,"maximum delay, compared at the clock",cfg_rst_n -> u_reg_bridge.reg_rdata_q[2]$_DFFE_PN0P_/RESET_B
shift,slow,cfg_rst_n,hold,,,,,,false path on every side,
shift,slow,rst_n,setup at the clock,34.6948,34.6960,+0.0012,34.6999,+0.0051,agrees,rst_n -> u_input.count_q[0]$_DFF_PN0_/RESET_B
shift,slow,cfg_rst_n,setup at the clock,38.0209,38.0210,+0.0001,38.0246,+0.0037,agrees,cfg_rst_n -> u_reg_bridge.reg_rdata_q[2]$_DFFE_PN0P_/RESET_B
shift,fast,error_in,setup,35.6400,35.6397,-0.0003,35.6421,+0.0021,agrees,err_valid -> u_input.slot0_q[18]$_DFFE_PP_/D
shift,fast,error_in,hold,0.1895,0.1898,+0.0003,0.1857,-0.0038,agrees,err_x[1] -> u_input.slot1_q[1]$_DFFE_PP_/D
shift,fast,err_ready,setup,36.4630,36.4633,+0.0003,36.4602,-0.0028,agrees,u_input.ready_q$_DFF_PN0_/Q -> err_ready
shift,fast,err_ready,hold,0.2168,0.2165,-0.0003,0.2183,+0.0015,agrees,u_input.ready_q$_DFF_PN0_/Q -> err_ready
shift,fast,sp_in,setup,35.6822,35.6818,-0.0004,35.6843,+0.0021,agrees,sp_in[84] -> u_setpoint.sp_west_q[84]$_DFF_P_/D
shift,fast,sp_in,hold,0.1441,0.1444,+0.0003,0.1424,-0.0017,agrees,sp_in[122] -> u_setpoint.sp_west_q[122]$_DFF_P_/D
shift,fast,sp_out,setup,35.8777,35.8780,+0.0003,35.8753,-0.0024,agrees,u_setpoint.sp_east_q[124]$_DFF_P_/Q -> sp_out[124]
shift,fast,sp_out,hold,0.2220,0.2217,-0.0003,0.2236,+0.0016,agrees,u_setpoint.sp_east_q[64]$_DFF_P_/Q -> sp_out[64]
shift,fast,res_ready,setup,35.0171,35.0168,-0.0003,35.0192,+0.0021,agrees,res_ready -> u_post.fifo_count_q[2]$_DFF_PN0_/D
shift,fast,res_ready,hold,0.2265,0.2268,+0.0003,0.2247,-0.0018,agrees,res_ready -> u_post.res_valid_q$_DFF_PN0_/D
shift,fast,res_out,setup,35.5676,35.5679,+0.0003,35.5649,-0.0027,agrees,u_post.res_data_q[69]$_DFF_P_/Q -> res_data[69]
shift,fast,res_out,hold,0.1474,0.1472,-0.0002,0.1487,+0.0013,agrees,u_post.res_data_q[8]$_DFF_P_/Q -> res_data[8]
shift,fast,reg_in,setup,30.4446,30.4446,+0.0000,30.4474,+0.0028,agrees,reg_addr[1] -> u_reg_bridge.held_address_q[1]$_DFFE_PP_/D
shift,fast,reg_in,hold,0.1171,0.1171,+0.0000,0.1143,-0.0028,agrees,reg_req -> u_reg_bridge.port_request_q$_DFF_PN0_/D
shift,fast,reg_out,setup,30.4971,30.4971,+0.0000,30.4935,-0.0036,agrees,u_reg_bridge.reg_ack_q$_DFFE_PN0P_/Q -> reg_ack
shift,fast,reg_out,hold,0.1464,0.1464,+0.0000,0.1490,+0.0026,agrees,u_reg_bridge.reg_rdata_q[26]$_DFFE_PN0P_/Q -> reg_rdata[26]
shift,fast,scan_in,setup,36.2849,36.2846,-0.0003,36.2869,+0.0020,agrees,scan_in[5] -> u_post.g_axis[0].min_ma_axis_q[0]$_DFFE_PP_/SCD
shift,fast,scan_in,hold,0.1061,0.1061,+0.0000,0.1032,-0.0029,agrees,scan_in[7] -> u_reg_bridge.reg_rdata_q[31]$_DFFE_PN0P_/SCD
shift,fast,scan_out,setup,36.4093,36.4097,+0.0004,36.4065,-0.0028,agrees,u_reg_file.access_address_q[11]$_DFFE_PP_/Q -> scan_out[1]
shift,fast,scan_out,hold,0.1448,0.1446,-0.0002,0.1465,+0.0017,agrees,u_post.g_fifo[3].entry_q[15]$_DFF_P_/Q -> scan_out[6]
shift,fast,scan_en,setup,,,,,,held by case analysis,
shift,fast,scan_en,hold,,,,,,held by case analysis,
shift,fast,scan_mode,setup,,,,,,held by case analysis,
shift,fast,scan_mode,hold,,,,,,held by case analysis,
shift,fast,rst_n,setup,37.2638,37.2635,-0.0003,38.0956,+0.8318,"maximum delay, compared at the clock",rst_n -> u_input.ready_q$_DFF_PN0_/RESET_B
shift,fast,rst_n,hold,,,,,,false path on every side,
shift,fast,cfg_rst_n,setup,39.1484,39.1484,+0.0000,39.3081,+0.1597,"maximum delay, compared at the clock",cfg_rst_n -> u_reg_bridge.reg_rdata_q[2]$_DFFE_PN0P_/RESET_B
shift,fast,cfg_rst_n,hold,,,,,,false path on every side,
shift,fast,rst_n,setup at the clock,37.8764,37.8761,-0.0003,37.8787,+0.0023,agrees,rst_n -> u_input.assembly_state_q[1]$_DFFE_PN0P_/RESET_B
shift,fast,cfg_rst_n,setup at the clock,39.0870,39.0871,+0.0001,39.0898,+0.0028,agrees,cfg_rst_n -> u_reg_bridge.reg_rdata_q[2]$_DFFE_PN0P_/RESET_B
