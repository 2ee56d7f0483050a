Clock tree, routing and the first whole sign-off
================================================

These runs took the placed design through the clock tree, global and detailed routing, fill and the GDS with ``make gds``, and then through the whole sign-off. Every stage times both corners, slow_1p08V_125C and fast_1p32V_m40C with the SRAMs' slow and fast views, at the specification's uncertainties and 5% derates. Rows of ``runs.csv`` name the run that gave each figure. Area there is the layout tool's design area, cells and macros together.

Clock tree
----------

``clk`` is built for the 3,344 flip-flops and clock gates first, with the six SRAM clock pins taken off the net, leaves of eight loads at most and a skew limit of 0.15 ns. The tree has 887 buffers on 14 to 17 levels, a latency of 2.05 to 2.15 ns and 0.10 ns of skew at the slow corner. Each SRAM is then hung, through a ``sg13g2_buf_4`` beside the chosen driver, on the earlier tree net that clocks it closest to 0.4 ns before the mean clock of its capture registers. ``cfg_clk`` gets its own tree of 13 buffers from the south edge. The SRAM leads after repair and legalization were:

.. code-block:: text

    u_history.hist_e0.u_macro: clocked 0.394 ns before its capture registers at the slow corner
    u_history.hist_e1.u_macro: clocked 0.358 ns before its capture registers at the slow corner
    u_history.hist_o0.u_macro: clocked 0.369 ns before its capture registers at the slow corner
    u_history.hist_o1.u_macro: clocked 0.350 ns before its capture registers at the slow corner
    u_profile.prof_0.u_macro: clocked 0.407 ns before its capture registers at the slow corner
    u_profile.prof_1.u_macro: clocked 0.324 ns before its capture registers at the slow corner

After the tree the constraints are read again, so that the port delays count from the mean clock arrival. Hold is repaired with 0.05 ns of margin, 0.15 ns at the SRAM inputs, and with ``scan_en`` and ``scan_mode`` left free, so that the shift paths are repaired too.

Read path at global route
-------------------------

The first global route missed setup by 0.32 ns on the read path of ``hist_e1``:

.. code-block:: text

    5.48    7.22 ^ u_history.hist_e1.u_macro/A_DOUT[14] (RM_IHPSG13_1P_256x64_c2_bm_bist)
    1.21    8.42 ^ max_cap6970/X (sg13g2_buf_1)          0.29 pF, slew 1.80 ns
    0.80    9.22 ^ rebuffer2512/X (sg13g2_buf_1)
            9.22 ^ u_history.g_bank[0].square_y_q[23]$_DFF_P_/D
           -0.32   slack (VIOLATED)

The capture register stood at y = 359 um, south of ``hist_o1``, while the pins of ``hist_e1`` face south at y = 563 um, so the wire crossed the other macro on Metal5 and TopMetal1. The timing-driven placement had pulled most capture registers towards their loads: 53 of the 59 read data pins of ``hist_e1`` had their register more than 60 um away, and one register of ``hist_e0`` stood 567 um from its pin. The placement stage now packs each capture register under its pin, in the first three rows outside the halo, and holds them while the rest is placed. Every capture register then lies within 34 um of its pin, and the same global route met setup with 0.83 ns to spare.

Routing
-------

Global routing uses Metal2 to TopMetal1, with capacity reductions of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. It ends with some gcell edges over the reduced capacity but none over the real track count:

.. code-block:: text

    [INFO GRT-9010] 449 gcell edges exceed the adjusted capacity by 574 tracks; all have free tracks.

Most of these edges lie where nets cross the history column upwards, on TopMetal1 between the supply straps, since the macros block Metal1 to Metal4. Detailed routing on 8 threads took 8.5 s and ended with no violation, and the repair after routing added another 2 s of routing, again with no violation. The router's own check and ``check_antennas`` found nothing after the antenna diodes of the global route stage.

Slew after detailed routing
---------------------------

The first routed layout passed sign-off's timing and layout groups except for slew:

.. code-block:: text

    fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer3571/A 2.999 ns (at most 2.507), _19847_/A 2.993 ns (at most 2.507)

The net is an SRAM address term driven by an ``sg13g2_a22oi_1`` to two loads 350 um apart, and the estimate at global route had met the limit. A second try with 25% slew and 20% load margin in the repairs before routing left the data input ``A_DIN[41]`` of ``hist_e1`` and ``hist_o1`` at 0.64 ns against the SRAM's 0.60 ns limit. The detailed route stage therefore repairs slew, load, setup and hold again on the extracted wires and routes each round's changes. It added 239 hold buffers and two slew buffers, and the flow's own check then found no pin over a limit.

The final stage first reported hold misses of up to 0.63 ns at the SRAM inputs. These were not real: ``extract_parasitics`` alone gives the timer no wires, so clock and data paths were timed without them. The stage now writes the extraction as SPEF and reads it back before it reports.

.. list-table::
   :header-rows: 1

   * - Layout
     - Stage
     - Slow setup WNS
     - Slow hold WNS
     - Fast setup WNS
     - Fast hold WNS
   * - Capture registers free
     - global route
     - -0.320 ns
     - 0.239 ns
     - 2.569 ns
     - 0.065 ns
   * - Capture registers held
     - global route
     - 0.831 ns
     - 0.244 ns
     - 2.446 ns
     - 0.068 ns
   * - Repair before routing only
     - final, extracted
     - 0.459 ns
     - 0.240 ns
     - 2.483 ns
     - 0.061 ns
   * - Repair after routing too
     - final, extracted
     - 0.326 ns
     - 0.325 ns
     - 2.444 ns
     - 0.101 ns

TNS was zero at every corner in the last three rows. The final layout has 27,884 placed cells (22,808 in the synthesized netlist), a cell area of 449,708 um\ :sup:`2`, 59.2% utilization of the 1,525.92 x 1,020.6 um core and 1.76 m of signal wire, none of it on TopMetal2.

GDS
---

``flow/stream_gds.py`` streams the final DEF in KLayout with the kit's ``sg13g2.lyt`` and layer map, reads the technology, cell and SRAM LEF, empties the library cells and merges the cell and SRAM GDS of the kit. It fails on any placed cell that stays empty. Pins land on datatype 2 and their labels on datatype 25, which the decks read, so no copy between datatypes was needed.

Sign-off
--------

The first whole run (``signoff run signoff/sea.toml --out build/signoff-full``, 37 minutes on 6 cores, the IHP extra rules included) judged the layout of the row "repair after routing". It gave SIGNOFF FAIL. Every check of the layout, timing and decks groups passed, DRC and LVS included:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 147 s
    PASS  slack        39 of 39 items passed, 150 s
    PASS  drc          3 of 3 items passed, 2187 s
    PASS  lvs          11 of 11 items passed, 851 s
    figures: ... power_mw=55.145 period_ns=7.52 setup_slack_ns=0.29961 hold_slack_ns=0.10613 ...

Sign-off read a setup slack of 0.300 ns (func, slow) and a hold slack of 0.106 ns (fast, both modes), a clock skew of 0.177 ns, a port skew of 0.058 ns, a clock slew of 57 ps, 55.1 mW and an IR drop of 0.08% with the feed points of ``signoff/sea.toml``. These assume the chip's TopMetal2 straps run west to east with VSS and VDD in turn every 75.6 um, so that each net is fed every 151.2 um on each of its TopMetal1 straps.

The checks that failed lie outside the layout:

.. code-block:: text

    ERROR mutants      with no mutant on, run test=resets,seed=6,... of sea_tb does not pass on the RTL as Yosys reads it
    FAIL  gatesim      final/test=boundary,seed=5: fails from seed1, seed2, seed3, ones ... ERROR unknown command 14 at 143
    FAIL  structure    unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[26] ...
    FAIL  crossings    unlisted/func: 77 crossings with no [[crossing]] entry
    ERROR record       runs/signoff.csv has no row for sea: run once with --record, and commit it

The boundary run passed on the synthesized netlist and failed on the final one, which ``equiv`` proved equal to it. The bench and its case files were being changed while the run went on, so that failure is not taken as a fault of the layout until a run on settled files repeats it. Every miss stands in ``signoff/pending``.

What is open
------------

The views of ``make views`` (abstract, netlist, SPEF, constraints and a Liberty view for each corner) are written from the nominal extraction. Sign-off's corners scale capacitance by 1.12 and 0.88, so the views are slightly optimistic at the slow corner and pessimistic at the fast one. The global route still ends over its reduced capacity where nets cross the history column. The feed pitch of the supplies is an assumption of this block, and the integration notes must state it for the chip grid.
