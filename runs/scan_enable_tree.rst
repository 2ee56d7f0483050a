Scan enable tree after the clock tree
=====================================

The placement stage builds the ``scan_en`` tree on the placed cells, with leaves of at most eight loads on ``sg13g2_buf_4`` (``scan_enable_0_*``) under ``sg13g2_buf_8`` trunks. The clock tree stage then moves clock gates towards their registers, and nothing reconnected their scan enable pins. In release 1.1, ``u_history.g_bank[1].u_gate_square_y.u_cell`` went from (858.7, 824.0) um in the placement to (263.0, 506.5) um in the clock tree stage and stayed on the leaf ``scan_enable_0_243``, 950 um from its driver. Repair at global route split that leaf and gave the far part to ``fanout7037``, an ``sg13g2_buf_1``, which left the gate on ``net7029`` with a 0.985 ns edge at the slow corner. The same database has 33 scan enable pins farther than 200 um from their leaf driver.

Two fixes followed. For the next all-layer build the flow reconnects moved loads in the clock tree stage (commit 7d502c4). For release 1.2 a change list moves the pins of the three slowest leaf nets by metal alone (``eco/release_1_2.txt``).

Fix in the flow
---------------

After its last ``detailed_placement`` the clock tree stage walks the ``scan_en`` tree from the port. Each load farther than 200 um from its leaf driver goes to the nearest leaf of the same polarity with fewer than eight inputs, and a leaf buffer left without loads is removed. No cell is added or moved. At the end of the stage a check stops it when any scan enable pin is still farther than 200 um from its leaf driver. Gladewater-SEA specification, Test, derives the 200 um.

Run on its own on the release 1.1 clock tree database, the check stopped as it must::

    scan enable pin u_history.g_bank\[1\].u_gate_square_y.u_cell/SCE is 950 um from its leaf driver scan_enable_0_243/X
    FLOW FAIL: 33 of 3546 scan enable pins lie over 200 um from their leaf driver, the farthest u_history.g_bank\[1\].u_gate_square_y.u_cell/SCE at 950 um from scan_enable_0_243/X

A scratch all-layer build of this checkout (``make route FLOW_DIR=build/scratch/flow SYNTH_DIR=build/scratch/synth THREADS=8``, then ``make scan-enable-report FLOW_DIR=build/scratch/flow``) reconnected 33 loads::

    scan enable: u_history.g_bank\[1\].u_gate_square_y.u_cell/SCE moved from scan_enable_0_243_net (950 um) to scan_enable_0_77_net (7 um)
    scan enable: 33 loads reconnected to a nearer leaf
    scan enable: 3546 pins, each within 200 um of its leaf driver
    scan_en tree at the slow corner: 3546 pins, 1.009 to 1.705 ns from the port, worst slew 0.281 ns
    SCAN ENABLE PASS: every edge within 0.5 ns

The placement of the scratch build equals release 1.1's. The functional constraints hold ``scan_en`` at 0, so the timing changes after the clock tree stage come from the changed repair and route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Scratch all-layer build
   * - Scan enable pins over 200 um from their leaf driver
     - 33, the farthest 950 um
     - none
   * - Worst scan enable edge, slow corner, final extraction
     - 0.985 ns
     - 0.281 ns
   * - Scan enable arrival from the port
     - 0.967 to 2.449 ns
     - 1.009 to 1.705 ns
   * - Final stage, slow corner: setup, hold
     - +0.762, +0.237 ns
     - +0.911, +0.250 ns
   * - Final stage, fast corner: setup, hold
     - +2.633, +0.054 ns
     - +2.631, +0.062 ns
   * - Global route, final congestion report (horizontal, vertical, total overflow)
     - 1, 1, 2
     - 0, 0, 0
   * - Detailed route violations
     - 0
     - 0

The scratch build was not signed off by itself. ``make signoff`` at commit 8c103d3 later built the same layout (the same final DEF) and signed it off with ``signoff/sea.toml`` (Gladewater-SEA sign-off record, All-layer build of this checkout). The limit bounds the distance from a pin to its leaf driver and not the leaf's wire, so only the scan enable report on the final layout measures the edge. The removal of an emptied leaf buffer did not occur in the build, and the polarity match is unused, because the tree has no inverters.

Metal-only change of release 1.2
--------------------------------

The change list of release 1.2 works on the rebuilt release 1.1 database. With the layout tool's final extraction, which the release 1.1 figures used, only ``net7029`` was over 0.5 ns. With the capacitance scaled by 1.12, as the sign-off's slow corner reads it, two more leaf nets were: ``net7028``, a second ``sg13g2_buf_1`` leaf (``fanout7036``) that reaches a history register 206 um away, and ``scan_enable_0_65_net``, which serves four history registers and three input stage registers 160 um to the south. The list moves all eight pins of these nets to leaves beside them, each of which keeps at most eight inputs, and leaves ``fanout7036`` and ``fanout7037`` with their inputs on their leaves and their outputs open.

.. list-table:: Scan enable pins that the change moved, slow corner: latest arrival and edge (ns)
   :header-rows: 1

   * - Pin
     - Release 1.1, final extraction
     - Release 1.2, final extraction
     - Release 1.1, sign-off capacitance
     - Release 1.2, sign-off capacitance
   * - ``u_history.g_bank[1].u_gate_square_y.u_cell/SCE``
     - 2.449, 0.985
     - 1.594, 0.104
     - 2.718, 1.099
     - 1.767, 0.106
   * - ``u_mac.g_bank[0].g_axis[1].operand_error_q[1]/SCE``
     - 2.416, 0.984
     - 1.546, 0.323
     - 2.668, 1.094
     - 1.723, 0.333
   * - ``u_history.g_bank[1].square_y_q[21]/SCE``
     - 1.876, 0.477
     - 1.584, 0.114
     - 1.966, 0.512
     - 1.759, 0.116
   * - ``u_mac.g_bank[0].g_axis[1].operand_square_q[17]/SCE``
     - 1.870, 0.477
     - 1.226, 0.107
     - 1.956, 0.512
     - 1.277, 0.109
   * - ``u_input.error_x_q[8]/SCE``
     - 1.879, 0.463
     - 1.218, 0.098
     - 2.099, 0.534
     - 1.269, 0.100
   * - ``u_input.slot1_q[8]/SCE``
     - 1.879, 0.463
     - 1.221, 0.102
     - 2.099, 0.535
     - 1.272, 0.103
   * - ``u_input.count_q[1]/SCE``
     - 1.879, 0.463
     - 1.228, 0.110
     - 2.098, 0.534
     - 1.279, 0.112

The whole tree, from ``make release-1.2-checks``::

    release 1.1 base:  scan_en tree at the slow corner: 3546 pins, 0.967 to 2.449 ns from the port, worst slew 0.985 ns
                       FLOW FAIL: 2 scan enable pins have an edge over 0.5 ns: ...
    release 1.2:       scan_en tree at the slow corner: 3546 pins, 0.967 to 1.785 ns from the port, worst slew 0.323 ns
                       SCAN ENABLE PASS: every edge within 0.5 ns, every pin within 1.88 ns
    sign-off capacitance: scan_en tree at the slow corner: 3546 pins, 1.004 to 1.927 ns from the port, worst slew 0.354 ns
                       SCAN ENABLE PASS: every edge within 0.5 ns

With the sign-off capacitance the release 1.1 base read 1.004 to 2.718 ns and 1.099 ns, with seven pins over 0.5 ns. The change leaves 30 scan enable pins more than 200 um from their leaf drivers, the farthest 627 um, all with edges within 0.354 ns. The shift mode's worst setup slack, which ``scan_en`` sets, rose from +0.900 to +1.343 ns at the slow corner, and the worst hold of both modes stayed +0.035 ns at the fast corner, at ``scan_in[0]``. Gladewater-SEA sign-off record, Release 1.2, gives the run.
