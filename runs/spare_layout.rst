Spare clusters in the layout
============================

These runs took release 1.1, with the ``REVISION`` register and the spare clusters, through the flow from synthesis to GDS, each with 8 threads (the last with 6), in a build folder of their own. Each takes about 90 seconds. They decided the grid of the clusters, two changes at the history column and two repairs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Result
   * - 1
     - 5 x 4 clusters, diode pins open
     - final database
     - Setup +0.879 ns and hold +0.065 ns by the flow's own timing, and ``40 input(s) on no net`` from the router's check, the diodes
   * - 2
     - diode pins held low
     - clock tree
     - ``FLOW FAIL: SRAM clock: u_profile.prof_1.u_macro clock slew 0.131 ns over 0.12 ns``
   * - 4
     - ``sg13g2_buf_16`` for a far SRAM clock net
     - global route
     - ``FLOW FAIL: global routing leaves 1 gcell edges over their adjusted capacity, at (619.2 856.8)``, in the upper history channel, where three clusters took the rows of the capture registers
   * - 5
     - 6 x 4 clusters, 300 um reach, none in the capture rows
     - global route
     - ``DPL-0033``: a round that spreads cells put a placement blockage over the fixed cluster ``spare_c2r3``
   * - 6, 7
     - fixed cells cut out of those blockages, then rings one gcell wider each round
     - global route
     - 4 and then 3 edges at (734.4 252.0) to (799.2 316.8) stayed over through every round
   * - 8
     - routability-driven placement
     - global route
     - the same marks: the placer's own estimate (top 1% at 0.922 of the target) saw nothing to spread
   * - 9
     - cells held to 40% density in 120 x 120 um at the column's south-east corner
     - global route
     - ``FLOW FAIL: global routing leaves 1 gcell edges over their adjusted capacity, at (864.0 352.8)``, in the corridor beside the lowest macro
   * - 11
     - the same density in a corridor of 90 um beside the lowest macro, fixed cells cut out
     - final database
     - no gcell edge over capacity in the first round; setup +0.957 ns and hold +0.051 ns by the flow
   * - 14
     - SRAM slew limits of the flow divided by 1.12
     - final database
     - ``electrical`` and ``slack`` pass in sign-off: setup +0.800 ns, hold +0.035 ns

Run 2 stopped because the only tree nets that met the lead of ``prof_1`` had drivers far from its clock pin, and a ``sg13g2_buf_8`` beside the driver gave a 0.13 ns edge at the pin. The stage now tries ``sg13g2_buf_16`` when no ``sg13g2_buf_8`` meets both the lead and the edge, and ``prof_1`` took a ``sg13g2_buf_16`` with an edge of 0.098 ns.

Runs 4 to 8 overflowed where the nets between the band below the history column and the rest of the block turn north. The congestion picture of run 7 showed the over-full edges at the column's south-east corner, and that corner held 892 cells against 583 in release 1.0, at about the same cell area (47.2% against 46.6%): smaller cells with more pins. Spreading the marked gcells, even with wider rings, moved no wires that pass through, and the placer's routability mode saw no congestion in its estimate. Holding the cell density at the corner and in the corridor beside the lowest macro to 40% cleared every edge. The blockages of that density and of the spreading rounds leave out the fixed spare and revision cells.

A whole sign-off run on the layout of run 11 then failed ``electrical`` on one history write data net:

.. code-block:: text

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_history.hist_o0.u_macro/A_DIN[45] 0.6005 ns (at most 0.5952),
         u_history.hist_e0.u_macro/A_DIN[45] 0.6003 ns (at most 0.5952)

The flow's own extraction gave 0.54 ns on that pin, inside the limit, because the sign-off scales the slow corner's capacitance by 1.12 and the flow's repair does not. A routed slew margin of 25% instead of 15% changed nothing, because the routed repair counts the pins over their limit before it applies a margin. The flow now reads run-time copies of the SRAM views whose slew limits are divided by 1.12, and in run 14 the net met the limit in the sign-off. The same sign-off run on run 11 passed every other check, ``structure``, ``equiv``, ``rtl``, ``crossings``, ``drc`` and ``lvs`` with the spares among them, but for ``record``, whose figures the release run writes anew.

The hold slack at the fast corner fell to +0.035 ns in run 14, from +0.049 ns in release 1.0, with the spare flip-flops and the revision cells in the layout. It is positive in every mode and corner, and it is listed as a weakness.
