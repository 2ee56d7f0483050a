Global route over the history column
====================================

The whole sign-off run at b640c77 passed, but its global route ended with 449 gcell edges over their adjusted capacity, by 574 tracks. Detailed routing then closed with no violation, which left no margin for a later change. These runs found the cause, changed the floorplan and the flow until the global route ended with no edge over its adjusted capacity, and made the stage stop on any such edge.

Every figure below is the router's own count after the repair at global route (``make build/flow/10_global_route.odb THREADS=8``) with the flow's default placement seed. The trial runs were made in a scratch copy of the flow, which is not committed, from the same synthesized netlist. Runs up to the history channels of 79.38 um used the stock clock tree, and later runs the designed one of Clock tree depth and the SRAM clock check.

Cause
-----

The history SRAMs stand in a column at the west end, which blocks Metal1 to Metal4 over 750 x 700 um. Below it is a band of rows, where the west pins bring the error stream in. The input stage sits there, and the placer also spread part of the MAC array into it. Nets between that band and the two history channels must cross the lowest macro. At b640c77, 145 nets crossed a line through the middle of ``hist_o1``: 94 on TopMetal1 over the macro, and 51 on Metal2 and Metal4 in the 12 um die margin beside it. Both were over capacity:

- TopMetal1 over a macro has two tracks in a 7.2 um gcell at the router's line-to-via pitch of 3.21 um. The adjustment of 0.15 rounded that down to one, so the layer that crosses the column lost 40% of its capacity (44,473 tracks before the adjustment, 26,598 after), not 15%.
- The die margin beside the column holds about 20 tracks of Metal2 and Metal4 in a gcell, and nets of the input stage and of the history capture registers crowded into it.
- Every supply strap of TopMetal1 was joined to the Metal1 rails by via stacks as wide as the strap (ten cuts in a row), one every row. They walled off Metal2 to Metal5 for 4 um under each strap, 12% of the vertical capacity of the core.

Once those were fixed, the remaining overflow lay in the lower history channel near its east end. The profile pair's channel was level with that history channel, so the MAC, which takes operands from both history channels and weights from the profile pair, gathered at that channel's mouth.

Fix
---

- TopMetal1 is counted at its full capacity (adjustment 0), since it carries no pin access. Metal2 to Metal5 keep their adjustments of 0.65, 0.5, 0.15 and 0.15, the margin for pin access and later changes.
- Metal2 and Metal4 are obstructed in the die margin beside the column, so that the crossing nets take TopMetal1 over the macros.
- The rail via stacks are two cuts wide (``rail_via_columns``).
- The history channels are 90.72 um, with halos of four rows (15.12 um) round every macro, so that the channel's rows for cells stay about as many as before while its wires get more room.
- The profile pair is placed with its channel level midway between the two history channels.
- Where the route still has an edge over its adjusted capacity, the stage keeps cells out of the marked gcell and its neighbours, legalizes and routes the moved cells' nets again, for up to three rounds.
- The stage then stops with an error on any edge still over its adjusted capacity. It judges the router's marks, which it clears before each route, and not the congestion report file, which can hold an earlier route's marks.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Edges over adjusted capacity, after repair
     - Setup WNS at global route, slow
   * - b640c77, rebuilt in a scratch checkout
     - 449 (574 tracks)
     - 0.357 ns
   * - Die frozen at 1,562.40 x 1,041.60 um
     - 128 (248 tracks)
     - 0.504 ns
   * - TopMetal1 at its full capacity
     - 91 (150 tracks)
     - 0.516 ns
   * - Die margin beside the column obstructed on Metal2 and Metal4
     - 9 (9 tracks)
     - 0.812 ns
   * - Rail via stacks two cuts wide
     - 14 (14 tracks)
     - 0.629 ns
   * - History channels of 79.38 um
     - 2 (2 tracks)
     - 0.261 ns
   * - Channels of 90.72 um with halos of four rows, designed clock tree, ``scan_en`` port buffer
     - 79 (87 tracks), in the lower history channel
     - not saved
   * - Profile channel level between the history channels
     - none
     - 0.776 ns
   * - ``scan_en`` fan-out tree, with the rounds that spread cells (released layout)
     - 1 after repair, none after the second round
     - 0.437 ns

Changes that were tried and not kept, each judged at global route:

- 100 rounds of the router in place of 50: 17 edges, where 50 gave 9.
- A density limit of 25% in the band under the column: the MAC moved into the channels, global routing stopped with edges short of tracks, and setup at placement fell to -1.87 ns.
- Soft blockages 30 um wide at the channel mouths: 25 edges.
- A hard blockage over the rows in the middle of the history channels: 827 edges, because the MAC then gathered at the channel mouths.
- A placement density of 0.65 or 0.70 in place of 0.60: 1 to 7 edges over four placement seeds, where 0.60 gave 0 to 7.
- Routing without timing weights, routability-driven placement, a 15 um corridor of no cells east of the column, and channels of 98.28 um with five-row halos: none improved on the kept floorplan, and the last stopped the clock tree stage on an SRAM clock edge for two of six seeds.

Congestion maps
---------------

The pictures show, for each gcell, the share of the tracks of its fuller direction that wires or blockages take, from dark blue (empty) through yellow (70%) and red (90%) to white (full). Macros are grey. They are drawn by ``flow/congestion_map.tcl`` and ``flow/congestion_image.py`` from the global route's database. ``make congestion-picture`` draws ``runs/congestion.png`` from the released layout. ``runs/congestion_b640c77.png`` was drawn with the same two scripts from the global route of b640c77, rebuilt in a scratch checkout.

.. image:: congestion_b640c77.png
   :width: 430
   :alt: Global-route usage at b640c77

.. image:: congestion.png
   :width: 430
   :alt: Global-route usage of the released layout

The channels and the band under the column stay the fullest places, but every edge is within its adjusted capacity.

What was not checked
--------------------

The route is sensitive to the placement. Before the ``scan_en`` tree was added, six placement seeds left 0, 2, 7, 0, 0 and 1 edges over the adjusted capacity. The spreading rounds cleared the default seed's last edge, but no seed other than the default was taken through them. The picture counts blockages and pin access as taken tracks, so its shares are not the router's adjusted capacities, which the router does not store.
