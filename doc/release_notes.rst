Gladewater-SEA release notes
============================

Release 3.2
-----------

Release 3.2 is the requirements' block for chip integration. It mends the register bridge, which releases 1.0 to 3.1 carry before the mend, and keeps release 3.1's recovered outline of 1,391.04 x 927.36 um, its edges, pins and supply. It is laid out whole, on every layer, from this checkout's RTL with ``REVISION`` 0x0300. It was built by ``make release-3.2 RELEASE_FLAGS=--record`` at commit 841c53e from a clean checkout and an empty build folder (Gladewater-SEA sign-off record, Release 3.2): ``signoff/sea_area_150.toml`` at 6.667 ns and ``signoff/sea_area.toml`` at 7.52 ns, on the locked limits of the recovered block, gave SIGNOFF PASS on one layout, 30 passed each, and again with ``--release``, 31 passed each; every own check passed, all 24 change test expectations on its routed database ended as Gladewater-SEA specification, Metal-only changes, states for the recovered outline, those that rest on timing with 50 ps or more to spare, and the run ended with ``RELEASE PASS`` and its manifest (``views/manifest_3.2.txt``). The run before it, at 1fb1739, wrote the same layout and views and passed every sign-off run and own check, and ended with ``RELEASE FAIL`` on five change test expectations, whose lists of spare flip-flops named gates of the synthesis before the mend (Gladewater-SEA sign-off record, Release 3.2).

What changed
~~~~~~~~~~~~

- After a configuration reset, a master that had already seen ``reg_ack`` and still held ``reg_req`` could see the repeat of its access acknowledged to its next access, so that a read returned 0 and a write was lost, or see the repeat performed with the fields that it had put on the port after dropping ``reg_req``, a write that no master requested. The bridge now starts an access only while ``reg_req`` is high at the start edge, and acknowledges it only if ``reg_req`` has stayed high, so every acknowledge answers the request that it follows and a repeat is the held access or nothing (Gladewater-SEA interface, Resets). An access that is held as the interface asks takes the same cycles as before.
- ``REVISION`` still reads 0x0300, so software cannot tell release 3.2 from release 3.1 or release 3.0 by the register.
- The layout is new, from the same floorplan. The flow splits a clock net that the largest buffer cannot drive, holds the passages beside the profile pair to the channels' density and may take six rounds of spreading at global route (Gladewater-SEA specification, Release 3.2: the mended register bridge).
- Ports, pins and pin order, supply pins, registers, record formats, latency in cycles, 249 cycles per point and the stall rule are release 3.1's.

What the chip team takes
~~~~~~~~~~~~~~~~~~~~~~~~

Every view is new: the GDS, the LEF abstract, the netlist, both SPEF files, the four Liberty views, the four hand-off constraints, the setpoint pin order and the scan chain order, in ``build/release-3.2/views`` of the release run, with the text views committed in ``views/release_3.2`` and the manifest in ``views/manifest_3.2.txt``. The pins and the setpoint pin order equal release 3.1's, and the LEF differs from it in the pins' antenna figures. The test patterns must be generated again for its chains. Gladewater-SEA integration notes, Release 3.2, gives the outline, the pins, the supply, the clock arrivals and the hold at the input ports.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2 at 6.667 ns
     - Release 3.2 at 7.52 ns
   * - Setup slack, functional mode, slow corner
     - +0.397 ns (``u_input.error_x_q[1]`` to ``square_focus_q[25]``)
     - +1.250 ns
   * - Setup slack, shift mode, slow corner
     - +5.375 ns
     - +6.228 ns
   * - Hold slack, fast corner, both modes
     - +0.081 ns (``sp_in[67]`` to ``u_setpoint.sp_west_q[67]``)
     - +0.081 ns
   * - Energy per point and power, workload, typical corner
     - 91.74 nJ (at most 93.5), 55.26 mW
     - 49.41 mW
   * - IR drop, VDD and VSS
     - 0.213% and 0.184% (at most 3%)
     - 0.189% and 0.164%
   * - Die and starting utilization
     - 1,289,995 um\ :sup:`2` (at most 1,300,000), 65.96%
     - the same
   * - Cells
     - 21,946 synthesized, 27,456 placed besides fill
     - the same
   * - Wire, routing and decks
     - 1.752 m; no violation, no marker, LVS clean
     - the same
   * - Clock tree ``clk``
     - mean arrival 1.454 ns (slow), skew 0.284 ns, port skew 0.120 ns (functional mode) and 0.159 ns (shift mode)
     - the same

Run record Release 3.2: the mended register bridge gives the bench cases of the fault and the runs that set the flow's three changes.

What is open
~~~~~~~~~~~~

Nothing that the sign-off judges is open. The weaknesses of the README stand, with these of release 3.2:

- ``REVISION`` is release 3.1's, so a chip cannot tell by the register whether its block carries the mend.
- The bridge reads ``reg_req`` at the start and acknowledge edges besides its register, so ``reg_req`` meets logic before a register (Gladewater-SEA interface, Ports); its path is timed within the register port's budget.
- The recovered outline routed with no edge over capacity only in the fifth round of spreading, so a later change of the netlist has little room.

Release 3.1
-----------

Release 3.1 is the requirements' block in an outline 20% smaller, for the cost-down revision of the first chip: 1,391.04 x 927.36 um (1,289,995 um\ :sup:`2`, 1.5 to 1, long side west to east), against the 1,562.40 x 1,041.60 um frozen at the RTL freeze. It is laid out whole, on every layer, from release 3.0's RTL with ``REVISION`` 0x0300, with the requirements' edges and pin order. It was built by ``make release-3.1 RELEASE_FLAGS=--record`` at commit 930f9cd from a clean checkout and an empty build folder (Gladewater-SEA sign-off record, Release 3.1): ``signoff/sea_area_150.toml`` at 6.667 ns and ``signoff/sea_area.toml`` at 7.52 ns, on the locked limits of the recovered block, gave SIGNOFF PASS on one layout, 30 passed each, and again with ``--release``, 31 passed each; every own check passed, all 24 change test expectations on its routed database ended as Gladewater-SEA specification, Metal-only changes, states for the recovered outline, those that rest on timing with 50 ps or more to spare (design review F21), and the run ended with ``RELEASE PASS`` and its manifest (``views/manifest_3.1.txt``). The run before it, at a995aba, whose flow is the same, wrote the same layout and views and passed every sign-off run and own check, and ended with ``RELEASE FAIL`` when its manifest found the checkout changed: the committed setpoint pin table named another build folder in its header (Gladewater-SEA sign-off record, Release 3.1).

What changed
~~~~~~~~~~~~

- The outline is 20% smaller, with the core at 66.06% starting utilization, and its edges are the requirements': ``err_*`` and ``sp_in`` on the west edge, ``res_*`` and ``sp_out`` on the east edge, the register port, both clocks, both resets and the scan and test controls on the south edge (Gladewater-SEA integration notes, Release 3.1).
- The side pins stand at 0.84 um, where release 2.2's stand at 1.26 um, below the history column, from y = 12.18 to 202.86 um. Each ``sp_out`` bit stays level with its ``sp_in`` bit, and the pin order is the view ``sea_setpoint_pins.csv``.
- The history column keeps its channels, and the gap between its two pairs closes to their keep-outs; the band below the column and the channels hold more of the logic (Gladewater-SEA specification, Release 3.1: area recovery).
- The supply pins are 19 ``VSS`` and 18 ``VDD`` straps on TopMetal1 at 75.6 um for each net, which the chip's TopMetal2 straps feed at 114 and 108 points.
- ``REVISION`` reads 0x0300, as in release 3.0, since the logic is the same. For software nothing differs from release 3.0 or release 2.2: ports, registers, record formats, latency in cycles, 249 cycles per point and the stall rule are the same.

What the chip team takes
~~~~~~~~~~~~~~~~~~~~~~~~

Every view is new: the GDS, the LEF abstract, the netlist, both SPEF files, the four Liberty views, the four hand-off constraints, the setpoint pin order and the scan chain order, in ``build/release-3.1/views`` of the release run, with the text views committed in ``views/release_3.1`` and the manifest in ``views/manifest_3.1.txt``. The test patterns must be generated for its chains. Gladewater-SEA integration notes, Release 3.1, gives the outline, the pins, the supply, the clock arrivals and the hold at the input ports.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 at 6.667 ns
     - Release 3.1 at 7.52 ns
   * - Setup slack, functional mode, slow corner
     - +0.400 ns
     - +1.253 ns
   * - Setup slack, shift mode, slow corner
     - +5.770 ns
     - +6.623 ns
   * - Hold slack, fast corner, both modes
     - +0.064 ns
     - +0.064 ns
   * - Energy per point and power, workload, typical corner
     - 91.71 nJ (at most 93.5), 55.24 mW
     - 49.39 mW
   * - IR drop, VDD and VSS
     - 0.236% and 0.201% (at most 3%)
     - 0.209% and 0.179%
   * - Die and starting utilization
     - 1,289,995 um\ :sup:`2` (at most 1,300,000), 66.06%
     - the same
   * - Cells
     - 22,066 synthesized, 27,517 placed besides fill, 70.8% of the rows
     - the same
   * - Wire, routing and decks
     - 1.791 m; no violation, no marker, LVS clean
     - the same
   * - Clock tree ``clk``
     - mean arrival 1.467 ns (slow), skew 0.210 ns, port skew 0.110 ns
     - the same

Run record Release 3.1: area recovery gives the trials and compares release 3.1 with release 2.2 and the requirements' build by area, cells, wire, power group, clock tree and path class.

What is open
~~~~~~~~~~~~

Nothing that the sign-off judges is open. The weaknesses of the README stand, with these of release 3.1:

- The change test ``antenna_open_net`` passes on this layout with its net at 96.4% of the antenna limit; the recovered outline's own open net ``antenna_open_net_recovered`` takes the diode.
- The hold margin at the fast corner is +0.064 ns (``sp_in[108]``), 14 ps above the margin that the change tests ask of a changed layout.
- The rows are 70.8% full, and the next smaller die on the grid does not route, so a later change of the netlist that adds area has little room.
- The side pins stand at two Metal3 tracks, and their port buffers are not spread as release 3.0's north band is; the worst drop there is within the block's 0.236%.

Release 3.0
-----------

Release 3.0 is the block for a second chip, which takes the analyzer beside its servo DSP with the metrology stream and the setpoint bus arriving from the north, the actuator drive and the consumer of the results to the south, and the configuration bus, clocks and test controls from the west. It is laid out whole, on every layer, from this checkout's RTL, which holds release 2.2's function bit for bit with ``REVISION`` 0x0300, in an outline of 1,041.60 x 1,562.40 um (1 to 1.5, long side north to south). It was built by ``make release-3.0 RELEASE_FLAGS=--record`` at commit 3cd03b3 from a clean checkout and an empty build folder (Gladewater-SEA sign-off record, Release 3.0): ``signoff/sea_ns_150.toml`` at 6.667 ns and ``signoff/sea_ns.toml`` at 7.52 ns gave SIGNOFF PASS on one layout, 30 passed each, and again with ``--release``, 31 passed each; every own check passed, all 25 change test expectations on its routed database ended as Gladewater-SEA specification, Metal-only changes, states for the derivative, and the run ended with ``RELEASE PASS`` and its manifest (``views/manifest_3.0.txt``). The run before it, at 08349c7, wrote the same views and ended with ``RELEASE FAIL`` on one change test, ``antenna_open_net``, whose driverless net the router cured by bridges on this layout where the test expected a diode (design review F19). Its layout differs from that of the first release run at f99cabb, which ended with ``RELEASE FAIL`` when a full disk stopped its change tests (design review F15): no scan chain ends on a setpoint flip-flop any more (F16), and the port buffers of the north pins stand in 16 rows, which brought the worst supply drop from 1.147% to 0.249% (F18). The views of that run are replaced by this run's.

What changed
~~~~~~~~~~~~

- The outline is the requirements' die turned on end, and every port group has a new edge: ``err_*`` and ``sp_in`` on the north edge, ``res_*`` and ``sp_out`` on the south edge, the register port, both clocks, both resets and the scan and test controls on the west edge, and no signal pin on the east edge (Gladewater-SEA integration notes, Release 3.0).
- The setpoint bus runs from north to south through its two flop stages on ``clk``, each ``sp_out`` bit exactly under its ``sp_in`` bit, so both edges keep one bit order, bit 0 at the west end. The pin order is the view ``sea_setpoint_pins.csv``.
- The history column stands in the north-east corner with its channels open to a corridor of 217 um along the west edge, which carries the setpoint bus, and the profile pair stands in the logic below the column (Gladewater-SEA specification, Release 3.0: the north-south derivative).
- The supply pins are 14 ``VSS`` and 13 ``VDD`` straps on TopMetal1 from north to south at 75.6 um for each net; the chip's TopMetal2 straps cover the whole outline at the first chip's pitch, from west to east, and TopMetal2 stays the chip's.
- ``REVISION`` reads 0x0300, set by the revision tie cells. For software this is the only difference from release 2.2: ports, registers, record formats, latency in cycles, 249 cycles per point and the stall rule are release 2.2's, bits 63:58 of the second summary word included.
- The hand-off constraints name a clock reference that a later metal-only change of this layout keeps (design review F14).
- No scan chain ends on a setpoint flip-flop: each chain ends on a register that is not on the bus, so the scan outputs stay off the bus in functional mode (design review F16). The scan chain order differs from the first release run's.
- The port buffers of the north pins stand in the 16 rows under the pin band, each below its pin, which keeps the static drop under 0.25% (design review F18).

What the chip team takes
~~~~~~~~~~~~~~~~~~~~~~~~

Every view is new: the GDS, the LEF abstract, the netlist, both SPEF files, the four Liberty views, the four hand-off constraints, the setpoint pin order and the scan chain order, in ``build/release-3.0/views`` of the release run, with the text views committed in ``views/release_3.0`` and the manifest in ``views/manifest_3.0.txt``. The test patterns must be generated for its chains. Gladewater-SEA integration notes, Release 3.0, gives the outline, the pins, the supply, the clock arrivals and the hold at the input ports.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 at 6.667 ns
     - Release 3.0 at 7.52 ns
   * - Setup slack, functional mode, slow corner
     - +0.406 ns
     - +1.259 ns
   * - Setup slack, shift mode, slow corner
     - +5.556 ns
     - +6.409 ns
   * - Hold slack, fast corner, both modes
     - +0.063 ns
     - +0.063 ns
   * - Energy per point and power, workload, typical corner
     - 92.74 nJ (at most 93.5), 55.86 mW
     - 49.94 mW
   * - IR drop, VDD and VSS
     - 0.230% and 0.249% (at most 3%; 0.5% asked by design review F18)
     - 0.204% and 0.221%
   * - Die and starting utilization
     - 1,627,396 um\ :sup:`2` (at most 1,640,000), 53.05%
     - the same
   * - Cells
     - 22,066 synthesized, 27,632 placed besides fill
     - the same
   * - Wire, routing and decks
     - 1.898 m; no violation, no marker, LVS clean
     - the same
   * - Clock tree ``clk``
     - mean arrival 1.615 ns (slow), skew 0.202 ns, port skew 0.103 ns
     - the same

Run record Release 3.0: the north-south derivative gives the floorplan trials and compares release 3.0 with release 2.2 by wire, power group, clock tree and path class.

What is open
~~~~~~~~~~~~

Nothing that the sign-off judges is open. The weaknesses of the README stand, with these of release 3.0:

- The change test ``antenna_open_net`` passes on this layout (its net at 69.9% of the antenna limit); the derivative's own open net ``antenna_open_net_north_south`` takes the diode. The release run at 08349c7 still expected the diode there and failed on it.
- The list ``eco_spare_flip_flops``, drawn for the requirements' block, passes on this layout with +0.0006 ns on ``err_valid`` to ``u_input.ready_q``; the derivative's own list ``eco_spare_flip_flops_north_south`` keeps the layout's +0.406 ns.
- The energy per point rose to 92.74 nJ, 0.80 nJ more than the first release run's layout, and 0.76 nJ under the goal.
- The placer keeps both setpoint stages in the corridor's south half, so ``sp_out`` keeps +1.418 ns at 6.667 ns, against +1.800 ns in release 2.2.

Release 2.2
-----------

Release 2.2 adds one record field by metal and vias alone on release 2.1's layout: bits 63:58 of the second word of a field summary count the field's points that raised at least one of the nine limit flags, saturating at 63 (Gladewater-SEA interface, Fields). ``REVISION`` reads 0x0202. Ports, pins and pin order, outline, placement, every layer below Metal1, the clock tree, latency, 249 cycles per point, the stall rule, scan in both modes and every other record bit are release 2.1's. It was built by ``make release-2.2 RELEASE_FLAGS=--record`` at commit dfc931b from a clean checkout and an empty build folder (Gladewater-SEA sign-off record, Release 2.2): the rebuilt release 2.1 base was held to its manifest first, and ``signoff/sea_2_2_150.toml`` at 6.667 ns and ``signoff/sea_2_2.toml`` at 7.52 ns gave SIGNOFF PASS, with ``--release`` too, and every release check passed.

What changed
~~~~~~~~~~~~

- The post-processor counts each field's flagged points (RTL: ``eco/release_2_2.patch``, after ``eco/release_2_1.patch``). A point's nine flag terms go into ``flag_point_q`` at the field update and the count takes them one enabled edge later, which no port sees, because the count is first read two enabled edges after the update. The three new registers (eight flip-flops) hold while ``stall_post`` is high and reset with the core reset.
- The change list ``eco/release_2_2.txt``, written by ``eco/release_2_2.py`` from its mapping, takes 64 spare gates and 8 spare flip-flops of the clusters ``c4r0``, ``c5r0``, ``c5r1``, ``c4r1``, ``c5r2`` and ``c4r2``, and moves the FIFO's data pins of bits 58 to 63 to the new push logic. 456 of the 528 spare gates, ties and flip-flops are left (Gladewater-SEA specification, Release 2.2: flagged points by metal). No cell was added, moved or resized; the router added 16,862 um of wire on the new nets and the 193 nets that it routed again.
- The timing views are written with each gate input timed alone, as the sign-off times them (design review F8), and now agree with flat timing within 20 ps in all 92 group checks, ``res_ready`` hold included.
- ``REVISION`` reads 0x0202, set by the revision tie cells of bits 0 and 1.

What the chip team takes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take again: the GDS, the netlist, both SPEF files, all four Liberty views, and the hand-off constraints of the clock that the chip runs. The constraints differ from release 2.1's only in their clock reference: the rerouted nets move the mean clock arrival by about 6 ps, and another flip-flop is nearest to it (for example ``u_seq.check_address_q[0]`` in place of ``u_reg_file.g_limit[4].limit_value_q[3]`` in ``sea_150_func.sdc``, 1.435 ns against 1.429 ns at the slow corner). The Liberty views change in every table that the change's wires reach and in the ``res_ready`` hold arcs (F8). Keep: the LEF abstract, the setpoint pin order and the scan chain order, each byte for byte release 2.1's, as ``scripts/compare_views.py`` and ``scripts/compare_lef_pins.py`` show in the release run; the spare flip-flops that the change takes stay in their chains at their places, so the test patterns of release 2.1 still shift, but the capture of the changed logic differs and the patterns must be generated again for the new function. Software reads bits 63:58 of the second summary word from release 2.2 on (``REVISION`` 0x0202); those bits read 0 in every earlier release.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 at 6.667 ns
     - Release 2.2 at 7.52 ns
     - Release 2.1 at 6.667 ns
   * - Verdict
     - SIGNOFF PASS, 31 passed; with ``--release`` 32 passed
     - SIGNOFF PASS, 31 passed; with ``--release`` 32 passed
     - SIGNOFF PASS, 30 passed; with ``--release`` 31 passed
   * - Energy per point (power x 6.667 ns x 249 cycles)
     - 91.43 nJ, 55.07 mW (goal at most 93.5 nJ)
     - 49.24 mW
     - 91.40 nJ, 55.06 mW
   * - Setup slack, functional mode, slow corner
     - +0.643 ns
     - +1.496 ns
     - +0.643 ns
   * - Setup slack, shift mode, slow corner
     - +5.635 ns
     - +6.488 ns
     - +5.635 ns
   * - Worst hold slack, fast corner, both modes
     - +0.081 ns, ``scan_in[7]`` to ``u_reg_bridge.reg_rdata_q[30]``
     - the same
     - the same
   * - Worst setup slack through a taken spare, slow corner
     - +0.687 ns (count bit 2)
     - not timed at 7.52 ns
     - no change
   * - Cells
     - 27,590 placed, none added, moved or resized (2 revision tie cells left with no net, counted as removed)
     - the same
     - 27,590 placed
   * - Spare cells
     - 72 taken, 456 left
     - the same
     - 528
   * - Wire
     - 1.917 m, 16,862 um more than release 2.1
     - the same
     - 1.900 m
   * - IR drop, VDD and VSS
     - 0.184% and 0.180%
     - 0.164% and 0.161%
     - 0.184% and 0.180%
   * - Timing views against flat timing
     - 92 group checks within 20 ps
     - not run at 7.52 ns
     - 4 group checks over 20 ps (F8)
   * - Mutants (all, control)
     - 30 of 30, 19 of 20 caught (106 survives; 90 and 100 set aside by the check's rule, one more proved equivalent in each draw)
     - the same
     - 30 of 30, 18 of 20

What is open
~~~~~~~~~~~~

Nothing that the sign-off judges is open, and every release check passed. Control mutant 106 survives the bench in the sign-off's draw; it and mutant 100 are proved equivalent by formal runs that ``make ci`` repeats (Gladewater-SEA sign-off record, Control survivors of release 2.1). The count's reset cannot be seen at the ports, since every field loads the count at its first point. No spare diode was connected: eight new nets are longer than the 300 um reach (up to 549 um), but no antenna check found a violation, so the specification's rule of a diode on each long new net was not followed. The change's netlist that ``equiv`` reads is release 2.1's synthesis with the change's cones copied in, proved equal to the change's RTL by the equivalence checker, not a synthesis of the whole RTL (Gladewater-SEA specification, Building release 2.2). The weaknesses of release 2.1 stand.

Release 2.1
-----------

Release 2.1 is the 150 MHz grade with its power recovered: the same function, throughput, outline, pins and pin order as release 2.0, in a new layout that takes 55.06 mW on the workload at 150 MHz, 91.40 nJ per image point against release 2.0's 101.27 nJ, under the grade's goal of 93.5 nJ. It was built from commit 409ecdb by ``make release-2.1 RELEASE_FLAGS=--record`` (also ``make release``), run from a clean checkout and an empty build folder, in 70 minutes. The run copied ``rtl/`` and ``tb/`` with ``eco/release_2_1.patch`` applied, synthesized the copy, took it to GDS with the flow at 6.667 ns, wrote the views and ran ``signoff run signoff/sea_150.toml`` and ``signoff run signoff/sea.toml`` whole on the same build. Both gave SIGNOFF PASS with 30 checks passed and every goal met, the energy per point at 91.40 nJ, and both again with ``--release``, with 31 checks passed and nothing open. Every release check passed but the timing view check, which found the Liberty views 0.057 ns pessimistic in hold at ``res_ready``, over its 20 ps tolerance, so the command ended with ``RELEASE FAIL`` after writing the manifest (What is open, below). ``views/manifest.txt`` names the commit, the verdict, and the size and SHA-256 of every view and kit file.

What changed
~~~~~~~~~~~~

- 27 new clock gates put 655 flip-flops that load rarely, in the input stage, the sequencer, the register file and the register bridge, on branches of the clock that run only when they load. Each gate opens on its registers' old load condition, so every register loads in the same cycles as before, and no port or register sees a change (Gladewater-SEA specification, Gates of the control registers). 101 gates in all.
- The clock tree's inner buffers are sized by their load, with a ``sg13g2_buf_8`` root, each clock gate that drives more than one load has a buffer beside it, and the drivers of slow edges are made larger. The tree and its gates take 6.90 mW at 150 MHz, against 8.98 mW.
- The placement stage holds the band of rows below the history column to 30% and the history channels to 40% during global placement, and the SRAM straps on Metal5 stand 40 um apart, in place of the corner setting of release 2.0. One set of settings now routes release 2.1's, this checkout's and release 2.0's RTL (``make netlists``).
- ``REVISION`` reads 0x0201, set in the RTL copy of the release and laid out whole, not by metal.
- In the shift mode the crossings' bound starts at the registers, so ``scan_en`` is timed at the shift clock at both clocks' registers. The shift mode's worst setup slack at 6.667 ns is +5.635 ns, against +0.466 ns.
- The metal-only change tests run on the release's own routed database, with change lists for ``REVISION`` 0x0201.

What the chip team takes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything but the outline, the pins and their order: the GDS, the netlist, both SPEF files, all four Liberty views, the LEF abstract (its outline and every pin's shape are release 2.0's, as ``scripts/compare_lef_pins.py`` shows in the release run, but its obstructions and antenna figures are the new layout's), the hand-off constraints of both modes at the clock that the chip runs (their reference pins are new, and the shift constraints time ``scan_en`` as above), the scan chain order (the chains were stitched again, so the test patterns must be generated again) and the input hold table of Gladewater-SEA integration notes. The setpoint pin order is byte for byte release 2.0's. The chip's floorplan, TopMetal2 grid and pin routing stand, and its timing, IR drop, DRC and LVS must be run again with the new views. Software reads ``REVISION`` 0x0201.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 at 6.667 ns
     - Release 2.1 at 7.52 ns
     - Release 2.0 at 6.667 ns
   * - Power, typical corner, workload
     - 55.06 mW
     - 49.22 mW
     - 61.00 mW
   * - Energy per point (power x 6.667 ns x 249 cycles)
     - 91.40 nJ (goal at most 93.5 nJ)
     - 92.16 nJ
     - 101.27 nJ
   * - Setup slack, functional mode, slow corner
     - +0.643 ns
     - +1.496 ns
     - +0.500 ns
   * - Setup slack, shift mode, slow corner
     - +5.635 ns (a held word of the register crossing)
     - +6.488 ns
     - +0.466 ns
   * - Worst hold slack, fast corner, both modes
     - +0.081 ns, ``scan_in[7]`` to ``u_reg_bridge.reg_rdata_q[30]``
     - the same
     - +0.080 ns
   * - IR drop, VDD and VSS
     - 0.184% and 0.180%
     - 0.164% and 0.161%
     - 0.245% and 0.225%
   * - Clock tree, ``clk``
     - 698 buffers (29 ``sg13g2_buf_16``) and 99 gates on 7 to 9 levels, mean arrival 1.506 ns (slow), skew 0.250 ns, port skew 0.152 ns, clock slew 71 ps, SRAM leads 0.330 to 0.396 ns
     - the same
     - 651 buffers (169 ``sg13g2_buf_16``) and 74 gates, 6 to 9 levels, mean arrival 1.341 ns, port skew 0.084 ns, clock slew 57 ps
   * - Cells
     - 27,590 placed besides fill; 21,986 synthesized, 21,666 counted by ``size``
     - the same
     - 28,350 placed, 23,076 synthesized
   * - Utilization
     - 53.08% starting, 59.66% placed
     - the same
     - 53.66% and 60.13%
   * - Cycles per point at N = 496
     - 249
     - 249
     - 249

What is open
~~~~~~~~~~~~

Nothing that the sign-off judges is open. The timing view check (``make check-models``) misses on one group and stands in ``signoff/pending``: the Liberty views ask for 0.057 ns more hold at ``res_ready`` than flat timing of the layout at the slow corner and 0.0215 ns more at the fast corner, over its 20 ps tolerance, while the other 176 of its 180 group checks agree within 12.2 ps. The views are pessimistic there, so a chip that meets them meets the block. The energy goal is met on the power check's counted figure, which puts the SRAMs 1.76 mW under their Liberty energy for the workload's accesses, and the workload runs its samples back to back. Two control mutants survive the locked bench, each a change of when a clock gate opens or of idle profile reads. The README gives these and the weaknesses of earlier releases that still stand.

How to build each release
~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 3.2: ``make release-3.2`` from a clean checkout of commit 841c53e or later, with 8 GiB free in the build folder. ``make release-3.2-build`` builds it in the current checkout without the manifest. Its run at 841c53e took 159 minutes beside ``make signoff``: SIGNOFF PASS at both clocks, 30 passed each and 31 with ``--release``, every release check, and ``RELEASE PASS`` with its manifest. The run at 1fb1739 ended with ``RELEASE FAIL`` on five change test expectations.
- Release 3.1: ``make release-3.1`` clones the repository at 930f9cd into ``build/release-3.1-commit/commit``, runs that commit's ``make release-3.1 RELEASE_FLAGS=--record`` there and holds the views to ``views/manifest_3.1.txt``, with 12 GiB free in the build folder. Its run at 1fb1739 took 149 minutes beside the release 3.2 runs: SIGNOFF PASS at both clocks in the clone (29 passed each, 30 with ``--release``; ``lock`` is not applicable there), all 24 change test expectations, ``RELEASE PASS`` and all 31 rows of its manifest equal. Its release run at 930f9cd took 92 minutes; the one before it, at a995aba, ended with ``RELEASE FAIL`` on its manifest alone.
- Release 3.0: ``make release-3.0`` clones the repository at 3cd03b3 into ``build/release-3.0-commit/commit``, runs that commit's ``make release-3.0 RELEASE_FLAGS=--record`` there and holds the views to ``views/manifest_3.0.txt`` (design review F20). Its run at 930f9cd took 101 minutes: SIGNOFF PASS at both clocks in the clone (29 passed each, 30 with ``--release``; ``lock`` is not applicable there), every release check, ``RELEASE PASS`` and all 31 rows of its manifest equal. Its release run at 3cd03b3 took 98 minutes; the one before it, at 08349c7, ended with ``RELEASE FAIL`` on one change test (design review F19), and the first, at f99cabb, when a full disk stopped 7 change tests (design review F15).
- Release 2.2: ``make release-2.2`` (or ``make release``) clones the repository at dfc931b into ``build/release-2.2-commit/commit``, runs that commit's ``make release-2.2 RELEASE_FLAGS=--record`` there, which rebuilds release 2.1 from its commit and holds it to its manifest before the change, and holds the views to ``views/manifest_2.2.txt``. Its latest run, at commit a995aba, the final flow commit of release 3.1, took 53 minutes beside other runs: the release 2.1 base equal to its manifest (31 rows), SIGNOFF PASS at both clocks in the clone (30 passed each, 31 with ``--release``; ``lock`` is not applicable there), ``RELEASE 2.2 CHECKS PASS``, ``RELEASE PASS``, and all 31 rows of its views and kit files equal to ``views/manifest_2.2.txt``. Its build folder peaked at 3,710 MiB. The run before it, at 720d76c, gave the same verdicts in 71 minutes.
- Release 2.1: ``make release-2.1`` clones the repository at 409ecdb into ``build/release-2.1-commit/commit``, runs that commit's ``make release RELEASE_FLAGS=--record`` there and holds the views to ``views/manifest_2.1.txt``; that run ends with ``RELEASE 2.1 CHECKS FAIL: own-checks`` (F8), which belongs to release 2.1. Its latest run, at commit b6b8666, took 150 minutes on a shared machine: SIGNOFF PASS at both clocks in the clone (29 passed each, 30 with ``--release``; ``lock`` is not applicable there), ``ECO TESTS PASS``, ``RELEASE 2.1 CHECKS FAIL: own-checks`` on ``check-models`` alone, and ``MANIFEST PASS: 31 views equal to the release's``. Every release 2.2 run also rebuilds release 2.1's layout and views from that commit and holds all 31 rows.
- Release 2.0: ``make release-2.0`` clones the repository at 0883a82 into ``build/release-2.0-commit/commit``, runs that commit's ``make release RELEASE_FLAGS=--record`` there and holds the views to ``views/manifest_2.0.txt``. Its latest run, at commit b6b8666 (in ``build/release-2.0/commit``, that commit's folder), took 141 minutes on a machine shared with other runs: SIGNOFF PASS at both clocks, 29 passed each and 30 with ``--release``, ``RELEASE PASS`` in the clone, and ``MANIFEST PASS: 31 views equal to the release's``. At commit 6cfc8a5 it did so in 73 minutes: SIGNOFF PASS with both configurations and with ``--release`` (29 or 30 passed; ``lock`` not applicable in the clone), every release check passed, and all 31 rows of the manifest, views and kit files, were equal. Release 2.0 is judged there by its own limits, which have no energy goal.
- Release 1.2: ``make release-1.2`` builds it from commit 3678132 in ``build/release-1.2-commit/commit`` in the same way and holds its views to ``views/manifest_1.2.txt``. Its latest run, at commit a995aba, took 32 minutes beside other runs: the release 1.1 base equal to its manifest (13 views), SIGNOFF PASS in the clone (30 passed; ``lock`` is not applicable there), ``RELEASE 1.2 CHECKS PASS``, ``RELEASE PASS``, and all 29 rows of its views and kit files equal to ``views/manifest_1.2.txt``. Its build folder peaked at 1,634 MiB. The run before it, at 720d76c, gave the same verdicts in 52 minutes.
- Release 1.1: check out 84ef065 and run ``make release``. Release 1.2's build also rebuilds it there and holds it to ``views/manifest_1.1.txt``.
- Release 1.0: check out a1cee28 and run ``make release``.

Release 2.0
-----------

Release 2.0 is the 150 MHz grade of the block: the same function, outline, pins and pin order as release 1.2, laid out anew and closed with the core clock at 6.667 ns, so that a chip can run one layout at 133 or 150 MHz. It was built from commit 0883a82 by ``make release-2.0 RELEASE_FLAGS=--record`` (also ``make release``), run from a clean checkout and an empty build folder, in 69 minutes. The run synthesized ``rtl/``, took it to GDS with the flow at 6.667 ns, set ``REVISION`` to 0x0200 on the routed database by metal and vias alone (``eco/release_2_0.txt``), synthesized the RTL copy with ``eco/release_2_0.patch`` applied, wrote the views and ran ``signoff run signoff/sea_150.toml`` and ``signoff run signoff/sea.toml`` whole on the same build. Both gave SIGNOFF PASS with 30 checks passed and both goals met, and both again with ``--release``, with 31 checks passed and nothing open. Every own check, the base layer check, the equivalence of the changed netlist with the release's RTL, the four-state check, the scan enable report, the path classes at both clocks and the metal-only change tests passed. ``views/manifest_2.0.txt`` (``views/manifest.txt`` until release 2.1) names the commit, the verdict, and the size and SHA-256 of every view and kit file.

What changed
~~~~~~~~~~~~

- The layout is new. The flow closes it at 6.667 ns, with the same floorplan, macro places, pins, power grid, spare clusters, revision ties and scan chains' structure as before. The cell density at the history column's south-east corner was set to 30% in a corridor of 120 um (40% and 90 um before), which let the layout route at 6.667 ns (run record The 150 MHz grade). The legalizer kept that area empty rather than at 30%, as a reading for release 2.1 found.
- The ``scan_en`` tree is built again by the clock tree stage from the final places of the clock gates, instead of reconnecting the loads that the tree builder had moved. Every scan enable pin lies within 200 um of its leaf driver.
- ``REVISION`` reads 0x0200. The RTL of the release is ``rtl/`` with ``eco/release_2_0.patch`` applied to a copy; ``rtl/`` keeps 0x0101, the value of the all-layer build that the release's change list starts from.
- The RTL and the testbench are those of release 1.2. No path failed at 6.667 ns on the release 1.2 flow's layout, so no pipeline stage was added, and every latency in cycles stands.
- The hand-off constraints come at both clocks: ``sea_func.sdc`` and ``sea_shift.sdc`` at 7.52 ns, ``sea_150_func.sdc`` and ``sea_150_shift.sdc`` at 6.667 ns.

What the chip team takes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything but the outline and the pins: the GDS, the netlist, both SPEF files, all four Liberty views, the LEF abstract (its outline and every pin's shape are release 1.2's, as ``scripts/compare_lef_pins.py`` shows in the release run, but its obstructions and antenna figures are the new layout's), the constraints of the clock that the chip runs, the scan chain order (the chains were stitched again on the new placement, and the test patterns must be generated again), and the input hold table of Gladewater-SEA integration notes. The setpoint pin order is byte for byte release 1.2's. The chip's floorplan, its TopMetal2 grid and its pin routing stand; its timing must be run again with the new views at the clock it chooses.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 at 6.667 ns
     - Release 2.0 at 7.52 ns
     - Release 1.2 (7.52 ns)
   * - Setup slack, functional mode, slow corner
     - +0.500 ns
     - +1.353 ns
     - +0.801 ns
   * - Setup slack, shift mode, slow corner
     - +0.466 ns (``scan_en`` into the ``cfg_clk`` flip-flops, bounded by one core period)
     - +1.319 ns
     - +1.343 ns
   * - Worst hold slack, fast corner, both modes
     - +0.080 ns, ``scan_in[0]`` to ``u_input.slot0_q[0]``
     - the same
     - +0.035 ns
   * - Power, typical corner, workload
     - 61.00 mW
     - 54.53 mW
     - 54.74 mW
   * - IR drop, VDD and VSS
     - 0.245% and 0.225%
     - 0.217% and 0.200%
     - 0.201% and 0.169%
   * - Clock tree, ``clk``
     - 651 buffers and 74 gates, 6 to 9 levels, mean arrival 1.341 ns (slow), port skew 0.084 ns, clock slew 57 ps
     - the same
     - mean arrival 1.369 ns, port skew 0.111 ns, clock slew 58 ps
   * - Scan enable tree, slow corner
     - edges at most 0.365 ns (0.371 ns with the sign-off's capacitance), pins at 1.011 to 1.851 ns (1.069 to 2.059 ns)
     - the same
     - 0.323 ns (0.354 ns), 0.967 to 1.785 ns
   * - Cells
     - 28,350 placed besides fill; 23,076 synthesized from the release's RTL, 22,591 counted by ``size``
     - the same
     - 28,145 placed, 22,829 synthesized
   * - Utilization
     - 53.66% starting, 60.13% placed
     - the same
     - 53.58% and 60.15%
   * - Cycles per point at N = 496
     - 249 (602 k points per second)
     - 249
     - 249

Release 1.2
-----------

Release 1.2 is a change of metal and vias alone on the layout of release 1.1, the first released metal-only change. It was built from commit 3678132 by ``make release RELEASE_FLAGS=--record``, run from a clean checkout and an empty build folder, in 27 minutes. The run rebuilt release 1.1 from its commit 84ef065 and found all 13 views equal to the release 1.1 manifest, applied the change list ``eco/release_1_2.txt`` to the rebuilt routed database, wrote the views and ran ``signoff run signoff/sea_1_2.toml``, the change's own configuration with the same locked limits. The verdict was SIGNOFF PASS with 31 checks passed and both goals met, the change's own targets met, and every own check, the base layer check and the four-state check passed. ``views/manifest.txt`` names the commit, the verdict, and the size and SHA-256 of every view and of every kit file that the build read. A second run, ``signoff run signoff/sea_1_2.toml --release``, judged the same build against the release bars with the figures that the first had recorded, and gave SIGNOFF PASS with 32 checks passed and nothing open.

What changed
~~~~~~~~~~~~

- Three leaf nets of the ``scan_en`` tree had edges over 0.5 ns at the slow corner: ``net7029``, which reached the clock gate ``u_history.g_bank[1].u_gate_square_y`` 933 um away after the clock tree stage had moved it, and with the sign-off's slow-corner capacitance also ``net7028`` and ``scan_enable_0_65_net``. Their eight scan enable pins now hang on leaves of the tree beside them, each of which keeps at most eight loads. ``fanout7036`` and ``fanout7037``, the two ``sg13g2_buf_1`` that drove the first two nets, keep their inputs on their leaves and have their outputs open. Every scan enable pin now has an edge of at most 0.323 ns (0.354 ns with the sign-off's capacitance), against 0.985 ns in release 1.1, and is reached 0.967 to 1.785 ns after the port.
- ``REVISION`` reads 0x0102, set by moving bits 0 and 1 to the other tie cell of their pairs. ``eco/release_1_2.patch`` sets the same value in a copy of the RTL and testbench, which is the RTL of the change. ``rtl/`` keeps 0x0101, the value of the layout that the change starts from.
- The RTL holds two assertions that every bench run checks (Gladewater-SEA sign-off record, Mutants). Synthesis of the RTL gives the release 1.1 netlist byte for byte.
- The integration notes give the hold that the chip must give at every input port, from the block's own views.

No cell was added, moved, removed or resized, and the outline, pins, pin order, supply straps, clock tree and every layer below Metal1 are those of release 1.1, as ``frozen`` and the base layer check show. The flow of this checkout also reconnects scan enable loads that the clock tree stage moves (Gladewater-SEA specification, Test), but that fix changes no released layout. It takes effect in the next all-layer build.

What the chip team takes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take the GDS, the netlist, both SPEF files and all four Liberty views again, and run the chip's timing with them. The shift views' setup check at ``scan_en`` falls from 2.536 ns to 1.310 ns at the slow corner, and the other arcs moved by at most a few picoseconds. The LEF abstract, both SDC files, the setpoint pin order and the scan chain order are byte for byte those of release 1.1, which the release run compares with the rebuilt release 1.1 views, so the chip's floorplan, routing, constraints and test patterns stand.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Setup slack, functional mode, slow corner
     - +0.801 ns at 7.52 ns
     - +0.800 ns
   * - Setup slack, shift mode, slow corner
     - +1.343 ns
     - +0.900 ns
   * - Worst hold slack of each mode, fast corner
     - +0.035 ns in both, ``scan_in[0]`` to ``u_input.slot0_q[15]``
     - +0.035 ns
   * - Worst scan enable edge, slow corner
     - 0.323 ns (0.354 ns with the sign-off's capacitance)
     - 0.985 ns (1.099 ns)
   * - Scan enable insertion delay, slow corner
     - 0.967 to 1.785 ns (1.004 to 1.927 ns)
     - 0.967 to 2.449 ns (1.004 to 2.718 ns)
   * - Cycles per point at N = 496
     - 249, at most 256
     - 249
   * - Die
     - 1,562.40 x 1,041.60 um (1,627,396 um\ :sup:`2`, at most 1,640,000)
     - the same
   * - Cells
     - 28,145 placed besides fill, as in release 1.1; the RTL of the change synthesizes to 22,829 cells
     - 22,782 synthesized, 28,145 placed
   * - Power, typical corner, workload
     - 54.74 mW
     - 54.74 mW
   * - IR drop
     - 0.201% on VDD, 0.169% on VSS
     - 0.201% on VDD, 0.169% on VSS
   * - Routing, DRC and LVS
     - no violation, no marker, clean
     - the same
   * - Mutants
     - 29 of 30 (mutant 18 undecided) and 20 of 20 (mutant 102 set aside)
     - 30 of 30 and 19 of 20

Gladewater-SEA sign-off record, Release 1.2, gives the run's verdict lines and items, and the README the full table.

What is open
~~~~~~~~~~~~

Nothing that the sign-off judges is open. The weaknesses of releases 1.1 and 1.0 below still stand, except the long ``scan_en`` leaf net, with these of release 1.2:

- 30 scan enable pins lie more than 200 um from their leaf drivers, the farthest 627 um. Their edges are within 0.354 ns, and only the flow's fix, in a new all-layer build, brings every pin within 200 um. ``make signoff`` signed such a build off at commit 8c103d3 (Gladewater-SEA sign-off record, All-layer build of this checkout).
- The release 1.2 build stops if a tool or the kit no longer rebuilds release 1.1 with the manifest's digests. The routed database of release 1.1 is not kept anywhere but in a rebuild (Gladewater-SEA specification, Building a metal-only release).
- The ``size`` check counts the resynthesized RTL of the change, which has 47 more cells than the release 1.1 synthesis that the layout holds, because a changed constant moves synthesis throughout. ``equiv`` proves the changed layout equal to it.
- Fill and metal density around the rerouted wires are not checked, as in the earlier releases.
- The mutant figures depend on proofs that the check's time bound decides (Gladewater-SEA sign-off record, Mutants).

Building the releases
~~~~~~~~~~~~~~~~~~~~~

At commit 3678132, ``make release`` (the same as ``make release-1.2`` there) builds release 1.2 from a clean checkout and an empty build folder, as Gladewater-SEA specification, Building a metal-only release, gives its steps. A release takes two runs: the first writes the figures with ``RELEASE_FLAGS=--record`` and its ``rebuilt`` check needs the committed views of the same layout, and after the figures are committed, ``signoff run signoff/sea_1_2.toml --release`` on the same build judges them. At that commit, ``make signoff`` built the all-layer layout of its RTL and flow and signed it off with ``signoff/sea.toml``, then built release 1.2 as well. That all-layer layout was not a release.

Releases 1.1 and 1.0 are built from their own commits: check out 84ef065 or a1cee28 in a clean clone, make ``build/`` empty and run ``make release``. The release 1.2 build does exactly that for release 1.1 every time it runs, and it found all 13 views of release 1.1 equal to its manifest.

Release 1.1
-----------

Release 1.1 is the hard macro built from commit 84ef065 by ``make release RELEASE_FLAGS=--record``, run from a clean checkout and an empty build folder. The run took 43 minutes. The sign-off verdict was SIGNOFF PASS with 30 checks passed, both goals were met, every own check passed on the views and the metal-only change tests passed and failed as they must. ``views/manifest.txt`` names the commit, the verdict, and the size and SHA-256 of every view of that build. After the release run, ``signoff run signoff/sea.toml --release`` judged the same build against the release bars, with the figures that the run had recorded, and gave SIGNOFF PASS with 31 checks passed and nothing open.

What changed
~~~~~~~~~~~~

- ``REVISION``, a read-only register at 0x005, reads 0x0101. Each bit comes from its own pair of tie cells, so a change of metal and vias sets any value. This is the one RTL change of the release, at commit 31dbd03, and the testbench reads the register after every reset and in the register-map test.
- 24 clusters of spare cells (528 gates, ties and flip-flops and 48 antenna diodes) stand within 300 um of every row site, fixed before the first placement. The spare flip-flops are clocked, reset and in the scan chains, so the chains hold 3,472 flip-flops.
- The ECO stage (``make eco``) applies a change list to the final database by metal and vias alone, and its checks compare the GDS below Metal1 with the release's, prove the changed netlist equal to the RTL of the change and run the sign-off's timing, routing and antenna checks. ``make eco-tests`` runs the change lists of ``tests/cases``: in the release run, ``REVISION`` to 0x0102 and to 0xFEFE and an added cell that must be refused, and from commit d2698ad on also two spare inverters in series on a signal and one spare inverter that must fail equivalence, which were run on the release's database afterwards (Gladewater-SEA sign-off record, Release 1.1).
- The placement stage stops on a timing setup without both clocks, the cells at the history column's south-east corner are held to 40% density, a far SRAM clock net can take ``sg13g2_buf_16``, the layout repairs against SRAM slew limits divided by the sign-off's capacitance scale, and the GDS carries no time stamp.

The outline, the pins and their order, the supply straps and the constraints are those of release 1.0.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Setup slack, functional mode, slow corner
     - +0.800 ns at 7.52 ns
     - +0.466 ns
   * - Setup slack, shift mode, slow corner
     - +0.900 ns
     - +1.514 ns
   * - Hold slack, fast corner
     - +0.035 ns
     - +0.049 ns
   * - Cycles per point at N = 496
     - 249, at most 256
     - 249
   * - Die
     - 1,562.40 x 1,041.60 um (1,627,396 um\ :sup:`2`, at most 1,640,000)
     - the same
   * - Cells
     - 22,782 synthesized, 28,145 placed besides fill, 576 of them spare cells
     - 22,808 synthesized, 27,535 placed besides fill
   * - Utilization
     - 53.58% at the start (spares included), 60.15% final
     - 53.02% at the start, 59.43% final
   * - Power, typical corner, workload
     - 54.74 mW
     - 54.09 mW
   * - IR drop
     - 0.201% on VDD, 0.169% on VSS
     - 0.192% on VDD, 0.163% on VSS
   * - Port skew of ``clk`` at the slow corner
     - 0.110 ns in the functional mode (at most 0.5), 0.154 ns in shift (at most 1.2)
     - 0.134 ns in shift; the release run recorded no functional figure
   * - Global route
     - no gcell edge over its adjusted capacity
     - the same
   * - Routing, DRC and LVS
     - no violation, no marker, clean
     - the same
   * - Mutants
     - 30 of 30 and 19 of 20 in control logic (mutant 102 undecided, Gladewater-SEA sign-off record, Mutants)
     - 30 of 30 and 20 of 20
   * - Timing views against flat timing
     - 92 group checks within 20 ps, the largest difference 12.8 ps
     - the largest difference 16.1 ps

Gladewater-SEA sign-off record, Release 1.1, gives the run's verdict lines and items, and the README the full table.

What is open
~~~~~~~~~~~~

Nothing that the sign-off judges is open. The weaknesses of release 1.0 below still stand, with these of release 1.1:

- The hold slack at the fast corner is 0.035 ns, smaller than release 1.0's 0.049 ns.
- One leaf net of the ``scan_en`` tree is 933 um long with a 0.98 ns edge, since the clock tree stage moved a clock gate after the tree was built. It sets the shift mode's worst setup slack (+0.900 ns) and passes sign-off. Release 1.2 fixes it.
- The metal-only change stage has been run on the project's own change lists only: two that set ``REVISION``, two that take spare inverters and one that adds a cell. A change that needs new RTL needs that RTL patched into a copy before its equivalence check, as Gladewater-SEA specification, Metal-only changes, states, and a spare flip-flop used in the ``cfg_clk`` domain needs its clock and reset moved by hand in the change list.
- The first released metal-only change needs a sign-off configuration of its own, which Gladewater-SEA specification, Metal-only changes, describes and which has not been written. Release 1.2 adds it.
- Mutant 102 ends undecided within the check's time, and the ``mutants`` figure for control logic is 19 of 20. It changes no output with ``scan_en`` low (Gladewater-SEA sign-off record, Mutants), so no bench run can catch it. From release 1.2 on, the two statements that this rests on are assertions in every bench run.
- The global route stays sensitive to the placement. The spare clusters moved the overflow to the history column's south-east corner until the cell density there was held to 40% (run record Spare clusters in the layout).

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Check out 84ef065 in a clean clone, make ``build/`` empty and run ``make release``. The GDS is written without a time stamp: streamed a second time from the release's final DEF, it gave the manifest's SHA-256 (171bd109be97) again, so a rebuilt GDS can be compared byte for byte before a metal-only change is made on it.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 stays buildable from its commit: check out a1cee28 in a clean clone, make ``build/`` empty and run ``make release``. A rebuild of its layout with ``make route`` at a1cee28 gave a final DEF with the same SHA-256 as the release 1.0 build (a8604709b638). Its GDS carried a time stamp, so only its DEF and text views can be compared byte for byte.

Release 1.0
-----------

Release 1.0 is the hard macro built from commit a1cee28 by ``make release RELEASE_FLAGS=--record``, run from a clean checkout and an empty build folder. That one command synthesized the block, took it to GDS, ran the whole sign-off, wrote every view and ran the project's own checks on them. The sign-off verdict was SIGNOFF PASS, with 30 checks passed and both goals met, and every own check passed on the views. Its manifest, which names the commit, the verdict, and the size and SHA-256 of every view of that build, is ``views/manifest.txt`` as committed in 6f6ce81; the file now holds release 2.0's, and release 1.2's stands in ``views/manifest_1.2.txt``.

After the release run, ``signoff run signoff/sea.toml --release`` judged the same build against the release bars, with the figures that the run had recorded, and gave SIGNOFF PASS with 31 checks passed and nothing open.

The RTL has been frozen since commit 7c54908, and this release changed no RTL. The outline is 1,562.40 x 1,041.60 um, frozen at the RTL freeze, as Gladewater-SEA integration notes, Outline and pins, gives it.

Views
~~~~~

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

The text views and the manifest of the latest release stand in ``views/``, those of release 1.0 at commit 6f6ce81. The GDS, the netlist and the SPEF are not committed, and ``make release`` builds them again.

Results
~~~~~~~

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
~~~~~~~~~~~~

Nothing that the sign-off judges is open. The weaknesses below stand, each written down where it was found:

- The ``rtl`` check rests 392 of 11,967 compare points (squarer and product registers) on 20,000 random cycles. The flow's equivalence step proves the stitched netlist equal to the RTL with ``scan_en`` at 0, and the sign-off's ``equiv`` proves the final netlist equal to the synthesized one. Neither compares the scan path.
- The scan check simulates the kit's cell models without delays. It shows that every chain shifts and captures, not that it does so at speed with the routed skew. Its capture patterns are random and their fault coverage is not measured, and a wrong functional connection that the reference copy shares passes it.
- The Liberty views hold neither the resets' bound nor the bound of ``scan_en`` into the other clock's flip-flops, and their clock-to-output arcs carry no derate. Gladewater-SEA integration notes, Views, says what the top level must keep.
- The global route is sensitive to the placement: other placement seeds left up to seven gcell edges over the adjusted capacity before the rounds that spread cells, as the run record Global route over the history column gives.
- The IR figure assumes the chip's TopMetal2 straps of Gladewater-SEA integration notes, Supply. Power leaves out glitch power. DRC and LVS treat the SRAM macros as black boxes.
- A ``PROFILE`` access right after a swap waits while backpressure holds a read issued in the macro's former role, as Gladewater-SEA interface, Profiles and swaps, states.
