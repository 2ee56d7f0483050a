Gladewater-SEA release notes
============================

Release 1.0
-----------

Release 1.0 is the hard macro built from commit a1cee28 by ``make release RELEASE_FLAGS=--record``, run from a clean checkout and an empty build folder. That one command synthesized the block, took it to GDS, ran the whole sign-off, wrote every view and ran the project's own checks on them. The sign-off verdict was SIGNOFF PASS, with 30 checks passed and both goals met, and every own check passed on the views. ``views/manifest.txt`` names the commit, the verdict, and the size and SHA-256 of every view of that build.

After the release run, ``signoff run signoff/sea.toml --release`` judged the same build against the release bars, with the figures that the run had recorded, and gave SIGNOFF PASS with 31 checks passed and nothing open.

The RTL has been frozen since commit 7c54908, and this release changed no RTL. The outline is 1,562.40 x 1,041.60 um, frozen at the RTL freeze, as Gladewater-SEA integration notes, Outline and pins, gives it.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Check
   * - GDS with the kit's cells and SRAM layouts merged
     - ``sea.gds``
     - The sign-off's ``drc`` and ``lvs`` on the same GDS, and ``check-top-metal``
   * - LEF abstract
     - ``sea.lef``
     - ``check-abstract`` against the final DEF, and the sign-off's ``rebuilt``
   * - Liberty, slow and fast corner, functional and shift mode
     - ``sea_slow_func.lib``, ``sea_fast_func.lib``, ``sea_slow_shift.lib``, ``sea_fast_shift.lib``
     - ``check-models`` against flat timing, and ``rebuilt``
   * - Final netlist with the scan chains
     - ``sea.v``
     - The sign-off's ``equiv`` and ``gatesim`` on the same netlist, and ``check-scan``
   * - SPEF, slow and fast corner
     - ``sea_slow.spef``, ``sea_fast.spef``
     - ``check-models``, whose flat timing reads them
   * - SDC, functional and shift mode
     - ``sea_func.sdc``, ``sea_shift.sdc``
     - ``check-models``, and ``rebuilt``
   * - Setpoint pin order
     - ``sea_setpoint_pins.csv``
     - Its generator's own checks, ``check-abstract``, and ``rebuilt``
   * - Scan chain order
     - ``sea_scan_chains.csv``
     - ``check-scan``, and ``rebuilt``

The text views and the manifest stand in ``views/``. The GDS, the netlist and the SPEF are not committed, and ``make release`` builds them again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - Setup slack, functional mode, slow corner
     - +0.466 ns at 7.52 ns
   * - Hold slack, fast corner
     - +0.049 ns
   * - Cycles per point at N = 496
     - 249, at most 256
   * - Die
     - 1,562.40 x 1,041.60 um (1,627,396 um\ :sup:`2`, at most 1,640,000)
   * - Cells
     - 22,808 synthesized, 27,535 placed besides fill
   * - Power, typical corner, workload
     - 54.09 mW
   * - IR drop
     - 0.192% on VDD, 0.163% on VSS
   * - Global route
     - no gcell edge over its adjusted capacity
   * - Routing, DRC and LVS
     - no violation, no marker, clean
   * - Timing views against flat timing
     - 92 group checks within 20 ps, the largest difference 16.1 ps

Gladewater-SEA sign-off record gives the run's verdict lines and items, and the README the full table.

What is open
------------

Nothing that the sign-off judges is open. The weaknesses below stand, each written down where it was found:

- The ``rtl`` check rests 392 of 11,967 compare points (squarer and product registers) on 20,000 random cycles. The flow's equivalence step proves the stitched netlist equal to the RTL with ``scan_en`` at 0, and the sign-off's ``equiv`` proves the final netlist equal to the synthesized one. Neither compares the scan path.
- The scan check simulates the kit's cell models without delays. It shows that every chain shifts and captures, not that it does so at speed with the routed skew. Its capture patterns are random and their fault coverage is not measured, and a wrong functional connection that the reference copy shares passes it.
- The Liberty views hold neither the resets' bound nor the bound of ``scan_en`` into the other clock's flip-flops, and their clock-to-output arcs carry no derate. Gladewater-SEA integration notes, Views, says what the top level must keep.
- The global route is sensitive to the placement: other placement seeds left up to seven gcell edges over the adjusted capacity before the rounds that spread cells, as the run record Global route over the history column gives.
- The IR figure assumes the chip's TopMetal2 straps of Gladewater-SEA integration notes, Supply. Power leaves out glitch power. DRC and LVS treat the SRAM macros as black boxes.
- A ``PROFILE`` access right after a swap waits while backpressure holds a read issued in the macro's former role, as Gladewater-SEA interface, Profiles and swaps, states.
