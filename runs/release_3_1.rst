Release 3.1: area recovery
==========================

Release 3.1 lays the requirements' block out in the recovered outline of 1,391.04 x 927.36 um (1,289,995 um\ :sup:`2`, 79.3% of the frozen die), from release 3.0's RTL with ``REVISION`` 0x0300 (Gladewater-SEA specification, Release 3.1: area recovery). This record gives the trials that chose its settings and the figures of its release run beside release 2.2's and those of the requirements' build of the same commit.

Trials
------

Every trial ran the flow at 6.667 ns in a folder of its own on the synthesis of this checkout's RTL (22,066 cells, 344,642 um\ :sup:`2`), at 8 threads, and was judged at placement and global route at the slow corner. Trials 1 to 4 set the settings named below in place of the flow's while they ran; the chosen trial's settings are those committed in ``flow/settings.tcl``, and trial 5 runs from them with ``SEA_RECOVERED_STEPS=136``. The setup figure at global route is the router's estimate before the repair of that stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - What differs from the chosen settings
     - Setup after placement (ns)
     - Setup at global route (ns)
     - Global route
   * - 1
     - placement without routability, band 60%, channels 40%, gap 41.58 um, clock guards of the frozen outline
     - -0.59
     - -1.365
     - 263 gcell edges over capacity after the first round, 1,975 after the second, then 44,332 tracks of overflow and the router stopped (GRT-0232)
   * - 2a
     - band 60%, channels 40%, gap 41.58 um, clock guards of the frozen outline
     - -1.14
     - not reached
     - the clock tree stage stopped: ``hist_o0`` clock slew 0.123 ns, over 0.12 ns
   * - 2b
     - as 2a, profile pair flush with the east edge of the core
     - -0.98
     - not reached
     - the clock tree stage stopped: 2 clock pins over 0.15 ns (``clkbuf_leaf_32_clk/A`` at 0.152 ns)
   * - 2c
     - channels 55%, gap 41.58 um, clock guards of the frozen outline
     - +0.54
     - -0.122
     - 7 gcell edges after the first round, 29 after the last, in the corridor between the column and the profile pair
   * - 3a
     - channels 55%, gap 41.58 um, profile pair flush with the east edge
     - -1.31
     - not reached
     - the clock tree stage stopped: 3 scan enable pins over 200 um from their leaf, the farthest 237 um
   * - 3b
     - channels 55%, gap 41.58 um
     - +0.54
     - +0.024
     - 167 gcell edges over capacity after the last round, at the mouth of the lower history channel
   * - 4a
     - channels 40%
     - +0.32
     - -0.385
     - 3 gcell edges over capacity after the last round
   * - 4b
     - channels 40%, profile pair flush with the east edge
     - +0.53
     - -0.228
     - 1 gcell edge over capacity after the last round
   * - chosen
     - none
     - +0.44
     - -0.155
     - 7 gcell edges after the first round, 1 after the second, none after the third
   * - 5
     - a die of 136 steps, 1,370.88 x 913.92 um (1,252,883 um\ :sup:`2`), 237 rows
     - +0.42
     - -0.769
     - 19 gcell edges after the first round, 278 after the last
   * - 6
     - history channels of 20 rows (75.6 um set, 77.76 um snapped)
     - +0.36
     - -1.146
     - 1 gcell edge over capacity after the last round, at (424.8, 223.2) um in the band below the column

Trial 1 placed at a uniform 77% of the free rows. Its timing repair at global route had to fit 429 buffers and 1,216 larger cells into full rows, and each congestion round's blockages then pushed the cells of the marked gcells into rows that were already full, so the half-perimeter wire grew by 53% in one legalization and the router gave up. Routability-driven placement (trial 2) spread the cells where the placer's own route estimate found congestion and took the setup after placement from -0.59 to +0.54 ns. The clock tree stage of the frozen outline keeps 10 ps under each slew limit for legalization, and in full rows legalization moved the buffers further (trials 2a and 2b), so the recovered outline keeps 25 ps on the tree and 20 ps at the SRAM clocks.

In trial 3a the input stage's squarer registers stood in the three rows of the gap between the history pairs, between the backs of ``hist_o0`` and ``hist_e1``. Their scan enable leaf buffer, placed at the group's centre, was legalized 155 um away into the lower history channel, across ``hist_e1``, and the paths from the error registers round the macro set the worst setup at -1.31 ns. The gap now closes to its two keep-outs and holds no row, and each leaf buffer starts at the load nearest its group's centre. Trials 4a, 4b and the chosen one differ only in the channels' density and the profile pair's place: at 40% the channels pushed their share of the logic into the corridor beside them, and the chosen 50% left no edge over capacity.

.. image:: congestion_3_1_smaller.png
   :width: 600
   :alt: Global-route use of trial 5, with the mouth of the lower history channel and the corridor beside the profile pair white

Trial 5, the next smaller die on the grid (``runs/congestion_3_1_smaller.png``, drawn by ``make congestion-picture`` from the database that its global route left over capacity), fills the mouth of the lower history channel and the corridor between the column and the profile pair (white: every track used). There every read and write net of ``hist_e1`` and ``hist_o1`` leaves the channel beside the nets that the logic south of the profile pair sends north. On the route estimate of that database the register class reads -2.372 ns with 31 failing endpoints, on paths that the congestion detours, and the squarer and every other class pass. The die of trial 5 is 3% smaller, and no setting tried here routes it.

Worst setup and hold slack by class at global route, on the router's estimate (``make timing-classes CLASS_ESTIMATE=global_route``), at 6.667 ns, ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Chosen, setup, slow
     - Chosen, hold, fast
     - Trial 5, setup, slow
   * - Register to register
     - +0.746
     - +0.086
     - -2.372
   * - Squarer
     - +0.402
     - +0.160
     - +0.623
   * - SRAM read
     - +0.909
     - +1.538
     - +0.834
   * - SRAM inputs
     - +1.369
     - +0.128
     - +1.148
   * - Error stream in
     - +1.444
     - +0.072
     - +1.458
   * - Setpoint in, out
     - +1.438, +1.206
     - +0.055, +0.179
     - +1.505, +1.088

The chosen trial's supply drop was read by the sign-off run of its routed layout (below): 0.236% on VDD and 0.201% on VSS at 6.667 ns. Trial 5 stopped at global route, so its drop was not analysed.

The release run
---------------

``make release-3.1 RELEASE_FLAGS=--record`` built release 3.1 at commit 930f9cd from a clean clone and an empty build folder and ended with ``RELEASE PASS``; its run at a995aba, the final flow commit, wrote the same layout and reports and ended with ``RELEASE FAIL`` on its manifest alone (Gladewater-SEA sign-off record, Release 3.1). Its layout is the chosen trial's, byte for byte in the routed DEF, and its views equal those that a build of the same flow wrote for ``views/release_3.1``. The figures below come from its sign-off reports, beside those of ``make signoff`` at the same commits (the requirements' block in its frozen outline, whose reports at a995aba and 930f9cd are the same) and release 2.2's from its release run at dfc931b; all are signed off at 6.667 ns with the grade's limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Requirements' build at 930f9cd
     - Release 3.1
   * - Die
     - 1,562.40 x 1,041.60 um, 1,627,396 um\ :sup:`2`
     - the same
     - 1,391.04 x 927.36 um, 1,289,995 um\ :sup:`2` (79.3%)
   * - Core
     - 1,525.92 x 1,016.82 um, 1,551,586 um\ :sup:`2`
     - the same
     - 1,371.84 x 910.98 um, 1,249,719 um\ :sup:`2`
   * - Starting utilization, rows filled at the end
     - 53.08% (release 2.1's netlist)
     - 53.21%, 48.3% of 944,749 um\ :sup:`2` of rows
     - 66.06%, 70.8% of 642,882 um\ :sup:`2` of rows
   * - Cells placed besides fill
     - 27,590
     - 27,708
     - 27,517
   * - Flip-flops, logic, repair and port buffers (um\ :sup:`2`)
     - 
     - 218,203; 169,416; 23,887
     - 218,241; 170,046; 22,468
   * - Clock tree, scan enable tree, ties (um\ :sup:`2`)
     - 
     - 13,287; 11,120; 8,070
     - 13,343; 10,273; 8,070
   * - Wire
     - 1.917 m
     - 1.909 m
     - 1.791 m
   * - Setup, functional mode, slow corner, 6.667 ns
     - +0.643 ns, inside a multiplier
     - +0.161 ns, ``u_seq.history_write_q`` to the address of ``hist_o1``
     - +0.400 ns, the input stage's squarer
   * - Setup at 7.52 ns; shift mode at 6.667 ns
     - +1.496 ns; +5.635 ns
     - +1.014 ns; +5.509 ns
     - +1.253 ns; +5.770 ns
   * - Hold, fast corner, both modes
     - +0.081 ns at ``scan_in[7]``
     - +0.076 ns at ``hist_o1`` ``A_DIN[27]``
     - +0.064 ns at ``sp_in[108]``
   * - Energy per point, power at 6.667 ns; power at 7.52 ns
     - 91.43 nJ, 55.07 mW; 49.24 mW
     - 91.52 nJ, 55.13 mW; 49.29 mW
     - 91.71 nJ, 55.24 mW; 49.39 mW
   * - IR drop, VDD and VSS, 6.667 ns
     - 0.184% and 0.180%
     - 0.203% and 0.191%
     - 0.236% and 0.201%
   * - ``clk`` tree
     - mean arrival 1.512 ns, skew 0.243 ns, port skew 0.147 ns
     - mean arrival 1.574 ns, skew 0.340 ns, port skew 0.251 ns
     - mean arrival 1.467 ns, skew 0.210 ns, port skew 0.110 ns

The requirements' build is counted by ``scripts/area_breakdown.py`` on its routed DEF of b207f4e, which the builds at a995aba and 930f9cd wrote again byte for byte; release 2.2's cells were not counted by kind. The recovered block carries the same cells in 68% of the rows. Its wire is 6% shorter, since the column, the band and the profile pair stand closer together, and its clock tree is 107 ps shorter in latency with less skew. Its worst setup path moved from the write address of ``hist_o1`` in the frozen build to the input stage's squarer, between the error registers in the band and the square registers in the lower history channel; its hold margin fell by 12 ps, at the first setpoint stage.

Power by group at 6.667 ns (``scripts/power_breakdown.py`` on each run's sign-off report, mW). The SRAMs are counted by the power check's figure; their Liberty gives 31.78 mW for the workload's accesses in either build, which would put release 3.1 at about 94.6 nJ per point, over the goal (README, What is open):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.2
     - Requirements' build at 930f9cd
     - Release 3.1
   * - SRAMs (history and profile macros)
     - 30.02
     - 30.02
     - 30.02
   * - MAC array
     - 10.04
     - 10.06
     - 10.19
   * - Clock tree and gates
     - 6.91
     - 6.80
     - 6.62
   * - Setpoint bus
     - 4.32
     - 4.31
     - 4.52
   * - History logic
     - 2.00
     - 2.09
     - 2.09
   * - Sequencer
     - 0.68
     - 0.66
     - 0.64
   * - Post-processor
     - 0.29
     - 0.39
     - 0.35
   * - Spares
     - 0.32
     - 0.32
     - 0.33
   * - Register file and bridge
     - 0.20
     - 0.20
     - 0.18
   * - Input stage
     - 0.11
     - 0.11
     - 0.12

Worst slack by path class at 6.667 ns (``make timing-classes`` on each run's sign-off parasitics, ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow: 2.2, build at 930f9cd, 3.1
     - Hold, fast: 2.2, build at 930f9cd, 3.1
   * - Register to register
     - +0.642, +0.550, +0.493
     - +0.115, +0.093, +0.084
   * - Squarer
     - +0.661, +0.425, +0.397
     - +0.111, +0.143, +0.133
   * - SRAM read
     - +0.888, +0.747, +0.885
     - +1.585, +1.537, +1.579
   * - SRAM inputs
     - +1.377, +0.164, +1.194
     - +0.144, +0.076, +0.079
   * - Stall to every enable (set)
     - +1.785, +2.407, +2.655
     - +0.313, +0.288, +0.266
   * - Weight broadcast (set)
     - +2.754, +3.739, +2.835
     - +0.410, +0.313, +0.439
   * - History broadcast (set)
     - +3.614, +3.469, +3.603
     - +0.239, +0.129, +0.233
   * - Error stream in
     - +1.563, +1.366, +1.749
     - +0.133, +0.101, +0.064
   * - Setpoint in, out
     - +1.352 and +1.800, +1.563 and +1.782, +1.244 and +0.682
     - +0.138 and +0.150, +0.163 and +0.110, +0.064 and +0.187
   * - Results in, out
     - +0.674 and +1.527, +0.637 and +1.157, +0.965 and +1.498
     - +0.227 and +0.133, +0.193 and +0.083, +0.188 and +0.135
   * - Register port in, out
     - +9.775 and +9.720, +9.604 and +9.509, +9.878 and +9.820
     - +0.090 and +0.154, +0.101 and +0.156, +0.091 and +0.139
   * - Reset release
     - +1.762, +1.732, +2.415
     - +0.315, +0.252, +0.297

In the recovered outline the SRAM inputs gain 1.03 ns over the frozen build, where the write address of ``hist_o1`` binds; the sequencer stands nearer to that macro's pins. The squarer and the register class bind instead, at +0.397 and +0.493 ns. The setpoint outputs lose 1.10 ns: both stages stand in the band below the column and just east of it (median x of 749 and 864 um), so the second stage's outputs run about 500 um to the east pins, where the frozen build keeps its second stage about 260 um from them. The error stream and the setpoint inputs lose hold margin (+0.064 ns each), since their first registers stand in the band close beside the west pins. The setpoint bus takes 0.21 mW more with it.

.. image:: congestion_3_1.png
   :width: 600
   :alt: Global-route use of release 3.1, with the channels, the corridor beside the column and the band below it near their capacity

``runs/congestion_3_1.png`` is release 3.1's global route (``make congestion-picture`` on a copy of the release build's database). The history channels, the corridor between the column and the profile pair and the band below the column stand near their capacity; none is over it.

.. image:: ir_3_1.png
   :width: 600
   :alt: Supply drop of release 3.1 at 6.667 ns, highest in the history channels, the band below the column and beside the profile pair, at most 0.235%

``runs/ir_3_1.png`` is the supply drop of the whole block from the sign-off run at 6.667 ns (``make release-3.1-ir-map``, scale 0 to 0.5% of the rail): 0.236% on VDD at the lower profile macro's west side and 0.201% on VSS at a clock buffer in the lower history channel. The side pins' bands stay under 0.2%, so their port buffers need no spreading like release 3.0's north band.
