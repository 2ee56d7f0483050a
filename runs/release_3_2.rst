Release 3.2: the mended register bridge
=======================================

Release 3.2 lays the requirements' block out in the recovered outline of release 3.1 from an RTL whose register bridge is mended (Gladewater-SEA specification, Register crossing, and Release 3.2: the mended register bridge). This record gives the bench cases of the fault, the runs that found why the mended netlist no longer went through the flow, and the figures of the release run.

The fault
---------

After a configuration reset, a ``reg_req`` that is still high can belong to an access whose ``reg_ack`` the master has already seen. The bridge decided on ``reg_req`` registered one cycle earlier: it could start the repeat from fields that the master had changed after dropping ``reg_req``, and raise the repeat's acknowledge after the drop, where a master that starts its next access at once took it for its own. Releases 1.0 to 3.1 carry this bridge, the derivative of release 3.0 among them.

Bench cases
-----------

Two cases of the bench write 0x77F0 to ``X_MA_LOW`` and hold ``reg_req`` after ``reg_ack``. ``cfg_rst_n`` falls 0 to 3 cycles after ``reg_ack`` rose for 200 ns, and ``reg_req`` drops in every cycle from 4 before ``cfg_rst_n`` rises to 9 after it, 56 points in each variant. ``heldrepeat`` keeps the fields and then reads ``REVISION``, writes 0x7741 to ``X_MA_HIGH`` or makes no access. ``heldfields`` puts a write of 0x1003 to ``Y_MA_LOW`` on the fields at the drop, then makes no access or reads ``REVISION``. A watch fails any rise of ``reg_ack`` while ``reg_req`` was low, and each try reads the three limits back. The cases run at the end of the bench runs ``resets,flagrestart,heldfields`` and ``regreset,flagcount,heldrepeat``, since the sign-off takes at most twelve runs; the cases before them print the same lines as before.

On the RTL before the mend (commit 6a4697e), with the bench's error limit raised in a copy that was not committed, 20 of the 56 points of every variant failed at both clocks, the drops 3 to 7 cycles after ``cfg_rst_n`` rose:

.. list-table::
   :header-rows: 1

   * - Case
     - Variant
     - Failures
   * - ``heldrepeat``
     - read next
     - ``REVISION`` read 0 (16), ``reg_ack`` rose with ``reg_req`` low (4)
   * -
     - write next
     - ``X_MA_HIGH`` still 0x811E (16), ``reg_ack`` rose with ``reg_req`` low (4)
   * -
     - no access
     - ``reg_ack`` rose with ``reg_req`` low (20)
   * - ``heldfields``
     - no access
     - ``reg_ack`` rose with ``reg_req`` low (20), ``Y_MA_LOW`` read 0x1003 (4)
   * -
     - read next
     - ``REVISION`` read 0 (16), ``Y_MA_LOW`` read 0x1003 (4), ``reg_ack`` rose with ``reg_req`` low (4)

For example: ``ERROR Y_MA_LOW (... reg_req dropped 13 cycles after reg_ack, 3 after cfg_rst_n rose) read 00001003, expected 00008c05``. With the mend, both runs and the ten others passed with ``signoff/sea.toml`` (7.52 ns) and ``signoff/sea_150.toml`` (6.667 ns), ``bench 16 of 16 items passed``. The two runs take 1.5 s and 1.2 s of wall time at 7.52 ns. No mutant of the sign-off's draw fell into the mend's new lines, and the bridge's drawn mutants 6, 13 and 27 are caught (94 is proved equivalent). Four mutants of the mend made by hand in copies that were not committed (the start without ``& reg_req``, the drop flag never set, and each term of the acknowledge condition left out) each failed the new cases. The two checks of the cases that never fired on the old RTL were seen to fail on a copy of the bench that sent the held write elsewhere (``X_MA_LOW ... read 00008e21``) and on one that skipped the restore of the limits.

Flow runs
---------

Every run laid the mended RTL out at 6.667 ns at 8 threads, in a clone of its own, and was judged at the stage where the flow stopped. Runs 1 to 4 held a flow between 6a4697e's and cd7a3c8's; run 5 is cd7a3c8's flow, which the release run uses.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Recovered outline
     - Frozen outline
   * - 1
     - release 3.1's
     - the clock tree stage stopped: 2 clock pins over 0.15 ns, ``clkbuf_leaf_15_clk/A`` at 0.156 ns
     - global route stopped after four rounds with 1 gcell edge over its adjusted capacity, at (1382.4, 489.6) um (``runs/congestion_3_2_frozen_trial1.png``)
   * - 2
     - 1, and slow clock nets split
     - worst clock edge 0.124 ns; global route stopped with 28 edges over after four rounds (15, 16, 30, 28), from (799.2, 453.6) to (885.6, 518.4) um (``runs/congestion_3_2_trial2.png``)
     - no net split; the same edge over
   * - 3
     - 2, and both passages beside the profile pair held to the channels' density over the pair's height
     - 5 edges over after four rounds (3, 1, 2, 5), at (835.2 to 871.2, 396.0 to 424.8) um, beside the column's east end at the lower channel's mouth (``runs/congestion_3_2_trial3.png``)
     - no edge over at the first round
   * - 4
     - 3, with the west passage down to the band
     - 1 edge over after four rounds (2, 3, 2, 1), at (100.8, 338.4) um, vertical, over the top edge of ``hist_o1``
     - no edge over at the first round
   * - 5
     - 4, with six rounds
     - no edge over at the fifth round (2, 3, 2, 1, 0); routed and finished with 0 router violations and 0 antenna violations, +0.290 ns setup (slow) and +0.053 ns hold (fast) on the flow's own figures
     - no edge over at the first round; routed and finished with 0 router violations and 0 antenna violations, +0.074 ns setup and +0.059 ns hold on the flow's own figures

In run 1 the trunk net ``clknet_3_1__f_clk`` had seven leaf buffers over 580 x 690 um, from (630.7, 105.8) to (1212.0, 793.8) um, driven by a ``sg13g2_buf_16`` at (926.4, 340.2) um with an edge of 0.132 ns at its own output. The stage makes a driver larger until every edge is 25 ps under the limit, and this one was already the largest buffer. The split moved 3 of the 7 loads to ``clkbuf_split_0`` at (864.0, 145.3) um, and the worst edge of both trees fell to 0.124 ns. The frozen outline's tree had no such net.

The congestion of run 2 lay in the passage between the column's east end and the lower profile macro, where the nets of the lower channel, of the band and of the MAC array turn round the pair. In the frozen outline the one edge lay at the lower profile macro's south-east corner. Both passages were packed with logic. Held to the channels' density, the frozen outline routed at once, and the recovered outline's edges moved to the column's east end, which the band's nets pass on their way north, and then over ``hist_o1``, where the nets from the band cross the lowest macro on TopMetal1 (capacity 5 in that gcell). The last edge there was one track over capacity, with free tracks left, and it cleared in the fifth round of spreading.

Release run
-----------

``make release-3.2 RELEASE_FLAGS=--record`` at commit 841c53e built release 3.2 from a clean clone and an empty build folder (Gladewater-SEA sign-off record, Release 3.2). Its routed DEF equals that of the run at 1fb1739 byte for byte, and both sign-off runs printed the same figures. Beside release 3.1:

.. list-table::
   :header-rows: 1

   * - Figure, 6.667 ns unless named
     - Release 3.1 (930f9cd)
     - Release 3.2 (841c53e)
   * - Setup slack, functional mode, slow corner
     - +0.400 ns
     - +0.397 ns
   * - Setup slack at 7.52 ns
     - +1.253 ns
     - +1.250 ns
   * - Setup slack, shift mode, slow corner
     - +5.770 ns
     - +5.375 ns
   * - Hold slack, fast corner
     - +0.064 ns (``sp_in[108]``)
     - +0.081 ns (``sp_in[67]``)
   * - Energy per point
     - 91.71 nJ
     - 91.74 nJ
   * - IR drop, VDD
     - 0.236%
     - 0.213%
   * - Synthesized cells
     - 22,066
     - 21,946
   * - Placed cells besides fill
     - 27,517
     - 27,456
   * - Wire
     - 1.791 m
     - 1.752 m
   * - Clock tree ``clk``: mean arrival (slow), skew, worst slew at a register
     - 1.467 ns, 0.210 ns, 68.2 ps
     - 1.454 ns, 0.284 ns, 72.6 ps
   * - Scan enable tree, sign-off capacitance
     - 3,581 pins, edges at most 0.170 ns
     - 3,582 pins, edges at most 0.210 ns

The run ended with ``RELEASE PASS``: SIGNOFF PASS at both clocks, whole and with ``--release``, every own check, 24 of 24 change test expectations and the manifest (``views/manifest_3.2.txt``). On its layout the corrected list of spare flip-flops kept setup +0.3426 ns and hold +0.0872 ns, each over the 50 ps margin.
