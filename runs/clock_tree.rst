Clock tree depth and the SRAM clock check
=========================================

These runs rebuilt the clock tree stage with ``make clock-tree THREADS=4`` from the same ``8_place.odb`` and then global routing with ``make build/flow/10_global_route.odb THREADS=4``. The designed tree was also taken to the GDS with ``make gds THREADS=4`` and judged by ``signoff run signoff/sea.toml --only clocks,slack,electrical -j 4``, as was the stock tree rebuilt from its own commit. Every stage times slow_1p08V_125C and fast_1p32V_m40C with the specification's uncertainties and 5% derates. The stage and global route figures rest on placement and global route estimates, and the sign-off figures on extracted parasitics.

Cause
-----

The stock tree gave ``clk`` 887 buffers on 14 to 17 levels for 3,344 sinks, where four levels of fan-out by eight would reach 4,096. Reading the tree from the port down shows where the levels went:

.. code-block:: text

    level  nets  mean wire  mean loads  cells driven
    L 2       1   351 um       2.0      buf_8 x2
    L 6       4   125 um       1.5      buf_16 x3, buf_8 x3
    L10      23   170 um       1.6      buf_16 x3, buf_2 x9, buf_4 x4, buf_8 x15, slgcp_1 x6
    L12      56    96 um       2.0      buf_16 x11, buf_2 x27, buf_4 x11, buf_8 x16, slgcp_1 x48
    L15     440    78 um       6.1      buf_4 x67, buf_8 x15, ...

Levels 0 to 13 carry one or two loads each over 60 to 350 um of wire. They are repeaters, not fan-out. With a buffer every 200 um, a sink 1,700 um from the pin at the middle of the south edge needs eight or nine buffers for the distance alone, and each one costs at least 0.13 ns at the slow corner, however light its load. At that spacing the edge at the next buffer is only about 47 ps, so the short spacing bought nothing.

The clock gates set the depth that the rest is balanced to. The 74 gates carry 2,406 of the sinks, and their registers are spread widely: 27 capture registers of ``u_history.g_bank[1].u_gate_square_y`` span 765 x 352 um along the SRAM pins, 37 of ``u_mac.g_bank[0].g_axis[1].u_gate_operand_square`` span 762 um, and 96 of ``u_post.u_gate_output`` span 544 um. A ``sg13g2_slgcp_1`` may drive only 0.3 pF, so every gate needs a buffered tree of its own, two to four levels deep, behind a gate delay of about 0.23 ns. The tree builder therefore clocked the gates 1.14 ns before the last register, as its own summary warned, and padded the ungated branches: the deepest register, ``u_seq.stall_copy_post_q`` on level 17, has four buffers in its path whose wires are 4 to 7 um long.

The SRAM hook-up of the stage added no depth to the registers, because the SRAM clock pins are taken off the net before the tree is built. It did take part once the tree was shallower. In the first try (698a976) the hook-up found the lead that it wanted only on a trunk net 380 um from ``hist_e0``, and its ``sg13g2_buf_4`` gave a 0.20 ns edge at ``A_CLK``, because the hook-up judged the lead alone.

Fix
---

The tree keeps leaves of eight loads, as the kit's fanout limit requires, and its buffers stand at most 500 um apart. The specification (Clocks and clock gates) derives that spacing from the slew at the next buffer: 500 um of clock wire from a ``sg13g2_buf_16`` into the next one gives about 107 ps at the slow corner, against 127 ps from a ``sg13g2_buf_8``. The trunk buffers are therefore ``sg13g2_buf_16`` (``-tree_buf``). Every one of the 41 clock nets whose pins span more than 400 um is then driven by a ``sg13g2_buf_16``, where without that setting seven of them had a ``sg13g2_buf_8``. The tree builder then runs its own trunk from a root at (730, 311) north to the channel between ``hist_o1`` and ``hist_e1`` at y = 540 um and along that channel, west and east, on 8 to 9 levels.

The SRAM hook-up now takes the first candidate net that meets both the lead window, narrowed by a guard of 0.03 ns, and an edge of at most 0.12 ns at the macro's clock pin, and its buffer is a ``sg13g2_buf_8``. Without the guard, ``hist_e0`` was hung at a lead of 0.303 ns, which repair and legalization moved to 0.296 ns, and the stage stopped. The largest SRAM clock edge is now 0.119 ns (``hist_e0``). The stock hook-up had left ``prof_1`` at 0.131 ns.

An own trunk was also tried, in a scratch session at 698a976 that is not committed: a ``sg13g2_buf_16`` at the pin, a hub, two branches and four taps at the centres of four slices of the registers from west to east, with the tree builder run on the tap nets and the 74 gate nets (``-clk_nets``). It gave 688 buffers (eight of them the trunk), register latencies of 0.90 to 2.16 ns at the slow corner and 5.14 mW of clock power, because the tree builder does not balance the separately built gate nets against the taps. The layout tool's own tree repair left 1.07 ns of that spread. The trunk of the tool's tree already follows the same channel, and a trunk placed by script cannot save more than one or two levels under the fanout limit, so that try was dropped.

Results
-------

Clock power is the "Clock" group of ``report_power -corner slow`` at the end of the stage, on placement estimates, with no activity file. The clocks' nets toggle twice a period, and all other nets at the timer's default input activity (0.1 per period), carried through the logic. The group holds the clock buffers and gates and the wires that they drive, while the registers' own clock power counts under "Sequential". Register latencies are the earliest and latest derated arrivals at the 3,344 register clock pins of ``clk``, with one corner loaded, after the stage. The stage's own ``report_clock_latency`` also counts the SRAM clock pins, which are clocked earlier on purpose.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock (78c6e67)
     - First try (698a976)
     - Designed (790291a)
   * - Buffers, levels (tree builder, SRAM hook-up included)
     - 893, 14 to 17
     - 628, 8 to 9
     - 628, 8 to 9
   * - Tree latency and skew, slow, no derates (tree builder's summary)
     - 2.047 to 2.148 ns, 101 ps
     - 1.274 to 1.412 ns, 139 ps
     - 1.274 to 1.412 ns, 139 ps
   * - Gates ahead of the last register (tree builder's summary)
     - 1,143 ps
     - 767 ps
     - 767 ps
   * - ``clk`` register latency, slow
     - 1.898 to 2.273 ns
     - 1.183 to 1.483 ns
     - 1.183 to 1.486 ns
   * - ``clk`` register latency, fast
     - 0.821 to 1.008 ns
     - 0.544 to 0.694 ns
     - 0.544 to 0.694 ns
   * - Largest SRAM clock edge, slow
     - 0.131 ns
     - 0.200 ns
     - 0.119 ns
   * - Setup WNS after the stage, slow and fast
     - 0.893, 2.469 ns
     - 1.019, 2.497 ns
     - 1.023, 2.496 ns
   * - Hold WNS after the stage, slow and fast
     - 0.205, 0.053 ns
     - 0.137, 0.058 ns
     - 0.060, 0.050 ns
   * - Hold buffers of the stage and of global route
     - 107 and 51
     - 72 and 106
     - 66 and 166
   * - Clock power, slow, and its share
     - 5.26 of 31.7 mW, 16.6%
     - 4.37 of 30.7 mW, 14.2%
     - 4.39 of 30.7 mW, 14.3%
   * - Global route overflow, after repair (gcell edges over the adjusted capacity)
     - 449 gcell edges, 574 tracks
     - 283 gcell edges, 414 tracks
     - 240 gcell edges, 242 tracks
   * - Setup and hold WNS after global route, slow
     - 0.357, 0.179 ns
     - 0.554, 0.150 ns
     - 0.381, 0.175 ns
   * - Sign-off setup and hold slack
     - 0.393, 0.106 ns
     - not run
     - 0.375, 0.099 ns
   * - Sign-off mean ``clk`` arrival, slow and fast
     - 2.121, 0.902 ns
     - not run
     - 1.368, 0.596 ns
   * - Sign-off clock skew, port skew, clock slew
     - 0.165 ns, 0.054 ns, 57 ps
     - not run
     - 0.227 ns, 0.083 ns, 72 ps

Every global route ended with all overflowing edges inside their free tracks. The designed tree is kept: it has 30% fewer buffers, half the levels, 0.79 ns less latency at the slow corner, a sixth less clock power and less than half the overflowing tracks at global route. Its sign-off skew is 62 ps larger. A ``-max_skew`` of 0.10 ns brought the tree builder's skew only from 139 to 125 ps, and the derated spread of the register arrivals is smaller than the stock tree's (0.303 against 0.375 ns at the slow corner), so the limit stays at 0.15 ns.

The latencies of the designed tree at the end of the stage, as ``report_clock_latency`` prints them (derated, SRAM clock pins included):

.. code-block:: text

    clock latency at the slow corner
    cfg_clk  0.34  0.39 latency
    clk      0.87  1.49 latency      (0.87 at u_history.hist_e1.u_macro/A_CLK)
    clock latency at the fast corner
    cfg_clk  0.15  0.18 latency
    clk      0.39  0.69 latency      (0.39 at u_history.hist_e1.u_macro/A_CLK)

SRAM clock check
----------------

The stage used to print an SRAM clock lead outside the planned 0.3 to 0.5 ns and go on. It now ends with ``flow_error`` when any SRAM's lead at the end of the stage lies outside that window, or its clock edge is slower than ``sram_clock_max_slew_ns``. It was seen to fail on a window that no tree can meet, with ``sram_clock_lead_ns`` set to {3.0 3.2} and ``make clock-tree THREADS=4``:

.. code-block:: text

    FLOW FAIL: SRAM clock lead outside 3.0 to 3.2 ns: u_history.hist_e0.u_macro 1.688 ns, u_history.hist_e1.u_macro 1.805 ns, ...
    make: *** [Makefile:83: build/flow/9_clock_tree.odb] Error 1

It also stopped the designed tree before the guard was added, on a real miss:

.. code-block:: text

    FLOW FAIL: SRAM clock: u_history.hist_e0.u_macro lead 0.296 ns outside 0.3 to 0.5 ns

What failed or was not checked
------------------------------

The designed layout fails sign-off's slew check on a data net, which the stock layout passes:

.. code-block:: text

    fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer4403/A 2.571 ns (at most 2.507), _19933_/A 2.566 ns (at most 2.507)

The net ``_00630_`` is an SRAM address term, driven by a ``sg13g2_a22oi_1`` in the channel at y = 537 um to an inverter at ``hist_e1`` and another 340 um north at ``hist_e0`` (0.174 pF in the flow's extraction). It is the same kind of net as in the run record of the first route. The repair after detailed routing reported no pin at or over a limit, and it still did so with its slew margin raised from 15% to 25% in a scratch run, because sign-off's slow corner scales the extracted capacitance by 1.12. That net needs a fix in placement or in the routed repair, which this stage does not own.

Only the clocks, slack and electrical checks of sign-off were run. Power with the testbench's activity (sign-off's power check) and the typical corner in the flow were not run, so the clock power above rests on default activities. The own trunk was judged at the clock tree only, without the stage's repairs or routing. Copying clock gates, or placing each gate's registers together, which would shorten the gated branches that now set the depth, was not tried. Both change the netlist or the placement.
