Release 2.2: the flagged point count by metal
=============================================

Release 2.2 counts a field's flagged points in bits 63:58 of the second summary word on release 2.1's routed layout, by metal and vias alone (Gladewater-SEA specification, Release 2.2: flagged points by metal). This record gives the mapping of the change onto spare cells, the runs that decided it, the paths through the taken spares and the figures before and after. The figures of release 2.2 come from the release run of Gladewater-SEA sign-off record, Release 2.2, and those of release 2.1 from its release run at 409ecdb.

Base
----

``make release-2.2-base`` clones release 2.1's commit 409ecdb and rebuilds its source copy, layout and views there with that commit's Makefile, at 8 threads, in about 2 minutes. All 15 views and the 16 kit files were equal to ``views/manifest_2.1.txt`` (``MANIFEST PASS: 31 views equal to the release's``) in every rebuild of this record.

Mapping
-------

The change takes 64 gates and 8 flip-flops of six spare clusters, as ``eco/release_2_2.py`` maps them (Gladewater-SEA specification, Release 2.2: flagged points by metal, gives what each cluster has left). An input named ``C0.Q`` or ``F.QN`` is the output of the register with that label in the first rows; inputs such as ``_03532_`` or ``net4294`` are nets of release 2.1's netlist, and ``eco22_*`` nets are new.

.. list-table:: Mapping of release 2.2 onto spare cells (written by eco/release_2_2.py --table)
   :header-rows: 1

   * - Net or register
     - Spare cell
     - Function of the inputs
   * - ``u_post.flag_point_q`` (F)
     - ``spare_c5r0_sdfrbp_1_0``
     - data ``eco22_f_next``
   * - ``u_post.flag_update_q`` (U)
     - ``spare_c5r2_sdfrbp_1_0``
     - data ``eco22_u_next``
   * - ``u_post.flagged_count_q[0]`` (C0)
     - ``spare_c5r1_sdfrbp_1_0``
     - data ``eco22_d0``
   * - ``u_post.flagged_count_q[1]`` (C1)
     - ``spare_c5r2_sdfrbp_1_1``
     - data ``eco22_d1``
   * - ``u_post.flagged_count_q[2]`` (C2)
     - ``spare_c5r1_sdfrbp_1_1``
     - data ``eco22_d2``
   * - ``u_post.flagged_count_q[3]`` (C3)
     - ``spare_c4r1_sdfrbp_1_0``
     - data ``eco22_d3``
   * - ``u_post.flagged_count_q[4]`` (C4)
     - ``spare_c4r1_sdfrbp_1_1``
     - data ``eco22_d4``
   * - ``u_post.flagged_count_q[5]`` (C5)
     - ``spare_c4r2_sdfrbp_1_0``
     - data ``eco22_d5``
   * - ``eco22_g1``
     - ``spare_c4r0_a22oi_1_0``
     - a22oi: A1 ``_03532_``, A2 ``_03534_``, B1 ``_03537_``, B2 ``_03538_``
   * - ``eco22_k1``
     - ``spare_c4r0_o21ai_1_0``
     - o21ai: A1 ``_03594_``, A2 ``_03596_``, B1 ``eco22_g1``
   * - ``eco22_t12``
     - ``spare_c4r0_and2_1_0``
     - and2: A ``_00016_``, B ``_03738_``
   * - ``eco22_g6``
     - ``spare_c4r0_a21oi_1_0``
     - a21oi: A1 ``_03688_``, A2 ``_00081_``, B1 ``eco22_t12``
   * - ``eco22_g7``
     - ``spare_c4r0_nor2_1_0``
     - nor2: A ``_03616_``, B ``_03717_``
   * - ``eco22_k4``
     - ``spare_c4r0_nand2_1_0``
     - nand2: A ``eco22_g7``, B ``_03623_``
   * - ``eco22_g2``
     - ``spare_c5r0_a22oi_1_0``
     - a22oi: A1 ``_03563_``, A2 ``_03565_``, B1 ``_03643_``, B2 ``_03645_``
   * - ``eco22_k2``
     - ``spare_c5r0_o21ai_1_0``
     - o21ai: A1 ``_03684_``, A2 ``_03687_``, B1 ``eco22_g2``
   * - ``eco22_g5``
     - ``spare_c5r0_or2_1_0``
     - or2: A ``_03695_``, B ``_03716_``
   * - ``eco22_k3``
     - ``spare_c5r0_nand2_1_0``
     - nand2: A ``eco22_g5``, B ``eco22_g6``
   * - ``eco22_j1``
     - ``spare_c5r0_nor2_1_0``
     - nor2: A ``eco22_k1``, B ``eco22_k2``
   * - ``eco22_j2``
     - ``spare_c5r0_nor2_1_1``
     - nor2: A ``eco22_k3``, B ``eco22_k4``
   * - ``eco22_any``
     - ``spare_c5r0_nand2_1_1``
     - nand2: A ``eco22_j1``, B ``eco22_j2``
   * - ``eco22_f_next``
     - ``spare_c5r0_mux2_1_0``
     - mux2: A0 ``F.Q``, A1 ``eco22_any``, S ``_00097_``
   * - ``eco22_u_next``
     - ``spare_c5r2_mux2_1_0``
     - mux2: A0 ``U.Q``, A1 ``_00825_``, S ``_00097_``
   * - ``eco22_w_n``
     - ``spare_c5r2_nand2_1_0``
     - nand2: A ``U.Q``, B ``_00097_``
   * - ``eco22_start_n``
     - ``spare_c5r2_inv_1_0``
     - inv: A ``u_post.point_q[0]``
   * - ``eco22_l_raw``
     - ``spare_c5r2_nor2_1_0``
     - nor2: A ``eco22_w_n``, B ``eco22_start_n``
   * - ``eco22_l``
     - ``spare_c5r2_buf_8_0``
     - buf: A ``eco22_l_raw``
   * - ``eco22_l_east``
     - ``spare_c5r2_buf_2_1``
     - buf: A ``eco22_l``
   * - ``eco22_e1``
     - ``spare_c4r1_nand2_1_0``
     - nand2: A ``C0.Q``, B ``C1.Q``
   * - ``eco22_e2``
     - ``spare_c4r1_nand2_1_1``
     - nand2: A ``C2.Q``, B ``C3.Q``
   * - ``eco22_e3``
     - ``spare_c4r1_and2_1_0``
     - and2: A ``C4.Q``, B ``C5.Q``
   * - ``eco22_f_raw``
     - ``spare_c4r1_nor2_1_0``
     - nor2: A ``eco22_e1``, B ``eco22_e2``
   * - ``eco22_f``
     - ``spare_c4r1_buf_8_0``
     - buf: A ``eco22_f_raw``
   * - ``eco22_h1``
     - ``spare_c5r1_nor2_1_1``
     - nor2: A ``eco22_w_n``, B ``F.QN``
   * - ``eco22_h2``
     - ``spare_c5r1_a21oi_1_0``
     - a21oi: A1 ``eco22_f``, A2 ``eco22_e3``, B1 ``u_post.point_q[0]``
   * - ``eco22_a_raw``
     - ``spare_c5r1_and2_1_0``
     - and2: A ``eco22_h1``, B ``eco22_h2``
   * - ``eco22_a``
     - ``spare_c5r1_buf_8_0``
     - buf: A ``eco22_a_raw``
   * - ``eco22_a_east``
     - ``spare_c5r2_buf_2_0``
     - buf: A ``eco22_a``
   * - ``eco22_x0``
     - ``spare_c5r1_xor2_1_0``
     - xor2: A ``C0.Q``, B ``eco22_a``
   * - ``eco22_d0``
     - ``spare_c4r1_mux2_1_0``
     - mux2: A0 ``eco22_x0``, A1 ``F.Q``, S ``eco22_l``
   * - ``eco22_p1_n``
     - ``spare_c5r2_o21ai_1_0``
     - o21ai: A1 ``eco22_a_east``, A2 ``eco22_a_east``, B1 ``C0.Q``
   * - ``eco22_y1``
     - ``spare_c5r2_xor2_1_0``
     - xor2: A ``C1.Q``, B ``eco22_p1_n``
   * - ``eco22_d1``
     - ``spare_c5r2_a22oi_1_0``
     - a22oi: A1 ``eco22_l_east``, A2 ``eco22_l_east``, B1 ``eco22_y1``, B2 ``eco22_y1``
   * - ``eco22_q2``
     - ``spare_c5r2_nor2_1_1``
     - nor2: A ``C0.QN``, B ``C1.QN``
   * - ``eco22_p2_n``
     - ``spare_c5r2_nand2_1_1``
     - nand2: A ``eco22_a``, B ``eco22_q2``
   * - ``eco22_y2``
     - ``spare_c5r1_xnor2_1_0``
     - xnor2: A ``C2.QN``, B ``eco22_p2_n``
   * - ``eco22_d2``
     - ``spare_c5r2_a21oi_1_0``
     - a21oi: A1 ``eco22_l_east``, A2 ``eco22_l_east``, B1 ``eco22_y2``
   * - ``eco22_q3``
     - ``spare_c4r1_nor2_1_1``
     - nor2: A ``eco22_e1``, B ``C2.QN``
   * - ``eco22_p3_n``
     - ``spare_c4r1_o21ai_1_0``
     - o21ai: A1 ``eco22_a``, A2 ``eco22_a``, B1 ``eco22_q3``
   * - ``eco22_y3``
     - ``spare_c4r1_xor2_1_0``
     - xor2: A ``C3.Q``, B ``eco22_p3_n``
   * - ``eco22_d3_n``
     - ``spare_c4r1_or2_1_0``
     - or2: A ``eco22_l``, B ``eco22_y3``
   * - ``eco22_d3``
     - ``spare_c4r1_inv_1_0``
     - inv: A ``eco22_d3_n``
   * - ``eco22_p4_n``
     - ``spare_c4r1_a22oi_1_0``
     - a22oi: A1 ``eco22_a``, A2 ``eco22_f``, B1 ``eco22_a``, B2 ``eco22_f``
   * - ``eco22_y4``
     - ``spare_c4r1_xnor2_1_0``
     - xnor2: A ``C4.QN``, B ``eco22_p4_n``
   * - ``eco22_d4``
     - ``spare_c4r1_a21oi_1_0``
     - a21oi: A1 ``eco22_l``, A2 ``eco22_l``, B1 ``eco22_y4``
   * - ``eco22_q5``
     - ``spare_c4r2_and2_1_0``
     - and2: A ``eco22_f``, B ``C4.Q``
   * - ``eco22_p5_n``
     - ``spare_c4r2_nand2_1_0``
     - nand2: A ``eco22_a_east``, B ``eco22_q5``
   * - ``eco22_y5``
     - ``spare_c4r2_xor2_1_0``
     - xor2: A ``C5.Q``, B ``eco22_p5_n``
   * - ``eco22_d5``
     - ``spare_c4r2_nor2_1_0``
     - nor2: A ``eco22_l``, B ``eco22_y5``
   * - ``eco22_c3_far``
     - ``spare_c4r1_buf_2_0``
     - buf: A ``C3.Q``
   * - ``eco22_c5_n_far``
     - ``spare_c4r2_buf_2_0``
     - buf: A ``C5.QN``
   * - ``eco22_word2``
     - ``spare_c5r1_buf_2_0``
     - buf: A ``net4294``
   * - ``eco22_push58``
     - ``spare_c5r1_o21ai_1_0``
     - o21ai: A1 ``_01805_``, A2 ``C0.QN``, B1 ``_02609_``
   * - ``eco22_push59``
     - ``spare_c5r1_mux2_1_0``
     - mux2: A0 ``_02612_``, A1 ``C1.Q``, S ``eco22_word2``
   * - ``eco22_x60``
     - ``spare_c5r1_nand2_1_0``
     - nand2: A ``eco22_word2``, B ``C2.Q``
   * - ``eco22_push60``
     - ``spare_c5r1_nand2_1_1``
     - nand2: A ``eco22_x60``, B ``_02613_``
   * - ``eco22_y61``
     - ``spare_c5r0_a21oi_1_0``
     - a21oi: A1 ``eco22_word2``, A2 ``eco22_c3_far``, B1 ``_02617_``
   * - ``eco22_push61``
     - ``spare_c5r0_inv_1_0``
     - inv: A ``eco22_y61``
   * - ``eco22_y62``
     - ``spare_c5r1_a22oi_1_0``
     - a22oi: A1 ``eco22_word2``, A2 ``C4.Q``, B1 ``_02616_``, B2 ``_02616_``
   * - ``eco22_push62``
     - ``spare_c5r1_inv_1_0``
     - inv: A ``eco22_y62``
   * - ``eco22_z63``
     - ``spare_c5r1_nor2_1_0``
     - nor2: A ``_01805_``, B ``eco22_c5_n_far``
   * - ``eco22_push63``
     - ``spare_c5r1_or2_1_0``
     - or2: A ``_02616_``, B ``eco22_z63``

Runs that decided the change
----------------------------

Each run applied the change list of its time to release 2.1's routed database with ``flow/13_eco.tcl`` (about a minute at 4 to 8 threads) and was judged at 6.667 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change list
     - Outcome
   * - 1
     - 62 gates in five clusters; count bit 1 in ``c5r0`` with its logic in ``c5r2``
     - The stage ran clean (no antenna violation). Setup -0.922 ns into count bit 1: its step, toggle and clear gates crossed 511 um between ``c5r0`` and ``c5r2`` three times, with edges of 1.35 to 1.41 ns
   * - 2
     - Each count bit's gates moved to the cluster of its flip-flop, a sixth cluster (``c4r2``) for bit 5, repeaters for the far bits
     - New registers +0.99 ns or more, the FIFO's bits 58 to 63 +1.01 ns or more, the rest of the block unchanged (+0.452 ns by the stage's own timing, as release 2.1's final stage). The changed netlist was proved equal to the change's RTL in 37 s
   * - 3
     - Run 2, judged whole by both configurations with the first model patch
     - ``design`` failed on 19 bench runs (at most 12); ``electrical`` on two nets with 9 loads (the step and load nets, where gates standing in for smaller ones took the net on two inputs); ``power`` and ``ir`` could not find the workload run, whose name the copy's ``+cases=`` plusarg had changed; ``equiv`` left 38 registers of one multiplier (``u_mac.g_bank[0].g_axis[0].product_error_q``) undecided against a synthesis of the change's whole RTL, which moves synthesis throughout (the change's synthesis has 697 ``sg13g2_and2_1`` where release 2.1's has 607). ``frozen``, ``gatesim``, ``mutants``, ``slack``, ``drc`` and ``lvs`` passed
   * - 4
     - The gates' second inputs on the clusters' spare tie cells; the new cases on existing bench runs; the bench reads its copy's cases; ``equiv`` against release 2.1's synthesis with the change's cones copied in
     - Both configurations passed every check but ``rebuilt`` (no views committed yet) and ``goals``: ``cells_added`` 4, for the four spare tie cells, which stand in release 2.1's DEF at the same places but had no pin on a net there
   * - 5
     - No tie cells; two spare ``sg13g2_buf_2`` split the step and load nets
     - Both configurations passed every check but ``rebuilt``, again before the views were committed; ``--release`` passed 31 checks. The release checks found the base layers different, because their make rule had streamed the base GDS again from another layout; with that fixed, all 10 layers below Metal1 were equal
   * - Release
     - Run 5's list, from a clean checkout
     - The release run of Gladewater-SEA sign-off record, Release 2.2

Paths through the taken spares
------------------------------

``make change-paths`` times every taken cell at 6.667 ns with the sign-off's slow-corner parasitics (its extraction with capacitance times 1.12), each gate input timed alone, and writes ``build/release-2.2/checks/change_paths.txt``: for each cell the worst setup and hold path through its output (for a flip-flop, into its data pin and out of its clock pin) and the span of each of its nets, which is the detour out to the spare and back. Its worst figures in the release run:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst setup (ns)
     - Start and end
   * - Count bits (``c5r1``, ``c5r2``, ``c4r1``, ``c4r2``)
     - +0.687
     - ``u_seq.stall_copy_post_q`` to count bit 2 (``spare_c5r1_sdfrbp_1_1/D``), through the count's edge (``c5r2``), the step (``c5r1``) and the bit's toggle; the step net spans 523 um
   * - Flagged point register (``c4r0``, ``c5r0``)
     - +0.952
     - ``u_post.g_axis[0].ma_axis_q[2]`` through the x axis's flag terms to ``flag_point_q`` (``spare_c5r0_sdfrbp_1_0/D``); the leg from the terms to ``c4r0`` spans up to 179 um, and the OR's output to the hold multiplexer 4 um
   * - Push word bits 58, 59, 60
     - +1.518, +1.422, +1.465
     - ``u_post.step_q`` through the push select and the bit gate in ``c5r1`` to the FIFO entries
   * - Push word bits 61, 62, 63
     - +1.137, +1.065, +1.162
     - ``u_post.step_q[3]`` through the push select and the bit gate (``c5r0`` for bit 61, ``c5r1`` for 62 and 63) to the FIFO entries
   * - Update register (``c5r2``)
     - +2.479
     - ``u_seq.stall_copy_post_q`` through the hold multiplexer to ``flag_update_q``

The worst hold through a taken cell at the slow corner is +0.504 ns (``flag_update_q`` to the scan input of count bit 5). Before the change the FIFO's data pins of bits 58 to 63 had +2.78, +2.83, +2.80, +2.21, +2.25 and +2.25 ns at 6.667 ns on release 2.1's sign-off parasitics, so the bit gates took 1.1 to 1.4 ns of their slack. The nine flag registers' data pins went from +2.11 to +3.02 ns to +1.70 to +2.79 ns, since each of the twelve terms that the change reads gained a load (the same timing, each gate input alone, on each layout's sign-off parasitics). The sign-off reads the whole block at +0.643 ns in the functional mode at 6.667 ns, a path of the MAC array that the change does not touch.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup, functional mode, slow corner, 6.667 ns and 7.52 ns
     - +0.643 and +1.496 ns
     - +0.643 and +1.496 ns
   * - Setup, shift mode, slow corner, 6.667 ns and 7.52 ns
     - +5.635 and +6.488 ns
     - +5.635 and +6.488 ns
   * - Hold, fast corner, both modes
     - +0.081 ns
     - +0.081 ns
   * - Power at 150 MHz and energy per point
     - 55.055 mW, 91.397 nJ
     - 55.073 mW, 91.426 nJ
   * - Power at 133 MHz
     - 49.220 mW
     - 49.235 mW
   * - Wire
     - 1,900,068 um
     - 1,916,930 um (16,862 um more: the change's new nets and the 193 nets that it routed again)
   * - Cells
     - 27,590 placed; 21,986 synthesized
     - 27,590 placed, none added, moved or resized; the change's netlist has 22,434 cells (release 2.1's 21,986, less the 9 that the change left driving nothing, with 457 from the change's synthesis)
   * - Spare cells
     - 528 gates, ties and flip-flops
     - 72 taken (64 gates, 8 flip-flops) in six clusters, 456 left
   * - Clock ``clk``, slow corner
     - mean arrival 1.506 ns, skew 0.250 ns, port skew 0.152 ns
     - mean arrival 1.512 ns, skew 0.243 ns, port skew 0.147 ns (the tree is unchanged; the rerouted nets change its parasitics)
   * - IR drop, 150 MHz
     - 0.184%
     - 0.184%
   * - Timing views against flat timing
     - 4 group checks over 20 ps (``res_ready`` hold, design review F8)
     - 92 group checks within 20 ps
