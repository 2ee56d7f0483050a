Gladewater-SEA design review
============================

The architecture was reviewed before design work from the requirements and the plan alone, and a second time after the plan had been fixed for the first findings. Each review worked concrete cases through the plan step by step, recomputed its budgets and kept only the faults that it could show with a failing case. The plan was fixed for every finding below, and each fix has a testbench run that covers it.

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

The first review also recomputed these figures and found them right: the macro area of 0.472 mm\ :sup:`2`, a core of about 1,640 x 1,095 um, 123-bit history words with 27-bit squares, the 33-bit and 45-bit accumulators, a window of at least 65 taps, 249 cycles per point at N = 496 and 277 cycles per sample at 480 kS/s, the port budgets of 4.3, 3.5 and 3.9 ns, about 1.6 ns on the SRAM read path, the SRAM outputs holding during a stall, the pin counts per edge and the kit's fanout limit of 8.

Every run named in the last column passes on the RTL, and on the synthesized and final netlists from four power-up states each, in the whole sign-off run recorded in Gladewater-SEA sign-off record.
