Release 3.0: the north-south derivative
=======================================

Release 3.0 lays this checkout's RTL, with release 2.2's function and ``REVISION`` 0x0300, out whole in the derivative's outline of 1,041.60 x 1,562.40 um, with the streams entering north and leaving south (Gladewater-SEA specification, Release 3.0: the north-south derivative). This record gives the floorplan trials that decided the layout, and the release run's figures beside release 2.2's.

Floorplan trials
----------------

Each trial ran the flow with ``SEA_OUTLINE=north_south`` on the same synthesis at 6.667 ns and 8 threads, and was judged at placement and at global route at the slow corner, with the scan flip-flops, clock gates, OCV and uncertainty in, before any detailed routing. Each congestion picture is written by ``make congestion-picture CONGESTION_PICTURE=runs/congestion_3_0_trialN.png`` from the trial's global route: red marks a gcell at or over 90% of its tracks in a direction, grey the macros.

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan
     - Worst setup at placement (ns)
     - Global route: setup, slow (ns)
     - Hold, fast (ns)
     - Edges over capacity by round
     - Wire at global route (m)
   * - 1
     - Column in the north-east corner, corridor at 40%
     - +0.229
     - +0.307
     - +0.054
     - 1, 1, 0
     - 2.388
   * - 2
     - Gap rows cut, corridor at 30%, setpoint stages held at the corridor's ends after the scan chains were stitched
     - -0.526
     - +0.555
     - +0.048
     - 1, 0
     - 2.519
   * - 3
     - As 2, with the stages held from the first placement on
     - -0.727
     - +0.205
     - +0.053
     - 0
     - 2.480
   * - 4
     - Gap rows cut, corridor at 30%, stages left to the placer
     - +0.489
     - +0.279
     - +0.064
     - 0
     - 2.450

Trial 1 placed and routed the whole flow and passed every check of ``signoff/sea_ns_150.toml`` but ``rebuilt`` and ``record``, which had no committed views or figures yet: setup +0.312 ns and hold +0.060 ns at 6.667 ns, 55.81 mW and 92.65 nJ per point, 1.849 m of wire. Its worst paths at placement and at global route lay inside one multiplier:

.. code-block:: text

    placement      0.229  u_mac.g_bank[0].g_axis[0].operand_square_q[22] -> product_square_q[27]  (25 cells)
    global route   0.310  u_mac.g_bank[0].g_axis[0].operand_square_q[21] -> product_square_q[27]
                   0.330  u_mac.g_bank[0].g_axis[0].operand_square_q[21] -> product_square_q[19]
                   0.350  u_input.error_x_q[4] -> u_input.square_x_q[24]

.. image:: congestion_3_0_trial1.png
   :width: 300
   :alt: Global-route usage of trial 1

The review of the plan read trial 1's layout (Gladewater-SEA design review, D1 to D9). The gap between the history pairs held 16 operand registers and 35 input-stage registers, and the finished layout's worst path started at an operand register in the gap whose multiplier stood beyond ``hist_o1``. The corridor held 48 MAC registers despite its limit. The placer put both setpoint stages in the south half. Trial 2 therefore cut the gap's rows, held the corridor to 30% and fixed each setpoint stage in rows at its end of the corridor. The stages were fixed after the scan chains had been stitched by location, so the chains still ran to where the stages had stood: the scan nets' half-perimeter grew from 542 to 646 mm, 87 mm of it at the setpoint registers, and the global routes by 131 mm. Its worst placement path was the squarer, whose input stage lost the north end of the corridor to the first stage:

.. code-block:: text

    placement     -0.526  u_input.axis_q[1] -> u_input.square_y_q[26]  (22 cells)
    global route   0.550  u_mac.g_bank[0].g_axis[2].operand_error_q[6] -> product_error_q[23]
                   0.570  u_mac.g_bank[1].g_axis[1].operand_error_q[5] -> product_error_q[23]
                   0.590  u_input.axis_q[1] -> u_input.square_y_q[19]

.. image:: congestion_3_0_trial2.png
   :width: 300
   :alt: Global-route usage of trial 2

Trial 3 fixed the stages before the first placement, so that the chains were stitched through them where they stay. The squarer then bound at both stages, and timing repair at global route left it the worst path:

.. code-block:: text

    placement     -0.727  u_input.axis_q[0] -> u_input.square_x_q[26]  (23 cells)
    global route   0.200  u_input.error_x_q[9] -> u_input.square_y_q[25]
                   0.220  u_input.error_x_q[9] -> u_input.square_x_q[25]
                   0.240  u_input.error_x_q[9] -> u_input.square_focus_q[25]

.. image:: congestion_3_0_trial3.png
   :width: 300
   :alt: Global-route usage of trial 3

Trial 4 kept the cut gap and the corridor's 30% and left the stages to the placer. Its worst placement path was a port path of the results, and no gcell edge was over capacity in the first round of global routing:

.. code-block:: text

    placement      0.489  res_ready -> u_post.fifo_count_q[2]  (7 cells)
                   0.501  u_input.axis_q[0] -> u_input.square_focus_q[24]  (29 cells)
    global route   0.280  u_mac.g_bank[1].g_axis[1].operand_error_q[5] -> product_error_q[23]
                   0.320  u_input.error_x_q[3] -> u_input.square_focus_q[22]

.. image:: congestion_3_0_trial4.png
   :width: 300
   :alt: Global-route usage of trial 4

Trial 4's floorplan is the release's. Holding the setpoint stages at the corridor's ends cost either the squarer or the scan wire, while the placer's stages meet both port budgets, so the stages stay with the placer (design review D4). Trial 4's settings were run twice in two build folders, and every stage's database came out the same byte for byte; trial 3, run again, gave the same figures at placement and global route. A trial therefore repeats exactly at a fixed thread count. The corridor and the channel mouths stay the busiest gcells in every trial, as the pictures show.

The release run
---------------

The release layout is that of the flow of commit 2d55126, with the fixes of F16 and F18 below; ``make release-3.0 RELEASE_FLAGS=--record`` built it at commit 08349c7 and again at 3cd03b3 from clean checkouts and empty build folders, with the same views byte for byte (their ``rebuilt`` checks against ``views/release_3.0``). Gladewater-SEA sign-off record, Release 3.0, gives the verdicts. The figures below come from the run at 08349c7, those of the first release run at f99cabb (the fourth floorplan trial's layout, before F16 and F18) beside them, and release 2.2's from its release run at dfc931b; all are signed off at 6.667 ns with the grade's limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (west to east)
     - Release 3.0 at f99cabb (first run)
     - Release 3.0 (north to south)
   * - Die, ratio
     - 1,562.40 x 1,041.60 um, 1.5 to 1
     - 1,041.60 x 1,562.40 um, 1 to 1.5
     - the same
   * - Starting utilization
     - 53.08% (release 2.1's netlist)
     - 53.05%
     - 53.05%
   * - Cells synthesized, placed
     - 22,434 in the change's netlist; 27,590 placed besides fill
     - 22,066; 27,608 placed besides fill
     - 22,066; 27,632 placed besides fill
   * - Wire
     - 1.917 m
     - 1.906 m
     - 1.898 m
   * - Setup, functional mode, slow corner, 6.667 ns
     - +0.643 ns, inside a multiplier
     - +0.304 ns, ``u_seq.history_write_q`` to the address of ``hist_e0``
     - +0.406 ns, inside a squarer of MAC bank 1
   * - Setup, functional mode, slow corner, 7.52 ns
     - +1.496 ns
     - +1.157 ns
     - +1.259 ns
   * - Setup, shift mode, slow corner, 6.667 and 7.52 ns
     - +5.635 and +6.488 ns
     - +5.753 and +6.606 ns
     - +5.556 and +6.409 ns
   * - Hold, fast corner, both modes
     - +0.081 ns at ``scan_in[7]``
     - +0.066 ns at ``reg_wdata[22]``
     - +0.063 ns at ``scan_in[7]``
   * - Energy per point, power at 6.667 ns
     - 91.43 nJ, 55.07 mW
     - 91.94 nJ, 55.38 mW
     - 92.74 nJ, 55.86 mW
   * - Power at 7.52 ns
     - 49.24 mW
     - 49.51 mW
     - 49.94 mW
   * - IR drop, VDD and VSS, 6.667 ns
     - 0.184% and 0.180%
     - 1.147% and 0.938%
     - 0.230% and 0.249%
   * - ``clk`` tree
     - mean arrival 1.512 ns, skew 0.243 ns, port skew 0.147 ns
     - mean arrival 1.562 ns, skew 0.376 ns, port skew 0.273 ns
     - mean arrival 1.615 ns, skew 0.202 ns, port skew 0.103 ns
   * - ``scan_en`` tree, sign-off capacitance
     - 3,573 pins at 0.954 to 1.783 ns, edges at most 0.340 ns
     - 3,581 pins at 0.955 to 1.984 ns, edges at most 0.143 ns
     - 3,581 pins at 0.832 to 1.918 ns, edges at most 0.149 ns

The release layout's clock tree and gates take 0.59 mW more than the first run's (7.13 against 6.54 mW), more than the whole rise of 0.48 mW in power (0.80 nJ per point), while its skew fell from 0.376 to 0.202 ns. The tree was built anew on a placement that the new chain ends and the spread port buffers had changed; no run here separates the two causes.

Power by group at 6.667 ns (``scripts/power_breakdown.py``, mW; release 3.0 from the run at 08349c7):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.2
     - Release 3.0 at f99cabb
     - Release 3.0
   * - SRAMs (history and profile macros)
     - 30.02
     - 30.02
     - 30.02
   * - MAC array
     - 10.04
     - 10.20
     - 10.13
   * - Clock tree and gates
     - 6.91
     - 6.54
     - 7.13
   * - Setpoint bus
     - 4.32
     - 4.65
     - 4.60
   * - History logic
     - 2.00
     - 2.17
     - 2.19
   * - Sequencer
     - 0.68
     - 0.68
     - 0.66
   * - Spares
     - 0.32
     - 0.32
     - 0.32
   * - Post-processor
     - 0.29
     - 0.33
     - 0.33
   * - Register file and bridge
     - 0.20
     - 0.18
     - 0.18
   * - Input stage
     - 0.11
     - 0.11
     - 0.11

Worst slack by path class at 6.667 ns (``make timing-classes``, ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow, 2.2
     - Setup, slow, 3.0 (08349c7)
     - Hold, fast, 2.2
     - Hold, fast, 3.0 (08349c7)
   * - Register to register
     - +0.642
     - +0.405
     - +0.115
     - +0.099
   * - Squarer
     - +0.661
     - +0.533
     - +0.111
     - +0.111
   * - SRAM read
     - +0.888
     - +0.854
     - +1.585
     - +1.582
   * - SRAM inputs
     - +1.377
     - +0.415
     - +0.144
     - +0.102
   * - Stall to every enable (set)
     - +1.785
     - +1.159
     - +0.313
     - +0.326
   * - Weight broadcast (set)
     - +2.754
     - +3.796
     - +0.410
     - +0.430
   * - History broadcast (set)
     - +3.614
     - +3.233
     - +0.239
     - +0.196
   * - Error stream in
     - +1.563
     - +0.968
     - +0.133
     - +0.074
   * - Setpoint in, out
     - +1.352, +1.800
     - +1.098, +1.337
     - +0.138, +0.150
     - +0.129, +0.118
   * - Results in, out
     - +0.674, +1.527
     - +0.662, +1.738
     - +0.227, +0.133
     - +0.153, +0.106
   * - Register port in, out
     - +9.775, +9.720
     - +10.028, +9.822
     - +0.090, +0.154
     - +0.073, +0.112
   * - Crossings
     - +5.635
     - +5.556
     - 
     - 
   * - Reset release
     - +1.762
     - +1.229
     - +0.315
     - +0.278

On the layout of f99cabb's flow, the derivative's worst path was the write address of ``hist_e0``, the macro farthest from the sequencer, about 1,300 um away through the corridor: the SRAM input class fell from +1.377 to +0.305 ns, and it binds the whole block. The register class lost 0.2 ns, and the multipliers no longer bind. The setpoint outputs lost 0.84 ns: the placer put the second stage in the corridor's west strip at heights from 98 to 994 um (median 386 um), so ``sp_east_q[9]`` at 903 um drives about 900 um of wire to its south pin. The history broadcast from the channels to the operand registers lost 0.88 ns to the corridor, while the weight broadcast gained 0.48 ns, since the profile pair now stands among the multipliers.

On that layout the IR drop grew six times, to 1.147%, under the limit of 3% (design review F18, and the section below). Every one of the 160 cells whose drop exceeds 0.5% stands in the top row of the corridor, under the north pins (x 13 to 227 um, y 1,538 um). Those cells are the port buffers of the ``sp_in`` and error-stream pins, which stand side by side in that row under their pins, 0.96 um apart, each driving a long wire, so their current flows along one row's Metal1 rails to the via stacks of the TopMetal1 straps. In release 2.2 the same pins are spread up the west edge over 286 um of height. The clock tree's skew grew from 0.243 to 0.376 ns with the longer reach to the upper history pair, but the port registers stay within 0.273 ns of the mean (the limit is 0.5 ns), and the tree takes 0.37 mW less.

Release 3.0 finished: chain ends, the north band's drop and the change tests
------------------------------------------------------------------------------

A reading of the release at f99cabb raised findings F15 to F18 (Gladewater-SEA design review). The flow changed for two of them, F16 and F18, which move both outlines' layouts or the derivative's alone; F17 changed the change tests and F15 the build.

**The north band's drop (F18).** The drop analysis of ``signoff/sea_ns_150.toml`` (``signoff run ... --only power,ir``), run again on ``make route SEA_OUTLINE=north_south`` at commit 720d76c, whose flow is f99cabb's, gave the release run's figures again: 1.147% on VDD at ``FILLER_402_0`` (13.0, 1,538.5 um) and 0.938% on VSS, 160 VDD pins and 182 VSS pins over 0.5%, all in the rows under the north pins. Those pins stand at a pitch of 0.96 um from x = 13.44 to 181.44 um, and their 174 port buffers had been legalized into the three rows beneath, 113 of them on the cells of one VDD rail (y 1,538.5 um) and 46 and 15 on the two beside it. Along that rail the voltage read 1.18624 V at x = 13 um and 1.18880 V at the VDD strap at x = 57.6 um, so 11.2 mV of the 13.8 mV of drop stood at the strap crossing itself, in the via stack from Metal1 to TopMetal1 and the strap above it, and 2.6 mV along the rail: the current of one rail's 113 buffers met one via stack. The placement stage now puts each port buffer of the north band below its pin in one of the 16 rows under the band, in turn by the pins' order from west to east, before legalization, so that each of the eight VDD rails there carries about 22. On a probe build of that flow (``make route SEA_OUTLINE=north_south`` with the change, the same analysis) the drop fell to 0.230% on VDD, at ``FILLER_400_0`` in the band's corner, and 0.249% on VSS, at a clock leaf buffer in the logic, with no pin over 0.5%. The maps below show the band's 120 um of rows under the north edge, 252 um from the west edge, before and after (``make release-3.0-ir-map``), each with its colour scale in percent of the rail and its worst bin ringed (design review F22):

.. image:: ir_north_3_0_f99cabb.png
   :alt: Drop in the north rows of the layout of f99cabb's flow, red in the top rows under the pins

.. image:: ir_north_3_0.png
   :alt: Drop in the north rows of the release layout, blue throughout

``runs/ir_north_3_0_f99cabb.png`` was drawn from the analysis of the probe at 720d76c (``make release-3.0-ir-map IR_MAP_SOURCE=... IR_MAP_PICTURE=...``). For the scale the probe was built and analysed again in the same way at 720d76c, beside the runs of record at a995aba, and gave the same figures (1.147% on VDD at ``FILLER_402_0``, 0.938% on VSS, 182 VSS pins over 0.5%). ``runs/ir_north_3_0.png`` is drawn from the sign-off run at 6.667 ns of ``make release-3.0`` at 930f9cd, which built release 3.0 from its commit 3cd03b3 (0.230% on VDD at ``FILLER_400_0``).

**Chain ends (F16).** The stitch had ended four chains of the derivative on setpoint stage flip-flops (bits 7 and 22 after the first stage, 71 and 74 after the second) and one of the requirements' build. It now finds the 256 stage flip-flops by their connections and ends every chain on its last flip-flop that is neither a stage nor a synchronizer first stage. The setpoint check, back to its first rule, fails on the layout of f99cabb's flow (``SETPOINT FAIL: 4 of 128 bits``: bits 7 and 22 reach a flop and a port after their first stage, 71 and 74 two ports after the second) and passes on the new layouts of both outlines.

**Change tests (F17).** On the layout of f99cabb's flow, ``eco_spare_flip_flops`` (cluster ``spare_c0r1``, about 760 um south of the derivative's input stage) missed setup by 0.189 ns at 6.667 ns, from ``err_valid`` to ``u_input.ready_q``: the spare takes ``u_input.count_q[1]``'s data net, which then also runs to the far cluster, and that net's driver feeds ``ready_q``'s logic (1.41 ns on the driving ``xnor2_1``, 132 fF). On the new layout the same list passes all three checks, with +0.0006 ns on that path. Probes on the database of the release layout's flow (commit 2d55126, ``make eco eco-checks`` in a copy of its build), each sign-off's slack at the slow corner in the functional mode:

.. list-table::
   :header-rows: 1

   * - Case
     - Cluster, distance from ``u_input.count_q``
     - Outcome
     - Worst setup
   * - ``spare_flip_flops``
     - ``spare_c0r1``, about 760 um south
     - ECO CHECKS PASS
     - +0.0006 ns, ``err_valid`` to ``u_input.ready_q``
   * - ``spare_flip_flops_north_south``
     - ``spare_c0r4``, about 25 um
     - ECO CHECKS PASS
     - +0.406 ns, the layout's own worst path (a multiplier)
   * - ``spare_flip_flops_far``
     - ``spare_c0r0``, about 1,010 um south
     - ECO CHECKS FAIL: eco-timing (base layers and equivalence pass)
     - -0.409 ns, ``err_valid`` to ``u_input.ready_q``, 3 endpoints

So the list drawn for the requirements' block stays in on the derivative with a pass, and the case whose far spares the timing check must catch is ``eco_spare_flip_flops_far``. The release run at 08349c7 found the same for ``eco_antenna_open_net``, whose driverless net of 1,613 um the router cured on the derivative's layout with bridges alone (69.9% of the limit), where the test expected a diode: that run ended with ``RELEASE FAIL`` on it (design review F19). The list now must pass on the derivative, and ``eco_antenna_open_net_north_south`` joins two spare ``or2_1`` inputs about 2,010 um apart, which took the router's diode in a probe and in the release run at 3cd03b3, while the same net with the two clusters' spare diodes passed at 2.6% of the limit.
