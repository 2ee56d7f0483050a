# Registers of release 2.2 and the spare flip-flops that hold them
# Written by eco/release_2_2.py from its mapping. The equivalence checks of the change leave
# registers free and pair them by their own search, so they do not read this list.
# register  spare_flip_flop
u_post.flag_point_q spare_c5r0_sdfrbp_1_0
u_post.flag_update_q spare_c5r2_sdfrbp_1_0
u_post.flagged_count_q[0] spare_c5r1_sdfrbp_1_0
u_post.flagged_count_q[1] spare_c5r2_sdfrbp_1_1
u_post.flagged_count_q[2] spare_c5r1_sdfrbp_1_1
u_post.flagged_count_q[3] spare_c4r1_sdfrbp_1_0
u_post.flagged_count_q[4] spare_c4r1_sdfrbp_1_1
u_post.flagged_count_q[5] spare_c4r2_sdfrbp_1_0
