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

``make release-3.0 RELEASE_FLAGS=--record`` built release 3.0 at commit f99cabb from a clean checkout and an empty build folder. Its layout is trial 4's byte for byte (the same GDS, LEF, Liberty views and constraints), since the flow repeats exactly at 8 threads. Gladewater-SEA sign-off record, Release 3.0, gives the verdicts. The sign-off figures below come from that run, and release 2.2's from its release run at dfc931b; both are signed off at 6.667 ns with the grade's limits. The release run's path classes and power breakdown equal those of ``make release-3.0-build`` of the same flow, line for line.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (west to east)
     - Release 3.0 (north to south)
   * - Die, ratio
     - 1,562.40 x 1,041.60 um, 1.5 to 1
     - 1,041.60 x 1,562.40 um, 1 to 1.5
   * - Starting utilization
     - 53.08% (release 2.1's netlist)
     - 53.05%
   * - Cells synthesized, placed
     - 22,434 in the change's netlist; 27,590 placed besides fill
     - 22,066; 27,608 placed besides fill
   * - Wire
     - 1.917 m
     - 1.906 m
   * - Setup, functional mode, slow corner, 6.667 ns
     - +0.643 ns, inside a multiplier
     - +0.304 ns, ``u_seq.history_write_q`` to the address of ``hist_e0``
   * - Setup, functional mode, slow corner, 7.52 ns
     - +1.496 ns
     - +1.157 ns
   * - Setup, shift mode, slow corner, 6.667 and 7.52 ns
     - +5.635 and +6.488 ns
     - +5.753 and +6.606 ns
   * - Hold, fast corner, both modes
     - +0.081 ns at ``scan_in[7]``
     - +0.066 ns at ``reg_wdata[22]``
   * - Energy per point, power at 6.667 ns
     - 91.43 nJ, 55.07 mW
     - 91.94 nJ, 55.38 mW
   * - Power at 7.52 ns
     - 49.24 mW
     - 49.51 mW
   * - IR drop, VDD and VSS
     - 0.184% and 0.180%
     - 1.147% and 0.938%
   * - ``clk`` tree
     - 698 buffers on 7 to 9 levels; mean arrival 1.512 ns, skew 0.243 ns, port skew 0.147 ns, slew at the registers 70.6 ps
     - 683 buffers on 6 to 9 levels; mean arrival 1.562 ns, skew 0.376 ns, port skew 0.273 ns, slew at the registers 68.4 ps
   * - ``scan_en`` tree, sign-off capacitance
     - 3,573 pins at 0.954 to 1.783 ns, edges at most 0.340 ns
     - 3,581 pins at 0.955 to 1.984 ns, edges at most 0.143 ns

Power by group at 6.667 ns (``scripts/power_breakdown.py``, mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.2
     - Release 3.0
   * - SRAMs (history and profile macros)
     - 30.02
     - 30.02
   * - MAC array
     - 10.04
     - 10.20
   * - Clock tree and gates
     - 6.91
     - 6.54
   * - Setpoint bus
     - 4.32
     - 4.65
   * - History logic
     - 2.00
     - 2.17
   * - Sequencer
     - 0.68
     - 0.68
   * - Spares
     - 0.32
     - 0.32
   * - Post-processor
     - 0.29
     - 0.33
   * - Register file and bridge
     - 0.20
     - 0.18
   * - Input stage
     - 0.11
     - 0.11

Worst slack by path class at 6.667 ns (``make timing-classes``, ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow, 2.2
     - Setup, slow, 3.0
     - Hold, fast, 2.2
     - Hold, fast, 3.0
   * - Register to register
     - +0.642
     - +0.437
     - +0.115
     - +0.069
   * - Squarer
     - +0.661
     - +0.533
     - +0.111
     - +0.162
   * - SRAM read
     - +0.888
     - +0.878
     - +1.585
     - +1.601
   * - SRAM inputs
     - +1.377
     - +0.305
     - +0.144
     - +0.077
   * - Stall to every enable (set)
     - +1.785
     - +2.115
     - +0.313
     - +0.420
   * - Weight broadcast (set)
     - +2.754
     - +3.232
     - +0.410
     - +0.434
   * - History broadcast (set)
     - +3.614
     - +2.734
     - +0.239
     - +0.180
   * - Error stream in
     - +1.563
     - +1.046
     - +0.133
     - +0.098
   * - Setpoint in, out
     - +1.352, +1.800
     - +1.237, +0.956
     - +0.138, +0.150
     - +0.080, +0.091
   * - Results in, out
     - +0.674, +1.527
     - +0.712, +1.785
     - +0.227, +0.133
     - +0.142, +0.112
   * - Register port in, out
     - +9.775, +9.720
     - +9.990, +9.822
     - +0.090, +0.154
     - +0.065, +0.123
   * - Crossings
     - +5.635
     - +5.753
     - 
     - 
   * - Reset release
     - +1.762
     - +1.714
     - +0.315
     - +0.285

The derivative's worst path is the write address of ``hist_e0``, the macro farthest from the sequencer, about 1,300 um away through the corridor: the SRAM input class fell from +1.377 to +0.305 ns, and it binds the whole block. The register class lost 0.2 ns, and the multipliers no longer bind. The setpoint outputs lost 0.84 ns: the placer put the second stage in the corridor's west strip at heights from 98 to 994 um (median 386 um), so ``sp_east_q[9]`` at 903 um drives about 900 um of wire to its south pin. The history broadcast from the channels to the operand registers lost 0.88 ns to the corridor, while the weight broadcast gained 0.48 ns, since the profile pair now stands among the multipliers.

The IR drop grew six times, to 1.147%, and stays under the limit of 3%. Every one of the 160 cells whose drop exceeds 0.5% stands in the top row of the corridor, under the north pins (x 13 to 227 um, y 1,538 um). Those cells are the port buffers of the ``sp_in`` and error-stream pins, which stand side by side in that row under their pins, 0.96 um apart, each driving a long wire, so their current flows along one row's Metal1 rails to the via stacks of the TopMetal1 straps. In release 2.2 the same pins are spread up the west edge over 286 um of height. The clock tree's skew grew from 0.243 to 0.376 ns with the longer reach to the upper history pair, but the port registers stay within 0.273 ns of the mean (the limit is 0.5 ns), and the tree takes 0.37 mW less.
