Scan capture on the final netlist
=================================

``make check-scan`` now ends with a capture check after the shift check. It ran on ``build/flow/12_finish.v``, the default ``SCAN_NETLIST``, with the kit's cell and SRAM models without delays (``FUNCTIONAL``, no specify blocks) on 4 threads, seed 1 and 32 patterns (``CAPTURE_SEED`` and ``CAPTURE_PATTERNS``). The whole target took 118 s, of which the trace and the shift part take a few seconds and the capture simulation the rest.

How the check works
-------------------

The chain trace also writes ``scan_flops.svh``, the 3,424 flip-flops in chain order with the inversions in front of each, and the six SRAM macros. The testbench holds two copies of the netlist with the same functional inputs, which are drawn anew for each pattern, and with both resets held inactive.

- The capture copy is loaded through the chains with ``scan_en`` and ``scan_mode`` high and both clocks in phase at 40 ns, as in the shift check.
- The reference copy is loaded directly. The multiplexer output inside each flip-flop cell is forced to the pattern's bit for one edge of both clocks, with ``scan_en`` high so that every clock gate is open, and then released. Both copies are read directly after loading, and every flip-flop must hold its bit.
- Both copies then get the same pseudo-random contents and read register in every SRAM model. The capture copy goes to the capture mode (``scan_en`` low, ``scan_mode`` high) and the reference to the functional mode (both low).
- Each copy gets exactly one ``clk`` edge and, 40 ns later, exactly one ``cfg_clk`` edge.
- The reference's flip-flops are read directly as the expected state, and the capture copy is unloaded through the chains while the next pattern shifts in. Every flip-flop of every chain is compared, and the SRAM contents and read registers of the two copies must also agree.

Both clocks pulse once, so that chain 7 captures as well as chains 0 to 6. Because ``clk`` and ``cfg_clk`` are asynchronous, their edges come one after the other. At a common edge every path between the domains would take whatever the simulator's event order gives. In this order the ``cfg_clk`` flip-flops see the values that the ``clk`` domain has just captured, which is one order that the hardware can also take, and both copies take it.

The reference runs with ``scan_mode`` low because that is the functional mode. The check therefore also shows that ``scan_mode`` changes nothing in the capture cycle except the reset source. The four flip-flops of ``u_core_reset`` and ``u_config_reset`` are loaded with 1 in every pattern. The reference's resets then come from released synchronizers and the capture copy's from the inactive ports, so both copies see inactive resets.

The simulator updates a flip-flop only after all clock edges of the time step have arrived, so the 14 to 17 zero-delay buffer levels of the ``clk`` tree cause no race (the notes in ``tools/``, Own checks). The testbench still counts every reference flip-flop whose next state is neither its old state nor the value at its data input just before its edge, and it fails on any such race.

Results
-------

.. code-block:: text

    capture seed 1, 32 patterns, 8 chains, 3424 flops
    load: 0 flops wrong in the capture copy, 0 in the reference
    reference: 0 next states unknown, 0 raced; SRAM macros: 0 differ
    SCAN CAPTURE PASS: 8 chains, 3424 flops compared in each of 32 patterns, seed 1

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Compared
     - Mismatched
     - Changes in 32 captures
     - Flip-flops changed at least once
   * - 0
     - ``clk``
     - 477
     - 15,264
     - 0
     - 1,750
     - 436
   * - 1
     - ``clk``
     - 478
     - 15,296
     - 0
     - 1,541
     - 443
   * - 2
     - ``clk``
     - 478
     - 15,296
     - 0
     - 2,290
     - 464
   * - 3
     - ``clk``
     - 477
     - 15,264
     - 0
     - 3,358
     - 443
   * - 4
     - ``clk``
     - 478
     - 15,296
     - 0
     - 2,014
     - 340
   * - 5
     - ``clk``
     - 478
     - 15,296
     - 0
     - 308
     - 107
   * - 6
     - ``clk``
     - 478
     - 15,296
     - 0
     - 1,082
     - 204
   * - 7
     - ``cfg_clk``
     - 80
     - 2,560
     - 0
     - 144
     - 36

The shift part passed as before (``SCAN SHIFT PASS: 8 chains, 3424 flops, 16216 bits compared over 2454 cycles``). A run with seed 7 and 8 patterns also passed.

The SRAM contents matter. In a trial run with the SRAM fill taken out, 4 patterns gave 470 unknown next states in the reference, 187 mismatches in chains 0 to 2, and differing SRAM contents in 23 of the 24 comparisons. The capture copy's SRAMs are written with random data during the shift, while the reference's SRAMs hold unknown words.

Planted faults
--------------

``make own-checks-faults`` plants two faults that the shift check passes. The first feeds the scan enable of one setpoint flip-flop from ``scan_mode``, and the second feeds the test enable of the clock gate of ``u_mac.g_bank[0].g_axis[0]``'s operand register from ``scan_mode``. In the shift mode both inputs are high, as they should be, but in the capture cycle the flip-flop shifts and the gate stays open.

.. list-table::
   :header-rows: 1

   * - Fault
     - Shift part
     - Verdict of the capture part
   * - ``SCE`` of ``u_setpoint.sp_west_q[4]`` on ``scan_mode``
     - ``SCAN SHIFT PASS``
     - ``SCAN CAPTURE FAIL: 1 of 8 chains and 0 SRAM macros differ from the reference, seed 1`` (12 of 32 patterns wrong in that flip-flop)
   * - Test enable of ``u_mac.g_bank[0].g_axis[0].u_gate_operand_error`` on ``scan_mode``
     - ``SCAN SHIFT PASS``
     - ``SCAN CAPTURE FAIL: 2 of 8 chains and 0 SRAM macros differ from the reference, seed 1`` (107 and 198 mismatches in chains 0 and 1)

With a trial reference that ran with ``scan_mode`` high instead, both faults passed, which is why the reference runs in the functional mode. The whole fault run caught all 13 faults in 416 s. The four scan faults that pass the trace each spend about 95 s in the capture simulation. The two older ones that break the shift also fail the capture part, where the chains cannot load the patterns.

A flip-flop whose functional ``D`` input was tied to 0 (``u_setpoint.sp_west_q[4]``) passed both parts. The reference is the same netlist, so it carries the same cut. This check compares the scan capture of a netlist with its own functional behaviour. A wrong function is left to the equivalence proofs, and sign-off's ``equiv`` proves the final netlist equal to the synthesized one.

What is not checked
-------------------

- Timing. The models run without delays, so the capture shows the logic of the capture cycle and nothing about the routed skew, hold at the capture edge or a capture at speed. The SRAMs' read-data timing and their early clock are not simulated.
- Coverage. The patterns are random, not generated for faults, and no fault coverage is measured. Only 2,473 of the 3,424 flip-flops changed state in at least one of the 32 captures. The others held in every pattern, mostly behind clock gates whose stall and valid conditions stayed closed, so their data paths were compared only while holding. Chain 5 (the post-processor's minimum and maximum registers) changed least, at 107 of 478.
- SRAM internals. The SRAM models are written directly before each capture, and only their contents and read registers are compared after it. Their BIST port and any defect inside the macro are outside the check.
- Resets. Both resets stay inactive, and the reset synchronizers are always loaded released, so no reset is asserted in a capture cycle.
- The order of the clocks. ``clk`` always pulses before ``cfg_clk``. The other order and a common edge are not run.
- The loading of the reference reaches into the kit's simulation models by their internal names (the flip-flop's ``int_fwire_d``, the SRAM model's ``memory`` and ``dr_r``). A new model version with other names stops the compile, which fails the check.
