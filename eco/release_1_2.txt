# Release 1.2 on the release 1.1 routed database

# Move the scan enable of the far clock gate to the leaf beside it
# The clock tree stage moved u_history.g_bank[1].u_gate_square_y about 600 um after the scan_en tree
# was built, and left its SCE on net7029, whose driver fanout7037 stands beside the MAC operand
# registers. scan_enable_0_77 stands 7 um from the gate and drives seven pins, so it takes the
# gate as its eighth, the leaf size of the tree.
disconnect u_history.g_bank\[1\].u_gate_square_y.u_cell/SCE
connect u_history.g_bank\[1\].u_gate_square_y.u_cell/SCE scan_enable_0_77_net

# Move the other pin of net7029 to the leaf that feeds fanout7037, and free fanout7037
# scan_enable_0_243 drives five flip-flops and fanout7037 within 60 um of this flip-flop. fanout7037
# keeps its input on that leaf and its output is left open, so no input floats.
disconnect u_mac.g_bank\[0\].g_axis\[1\].operand_error_q\[1\]$_DFF_P_/SCE
connect u_mac.g_bank\[0\].g_axis\[1\].operand_error_q\[1\]$_DFF_P_/SCE scan_enable_0_243_net
disconnect fanout7037/X

# Move both pins of net7028 to leaves beside them, and free fanout7036
# net7028 runs from fanout7036 near the input stage to a history register 206 um away, and its
# edge reaches 0.51 ns with the sign-off's slow-corner capacitance.
disconnect u_history.g_bank\[1\].square_y_q\[21\]$_DFF_P_/SCE
connect u_history.g_bank\[1\].square_y_q\[21\]$_DFF_P_/SCE scan_enable_0_67_net
disconnect u_mac.g_bank\[0\].g_axis\[1\].operand_square_q\[17\]$_DFF_P_/SCE
connect u_mac.g_bank\[0\].g_axis\[1\].operand_square_q\[17\]$_DFF_P_/SCE scan_enable_0_15_net
disconnect fanout7036/X

# Move the three input stage pins of scan_enable_0_65 to leaves beside them
# The leaf serves four history registers and three input stage registers 160 um to the south, and
# its edge reaches 0.54 ns with the sign-off's slow-corner capacitance.
disconnect u_input.error_x_q\[8\]$_DFFE_PP_/SCE
connect u_input.error_x_q\[8\]$_DFFE_PP_/SCE scan_enable_0_64_net
disconnect u_input.slot1_q\[8\]$_DFFE_PP_/SCE
connect u_input.slot1_q\[8\]$_DFFE_PP_/SCE scan_enable_0_10_net
disconnect u_input.count_q\[1\]$_DFF_PN0_/SCE
connect u_input.count_q\[1\]$_DFF_PN0_/SCE scan_enable_0_13_net

# Set REVISION to 0x0102
# Bit 0 moves to its tie-low cell and bit 1 to its tie-high cell.
tie 0 low
tie 1 high
