# Release 2.2 on the release 2.1 routed database
# Written by eco/release_2_2.py from its mapping; run it again to rebuild. The change counts a
# field's flagged points in bits 63:58 of the second summary word (Gladewater-SEA specification,
# Release 2.2: flagged points by metal).
# parameters: REVISION=16'h0202

# The point's flag terms and the flagged point register. The flag registers' data logic folds each
# flag into a complex gate, so the OR of the nine flags is rebuilt from the terms that those gates
# take: any = T1|T2|T4 (k1), T3|T7|T8 (k2), T9|T10|T12 (k3), T5|T6|T11 (k4). flag_point_q loads any
# when stall_post is low and holds otherwise.
# u_post.flag_point_q in spare_c5r0_sdfrbp_1_0
use spare_c5r0_sdfrbp_1_0
net eco22_f_n
connect spare_c5r0_sdfrbp_1_0/Q_N eco22_f_n
# eco22_g1 = a22oi(A1=_03532_ A2=_03534_ B1=_03537_ B2=_03538_)
use spare_c4r0_a22oi_1_0
net eco22_g1
connect spare_c4r0_a22oi_1_0/Y eco22_g1
connect spare_c4r0_a22oi_1_0/A1 _03532_
connect spare_c4r0_a22oi_1_0/A2 _03534_
connect spare_c4r0_a22oi_1_0/B1 _03537_
connect spare_c4r0_a22oi_1_0/B2 _03538_
# eco22_k1 = o21ai(A1=_03594_ A2=_03596_ B1=eco22_g1)
use spare_c4r0_o21ai_1_0
net eco22_k1
connect spare_c4r0_o21ai_1_0/Y eco22_k1
connect spare_c4r0_o21ai_1_0/A1 _03594_
connect spare_c4r0_o21ai_1_0/A2 _03596_
connect spare_c4r0_o21ai_1_0/B1 eco22_g1
# eco22_t12 = and2(A=_00016_ B=_03738_)
use spare_c4r0_and2_1_0
net eco22_t12
connect spare_c4r0_and2_1_0/X eco22_t12
connect spare_c4r0_and2_1_0/A _00016_
connect spare_c4r0_and2_1_0/B _03738_
# eco22_g6 = a21oi(A1=_03688_ A2=_00081_ B1=eco22_t12)
use spare_c4r0_a21oi_1_0
net eco22_g6
connect spare_c4r0_a21oi_1_0/Y eco22_g6
connect spare_c4r0_a21oi_1_0/A1 _03688_
connect spare_c4r0_a21oi_1_0/A2 _00081_
connect spare_c4r0_a21oi_1_0/B1 eco22_t12
# eco22_g7 = nor2(A=_03616_ B=_03717_)
use spare_c4r0_nor2_1_0
net eco22_g7
connect spare_c4r0_nor2_1_0/Y eco22_g7
connect spare_c4r0_nor2_1_0/A _03616_
connect spare_c4r0_nor2_1_0/B _03717_
# eco22_k4 = nand2(A=eco22_g7 B=_03623_)
use spare_c4r0_nand2_1_0
net eco22_k4
connect spare_c4r0_nand2_1_0/Y eco22_k4
connect spare_c4r0_nand2_1_0/A eco22_g7
connect spare_c4r0_nand2_1_0/B _03623_
# eco22_g2 = a22oi(A1=_03563_ A2=_03565_ B1=_03643_ B2=_03645_)
use spare_c5r0_a22oi_1_0
net eco22_g2
connect spare_c5r0_a22oi_1_0/Y eco22_g2
connect spare_c5r0_a22oi_1_0/A1 _03563_
connect spare_c5r0_a22oi_1_0/A2 _03565_
connect spare_c5r0_a22oi_1_0/B1 _03643_
connect spare_c5r0_a22oi_1_0/B2 _03645_
# eco22_k2 = o21ai(A1=_03684_ A2=_03687_ B1=eco22_g2)
use spare_c5r0_o21ai_1_0
net eco22_k2
connect spare_c5r0_o21ai_1_0/Y eco22_k2
connect spare_c5r0_o21ai_1_0/A1 _03684_
connect spare_c5r0_o21ai_1_0/A2 _03687_
connect spare_c5r0_o21ai_1_0/B1 eco22_g2
# eco22_g5 = or2(A=_03695_ B=_03716_)
use spare_c5r0_or2_1_0
net eco22_g5
connect spare_c5r0_or2_1_0/X eco22_g5
connect spare_c5r0_or2_1_0/A _03695_
connect spare_c5r0_or2_1_0/B _03716_
# eco22_k3 = nand2(A=eco22_g5 B=eco22_g6)
use spare_c5r0_nand2_1_0
net eco22_k3
connect spare_c5r0_nand2_1_0/Y eco22_k3
connect spare_c5r0_nand2_1_0/A eco22_g5
connect spare_c5r0_nand2_1_0/B eco22_g6
# eco22_j1 = nor2(A=eco22_k1 B=eco22_k2)
use spare_c5r0_nor2_1_0
net eco22_j1
connect spare_c5r0_nor2_1_0/Y eco22_j1
connect spare_c5r0_nor2_1_0/A eco22_k1
connect spare_c5r0_nor2_1_0/B eco22_k2
# eco22_j2 = nor2(A=eco22_k3 B=eco22_k4)
use spare_c5r0_nor2_1_1
net eco22_j2
connect spare_c5r0_nor2_1_1/Y eco22_j2
connect spare_c5r0_nor2_1_1/A eco22_k3
connect spare_c5r0_nor2_1_1/B eco22_k4
# eco22_any = nand2(A=eco22_j1 B=eco22_j2)
use spare_c5r0_nand2_1_1
net eco22_any
connect spare_c5r0_nand2_1_1/Y eco22_any
connect spare_c5r0_nand2_1_1/A eco22_j1
connect spare_c5r0_nand2_1_1/B eco22_j2
# eco22_f_next = mux2(A0=F.Q A1=eco22_any S=_00097_)
use spare_c5r0_mux2_1_0
net eco22_f_next
connect spare_c5r0_mux2_1_0/X eco22_f_next
connect spare_c5r0_mux2_1_0/A0 spare_c5r0_sdfrbp_1_0_scan_q
connect spare_c5r0_mux2_1_0/A1 eco22_any
connect spare_c5r0_mux2_1_0/S _00097_
connect spare_c5r0_sdfrbp_1_0/D eco22_f_next

# The update register: flag_update_q loads the statistics gates' enable when stall_post is low and
# holds otherwise; W = flag_update_q & ~stall_post is the count's edge, L = W & point_q[0] loads the
# count at a field's first point.
# u_post.flag_update_q in spare_c5r2_sdfrbp_1_0
use spare_c5r2_sdfrbp_1_0
net eco22_u_n
connect spare_c5r2_sdfrbp_1_0/Q_N eco22_u_n
# eco22_u_next = mux2(A0=U.Q A1=_00825_ S=_00097_)
use spare_c5r2_mux2_1_0
net eco22_u_next
connect spare_c5r2_mux2_1_0/X eco22_u_next
connect spare_c5r2_mux2_1_0/A0 spare_c5r2_sdfrbp_1_0_scan_q
connect spare_c5r2_mux2_1_0/A1 _00825_
connect spare_c5r2_mux2_1_0/S _00097_
# eco22_w_n = nand2(A=U.Q B=_00097_)
use spare_c5r2_nand2_1_0
net eco22_w_n
connect spare_c5r2_nand2_1_0/Y eco22_w_n
connect spare_c5r2_nand2_1_0/A spare_c5r2_sdfrbp_1_0_scan_q
connect spare_c5r2_nand2_1_0/B _00097_
# eco22_start_n = inv(A=u_post.point_q[0])
use spare_c5r2_inv_1_0
net eco22_start_n
connect spare_c5r2_inv_1_0/Y eco22_start_n
connect spare_c5r2_inv_1_0/A u_post.point_q[0]
# eco22_l_raw = nor2(A=eco22_w_n B=eco22_start_n)
use spare_c5r2_nor2_1_0
net eco22_l_raw
connect spare_c5r2_nor2_1_0/Y eco22_l_raw
connect spare_c5r2_nor2_1_0/A eco22_w_n
connect spare_c5r2_nor2_1_0/B eco22_start_n
# eco22_l = buf(A=eco22_l_raw)
use spare_c5r2_buf_8_0
net eco22_l
connect spare_c5r2_buf_8_0/X eco22_l
connect spare_c5r2_buf_8_0/A eco22_l_raw
# eco22_l_east = buf(A=eco22_l)
use spare_c5r2_buf_2_1
net eco22_l_east
connect spare_c5r2_buf_2_1/X eco22_l_east
connect spare_c5r2_buf_2_1/A eco22_l
connect spare_c5r2_sdfrbp_1_0/D eco22_u_next

# The count: A = W & flag_point_q & ~point_q[0] & count < 63 steps it by one; bit k toggles when A
# and every lower bit are set, and is cleared by L; bit 0 takes flag_point_q on L.
# u_post.flagged_count_q[0] in spare_c5r1_sdfrbp_1_0
use spare_c5r1_sdfrbp_1_0
net eco22_c0_n
connect spare_c5r1_sdfrbp_1_0/Q_N eco22_c0_n
# u_post.flagged_count_q[1] in spare_c5r2_sdfrbp_1_1
use spare_c5r2_sdfrbp_1_1
net eco22_c1_n
connect spare_c5r2_sdfrbp_1_1/Q_N eco22_c1_n
# u_post.flagged_count_q[2] in spare_c5r1_sdfrbp_1_1
use spare_c5r1_sdfrbp_1_1
net eco22_c2_n
connect spare_c5r1_sdfrbp_1_1/Q_N eco22_c2_n
# u_post.flagged_count_q[3] in spare_c4r1_sdfrbp_1_0
use spare_c4r1_sdfrbp_1_0
net eco22_c3_n
connect spare_c4r1_sdfrbp_1_0/Q_N eco22_c3_n
# u_post.flagged_count_q[4] in spare_c4r1_sdfrbp_1_1
use spare_c4r1_sdfrbp_1_1
net eco22_c4_n
connect spare_c4r1_sdfrbp_1_1/Q_N eco22_c4_n
# u_post.flagged_count_q[5] in spare_c4r2_sdfrbp_1_0
use spare_c4r2_sdfrbp_1_0
net eco22_c5_n
connect spare_c4r2_sdfrbp_1_0/Q_N eco22_c5_n
# eco22_e1 = nand2(A=C0.Q B=C1.Q)
use spare_c4r1_nand2_1_0
net eco22_e1
connect spare_c4r1_nand2_1_0/Y eco22_e1
connect spare_c4r1_nand2_1_0/A spare_c5r1_sdfrbp_1_0_scan_q
connect spare_c4r1_nand2_1_0/B spare_c5r2_sdfrbp_1_1_scan_q
# eco22_e2 = nand2(A=C2.Q B=C3.Q)
use spare_c4r1_nand2_1_1
net eco22_e2
connect spare_c4r1_nand2_1_1/Y eco22_e2
connect spare_c4r1_nand2_1_1/A spare_c5r1_sdfrbp_1_1_scan_q
connect spare_c4r1_nand2_1_1/B spare_c4r1_sdfrbp_1_0_scan_q
# eco22_e3 = and2(A=C4.Q B=C5.Q)
use spare_c4r1_and2_1_0
net eco22_e3
connect spare_c4r1_and2_1_0/X eco22_e3
connect spare_c4r1_and2_1_0/A spare_c4r1_sdfrbp_1_1_scan_q
connect spare_c4r1_and2_1_0/B spare_c4r2_sdfrbp_1_0_scan_q
# eco22_f_raw = nor2(A=eco22_e1 B=eco22_e2)
use spare_c4r1_nor2_1_0
net eco22_f_raw
connect spare_c4r1_nor2_1_0/Y eco22_f_raw
connect spare_c4r1_nor2_1_0/A eco22_e1
connect spare_c4r1_nor2_1_0/B eco22_e2
# eco22_f = buf(A=eco22_f_raw)
use spare_c4r1_buf_8_0
net eco22_f
connect spare_c4r1_buf_8_0/X eco22_f
connect spare_c4r1_buf_8_0/A eco22_f_raw
# eco22_h1 = nor2(A=eco22_w_n B=F.QN)
use spare_c5r1_nor2_1_1
net eco22_h1
connect spare_c5r1_nor2_1_1/Y eco22_h1
connect spare_c5r1_nor2_1_1/A eco22_w_n
connect spare_c5r1_nor2_1_1/B eco22_f_n
# eco22_h2 = a21oi(A1=eco22_f A2=eco22_e3 B1=u_post.point_q[0])
use spare_c5r1_a21oi_1_0
net eco22_h2
connect spare_c5r1_a21oi_1_0/Y eco22_h2
connect spare_c5r1_a21oi_1_0/A1 eco22_f
connect spare_c5r1_a21oi_1_0/A2 eco22_e3
connect spare_c5r1_a21oi_1_0/B1 u_post.point_q[0]
# eco22_a_raw = and2(A=eco22_h1 B=eco22_h2)
use spare_c5r1_and2_1_0
net eco22_a_raw
connect spare_c5r1_and2_1_0/X eco22_a_raw
connect spare_c5r1_and2_1_0/A eco22_h1
connect spare_c5r1_and2_1_0/B eco22_h2
# eco22_a = buf(A=eco22_a_raw)
use spare_c5r1_buf_8_0
net eco22_a
connect spare_c5r1_buf_8_0/X eco22_a
connect spare_c5r1_buf_8_0/A eco22_a_raw
# eco22_a_east = buf(A=eco22_a)
use spare_c5r2_buf_2_0
net eco22_a_east
connect spare_c5r2_buf_2_0/X eco22_a_east
connect spare_c5r2_buf_2_0/A eco22_a
# eco22_x0 = xor2(A=C0.Q B=eco22_a)
use spare_c5r1_xor2_1_0
net eco22_x0
connect spare_c5r1_xor2_1_0/X eco22_x0
connect spare_c5r1_xor2_1_0/A spare_c5r1_sdfrbp_1_0_scan_q
connect spare_c5r1_xor2_1_0/B eco22_a
# eco22_d0 = mux2(A0=eco22_x0 A1=F.Q S=eco22_l)
use spare_c4r1_mux2_1_0
net eco22_d0
connect spare_c4r1_mux2_1_0/X eco22_d0
connect spare_c4r1_mux2_1_0/A0 eco22_x0
connect spare_c4r1_mux2_1_0/A1 spare_c5r0_sdfrbp_1_0_scan_q
connect spare_c4r1_mux2_1_0/S eco22_l
# eco22_p1_n = o21ai(A1=eco22_a_east A2=eco22_a_east B1=C0.Q)
use spare_c5r2_o21ai_1_0
net eco22_p1_n
connect spare_c5r2_o21ai_1_0/Y eco22_p1_n
connect spare_c5r2_o21ai_1_0/A1 eco22_a_east
connect spare_c5r2_o21ai_1_0/A2 eco22_a_east
connect spare_c5r2_o21ai_1_0/B1 spare_c5r1_sdfrbp_1_0_scan_q
# eco22_y1 = xor2(A=C1.Q B=eco22_p1_n)
use spare_c5r2_xor2_1_0
net eco22_y1
connect spare_c5r2_xor2_1_0/X eco22_y1
connect spare_c5r2_xor2_1_0/A spare_c5r2_sdfrbp_1_1_scan_q
connect spare_c5r2_xor2_1_0/B eco22_p1_n
# eco22_d1 = a22oi(A1=eco22_l_east A2=eco22_l_east B1=eco22_y1 B2=eco22_y1)
use spare_c5r2_a22oi_1_0
net eco22_d1
connect spare_c5r2_a22oi_1_0/Y eco22_d1
connect spare_c5r2_a22oi_1_0/A1 eco22_l_east
connect spare_c5r2_a22oi_1_0/A2 eco22_l_east
connect spare_c5r2_a22oi_1_0/B1 eco22_y1
connect spare_c5r2_a22oi_1_0/B2 eco22_y1
# eco22_q2 = nor2(A=C0.QN B=C1.QN)
use spare_c5r2_nor2_1_1
net eco22_q2
connect spare_c5r2_nor2_1_1/Y eco22_q2
connect spare_c5r2_nor2_1_1/A eco22_c0_n
connect spare_c5r2_nor2_1_1/B eco22_c1_n
# eco22_p2_n = nand2(A=eco22_a B=eco22_q2)
use spare_c5r2_nand2_1_1
net eco22_p2_n
connect spare_c5r2_nand2_1_1/Y eco22_p2_n
connect spare_c5r2_nand2_1_1/A eco22_a
connect spare_c5r2_nand2_1_1/B eco22_q2
# eco22_y2 = xnor2(A=C2.QN B=eco22_p2_n)
use spare_c5r1_xnor2_1_0
net eco22_y2
connect spare_c5r1_xnor2_1_0/Y eco22_y2
connect spare_c5r1_xnor2_1_0/A eco22_c2_n
connect spare_c5r1_xnor2_1_0/B eco22_p2_n
# eco22_d2 = a21oi(A1=eco22_l_east A2=eco22_l_east B1=eco22_y2)
use spare_c5r2_a21oi_1_0
net eco22_d2
connect spare_c5r2_a21oi_1_0/Y eco22_d2
connect spare_c5r2_a21oi_1_0/A1 eco22_l_east
connect spare_c5r2_a21oi_1_0/A2 eco22_l_east
connect spare_c5r2_a21oi_1_0/B1 eco22_y2
# eco22_q3 = nor2(A=eco22_e1 B=C2.QN)
use spare_c4r1_nor2_1_1
net eco22_q3
connect spare_c4r1_nor2_1_1/Y eco22_q3
connect spare_c4r1_nor2_1_1/A eco22_e1
connect spare_c4r1_nor2_1_1/B eco22_c2_n
# eco22_p3_n = o21ai(A1=eco22_a A2=eco22_a B1=eco22_q3)
use spare_c4r1_o21ai_1_0
net eco22_p3_n
connect spare_c4r1_o21ai_1_0/Y eco22_p3_n
connect spare_c4r1_o21ai_1_0/A1 eco22_a
connect spare_c4r1_o21ai_1_0/A2 eco22_a
connect spare_c4r1_o21ai_1_0/B1 eco22_q3
# eco22_y3 = xor2(A=C3.Q B=eco22_p3_n)
use spare_c4r1_xor2_1_0
net eco22_y3
connect spare_c4r1_xor2_1_0/X eco22_y3
connect spare_c4r1_xor2_1_0/A spare_c4r1_sdfrbp_1_0_scan_q
connect spare_c4r1_xor2_1_0/B eco22_p3_n
# eco22_d3_n = or2(A=eco22_l B=eco22_y3)
use spare_c4r1_or2_1_0
net eco22_d3_n
connect spare_c4r1_or2_1_0/X eco22_d3_n
connect spare_c4r1_or2_1_0/A eco22_l
connect spare_c4r1_or2_1_0/B eco22_y3
# eco22_d3 = inv(A=eco22_d3_n)
use spare_c4r1_inv_1_0
net eco22_d3
connect spare_c4r1_inv_1_0/Y eco22_d3
connect spare_c4r1_inv_1_0/A eco22_d3_n
# eco22_p4_n = a22oi(A1=eco22_a A2=eco22_f B1=eco22_a B2=eco22_f)
use spare_c4r1_a22oi_1_0
net eco22_p4_n
connect spare_c4r1_a22oi_1_0/Y eco22_p4_n
connect spare_c4r1_a22oi_1_0/A1 eco22_a
connect spare_c4r1_a22oi_1_0/A2 eco22_f
connect spare_c4r1_a22oi_1_0/B1 eco22_a
connect spare_c4r1_a22oi_1_0/B2 eco22_f
# eco22_y4 = xnor2(A=C4.QN B=eco22_p4_n)
use spare_c4r1_xnor2_1_0
net eco22_y4
connect spare_c4r1_xnor2_1_0/Y eco22_y4
connect spare_c4r1_xnor2_1_0/A eco22_c4_n
connect spare_c4r1_xnor2_1_0/B eco22_p4_n
# eco22_d4 = a21oi(A1=eco22_l A2=eco22_l B1=eco22_y4)
use spare_c4r1_a21oi_1_0
net eco22_d4
connect spare_c4r1_a21oi_1_0/Y eco22_d4
connect spare_c4r1_a21oi_1_0/A1 eco22_l
connect spare_c4r1_a21oi_1_0/A2 eco22_l
connect spare_c4r1_a21oi_1_0/B1 eco22_y4
# eco22_q5 = and2(A=eco22_f B=C4.Q)
use spare_c4r2_and2_1_0
net eco22_q5
connect spare_c4r2_and2_1_0/X eco22_q5
connect spare_c4r2_and2_1_0/A eco22_f
connect spare_c4r2_and2_1_0/B spare_c4r1_sdfrbp_1_1_scan_q
# eco22_p5_n = nand2(A=eco22_a_east B=eco22_q5)
use spare_c4r2_nand2_1_0
net eco22_p5_n
connect spare_c4r2_nand2_1_0/Y eco22_p5_n
connect spare_c4r2_nand2_1_0/A eco22_a_east
connect spare_c4r2_nand2_1_0/B eco22_q5
# eco22_y5 = xor2(A=C5.Q B=eco22_p5_n)
use spare_c4r2_xor2_1_0
net eco22_y5
connect spare_c4r2_xor2_1_0/X eco22_y5
connect spare_c4r2_xor2_1_0/A spare_c4r2_sdfrbp_1_0_scan_q
connect spare_c4r2_xor2_1_0/B eco22_p5_n
# eco22_d5 = nor2(A=eco22_l B=eco22_y5)
use spare_c4r2_nor2_1_0
net eco22_d5
connect spare_c4r2_nor2_1_0/Y eco22_d5
connect spare_c4r2_nor2_1_0/A eco22_l
connect spare_c4r2_nor2_1_0/B eco22_y5
connect spare_c5r1_sdfrbp_1_0/D eco22_d0
connect spare_c5r2_sdfrbp_1_1/D eco22_d1
connect spare_c5r1_sdfrbp_1_1/D eco22_d2
connect spare_c4r1_sdfrbp_1_0/D eco22_d3
connect spare_c4r1_sdfrbp_1_1/D eco22_d4
connect spare_c4r2_sdfrbp_1_0/D eco22_d5

# Bits 63:58 of the push word: each FIFO entry's data pin of bit 58 + k moves from the old net (0 in
# a second summary word) to that net OR (bit 95 AND count bit k). Bits 62 and 63 shared one net in
# release 2.1 and are split.
# eco22_c3_far = buf(A=C3.Q)
use spare_c4r1_buf_2_0
net eco22_c3_far
connect spare_c4r1_buf_2_0/X eco22_c3_far
connect spare_c4r1_buf_2_0/A spare_c4r1_sdfrbp_1_0_scan_q
# eco22_c5_n_far = buf(A=C5.QN)
use spare_c4r2_buf_2_0
net eco22_c5_n_far
connect spare_c4r2_buf_2_0/X eco22_c5_n_far
connect spare_c4r2_buf_2_0/A eco22_c5_n
# eco22_word2 = buf(A=net4294)
use spare_c5r1_buf_2_0
net eco22_word2
connect spare_c5r1_buf_2_0/X eco22_word2
connect spare_c5r1_buf_2_0/A net4294
# eco22_push58 = o21ai(A1=_01805_ A2=C0.QN B1=_02609_)
use spare_c5r1_o21ai_1_0
net eco22_push58
connect spare_c5r1_o21ai_1_0/Y eco22_push58
connect spare_c5r1_o21ai_1_0/A1 _01805_
connect spare_c5r1_o21ai_1_0/A2 eco22_c0_n
connect spare_c5r1_o21ai_1_0/B1 _02609_
# eco22_push59 = mux2(A0=_02612_ A1=C1.Q S=eco22_word2)
use spare_c5r1_mux2_1_0
net eco22_push59
connect spare_c5r1_mux2_1_0/X eco22_push59
connect spare_c5r1_mux2_1_0/A0 _02612_
connect spare_c5r1_mux2_1_0/A1 spare_c5r2_sdfrbp_1_1_scan_q
connect spare_c5r1_mux2_1_0/S eco22_word2
# eco22_x60 = nand2(A=eco22_word2 B=C2.Q)
use spare_c5r1_nand2_1_0
net eco22_x60
connect spare_c5r1_nand2_1_0/Y eco22_x60
connect spare_c5r1_nand2_1_0/A eco22_word2
connect spare_c5r1_nand2_1_0/B spare_c5r1_sdfrbp_1_1_scan_q
# eco22_push60 = nand2(A=eco22_x60 B=_02613_)
use spare_c5r1_nand2_1_1
net eco22_push60
connect spare_c5r1_nand2_1_1/Y eco22_push60
connect spare_c5r1_nand2_1_1/A eco22_x60
connect spare_c5r1_nand2_1_1/B _02613_
# eco22_y61 = a21oi(A1=eco22_word2 A2=eco22_c3_far B1=_02617_)
use spare_c5r0_a21oi_1_0
net eco22_y61
connect spare_c5r0_a21oi_1_0/Y eco22_y61
connect spare_c5r0_a21oi_1_0/A1 eco22_word2
connect spare_c5r0_a21oi_1_0/A2 eco22_c3_far
connect spare_c5r0_a21oi_1_0/B1 _02617_
# eco22_push61 = inv(A=eco22_y61)
use spare_c5r0_inv_1_0
net eco22_push61
connect spare_c5r0_inv_1_0/Y eco22_push61
connect spare_c5r0_inv_1_0/A eco22_y61
# eco22_y62 = a22oi(A1=eco22_word2 A2=C4.Q B1=_02616_ B2=_02616_)
use spare_c5r1_a22oi_1_0
net eco22_y62
connect spare_c5r1_a22oi_1_0/Y eco22_y62
connect spare_c5r1_a22oi_1_0/A1 eco22_word2
connect spare_c5r1_a22oi_1_0/A2 spare_c4r1_sdfrbp_1_1_scan_q
connect spare_c5r1_a22oi_1_0/B1 _02616_
connect spare_c5r1_a22oi_1_0/B2 _02616_
# eco22_push62 = inv(A=eco22_y62)
use spare_c5r1_inv_1_0
net eco22_push62
connect spare_c5r1_inv_1_0/Y eco22_push62
connect spare_c5r1_inv_1_0/A eco22_y62
# eco22_z63 = nor2(A=_01805_ B=eco22_c5_n_far)
use spare_c5r1_nor2_1_0
net eco22_z63
connect spare_c5r1_nor2_1_0/Y eco22_z63
connect spare_c5r1_nor2_1_0/A _01805_
connect spare_c5r1_nor2_1_0/B eco22_c5_n_far
# eco22_push63 = or2(A=_02616_ B=eco22_z63)
use spare_c5r1_or2_1_0
net eco22_push63
connect spare_c5r1_or2_1_0/X eco22_push63
connect spare_c5r1_or2_1_0/A _02616_
connect spare_c5r1_or2_1_0/B eco22_z63
disconnect u_post.g_fifo\[0\].entry_q\[58\]$_DFF_P_/D
connect u_post.g_fifo\[0\].entry_q\[58\]$_DFF_P_/D eco22_push58
disconnect u_post.g_fifo\[1\].entry_q\[58\]$_DFF_P_/D
connect u_post.g_fifo\[1\].entry_q\[58\]$_DFF_P_/D eco22_push58
disconnect u_post.g_fifo\[2\].entry_q\[58\]$_DFF_P_/D
connect u_post.g_fifo\[2\].entry_q\[58\]$_DFF_P_/D eco22_push58
disconnect u_post.g_fifo\[3\].entry_q\[58\]$_DFF_P_/D
connect u_post.g_fifo\[3\].entry_q\[58\]$_DFF_P_/D eco22_push58
disconnect u_post.g_fifo\[0\].entry_q\[59\]$_DFF_P_/D
connect u_post.g_fifo\[0\].entry_q\[59\]$_DFF_P_/D eco22_push59
disconnect u_post.g_fifo\[1\].entry_q\[59\]$_DFF_P_/D
connect u_post.g_fifo\[1\].entry_q\[59\]$_DFF_P_/D eco22_push59
disconnect u_post.g_fifo\[2\].entry_q\[59\]$_DFF_P_/D
connect u_post.g_fifo\[2\].entry_q\[59\]$_DFF_P_/D eco22_push59
disconnect u_post.g_fifo\[3\].entry_q\[59\]$_DFF_P_/D
connect u_post.g_fifo\[3\].entry_q\[59\]$_DFF_P_/D eco22_push59
disconnect u_post.g_fifo\[0\].entry_q\[60\]$_DFF_P_/D
connect u_post.g_fifo\[0\].entry_q\[60\]$_DFF_P_/D eco22_push60
disconnect u_post.g_fifo\[1\].entry_q\[60\]$_DFF_P_/D
connect u_post.g_fifo\[1\].entry_q\[60\]$_DFF_P_/D eco22_push60
disconnect u_post.g_fifo\[2\].entry_q\[60\]$_DFF_P_/D
connect u_post.g_fifo\[2\].entry_q\[60\]$_DFF_P_/D eco22_push60
disconnect u_post.g_fifo\[3\].entry_q\[60\]$_DFF_P_/D
connect u_post.g_fifo\[3\].entry_q\[60\]$_DFF_P_/D eco22_push60
disconnect u_post.g_fifo\[0\].entry_q\[61\]$_DFF_P_/D
connect u_post.g_fifo\[0\].entry_q\[61\]$_DFF_P_/D eco22_push61
disconnect u_post.g_fifo\[1\].entry_q\[61\]$_DFF_P_/D
connect u_post.g_fifo\[1\].entry_q\[61\]$_DFF_P_/D eco22_push61
disconnect u_post.g_fifo\[2\].entry_q\[61\]$_DFF_P_/D
connect u_post.g_fifo\[2\].entry_q\[61\]$_DFF_P_/D eco22_push61
disconnect u_post.g_fifo\[3\].entry_q\[61\]$_DFF_P_/D
connect u_post.g_fifo\[3\].entry_q\[61\]$_DFF_P_/D eco22_push61
disconnect u_post.g_fifo\[0\].entry_q\[62\]$_DFF_P_/D
connect u_post.g_fifo\[0\].entry_q\[62\]$_DFF_P_/D eco22_push62
disconnect u_post.g_fifo\[1\].entry_q\[62\]$_DFF_P_/D
connect u_post.g_fifo\[1\].entry_q\[62\]$_DFF_P_/D eco22_push62
disconnect u_post.g_fifo\[2\].entry_q\[62\]$_DFF_P_/D
connect u_post.g_fifo\[2\].entry_q\[62\]$_DFF_P_/D eco22_push62
disconnect u_post.g_fifo\[3\].entry_q\[62\]$_DFF_P_/D
connect u_post.g_fifo\[3\].entry_q\[62\]$_DFF_P_/D eco22_push62
disconnect u_post.g_fifo\[0\].entry_q\[63\]$_DFF_P_/D
connect u_post.g_fifo\[0\].entry_q\[63\]$_DFF_P_/D eco22_push63
disconnect u_post.g_fifo\[1\].entry_q\[63\]$_DFF_P_/D
connect u_post.g_fifo\[1\].entry_q\[63\]$_DFF_P_/D eco22_push63
disconnect u_post.g_fifo\[2\].entry_q\[63\]$_DFF_P_/D
connect u_post.g_fifo\[2\].entry_q\[63\]$_DFF_P_/D eco22_push63
disconnect u_post.g_fifo\[3\].entry_q\[63\]$_DFF_P_/D
connect u_post.g_fifo\[3\].entry_q\[63\]$_DFF_P_/D eco22_push63

# Set REVISION to 0x0202
# Bit 0 moves to its tie-low cell and bit 1 to its tie-high cell.
tie 0 low
tie 1 high
