Gladewater-SEA design review
============================

The architecture was reviewed before design work from the requirements and the plan alone, and a second time after the plan had been fixed for the first findings. Each review worked concrete cases through the plan step by step, recomputed its budgets and kept only the faults that it could show with a failing case. The plan was fixed for every finding R1 to S3, and each fix has a testbench run that covers it.

After the first passing sign-off run, a reading of the layout and of the hand-off views raised the cases L1 to L6 and V1 to V6. Each was shown with a run or a check before it was fixed, and the last column names the run that covers the fix.

Release 1.1 adds spare cells, the ``REVISION`` register and the metal-only change stage. The plan for it (Gladewater-SEA specification, Spare cells, Revision register and Metal-only changes) was reviewed before design work in the same way, by a review that had no part in it and worked concrete cases: the reach of a spare at the slow corner, utilization and the frozen outline, the revision bits under a metal change, spares against scan, LVS, equivalence, power and the size check. Its findings are E1 to E11. A clean-checkout sign-off of release 1.0 and a reading of its documents raised C1 to C4.

Release 1.2 is the first released metal-only change. The change (Gladewater-SEA specification, Metal-only changes, and its change list and configuration) was reviewed before its release run by a review that had no part in it. It worked the base digest after a tool or kit change, the freed buffers, the receiving leaves' load and edge, hold on the moved pins in the shift mode, fill and antennas on the new wires, the ``frozen`` keep list against the ``REVISION`` ties, ``equiv`` and ``size`` against the resynthesized RTL of the change, and the views that the chip team must take again. Its findings are G1 to G11. A reading of release 1.1 raised F1 and F2.

Release 2.0 is the 150 MHz grade (Gladewater-SEA specification, The 150 MHz grade). Its plan and the first timing of main's layout at 6.667 ns were reviewed before design work by a review that had no part in the plan. It worked the SRAM read path and the macros' input hold at the fast corner with the clock lead, the stall to the clock-gate enables, a deeper squarer against the stall and the skid buffer, the results output budget, the crossings' bound and the reset lengths, the 133 MHz run on a layout closed at 150 MHz, hold at ``scan_in``, power and IR drop, and the views that the chip must take again. Its findings are H1 to H5. A reading of release 1.2 raised F3 and F4.

Release 2.1 recovers power in the 150 MHz grade (Gladewater-SEA specification, Power). Its plan and the breakdown of release 2.0's power were reviewed before design work by a review that had no part in them. It worked the SRAM floor against the goal, the clock tree's share that gates can stop, each candidate gate's enable against the stall rule and scan, its setup and hold, enables that could drop a load under gaps, stalls and swaps (with probe simulations of modified copies of the RTL), the mutants that the enables draw, the workload against the block's use, IR drop, the three-netlist flow and the views that the chip must take again. Its findings are P1 to P13. A reading of release 2.0 raised F5 to F7.

Release 2.2 adds the count of a field's flagged points by metal alone on the release 2.1 layout (Gladewater-SEA specification, Release 2.2: flagged points by metal). Its plan was reviewed before its RTL patch by a review that had no part in it and read the requirements, the specification, the interface and the RTL of the post-processor; it worked the cases that the change must meet and read the release 2.1 layout and timing. It found the plan's logic right in every case of the schedule: 62, 63 and 64 flagged points give 62, 63 and 63; a closing point, a field of one sample and a start that closes an open field carry their own counts; ``point_q`` cannot change before the count's edge and no second summary word is pushed before it; a core reset mid-field or after a summary, a stall in the update cycle or in the cycle after it, and a limit written while points are in flight all come out as the flags do. Its findings on building the change from spares are T1 to T11. A reading of release 2.1 raised F8 to F10.

Release 3.0 is a derivative for a second chip, laid out whole from the folded RTL in an outline of 1 to 1.5 with the streams entering north and leaving south (Gladewater-SEA specification, Release 3.0: the north-south derivative). Its plan was reviewed before its layout was chosen by a review that had no part in it and read the requirements, the specification and the plan, with the first trial's layout and timing. It worked the corridor's track counts, the column's gap and channels, the stall and weight nets, the setpoint stages, the spare reach, the scan pins, the plan's figures and the committed views against the layout, and reran the timing of the first trial on its netlist and parasitics. Its findings are D1 to D9. A reading of release 2.2 raised F11 to F14, and a reading of release 3.0 F15 to F18; its release run raised F19.

Release 3.1 lays the requirements' block out in an outline 20% smaller from release 3.0's RTL (Gladewater-SEA specification, Release 3.1: area recovery). A reading of release 3.0 as landed raised F20 to F23.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After reset no profile is active, so the input is empty and the stall is set. The stall also froze the next profile bank, so the profile writes and the sum check never ended and ``err_ready`` never rose. The W cycle, itself a stall, gated its own history write.
     - High (hang)
     - The stall reaches only the read enables of the history and the active profile bank, and the clock gates of the point datapath up to the FIFO push. Everything that ends a stall stays outside it.
     - ``test=bringup``, in which samples wait before any profile, and the load and swap go on while the stall holds
   * - R2
     - At N = 65 a point takes 34 cycles, and a lane with a root of one bit per cycle needs at least 42. A backlog released after backpressure overwrote sums that the post-processor had not taken.
     - High (wrong results)
     - The sequencer issues idle cycles while the lane's input register is full. The lane was also built with a root of two bits per cycle, so it needs only 26 to 28 cycles per point.
     - ``test=stall65,seed=1`` and ``test=stall65,seed=2``, with backlogs of 10 and 8 samples released after long backpressure
   * - R3
     - With every input registered first, ``res_ready`` was registered too. A word taken at one edge stayed valid until the next, so with ``res_ready`` held high every word was taken twice.
     - High (wrong stream)
     - ``res_ready`` drives the FIFO pop and the output register's load directly, within its 3.5 ns budget.
     - ``test=workload``, ``test=stall65,seed=1``, ``test=stall65,seed=2`` and ``test=stall496,seed=3``, with ``res_ready`` held high and toggled every cycle, each word counted once and in order
   * - R4
     - At 480 kS/s every sample meets an idle pipeline. The stall term changed two cycles after acceptance and the shared squarer needs three, so the W cycle wrote the previous sample's focus square.
     - High (wrong MSD)
     - The W cycle starts only when the input stage flags a complete history word.
     - ``test=rate480k`` (150 points at 480 kS/s) and the random gaps of ``test=stall65`` and ``test=stall496``
   * - R5
     - A sideband for the record kind made the results link 98 bits wide. A neighbor built to the required 96 bits could not tell summary words from points.
     - Medium (interface)
     - The record kind travels in ``res_data[95:94]``, which are always zero in a point result because MSD is at most 8,192.
     - Every run, because the testbench decodes the record kind from the data alone, and ``test=fields,seed=9`` with the field-flag cases
   * - R6
     - A reset of one side during a register transfer cleared that side's held words while the far side, two flops behind, still saw the old level. A read acknowledged just before a core reset returned zero, and a configuration reset during a request let the core take a cleared address and data.
     - Medium (wrong data)
     - The held words have no reset and load only when an access starts. The bridge starts a new access only once the core's acknowledge is low, and each reset's minimum length covers the crossing.
     - ``test=regreset,seed=7``, with each reset and both together in each of 16 cycles of a register read and write
   * - S1
     - The post-processor hold was checked at a point's first read. At that time the previous point's sums are still in the MAC array, so the lane's input register can be free and then fill. With six back-to-back points at N = 65 the next point's sums overwrote it.
     - High (wrong results)
     - The hold is checked before a point's last read, which is the only read that moves sums into the lane.
     - ``test=stall65,seed=1`` and ``test=stall65,seed=2``, with 10 and 8 back-to-back samples after long backpressure
   * - S2
     - A swap that took effect while the pipeline was stalled exchanged the bank roles at once. The old active bank became the next bank, and a register read or the sum check replaced the old field's last weights on its outputs before the capture register took them.
     - High (wrong results)
     - The roles are exchanged only once no read of a started point remains to be issued, and each read carries its bank select. A next-bank access waits while a read issued in the macro's former role is still at its pins, so a ``PROFILE`` access right after a swap can wait as long as backpressure lasts, as Gladewater-SEA interface states.
     - ``test=swaps,seed=4``, with a swap accepted under backpressure while a profile word is read, and ``test=boundary,seed=5``, with the stall landing near the old field's last point while a profile word is read
   * - S3
     - The rule that each side starts only once the far side's level is low also held the core after its reset. A request pending across a core reset stays high until acknowledged, and the core waited for it to drop, so neither side moved.
     - High (hang)
     - Only the bridge waits for a low level. After a core reset the core serves a request that it sees high, and every register is safe to repeat.
     - ``test=regreset,seed=7``, with requests raised before and inside a core reset, and ``test=resets,seed=6``
   * - L1
     - The floorplan rounded its margins separately (12.0 um in x, 15.12 um in y), so the die, the outline that the chip reserves, was 1,549.92 x 1,050.84 um, 1.475 to 1. The floorplan check tested only the core's ratio.
     - Medium (outline)
     - The die is 1,562.40 x 1,041.60 um, exactly 1.5 to 1, with the core inside it on the row and track grid. The floorplan check tests the die's ratio, its long side from west to east, and the frozen die and core.
     - ``check-utilization`` in the release run, and ``make own-checks-faults``, where a die stretched by 10 um fails it
   * - L2
     - The floorplan stage sized die and core from the synthesized area on every run, so any netlist change moved the outline, the pins and the straps, which are a contract with the chip's top level.
     - Medium (outline)
     - The die and core are fixed figures in the flow settings, with their derivation beside them. The stage stops when the netlist's area puts the starting utilization outside 52% to 54% (53.02% at the freeze).
     - The floorplan log of the release run; a trial with the band set to 54% to 56% stopped the stage
   * - L3
     - Both constraint files held ``scan_en`` by case analysis, so the net that reaches 3,424 scan flip-flops and 74 clock gates was timed in no mode. Once timed, the placer's own repair had strung it into chains of 653 small buffers, 6.6 ns from the port to the last flip-flop, and shift setup failed by 2.94 ns against the bound of the clock crossing.
     - High (test)
     - The shift constraints hold only ``scan_mode``, and time ``scan_en`` as a port with the scan budget of 3.0 ns against each clock. The flow takes the placer's buffers off it and builds a fan-out tree of 584 buffers in three levels behind a port buffer.
     - The release run's ``slack`` in the shift mode (1.51 ns of setup slack, into the other clock's flip-flops, at the slow corner). ``make scan-enable-report`` on the release build reads 0.90 to 1.98 ns between the port and the 3,498 scan enable pins at the slow corner, with a worst slew of 0.43 ns, and ``make check-models`` 0.93 ns of hold slack (0.33 ns at the fast corner)
   * - L4
     - Placement fell back to wire-length placement when timing-driven placement failed, and the clock tree stage kept an SRAM clock lead outside 0.3 to 0.5 ns, each with only a printed line.
     - Medium (flow)
     - Placement stops when timing-driven placement fails, and places by wire length only when the settings ask for it. The clock tree stage stops on a lead outside the window or an SRAM clock edge over 0.12 ns.
     - The release run's placement log ("global placement: timing-driven"); a trial with a lead window of 3.0 to 3.2 ns stopped the clock tree stage. No run has made timing-driven placement fail
   * - L5
     - Global routing ended with 449 gcell edges over the adjusted capacity by 574 tracks, mostly where nets crossed the history column on TopMetal1 and in the die margin beside it, and the stage went on.
     - Medium (routing margin)
     - TopMetal1 counted at its full capacity, the die margin beside the column obstructed on Metal2 and Metal4, narrow rail via stacks, wider history channels, the profile pair level between the history channels, and rounds that spread cells out of gcells still over capacity. The stage stops on any edge over its adjusted capacity.
     - The release run's global route, with no edge over the adjusted capacity; a trial with the old TopMetal1 adjustment stopped the stage with 23 edges. Run record Global route over the history column
   * - L6
     - ``clk`` had 887 buffers on 14 to 17 levels and 2.05 to 2.15 ns of latency for 3,344 sinks. Buffers every 200 um made most levels plain repeaters.
     - Medium (integration)
     - Buffers up to 500 um apart, a spacing derived from the slew at the next buffer, with ``sg13g2_buf_16`` on the trunk. The tree has 631 buffers on 6 to 9 levels.
     - Run record Clock tree depth and the SRAM clock check, and the release run's ``clocks``. The latency per clock and corner is in Gladewater-SEA integration notes, Clocks and resets
   * - V1
     - ``make views`` built its constraints from the functional mode alone, and both timing models held ``scan_en`` and ``scan_mode`` at 0, though the integration notes said that the constraints held both modes.
     - Medium (hand-off)
     - The views hold constraints for both modes, with no reference to a file outside them, and a timing model for each mode and corner.
     - The release run's views, listed in the manifest
   * - V2
     - Both timing models read one nominal extraction, so the slow model was optimistic and the fast one pessimistic for hold.
     - Medium (hand-off)
     - Each corner is extracted as the sign-off extracts it and handed over as its own SPEF. Each model is written from its own corner's parasitics and libraries in a session of its own.
     - The release run's views; ``make check-models``
   * - V3
     - Nothing showed that the models agreed with the flat timing of the layout.
     - Medium (hand-off)
     - ``make check-models`` times each model in a wrapper with one instance under the block's budgets, and the hand-off constraints on the flat netlist, at each corner and mode, and fails on a group more than 20 ps off the flat timing or timed on one side only.
     - ``make check-models`` in the release run (92 group checks, the largest difference 16.1 ps), and ``make own-checks-faults``, where a removed setup check and a clock-to-output delayed by 40 ps fail it. Run record Timing views against flat timing
   * - V4
     - Nothing checked the LEF abstract against the layout. Once checked, its obstruction left Metal1 to TopMetal1 open between the block's shapes, up to 31% of the outline on Metal5, which a top-level router would take for free tracks.
     - High (hand-off)
     - The abstract covers every layer from Metal1 to TopMetal1 but for the pins' access. ``make check-abstract`` compares each pin's name, layer, edge and rectangle, the outline, the obstruction, the supply straps and the absence of TopMetal2 with the layout.
     - ``check-abstract`` in the release run, and ``make own-checks-faults`` with nine planted abstract faults. Run record LEF abstract and setpoint pin order
   * - V5
     - The setpoint pin order in the integration notes was typed by hand.
     - Low (hand-off)
     - The table and a CSV view are generated from the final layout, and the generator fails on a missing bit, a bit off its edge or level, or bits out of order.
     - The release run's views; two planted pin-order faults in ``make own-checks-faults``
   * - V6
     - The scan check shifted every chain but never captured, so a scan enable or a clock gate's test enable wired to ``scan_mode`` passed it.
     - Medium (test)
     - ``check-scan`` also loads every chain, pulses one ``clk`` and one ``cfg_clk`` edge with ``scan_en`` low, unloads, and compares all 3,424 flip-flops with a directly loaded copy of the same netlist in functional operation.
     - ``check-scan`` in the release run (32 patterns, seed 1), and ``make own-checks-faults``, where both planted faults fail it. Run record Scan capture on the final netlist
   * - E1
     - The plan held every spare flip-flop input low, ``CLK`` included. Scan stitching then stopped (a flip-flop clocked from nothing), the constraint check and sign-off's ``constrained`` check would report unclocked register pins, and the floorplan check would find 3,424 of 3,448 scan flip-flops in chains.
     - High (flow)
     - The spare flip-flops are clocked from ``clk``, reset by the core reset, take ``scan_en`` and are stitched like any other, with only ``D`` held low. A fix rewires ``D`` and ``Q`` alone.
     - The release 1.1 run: 3,472 flip-flops in eight chains of 484 to 485 and 80, ``constrained`` and ``crossings`` pass; ``check-utilization`` holds the spare flip-flops clocked, reset and stitched
   * - E2
     - The plan costed a spare at 400 um as 1.5 ns, leaving out the slow edges at the spare and at the next gate and the derate. Recomputed, ``sg13g2_o21ai_1`` at 400 um costs 1.92 ns, more than the slack of 20% of the register data pins, not the 5% claimed. The plan's count of paths could not be reproduced from the sign-off table.
     - Medium (fix reach)
     - ``scripts/spare_reach.py`` computes the cost with both edges and the derate. At 1.5 ns, which 77 of the 3,421 register data pins of the release 1.0 sign-off table do not have, the reach is 300 um, and the grid became 6 x 4 tiles.
     - ``scripts/spare_reach.py`` on the kit's slow Liberty; the placement stage's reach check (294.8 um) in the release 1.1 run
   * - E3
     - The reach was measured as Manhattan distance, through the macros. The 286 cells in the gap between the two pairs of history macros, with the worst setup endpoint of release 1.0, lay up to 719 um from a cluster by any route around the macros.
     - Medium (fix reach)
     - The reach is measured on a grid around the macros. The clusters that fall on the history column move into its channels and the gap, three in each.
     - The placement stage and ``check-utilization`` in the release 1.1 run; ``make own-checks-faults``, where two clusters moved away fail it
   * - E4
     - The change list could not create a net, so a gate could not be inserted on one load of a net and a spare flip-flop's output could not reach new logic.
     - Medium (ECO)
     - The ``net NAME`` edit creates a net.
     - ``make eco-tests`` at d2698ad on the release 1.1 database: ``eco_spare_inverters`` creates two nets and puts two spare inverters on one load, and passes all three checks
   * - E5
     - The rule for using a spare flip-flop put its clock on any leaf within the reach, which at 400 um raised a ``sg13g2_buf_2`` leaf's slew to 0.29 ns and its other loads' arrival by 137 ps. ``RESET_B`` had no fanout rule, and joining a chain would unbalance the chains.
     - Medium (ECO)
     - With E1 the spare flip-flops are on the ``clk`` tree, the reset net and the chains from the start. A fix in the ``cfg_clk`` domain takes a leaf within 100 um with fewer than eight loads and not through ``sg13g2_buf_2``, and shows the hold of its other loads.
     - The release 1.1 run (clock slew, fanout and hold at both corners); ``check-utilization`` (chains balanced within one flip-flop)
   * - E6
     - A change from 0x0101 to 0x0102 moves two of the sixteen revision bits, and equivalence cannot see a constant that synthesis folded or two bits that share a tie cell.
     - Medium (revision)
     - A second test moves all sixteen bits to 0xFEFE, and the floorplan check holds each bit to one driving tie cell of its own abutting pair.
     - ``make eco-tests`` (``eco_revision_fefe``) in the release 1.1 run; ``make own-checks-faults``, where bit 3 taken off its tie cell fails ``check-utilization``
   * - E7
     - A cluster was 101.28 um of cells, not 96.48 um, and the CI floorplan check left the spares out of the starting utilization that the floorplan stage counted.
     - Low (area)
     - The specification gives the sizes that the flow reports, and the floorplan check counts the spares. The start is 53.58%, inside the band.
     - ``check-utilization`` in CI and in the release 1.1 run
   * - E8
     - A spare input at the far end of 242 um of new wire reaches the kit's antenna ratio, and the metal-only mode can add no diode.
     - Low (ECO)
     - Each cluster holds two ``sg13g2_antennanp``, and the ECO stage stops on any antenna violation.
     - ``flow/13_eco.tcl``; the antenna check of ``make eco-checks``
   * - E9
     - The ECO's base is a rebuild, and nothing tied it to the released GDS, whose digest changed with its time stamp at every build.
     - Low (ECO)
     - The GDS is written without time stamps, so the manifest's digest identifies the released GDS. Two builds of the same database gave the same digest.
     - ``flow/stream_gds.py``; the manifest of the release 1.1 run
   * - E10
     - The table of how sign-off reads an ECO layout left out ``structure``, ``crossings``, ``clocks``, ``lock``, ``design``, ``goals`` and ``faults``.
     - Low (ECO)
     - The table names a reference for every check.
     - Gladewater-SEA specification, Metal-only changes
   * - E11
     - The revision tie cells were placed after the first placement but not fixed, so the placement stage could move the unused cell of a pair far from its partner.
     - Low (revision)
     - Each pair abuts in a fixed block beside the register file, and the floorplan check holds the pairs together.
     - ``check-utilization`` in the release 1.1 run
   * - C1
     - The README's list of what is closed named work items rather than parts of the design.
     - Low (documents)
     - The README states what is closed in the design's terms.
     - README, What is closed
   * - C2
     - In a clean-checkout sign-off of release 1.0 the ``mutants`` check caught 29 of 30, where the release run had caught 30 of 30: mutant 18 (``u_post.g_input[1].error_input_q[3]`` stuck at 0) was proved equivalent in one run and left undecided within the check's time in the other.
     - Low (record)
     - The mutant is equivalent by arithmetic, and the record gives the argument and both outcomes. Neither the design nor the draw was changed.
     - Gladewater-SEA sign-off record, Mutants
   * - C3
     - The README gave the port skew of the shift mode (0.134 ns) against the functional limit of 0.5 ns.
     - Low (documents)
     - The README gives each mode's port skew against its own limit.
     - README, Results, from the release 1.1 run
   * - C4
     - The placement stage's stop had never been seen to act. Once tried, a timing setup with every clock deleted did not stop it: the placer weighted the nets by the bounded reset and crossing paths and the stage saved the placement.
     - Medium (flow)
     - The placement stage checks before it places that both clocks exist and that the worst setup slack is a finite number.
     - Run record Placement stop on a broken timing setup
   * - G1
     - A rebuild of release 1.1 with another tool version or kit gives other digests, and the release 1.2 build then stops with no way forward. The manifest named no tool version and no kit file.
     - Medium (release)
     - The stop is kept: a change is made only on the released database. The release 1.2 manifest also lists the size and SHA-256 of every kit file that the build reads, and the tools notes give the versions that built releases 1.1 and 1.2. Gladewater-SEA specification, Building a metal-only release, says what to do after a stop.
     - A SPEF of the rebuilt base with one capacitance scaled by 1.0001 stopped ``scripts/check_manifest.py``, as did a copy with one changed byte in ``sea_func.sdc``
   * - G2
     - ``fanout7037`` (and, after G3, ``fanout7036``) keeps its input on its leaf with its output open. It is not a spare cell: no ``spare_`` name and no ``dont_touch``. The sign-off accepts it (``structure`` 7 of 7, ``lvs`` 11 of 11, antenna ratio 9 of 200).
     - Low (documents)
     - Gladewater-SEA specification, Building a metal-only release, describes both buffers.
     - Release 1.2 run: ``structure``, ``lvs``, ``antenna``
   * - G3
     - The scan enable report read the layout tool's extraction. With the sign-off's slow-corner capacitance (x 1.12) five pins of two more leaf nets were over 0.5 ns: ``net7028`` (``fanout7036``, 0.512 ns) and ``scan_enable_0_65_net`` (0.535 ns). The report never checked the insertion delay, and a pin read 2.099 ns.
     - Medium (target)
     - The change list also moves the pins of those two nets. The release run reports the tree with both extractions, each must stay within 0.5 ns, and the report fails on a pin later than 1.88 ns, the latest of the rest of the tree in release 1.1.
     - Release 1.2 run: ``release-1.2-checks``, run record Scan enable tree after the clock tree
   * - G4
     - Fill and density around the rerouted wires: the change adds no fill, and density is checked in neither release.
     - Low (open)
     - Listed among the open points. The change routed 10 nets again and removed four, ``net7029`` and ``net7028`` among them, and the sign-off's ``antenna`` check finds no net over its rule.
     - Release 1.2 run: ``routing``, ``antenna``, ``drc``
   * - G5
     - ``signoff/sea_1_2.toml`` had no target of its own, which the requirements ask of an ECO's configuration. The ``frozen`` figure ``cells_removed`` reads 2 while its placement item shows no change, so it cannot serve as a target.
     - Low (configuration)
     - Goals hold ``cells_added``, ``cells_moved`` and ``cells_resized`` at 0. No keep item fails with the ``REVISION`` edits, and ``logic`` and ``netlist`` are left out because a tie edit changes a constant.
     - Release 1.2 run: ``goals``, ``frozen``
   * - G6
     - The resynthesized RTL of the change differs from release 1.1's synthesis throughout (22,829 against 22,782 cells), only because ``REVISION`` differs. ``size`` counts it, and the utilization check counted a netlist that was never placed.
     - Low (figures)
     - ``equiv`` keeps the resynthesized netlist, as the specification plans. The utilization check of the release run counts the release 1.1 synthesized netlist, which the layout holds.
     - Release 1.2 run: ``equiv``, ``size``, ``check-utilization``
   * - G7
     - The views step rewrote the committed ``doc/setpoint_pins.rst`` with the change's DEF, so a clean run from a commit that did not hold the rewritten file would end with uncommitted changes and fail.
     - Medium (release)
     - The committed file and the input hold table are those written from the release 1.2 layout, and the release run writes both anew: any difference fails the manifest step.
     - Release 1.2 run: manifest step
   * - G8
     - The expected failure of the scan enable report on the base counted any non-zero exit, so a crash would have passed it.
     - Medium (check)
     - The release checks look for the failing line that names both pins of ``net7029``.
     - Release 1.2 run: ``release-1.2-checks``
   * - G9
     - The testbench of the change held a checker bound into the RTL, which the ``design`` check refuses as a reach inside the design.
     - Medium (release)
     - The invariants stand as assertions in the RTL (F1), and the bench holds no bind.
     - Release 1.2 run: ``design``
   * - G10
     - The clean-checkout test of the release ignored untracked files, so a commit without new files could pass it.
     - Low (release)
     - The release target and the manifest step count untracked files too.
     - Release 1.2 run
   * - G11
     - No release target rebuilds the base, but a stage rule with ``FLOW_DIR`` set to the base's folder would redo its stages with this checkout's scripts. ``rebuilt`` and ``record`` also fail on a first run by design, and emptying ``build/`` removes every build under the link.
     - Low (release)
     - The base's build folder is made read-only once its manifest check passes. The release notes give the two runs of a release, and emptying ``build/`` is kept, since a release starts from an empty build folder.
     - Release 1.2 run and the release notes
   * - F1
     - The argument for control mutant 102 rests on two invariants that no run checked: the five stall registers agree, and ``sums_ready`` never meets lane step 2.
     - Medium (verification)
     - Both are assertions in every bench run, each seen to fail on a scratch change of the RTL. Neither the design nor the draw changed. The mutant figures now read 29 of 30 (mutant 18 undecided) and 20 of 20 (102 set aside), and the record keeps both outcomes.
     - Run record Stall and lane invariants in every bench run
   * - F2
     - The worst hold path is at a port, ``scan_in[0]`` to ``u_input.slot0_q[15]``, with +0.035 ns at a minimum input delay of 0 ns, and the integration notes gave the chip team no hold requirement at the inputs.
     - Medium (integration)
     - Gladewater-SEA integration notes, Hold at the input ports, gives each input group's requirement from the block's own views, generated by a script that stops on a missing check.
     - ``make input-hold-table`` in the release 1.2 run, against flat timing in the release 1.1 run of ``check-models``
   * - H1
     - The grade's sign-off would have run the bench, gate-level simulation and mutants with ``clk`` at 7.52 ns, since the one design description gave that period. The bench's ``rate480k`` case offers a sample every 277 cycles, which is 541 kS/s at 150 MHz, and no run offers 480 kS/s (312.5 cycles) at 150 MHz.
     - Medium (verification)
     - The release writes a second design description, ``design_150.json``, with ``clk`` at 6.667 ns, which ``signoff/sea_150.toml`` reads; the bench and its runs are unchanged. Gladewater-SEA specification, Verification at both clocks, states the rate of ``rate480k`` at 150 MHz. A run at 312.5 cycles would need a new case, and the bench and cases stay as they are, so 480 kS/s at 150 MHz is covered only by the higher rate.
     - Release 2.0 run: ``bench``, ``gatesim``, ``mutants`` of ``signoff/sea_150.toml``
   * - H2
     - In the shift mode the path from ``scan_en`` to the ``cfg_clk`` flip-flops is bounded by one core period and had +0.535 ns at 6.667 ns on main's layout, the thinnest setup path of the mode. The plan built the ``scan_en`` tree again with a limit on its edges alone, and one more level costs 0.2 to 0.5 ns.
     - Medium (timing)
     - The path set is reported in every release run (``shift slow setup crossing`` of the path classes), and the sign-off's ``slack`` check holds it at both periods. The integration notes give the bound at each clock.
     - Release 2.0 run: path classes at 6.667 ns, ``slack``
   * - H3
     - The path classes put each endpoint in one class by its worst path, so the stall class covered 24 of the 71 gate enables (+2.526 ns, where the worst stall path is +2.248 ns) and the broadcast class showed a scan-data path (+4.244 ns, where the weight broadcast is +2.910 ns).
     - Low (evidence)
     - ``scripts/report_timing_classes.tcl`` also times each path set whole from its own start points: the five stall registers to all 74 gate enables and 6 memory enables, and the capture registers to the data pins of the weight and operand registers.
     - Path classes of the first timing and of the release 2.0 run (rows ``set:``)
   * - H4
     - The plan's view list had no names for the hand-off constraints at each clock (one grade would overwrite the other), no input hold table, no update of the integration notes and interface, and still compared both hand-off SDC files with the previous release, which must now differ.
     - Medium (integration)
     - The views hold ``sea_func.sdc`` and ``sea_shift.sdc`` at 7.52 ns and ``sea_150_func.sdc`` and ``sea_150_shift.sdc`` at 6.667 ns. The release compares the LEF's outline and pin shapes and the setpoint pin order with release 1.2's, writes the input hold table anew, and the integration notes and interface give both clocks.
     - Release 2.0 run: ``make release-2.0-checks`` (``compare_lef_pins.py``, pin order, input hold table), manifest
   * - H5
     - The plan listed 60,000 cells among the requirements. The requirement is about 30,000 placed cells; 60,000 is the locked size limit.
     - Low (documents)
     - The grade keeps the requirement of about 30,000 placed cells, and the run record gives the placed count beside release 1.2's.
     - Run record The 150 MHz grade
   * - F3
     - The clock tree stage repaired the ``scan_en`` tree after the fact: it reconnected loads that the tree builder had moved more than 200 um from their leaf, so leaves ended uneven and the tree was never built for the final gate positions.
     - Medium (flow)
     - The clock tree stage takes the tree off below the port buffer and builds it again from the final places of the gates and flip-flops, with leaves of at most eight loads within 120 um, before repair; the stage still stops on a pin over 200 um from its leaf.
     - Release 2.0 run: scan enable report (edges at most 0.5 ns), the clock tree stage's check
   * - F4
     - The frozen figure ``cells_removed`` read 2 in the release 1.2 run while placement and the base layers showed no change and both DEFs held 71,906 instances.
     - Low (record)
     - The sign-off's exported netlists of the start and the change show ``fanout7036`` and ``fanout7037`` with their outputs open in the change, and the revision ties swapping which cell of each pair drives. The figure counts the two freed buffers; Gladewater-SEA sign-off record, Release 1.2, gives what was seen.
     - Release 1.2 run, ``build/release-1.2/signoff/frozen``
   * - P1
     - The SRAMs take 31.78 mW on the workload by their Liberty for the forced accesses, and the power check counts 30.02 mW, because it multiplies the separate probabilities of the enable, read and write pins. The plan's margin of 0.88 mW is half that difference, so the goal is met only on the counted figure.
     - High (goal)
     - The goal is judged on the counted figure, as the locked limits define it. The specification and the run record give both figures side by side and state that the difference is a weakness of the counted figure, not a saving.
     - Run record Power; release 2.1 run, power breakdown at both clocks
   * - P2
     - Gates over the rarely loading registers stop only their leaf buffers, about 1.27 mW of the clock group's 8.98 mW. The trunk (2.14 mW) and the 4.17 mW of buffers below the 74 datapath gates keep running, so the plan's 6.30 mW for the clock group is out of reach and the total lands near 56.1 mW.
     - High (goal)
     - The budgets of the plan are derived again from the breakdown, and the clock tree stage is changed at its cause (Gladewater-SEA specification, Power). Every figure is measured on a routed layout with the workload's activity.
     - Run records Power and Clock tree power at the 150 MHz grade
   * - P3
     - Release 2.0's RTL, laid out whole, did not route at 6.667 ns, and the plan cited a section on building release 2.1 that did not exist.
     - High (flow)
     - The flow was changed at the cause of the congestion and one set of settings took all three netlists to routed layouts (F5). Gladewater-SEA specification, Building release 2.1, gives the steps.
     - Run record Three netlists on one flow
   * - P4
     - On release 2.1's database (0x0201) the change list for 0x0102 gives 0x0202, its negative check against 0x0101 can never fail, and the list for 0xFEFE moves 15 bits, not 16.
     - High (verification)
     - The change tests take the base's ``REVISION``. Release 2.1 runs the lists for 0x0202 and 0xFDFE, with the negative check against 0x0201, on its own routed database (F7).
     - Release 2.1 run: ``make eco-tests`` in ``release-2.1-checks``
   * - P5
     - With the stall in an input-stage gate's enable, every sample after an idle gap was lost: a probe wrote 0 in 10 of 10 W cycles and returned 10 result words instead of 14.
     - Medium (function)
     - None of the new gates takes the stall, since none clocks a pipeline register. The specification's table gives each gate's enable.
     - Locked bench in ``make ci-function`` and in the release run; the review's probes on the final RTL gave output equal to release 2.0's RTL
   * - P6
     - An enable taken from a registered copy of a load condition moves the load by a cycle: a probe with the exchange load delayed used the old window for the first point after a swap.
     - Medium (function)
     - Each new enable is the register's old load condition, so it loads in the same cycles. The slot gates of the skid buffer take ``err_valid``, a port, as the existing output-register gate takes ``res_ready``; their enables had +1.80 ns of setup at 6.667 ns after the clock tree stage.
     - The review's probes (three scenarios, equal output); sign-off ``slack`` in the release 2.1 run
   * - P7
     - The pulse registers ``event_restart_q``, ``event_end_outside_q`` and ``event_outside_q`` load once a point but must fall in the next cycle. Gated on ``start_now`` in a probe, a restart on the last point left STATUS at 0x00000209 after a clearing write.
     - Medium (function)
     - The pulse registers, the sticky bits, the state machines, synchronizers and stall registers stay ungated.
     - The review's probe ``+last_restart`` on the final RTL
   * - P8
     - Forcing the enable of the sampled access words or of the next-bank words to 1 cannot be seen at the ports under the register handshake, so such a mutant survives the locked bench, and no bench sees a gate's power.
     - Medium (verification)
     - Survivors of the new logic are listed with their reasoning in the sign-off record, and none is removed by a change of the design or the draw. The power check's figure per gate group in the breakdown shows a gate that stays open.
     - Release 2.1 run: ``mutants``, power breakdown
   * - P9
     - The figure per point is the mean power times 249 cycles, while the workload takes 263.4 cycles per point with 7,142 cycles of setup; idle setup lowers the figure without a saving.
     - Medium (goal)
     - The bench is unchanged, so the workload's cycles are too. The breakdown also reports the workload's energy divided by its points (107.13 nJ in release 2.0).
     - Release 2.1 run: ``workload_ns`` and the breakdown
   * - P10
     - The workload does not stand for the block's use: its skid buffer is full in 98.6% of the cycles, 495 of 520 points fall while the window fills, and at 480 kS/s the datapath is idle in 63.5 of 312.5 cycles.
     - Medium (evidence)
     - The goal is judged on the workload as the locked limits define it. The specification states the differences, and no further run is counted.
     - Gladewater-SEA specification, Power
   * - P11
     - An all-layer release changes the GDS, netlist, SPEF, Liberty views and scan chain order, and the plan named no views that the chip must take again.
     - Medium (integration)
     - The release notes list the views taken again and those kept, and the release compares the LEF's outline and pin shapes and the setpoint pin order with release 2.0's.
     - Release 2.1 run: ``make release-2.1-checks``
   * - P12
     - With the gates' test enable on ``scan_mode``, every gate would be open in a capture cycle, so no pattern could find a stuck enable.
     - Low (test)
     - ``scan_en`` stays on the test enable of every gate, new ones too, as Gladewater-SEA specification, Test, gives.
     - Own scan shift and capture checks in the release 2.1 run
   * - P13
     - The plan's wording for the register file left out the registers that load on a read.
     - Low (documents)
     - The specification's table names every gate's registers and load condition.
     - Gladewater-SEA specification, Gates of the control registers
   * - F5
     - The flow routed main's netlist only. The RTL copy that differs from ``rtl/`` in its ``REVISION`` value read -1.95 and -2.11 ns at global route with 415 and 425 gcell edges over capacity beside ``hist_o1``, and the kept fix was a density setting found on one netlist.
     - High (flow)
     - The cause was the multipliers that the placer put into the history channels and the band below the column, and the SRAM straps that left few Metal5 tracks over the column. Global placement now holds the band to 30% and the channels to 40%, the straps stand 40 um apart, and the corner setting, which the legalizer had turned into an empty keep-out, is gone. One set of settings routes all three netlists with no violation and positive setup at 6.667 ns.
     - Run record Three netlists on one flow (``make netlists``), release 2.1 run
   * - F6
     - In the shift mode the crossings' bound of one functional period caught ``scan_en`` counted from ``clk`` at the ``cfg_clk`` flip-flops (3.67 ns after its input delay), which set the mode's worst slack and moved with the functional clock.
     - Medium (constraints)
     - The crossings' bound starts at the registers, so ``scan_en`` is timed at the shift clock at both clocks' registers with its port budget.
     - Run record Shift mode constraints; release 2.1 run, ``slack`` and ``exceptions``
   * - F7
     - The change tests started from ``REVISION`` 0x0101, so they ran on the build of ``rtl/``, not on the database that release 2.0 handed to the chip.
     - Medium (verification)
     - The tests take the base's ``REVISION``, and release 2.1 runs them on its own routed database.
     - Release 2.1 run: ``make eco-tests`` in ``release-2.1-checks``
   * - T1
     - The plan named three registers, which are eight flip-flops, and gave no spare budget; the four nearest clusters hold 44 gates that are not inverters or buffers, against an estimate of 45 to 55.
     - High (build)
     - The change takes 64 gates and 8 spare flip-flops of six clusters (eco/release_2_2.py), with ``Q_N`` for inversions, spare complex gates with two inputs on one net standing in for NAND and NOR, spare buffers where a net would pass the fanout limit of eight, and each push bit built as ``push[k] | (push[95] & count[k])``. The match of the eight registers is committed (eco/release_2_2_registers.txt); the equivalence checks pair registers by their own search and do not read it.
     - Release 2.2 run: the metal-only stage, ``frozen``, ``equiv``, ``make release-2.2-checks`` (change paths, floorplan with the taken spares)
   * - T2
     - No net carries a point's flag: each flag register's data logic folds the point's flag into a complex gate with the held flag, so the OR of nine flags is a sum of products.
     - High (function)
     - The terms are taken from the inputs of those gates (twelve terms), and ``flag_point_q`` is a matched register, so the equivalence of the changed netlist with the change's RTL proves them. A bench case raises a flag that the field already holds.
     - Release 2.2 run: ``equiv``, equivalence of the change in ``release-2.2-checks``; the bench's flag cases
   * - T3
     - The FIFO's data pins of bits 61 to 63 have 2.21 to 2.26 ns of setup at 6.667 ns, a spare detour costs up to 1.47 ns, and the select ``push[95]`` drives five loads, so six more break the fanout limit of eight.
     - High (timing)
     - The bit gates stand in the clusters beside the FIFO (c5r0, c5r1), the positive select goes through a spare ``sg13g2_buf_2`` and the others take its complement, and far count bits go through spare repeaters. The bits' data pins keep at least 1.01 ns of setup at 6.667 ns in the first trial.
     - Release 2.2 run: ``slack`` at both clocks, ``electrical``; the change's path table
   * - T4
     - A spare flip-flop's output reaches a FIFO entry's scan input with 0.130 ns of hold at the fast corner, so the new short paths could be tight.
     - Medium (timing)
     - Hold is judged on the changed layout in both modes at the fast corner; spare buffers stay free for padding.
     - Release 2.2 run: ``slack`` (hold, fast corner, both modes)
   * - T5
     - No net carries the update without the stall term.
     - Low (documents)
     - The change takes the statistics gates' enable, ``~stall_post & update``, which is the same next state under the hold of ``stall_post``; the specification says so.
     - Equivalence of the change
   * - T6
     - Bits 62 and 63 share two nets in release 2.1 (the ``nor3`` output and its buffer).
     - Low (build)
     - Both nets' FIFO pins move; the bit 61 logic keeps the ``nor3`` output, and the buffer is left with its input on its net and no load.
     - Equivalence and ``structure`` in the release 2.2 run
   * - T7
     - The RTL must write the registers as built (on ``clk``, with the core reset and an explicit hold), and the plan named no files to commit.
     - Medium (build)
     - The RTL patch writes them so; the change list, its generator, the register match, both configurations and the make targets are committed.
     - Release 2.2 run
   * - T8
     - The spare flip-flops' outputs stay on their scan chains and must keep those loads.
     - Low (test)
     - The change adds loads to the scan nets and takes new ones only from ``Q_N``; the chain order is unchanged.
     - Own scan shift and capture checks and the scan chain view in the release 2.2 run
   * - T9
     - The plan did not say which views the chip takes again; Liberty views cannot be assumed unchanged.
     - Medium (integration)
     - ``scripts/compare_views.py`` holds the LEF, the four hand-off SDCs and both CSV views to release 2.1's digests and lists the others as changed or kept; the release notes give the list.
     - ``make release-2.2-checks`` (views kept)
   * - T10
     - The interface's wording "sets at least one flag bit of the summary by itself" was unclear, and the stall table did not name the new registers.
     - Low (documents)
     - The interface says that a point counts when its own comparison raises a flag, even one that an earlier point of the field raised; the specification's stall table names the change's registers.
     - Gladewater-SEA interface, Fields; Gladewater-SEA specification, Stall
   * - T11
     - The plan named no directed tests, so mutants of the count would survive.
     - Medium (verification)
     - The change's bench adds the flagged point cases (0, 1, several, 62, 63, 64 and more, several flags, one sample, restart, core reset, limits between fields) under random gaps and backpressure, bit-exact against the model.
     - Release 2.2 run: ``bench``, ``coverage``, ``mutants`` of the change's configurations
   * - F8
     - The timing views asked 57 ps more hold at ``res_ready`` than flat timing (``MODELS FAIL: 4 group checks disagree``, -0.0568 ns slow, -0.0215 ns fast, in the release 2.1 run). The session that wrote the views timed the inputs of a gate that carry one signal as switching together, and one ``a221oi`` after ``res_ready`` takes the signal and its complement, which shortened the early path to ``u_post.fifo_count_q[1]`` by 50 ps. Flat timing, the sign-off and the view writer time the same seven setup and seven hold endpoints; the class table counts each endpoint under its worst path's class.
     - Medium (views)
     - The view sessions and the path classes time each gate input alone (a hook of the layout tool), and a view session stops if more than one corner is loaded. Views rewritten from the release 2.1 database pass ``check-models`` at both clocks (92 group checks within 20 ps, largest -0.0122 ns); a small netlist shows the same 50 ps.
     - ``check-models`` in the release 2.2 run
   * - F9
     - Two control mutants survived release 2.1's bench: 100 (the stall term of a post-processor input gate's enable at 1) and 106 (a bit of the sum check's issue counter at 1).
     - Medium (verification)
     - Neither shows at a port of a block that keeps the specification's rules, so each is proved equivalent: a harness puts the registers in which the mutant differs beside the unchanged RTL and k-induction shows that they agree wherever the RTL reads them (mutant 100 with the lane step rule that the RTL asserts, mutant 106 with no assumption). Runs that drop the rule, or model a worse mutant, must fail, and do. The harnesses are in ``tests/formal``.
     - ``make mutant-proofs`` in ``make ci`` and in the release 2.2 checks; run record, Control survivors of release 2.1
   * - F10
     - The generated input hold table read "riseing" in its ``res_ready`` rows.
     - Low (documents)
     - The generator writes the edge as a word, and the table is written again.
     - Gladewater-SEA integration notes, input hold table
   * - D1
     - The gap between the two history pairs keeps three free rows between the backs of two macros. The first trial of the derivative placed 16 operand registers and 35 input-stage registers there; the worst path started at ``u_mac.g_bank[1].g_axis[1].operand_error_q[13]`` in the gap, whose multiplier stood beyond ``hist_o1``, 1.32 ns of clock-to-output and wire, and the squarer lost 0.4 ns to a hold cell on its setup path.
     - Medium (timing)
     - The floorplan cuts the gap's rows east of the corridor, so no cell stands there, and the corridor's density limit falls from 40% to 30%. In trial 4 the worst placement path became a port path with +0.489 ns, and no gcell edge was over capacity in the first round.
     - Run record Release 3.0: the north-south derivative, Floorplan trials (trials 1 and 4); release 3.0 run: ``slack``, ``make timing-classes``
   * - D2
     - The corridor's track budget does not close: 128 setpoint bits and about 290 nets from each channel need about 700 vertical tracks, where Metal2 and Metal4 give about 540. In the first trial a cut below the column was crossed by 411 nets in the corridor and 174 over the column on TopMetal1, and the router warned of areas over the column that ask up to 164% of what detailed routing can fill.
     - Medium (routing)
     - The plan counts TopMetal1 over the column as part of the budget and gives the cut's figures. The corridor's density falls to 30% to keep the MAC array out, and global routing stops on any gcell edge over its adjusted capacity, as for the first chip. Detailed routing ends with no violation.
     - Release 3.0 run: ``routing``, ``drc``; run record Release 3.0: the north-south derivative, Floorplan trials (congestion pictures)
   * - D3
     - The stall copy that drives the upper pair's memory enables stays with the sequencer, about 1,000 um from ``hist_e0``: +1.498 ns at 6.667 ns in the first trial, against +3.196 ns in release 2.1, through a ``nand2_1`` that drives 0.153 pF.
     - Low (timing)
     - None. The path closes with over 1 ns to spare at the slow corner and no exception, which the requirements ask for. The class ``stall_to_enables`` of ``make timing-classes`` times every stall register to every gate enable and SRAM memory enable.
     - Release 3.0 run: ``make timing-classes`` (``stall_to_enables``)
   * - D4
     - The placer put both setpoint stages in the south half (medians at y 490 and 410 um), with up to 1,361 um from a north pin to the first stage, driven by one buffer (a 0.95 ns edge at ``sp_in[70]``'s register).
     - Low (timing)
     - Holding each stage in rows at its end of the corridor was tried twice (trials 2 and 3). Fixed before the first placement, the first stage took the rows that the input stage needs, and the squarer fell to +0.200 ns at global route; fixed after the scan chains were stitched, the chains ran to where the stages had been: the scan nets' half-perimeter grew by 104 mm (87 mm of it at the setpoint registers) and the global routes by 131 mm. The stages stay with the placer, and both port groups meet their budgets at both corners.
     - Run record Release 3.0: the north-south derivative, Floorplan trials; release 3.0 run: ``slack``, ``make timing-classes`` (``sp_in`` and ``sp_out`` groups)
   * - D5
     - The plan gave every row site within about 180 um of a spare cluster; the flow measured 294.8 um at (522.78, 816.48) just below the column, 5.2 um inside the 300 um stop, because the clusters of the fourth tile row moved north into the lower channel.
     - Low (documents)
     - The specification gives the measured figure and its place. The margin is small but the flow stops when it is gone.
     - Placement stage log; ``check-utilization`` in the release 3.0 run
   * - D6
     - The scan pins stand at seven equal heights, while the stripes are balanced by count: chain 2's ``scan_in`` lies about 350 um from its first flip-flop. Release 2.1 has the same pattern.
     - Low (test)
     - None beyond the text: the pins are placed before the chains are known, and the shift clock of 40 ns leaves room for the wire. The shift mode's setup and hold close at both corners.
     - Release 3.0 run: ``slack`` in the shift mode, ``check-scan``
   * - D7
     - The plan gave a 698 um column, 90.72 um channels and a 41.58 um gap, and a starting utilization from the RTL freeze's 350,976 um\ :sup:`2`, which would give 53.45%; the macros snap to the rows (704.68, 92.90 and 43.76 um) and the folded RTL synthesizes to 344,642 um\ :sup:`2` (53.05%).
     - Low (documents)
     - The specification takes the figures from the floorplan and macro stages.
     - Floorplan and macro stage logs of the release 3.0 run
   * - D8
     - Text carried over from the first chip: the clock tree "as in the first chip", whose clock pin is on the south edge; the ``cfg_clk`` tree rooted at the south edge; the stall copies and setpoint stages named west, middle and east.
     - Low (documents)
     - The specification names the pins' edges for each outline. The register names stay, since they are the RTL's and both outlines share it.
     - Gladewater-SEA specification, Clocks and clock gates and Release 3.0
   * - D9
     - ``signoff/sea_ns*.toml`` hold the views to ``views/release_3.0``, which did not exist, so the first build could not pass ``rebuilt``.
     - Low (process)
     - A build of the release commit's flow writes the views, which are committed (``make release-3.0-committed-views`` of commit 3cd03b3); the release run from a clean checkout must write them again byte for byte.
     - Release 3.0 run: ``rebuilt``
   * - F11
     - ``make signoff`` in this checkout failed: it laid out release 2.1's RTL from a patched copy and held its views to release 2.1's, and its ``rebuilt`` check failed on the Liberty views, which this checkout writes with the fix of F8.
     - Medium (process)
     - Release 2.1's and 2.2's patches are folded into ``rtl/``, the model, the bench and the cases, with ``REVISION`` 0x0300. ``make signoff`` lays the folded RTL out whole in the requirements' outline in ``build/sea``, and its ``rebuilt`` check holds the views to those committed in ``views/`` from a build of the same flow. Releases 2.2 and 2.1 are built by their own commits.
     - ``make signoff`` at the final commit; ``make release-2.2`` and ``make release-2.1``
   * - F12
     - The equivalence checks of a change left registers free and found the pairing themselves, so the committed register match of release 2.2 was no part of any check. Swapping the spare flip-flops of count bits 0 and 1 in ``eco/release_2_2_registers.txt`` would have passed.
     - Medium (verification)
     - The ECO equivalence check reads the match beside the change list. Each pair's register and spare flip-flop drive a port of their own in the copies that the checker reads (``scripts/expose_register_match.py``), and a change that takes a spare flip-flop without a match stops before the check. On the release 2.2 run's inputs the right match passed and the match with count bits 0 and 1 swapped ended without a proof (exit 2).
     - ``make eco-tests``: ``eco_spare_flip_flops`` with its match, swapped and missing
   * - F13
     - The rule of Metal-only changes asked for a spare diode on every long new net. Release 2.2 connected none, although eight new nets span more than 300 um, and the antenna checks found no violation. Working the case also showed that the global router cures a net that no bridge can cure with a new diode, after the stage had checked that no instance changed, so a metal-only change could add a cell and still end as clean.
     - Medium (layout)
     - The rule is the kit's antenna ratios as the checks measure them, and the stage writes every changed net's worst ratio as a share of its limit and stops over 100%. It checks the instances again after routing and stops on any cell that routing added, removed or moved. Release 2.2's longest new net reaches 52.7% of its limit, and its nearest net 98.1%.
     - ``make eco-tests``: ``eco_antenna_open_net`` and ``eco_antenna_open_net_diodes``; ``make antenna-ratios`` on release 2.2
   * - F14
     - The hand-off constraints named as their clock reference the register nearest the mean clock arrival, chosen afresh on every layout. Hundreds of ``clk`` registers lie within a few picoseconds of the mean (403 within 5 ps on this checkout's layout), so rerouting by a metal change moves the choice. Release 2.2 took ``u_seq.check_address_q[0]`` in place of release 2.1's ``u_reg_file.g_limit[4].limit_value_q[3]``, 6 ps later at the slow corner, and the chip had to take the constraints again. On this checkout's layout the change list ``revision_fefe`` moved the reference from ``u_mac.g_sum[0].error_sum_q[6]`` to ``error_sum_q[11]`` in all four files.
     - Medium (integration)
     - The reference is chosen once on the all-layer layout and kept by its metal changes: ``VIEW_REFERENCE_DIR`` names the views of the release that the change starts from. The constraint writer stops if a kept register is missing, or lies more than 10 ps (half of the tolerance of ``check-models``), early or late, from the register nearest the changed layout's mean at either corner.
     - With the kept reference the four files of the ``revision_fefe`` change equal those of the base layout. ``check-models`` passes on both layouts (largest hand-off difference 0.4 and 1.4 ps). The writer stops on a kept register 27.1 ps away and on a missing one, and ``check-models`` fails on a reference 25 ps early and on a heading arrival 30 ps late.
   * - F15
     - A release run failed on a full disk, and nothing checked the room first: the release 3.0 run at f99cabb passed its sign-off runs and every other release check for 100 minutes, and then 7 of its 18 change test expectations stopped on ``No space left on device``.
     - Medium (process)
     - Every release target and ``make signoff`` check the free space of their build folder before they start, against the measured peak of that run with a margin, and stop at once with a plain message when it is short (``scripts/check_free_space.sh``); ``make eco-tests`` checks its own figure and removes each case's databases once the case has ended (Gladewater-SEA specification, Disk room).
     - ``make release-3.0 RELEASE_FLAGS=--record`` and ``make signoff RELEASE_FLAGS=--record`` at 08349c7 and ``make release-2.2`` and ``make release-1.2`` at 720d76c, each with its room checked first and its peak measured (run record Disk room); on a build folder of 1 GiB all five targets stopped within a second with ``FREE SPACE FAIL``
   * - F16
     - A setpoint stage flip-flop could end a scan chain, and the setpoint check had been eased to allow it: four bus bits of release 3.0 (22 and 7 between the stages, 71 and 74 after them) and one of the requirements' build drove a ``scan_out`` port as well as the bus, so the chip's scan outputs toggled with setpoint data in functional mode and those bus nets carried a port's load. The setpoint check's first rule fails on that release 3.0 layout on bits 7, 22, 71 and 74.
     - Medium (layout)
     - The stitch finds the 256 stage flip-flops by their connections, stops unless it finds all of them, and ends each chain on its last flip-flop that is neither a stage nor a synchronizer first stage. The setpoint check is back to its first rule: a stage's output reaches the next stage's data and scan inputs and nothing else. A planted fault puts ``scan_out[1]`` on stage 1 of bit 22.
     - ``check-setpoint`` in both runs at 08349c7 (``SETPOINT PASS``); the first rule fails on the layout of f99cabb's flow on bits 7, 22, 71 and 74; the fault ``setpoint_scan_out_stage`` caught by ``make own-checks-faults`` on both outlines' builds
   * - F17
     - The change test ``spare_flip_flops_checks`` failed on release 3.0: its list takes cluster ``spare_c0r1``, beside the input stage in the requirements' block and about 760 um south of it in the derivative, and missed setup by 0.189 ns at 6.667 ns (``err_valid`` to ``u_input.ready_q``, whose data net also ran to the far spare).
     - Low (verification)
     - The list still runs on the derivative. On the layout with the fixes of F16 and F18 it passes there, with +0.0006 ns on ``err_valid`` to ``u_input.ready_q`` (a probe at 2d55126), so it must pass on both outlines. ``eco_spare_flip_flops_north_south`` is the same change drawn for the derivative, on ``spare_c0r4`` about 25 um from the input stage, and must pass all three checks there. ``eco_spare_flip_flops_far`` takes ``spare_c0r0``, about 1,010 um south of the input stage, as the derivative's case whose far spares the timing check must catch: it must fail ``eco-timing`` alone, and its log must name a setup miss that ends at the input stage or at a taken spare flip-flop. Gladewater-SEA specification, Metal-only changes, gives each case's outcome on each outline.
     - ``make release-3.0`` at 08349c7: ``spare_flip_flops`` and ``spare_flip_flops_north_south`` passed all three checks, and ``spare_flip_flops_far`` failed on ``eco-timing`` alone at -0.409 ns from ``err_valid`` to ``u_input.ready_q``, all as stated (that run missed another change test, F19), and the run at 3cd03b3 gave the same outcomes
   * - F18
     - Release 3.0's IR drop was six times release 2.2's: the buffers of the 174 north pins, which stand at a 0.96 um pitch over 168 um, packed the three rows under them, 113 on the cells of one VDD rail, and drew their current through that rail's via stacks (1.147% VDD, 0.938% VSS, against 0.184% in release 2.2; all 160 cell pins over 0.5% in those rows).
     - Medium (layout)
     - The placement stage puts each port buffer of the north band below its pin in one of the 16 rows under the band before legalization, so that each rail carries about 22 (Gladewater-SEA specification, Release 3.0: the north-south derivative, Power grid). The requirements' outline has no such band and keeps its placement of port buffers.
     - ``make release-3.0`` at 08349c7: 0.230% on VDD and 0.249% on VSS at 6.667 ns, setup +0.406 ns, hold +0.063 ns and every port budget met at both clocks; ``runs/ir_north_3_0.png`` against ``runs/ir_north_3_0_f99cabb.png``
   * - F19
     - Found by the release 3.0 run at 08349c7: the change test ``antenna_open_net`` expects the ECO stage to stop on a diode that the router adds to a driverless net between two spare inverters about 1.6 mm apart, a net that no bridge cured on the requirements' layout. On the derivative's release layout the router cured it with bridges alone (69.9% of the kit's limit), the stage passed, and the run ended with ``RELEASE FAIL`` on that expectation.
     - Low (verification)
     - As for F17, the list stays in on the derivative with the outcome that its layout gives (pass, every changed net under its limit), and ``eco_antenna_open_net_north_south`` is the derivative's open net: two spare ``or2_1`` inputs, the smallest gate area of the spare gates, about 2,010 um apart in ``spare_c0r0`` and ``spare_c3r5``, on which the stage must stop on the router's diode, and which must pass with the two clusters' spare diodes on it.
     - ``make release-3.0`` at 3cd03b3: ``antenna_open_net`` passed, ``antenna_open_net_north_south`` stopped on the router's diode and ``antenna_open_net_north_south_diodes`` passed, all as stated, and the run ended with ``RELEASE PASS``
   * - F20
     - One flow lays out every outline, so a flow change for one moves the others: ``make release-3.0`` built the derivative from this checkout's flow, and a flow change made for another outline after 3cd03b3 would write a layout other than the released one, which ``rebuilt`` or a change test's outcome would show.
     - Medium (process)
     - ``make release-3.0`` builds release 3.0 by its release commit 3cd03b3 in a clone under ``build/release-3.0-commit/commit``, with that commit's ``make release-3.0 RELEASE_FLAGS=--record``, and holds its views to ``views/manifest_3.0.txt``, as the older releases are built. The recovered outline's settings are chosen by ``SEA_OUTLINE=recovered`` and leave the frozen outline's and the derivative's as they were; the requirements' build at 73bb61c wrote the same routed DEF, netlist and views as at b207f4e.
     - ``make release-3.0`` at 930f9cd: the clone's run at 3cd03b3 ended with ``RELEASE PASS``, and all 31 rows of ``views/manifest_3.0.txt`` were equal; ``make signoff`` at a995aba and 930f9cd wrote the views of ``views/`` again (``rebuilt``, 11 of 11)
   * - F21
     - A change test's expected outcome rested on 0.6 ps: ``eco_spare_flip_flops`` passed on release 3.0 at +0.0006 ns, so any change of the netlist or the flow could flip it.
     - Low (verification)
     - On release 3.1's layout every expectation that rests on timing keeps 50 ps between the changed layout's worst setup and hold slack and zero, checked after each ``eco-checks`` pass by ``scripts/check_eco_slack.py``; a case short of that would be drawn again for the layout. Release 3.0's table stays as released, since its layout and outcomes are those of its release run.
     - ``make release-3.1`` at 930f9cd: a margin line after each of the four ``eco-checks`` passes, each ``ECO SLACK PASS`` (setup +0.400 ns, hold +0.064 ns); the script fails on the same report with a margin of 0.07 ns (hold +0.0639 ns) and on a missing report
   * - F22
     - The supply drop maps carried no scale: ``runs/ir_north_3_0.png`` showed colours without figures, so a reader could not tell 0.2% from 1%.
     - Low (documents)
     - ``scripts/ir_map.py`` draws a legend bar with its stops in percent of the rail, rings the worst bin and writes its value and place, and maps the whole block with ``--band whole``; release 3.1 has ``runs/ir_3_1.png``.
     - ``runs/ir_3_1.png`` from the release 3.1 run, ``runs/ir_north_3_0.png`` from ``make release-3.0`` at 930f9cd and ``runs/ir_north_3_0_f99cabb.png`` from the probe of f99cabb's flow built and analysed again at 720d76c (1.147% again), each with its scale and worst point; the script fails on a missing file and on an unreadable line
   * - F23
     - Runs of record were not at the final commit, and one was stopped by a kill aimed at another: ``make signoff`` at 08349c7 and releases 2.2 and 1.2 at 720d76c against the final commit b207f4e, and a release run stopped in placement by a name pattern.
     - Low (process)
     - The runs of record are made at the final flow commit, each in a clean clone with an empty build folder, and the commits after them change records only and say so. A run is stopped by its own process id, which its launcher keeps, never by a name pattern; no script of the project stops a process.
     - ``make release-3.1``, ``make release-3.0`` and ``make signoff`` at 930f9cd, and ``make release-2.2`` and ``make release-1.2`` at a995aba with the same recipes, each in a clean clone, none stopped (Gladewater-SEA sign-off record)

The first review also recomputed these figures and found them right: the macro area of 0.472 mm\ :sup:`2`, a core of about 1,640 x 1,095 um, 123-bit history words with 27-bit squares, the 33-bit and 45-bit accumulators, a window of at least 65 taps, 249 cycles per point at N = 496 and 277 cycles per sample at 480 kS/s, the port budgets of 4.3, 3.5 and 3.9 ns, about 1.6 ns on the SRAM read path, the SRAM outputs holding during a stall, the pin counts per edge and the kit's fanout limit of 8.

The review of release 1.2 also found these right: both receiving leaves of the first list within the leaf size of eight and with edges of 0.100 and 0.309 ns, hold on the moved pins in the shift mode at the fast corner (0.935 ns at the clock gate, 0.665 ns at ``operand_error_q[1]``, measured on the first version of the list, whose edits of those two pins the final list keeps), no fill cell touched by the change, and the LEF, both SDC files and both CSV views equal to release 1.1's, while the GDS, the netlist, both SPEF files and all four Liberty views must be taken again.

The review of release 1.1 also found these right: the 6 x 4 grid's geometry and the cluster moves, the starting utilization with the spares and revision cells inside the band and the die goal held, more than 1% of the synthesized cells as spares, two tie cells per revision bit (the kit's two differ below Metal1), and the revision register's read timing and crossing, which the tie cells do not touch.

Every run named in the last column passes on the RTL, and on the synthesized and final netlists from four power-up states each, in the whole sign-off run recorded in Gladewater-SEA sign-off record.
