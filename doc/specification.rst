Gladewater-SEA specification
============================

Gladewater-SEA is the dose-weighted synchronization error analyzer of the scanner's exposure-control ASIC. For every sample of the metrology stream it computes the moving average (MA) and moving standard deviation (MSD) of the x, y and focus errors over a window of up to 496 taps, weighted by the slit intensity profile, and it sends a summary at the end of every exposure field. The block is one flat IHP SG13G2 macro, top module ``sea``, with a 133 MHz core clock, six single-port SRAM macros and about 30,000 standard cells. The ASIC holds one instance.

The ports, the register map, the arithmetic and the outcome of every request are given in Gladewater-SEA interface, which you should read first.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - ``sea_input``
     - Two-entry skid buffer with a registered ``err_ready``, one 14 x 14 signed squarer shared by the three axes, and the assembly of the history word
   * - ``sea_history``
     - Four 256 x 64 macros forming bank E (even samples) and bank O (odd samples), and the capture registers at their outputs
   * - ``sea_profile``
     - Two 256 x 32 macros, which take the roles of active and next profile bank in turn, and their capture registers
   * - ``sea_mac``
     - Operand registers, twelve multipliers (two taps, three axes, two moments) and six accumulators
   * - ``sea_post``
     - One lane shared by the three axes (rounding, MA squared, the integer square root, field statistics and limit checks) and a four-entry output FIFO
   * - ``sea_seq``
     - Point and field control, SRAM addresses and enables, tap masking, the stall register and its copies, the profile swap and its sum check
   * - ``sea_reg_file``
     - Configuration and status registers in the core domain, and the register-port access to the next profile bank
   * - ``sea_reg_bridge``
     - The ``cfg_clk`` side of the register port and the crossing to the core domain
   * - ``sea_setpoint``
     - The two register stages of the setpoint bus

Every macro and library cell that the RTL uses stands behind a wrapper: ``sea_sram_256x64``, ``sea_sram_256x32``, ``sea_clock_gate`` (on ``sg13g2_slgcp_1``), ``sea_sync`` (two-flop synchronizer), ``sea_reset_sync`` and ``sea_revision_bit`` (on ``sg13g2_tiehi`` and ``sg13g2_tielo``).

A sample accepted on the error stream waits in the skid buffer until the input stage is free. The input stage then squares its three errors in turn and packs errors and squares into a 123-bit history word. When the word is complete, the sequencer writes it into the history in one cycle (the W cycle) and then reads the window back, two taps per cycle, together with their weights. The MAC array multiplies every tap's error and square by its weight and adds them up per axis. After the last read of a point, the six sums pass to the post-processor, which rounds them, takes the square root and pushes the point result into the output FIFO. The last point of a field is followed by its two summary words.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Holds
   * - ``u_history.hist_e0``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Bank E, bits 63:0
   * - ``u_history.hist_e1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Bank E, bits 127:64
   * - ``u_history.hist_o0``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Bank O, bits 63:0
   * - ``u_history.hist_o1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Bank O, bits 127:64
   * - ``u_profile.prof_0``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - One profile bank
   * - ``u_profile.prof_1``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - The other profile bank

Each wrapper holds its macro as ``u_macro``. Every macro has ``A_DLY`` tied high, every bit of ``A_BM`` enabled and its BIST inputs inactive.

A history bank word is 128 bits wide and spans both macros of the bank at one address. Sample s is held in bank s mod 2 at address (s >> 1) mod 256, so the history holds the last 512 samples, of which a window needs 496.

.. list-table:: History bank word
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - Error of x, two's complement
   * - 40:14
     - Square of x
   * - 54:41
     - Error of y
   * - 81:55
     - Square of y
   * - 95:82
     - Error of focus
   * - 122:96
     - Square of focus
   * - 127:123
     - 0

Macro 0 of a bank therefore holds x and the low part of y, and macro 1 the rest of y and focus. Profile word j holds the weight of tap 2j in bits 9:0 and of tap 2j + 1 in bits 25:16, and the other bits are written as 0. A window of 496 taps uses words 0 to 247.

A core reset sets ``prof_0`` active and ``prof_1`` next, whatever roles they had before. The contents of both survive the reset, so a read of ``PROFILE`` after a core reset returns what ``prof_1`` held, which may be the profile that was active.

Pipeline
--------

Each point n takes one W cycle and P = ceil(N/2) read cycles. Read cycle i fetches taps 2i and 2i + 1, which are samples n - 2i and n - 2i - 1. One of them lies in bank E and the other in bank O, so both banks are read in every read cycle. Profile word i carries the two weights. When n is odd, tap 2i lies in bank O, and the two weights are swapped so that each reaches the multipliers of its own bank.

The sequencer holds the address and tag of the next read in registers. At an unstalled edge the macros take the read, and from then on the read moves one stage at each unstalled edge:

.. list-table::
   :header-rows: 1

   * - Unstalled edge after the issue
     - Stage
     - Registers loaded
   * - 0
     - Memory
     - SRAM access starts, tag enters ``u_seq``
   * - 1
     - Capture
     - History and profile capture registers at the macro pins, with no logic in between
   * - 2
     - Operand
     - Twelve weight copies and the masked history operands, beside the multipliers
   * - 3
     - Multiply
     - Products, 24 bits signed for errors and 37 bits for squares
   * - 4
     - Accumulate
     - The six accumulators
   * - 5
     - Lane input
     - The post-processor's input register, after the last read of a point

A tag travels with every read. It carries the first-read and last-read marks, the liveness of both taps, the parity of n, the profile bank and the point's field flags. On a first read the accumulators load the products instead of adding them, so the next point's first read follows the previous point's last read without a bubble.

The W cycle starts only when the input stage flags a complete history word, with all three squares in it. After an idle gap the sample may have been accepted only a few cycles earlier, and the shared squarer takes three cycles. The sequencer plans the W cycle one cycle ahead, so that the W cycle is a registered stall term, and a sample's W cycle follows as soon as its word is complete and the sample before it has started its point, which is at the start of the current point's reads when samples wait.

.. list-table:: Cycles per point
   :header-rows: 1

   * - Window N
     - Read cycles P = ceil(N/2)
     - Cycles per point P + 1
     - Points per second at 133 MHz
   * - 65
     - 33
     - 34
     - 3.91 M
   * - 496
     - 248
     - 249
     - 534 k

The requirement is one point every 256 cycles or fewer at N = 496, which is 519.5 k points per second at 133 MHz. With samples always waiting and ``res_ready`` high you should therefore see 249 cycles between point results, 7 cycles inside the limit. The workload run of the testbench prints this interval as ``cycles_per_point``. At 480 kS/s a sample arrives every 277.08 cycles, so the pipeline waits at least 28 cycles for each sample at N = 496.

A sample accepted by an idle block gives its point result on ``res_valid`` in time to be taken at the (P + 41)-th ``clk`` edge after the edge that accepted it, which is the 289th at N = 496, and one edge later for each W cycle of a later sample before its FIFO push. The edges add up as 9 to the first read, P - 1 more reads, 5 to the lane input, 1 to start the lane, 25 lane steps up to the FIFO push, 1 to the output register and 1 to take the word.

Tap masking and the window range
--------------------------------

Tap k of point n is live when k < N and k < D(n), as Gladewater-SEA interface defines. The sequencer counts D from 1 at each window start and saturates it at 496. At the start of a point it loads min(N, D) live taps and counts them down by two with each read. The history operand of a dead tap is forced to zero in the operand stage, and the weight is left alone. An unwritten or stale SRAM word therefore never reaches an accumulator. When N is odd, the last read carries tap N - 1 and tap N, and tap N is masked.

A profile is accepted only when its weights sum to exactly 65,536. A weight is at most 1,023, and 64 x 1,023 = 65,472 < 65,536, so no window of 64 taps or fewer can pass the sum check. N therefore lies between 65 and 496, and a swap request with N outside that range is refused without a sum check.

Arithmetic sizes
----------------

The accumulators are sized for 496 taps of weight 1,023 whatever the profile holds, so that no width depends on the sum check. The results are bounded by the weights of the live taps, which never sum to more than 65,536.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Width
   * - Error e
     - -8,192 to 8,191
     - 14 bits, signed
   * - Square e\ :sup:`2`
     - 0 to 2\ :sup:`26` (67,108,864)
     - 27 bits, unsigned
   * - Weight w
     - 0 to 1,023
     - 10 bits, unsigned
   * - Product w e
     - -8,380,416 to 8,379,393
     - 24 bits, signed
   * - Product w e\ :sup:`2`
     - 0 to 1,023 x 2\ :sup:`26`, below 2\ :sup:`36`
     - 37-bit register
   * - Error sum S1
     - magnitude at most 496 x 1,023 x 8,192 = 4,156,686,336, below 2\ :sup:`32`
     - 33 bits, signed
   * - Square sum S2
     - at most 496 x 1,023 x 2\ :sup:`26` = 34,051,574,464,512, below 2\ :sup:`45`
     - 45 bits, unsigned
   * - MA
     - -8,192 to 8,191
     - 14 bits, signed
   * - M2 and MA\ :sup:`2`
     - 0 to 2\ :sup:`26`
     - 27 bits, unsigned
   * - MSD
     - 0 to 8,192
     - 14 bits, unsigned
   * - Profile sum
     - 0 to 496 x 1,023 = 507,408, below 2\ :sup:`19`
     - 19 bits, unsigned

With live weights that sum to at most 65,536, S1 lies between -8,192 x 65,536 and 8,191 x 65,536, so MA = (S1 + 2\ :sup:`15`) >> 16 lies between -8,192 and 8,191. The lane therefore takes MA from bits 29:16 of the rounded sum and M2 from bits 42:16. S2 is at most 2\ :sup:`26` x 65,536, so M2 is at most 2\ :sup:`26` and MSD at most 8,192. MSD fits in 14 bits, which keeps bits 95:94 of a point result at zero for the record kind.

Post-processor
--------------

The post-processor has one lane for the three axes. It takes a point from its input register and then steps through a fixed schedule:

.. list-table::
   :header-rows: 1

   * - Steps
     - Work
   * - 0 to 2
     - Round S1 and S2 of x, y and focus in turn. The input register is free after step 2.
   * - 1 to 3
     - MA squared
   * - 2 to 4
     - M2 - MA\ :sup:`2`, clamped at zero
   * - 3 to 23
     - Integer square root, two root bits per step, seven steps per axis
   * - 24
     - Field statistics and limit flags updated, point result pushed
   * - 25 and 26
     - Summary words pushed, for a point that closes its field
   * - 0 and 1
     - Summary words of a field that this point's field start closes, pushed ahead of the point

The lane is busy for 25 cycles per point, or 27 when it closes a field, and takes the next point one cycle later. It needs 26 to 28 cycles per point and keeps up with the 34 cycles of a point at N = 65.

The sequencer still guards the lane's input register. While that register is full, it holds the read request of a point's last read and issues idle cycles. Only a last read moves sums into the register, and N >= 65 puts at least 33 reads between two last reads, so the previous point's sums have always reached the register when the check is made. The check must not be made at a point's first read, because the previous point's sums are then still in the MAC array and can fill the register afterwards.

``res_ready`` is not registered. It drives the FIFO pop and the load of the output register through a gate or two, so a word can be taken in every cycle. A registered ``res_ready`` would repeat every word taken while it stays high.

Stall
-----

The stall register ``u_seq.stall_q`` is set from registered terms only, and it acts in the cycle after it is set. It resets to 1.

.. list-table::
   :header-rows: 1

   * - Term
     - Set in the cycle after
   * - ``write_term_q``
     - The sequencer plans the W cycle. The W cycle follows one cycle later, so it is always a stalled cycle.
   * - ``fifo_term_q``
     - The output FIFO holds two or more of its four entries.
   * - ``starve_term_q``
     - No read is pending, no written sample waits, no W cycle is planned or running, no word is complete, and the memory stage, MAC array, lane input and lane are all empty.

The FIFO threshold follows from the stall's delay. A count seen in cycle k sets ``fifo_term_q`` at the edge that ends cycle k and the stall at the next edge, so the lane can still push at the end of cycles k and k + 1, and at the end of k + 2 if the term was clear. The term is therefore set when fewer than three of the four entries are free. The output register holds a fifth word and is not counted.

While a point is still in the MAC array or the post-processor and no history word is waiting, the sequencer issues idle cycles instead of stalling. The last point of a field and its summary words therefore always leave the block.

The stall reaches the point datapath only. It drops the read enables of the four history macros and of the active profile macro (memory enable = write or (read and not stall)), and it drops the enables of the clock gates over the memory-stage tag and the capture, operand, multiplier, accumulator and post-processor registers up to the FIFO push. The following keep running during a stall, so that a stall never blocks the event that ends it:

* the history write of the W cycle,
* the skid-buffer fill and ``err_ready``,
* the squarer and the assembly of the history word,
* the FIFO pointers, the pop and the output register,
* the next profile bank, with register-port accesses, the sum check and their capture registers,
* the register file and the register bridge,
* the sequencer's control state and the stall terms,
* the setpoint stages.

A history macro whose read enable was dropped keeps its last read data on its outputs, as the macro's model and operation table state for a cycle without memory enable and for a write without read enable. The W cycle writes with ``A_REN`` low for this reason. The capture register is gated in the same cycles and loads that data at the first unstalled edge.

.. list-table:: Stall register and copies
   :header-rows: 1

   * - Register
     - Drives
   * - ``u_seq.stall_q``
     - The sequencer's read advance and the memory-stage tag gate
   * - ``u_seq.stall_copy_west_q``
     - Read enables of ``hist_e0`` and ``hist_o0``, and the x-axis gates (14)
   * - ``u_seq.stall_copy_middle_q``
     - Read enable of the active profile macro, the y-axis gates, the profile capture gates and the array's tag gate (17)
   * - ``u_seq.stall_copy_east_q``
     - Read enables of ``hist_e1`` and ``hist_o1``, and the focus-axis gates (14)
   * - ``u_seq.stall_copy_post_q``
     - Every post-processor gate but the output register's, and the FIFO push (25); from release 2.2 also the hold selects of the change's three registers (Release 2.2: flagged points by metal)

All five registers load the same value, and synthesis must keep them apart. The stall therefore reaches 71 clock-gate enables and the read enables of five macros instead of thousands of flip-flop enables. The stall nets close at the slow corner with no timing exception.

Profile swap
------------

A ``SWAP`` write with bit 0 set starts the sum check when no swap is in progress, ``NEXT_LOADED`` is set and ``WINDOW_NEXT`` lies between 65 and 496. The sequencer reads words 0 to P - 1 of the next bank, one per cycle, adds up the weights of the taps below N and writes the sum to ``PROFILE_SUM`` one cycle after the last word returns. A check at N = 496 takes about 252 cycles. A sum of exactly 65,536 accepts the swap, and any other sum refuses it. Gladewater-SEA interface gives when an accepted swap takes effect and the outcome of every request that meets it.

The roles of the two macros are exchanged at the first edge at which the swap is accepted, no read of a started point remains to be issued, and either no field is open or the written sample that waits to start carries ``err_field_start``. No point starts at that edge, and the waiting sample starts one cycle later with the new profile. The exchange can fall on a stalled edge. Every read carries its bank select in its tag, so a read issued before the exchange still takes its weights from the macro that was active when it was issued.

A stall can hold the old profile's last read data on that macro's outputs for any number of cycles, and after the exchange the macro is the next bank. A read by the register port or the sum check would replace the data on its outputs. A next-bank access is therefore not granted while the memory-stage tag is valid and names the next-bank macro, that is while a read issued in the macro's former role is still between its pins and the capture register. That read moves only at an unstalled edge, so such an access waits for as long as the stall lasts. While a read waits at the pins, only the W cycle (one cycle) and a full output FIFO can stall the block, so a longer wait comes from backpressure on the result link. For this reason Gladewater-SEA interface asks you to serve the result link while such an access waits. A sum check started right after the exchange waits in the same way.

Register crossing
-----------------

``clk`` and ``cfg_clk`` are asynchronous. The register port crosses between them with a four-phase level handshake. The bridge's request level crosses into the core domain through ``u_reg_bridge.u_request_sync`` and the core's acknowledge crosses back through ``u_reg_bridge.u_acknowledge_sync``. The held words cross as qualified data behind these levels. The bridge holds the write enable, address and write data (``held_write_q``, ``held_address_q``, ``held_wdata_q``), and the core holds the read data (``u_reg_file.read_data_q``). The held words have no reset and load only when an access starts, so they stay stable until the far side has seen the level drop, even when their own side is reset during the transfer.

The bridge registers ``reg_req``. It starts an access when it is idle, ``reg_req`` is high both in that register and at the start edge itself, and the synchronized acknowledge is low, and it loads its held words and raises its request level at that edge. When it sees the acknowledge high, it drops its request level and, for a read, loads ``reg_rdata`` from the core's read data. It raises ``reg_ack`` at that edge only if ``reg_req`` is high there and has been high at every edge since the start, and it drops ``reg_ack`` once the registered ``reg_req`` is low. An access whose request dropped ends without ``reg_ack``, and the bridge is idle again, so the next access starts once the acknowledge is seen low.

The direct reads of ``reg_req`` serve the repeat after a configuration reset. A ``reg_req`` held through that reset can belong to an access whose ``reg_ack`` the master has already seen, and the master may then drop it and change the fields at any edge (Gladewater-SEA interface, Resets). A start on the registered request alone could load fields that followed the drop, and an acknowledge on it alone could answer the next access. An access that is held as the interface asks starts and ends in the same cycles either way. An access raised behind a repeat whose request dropped starts only once that repeat has ended and its acknowledge is seen low. Counted in ``cfg_clk`` edges from the repeat's start: the core raises its acknowledge three to four ``clk`` periods later, which the synchronizer passes by the third edge, so the bridge ends the repeat by the fourth; the core drops its acknowledge two to three ``clk`` periods after that edge, which the synchronizer passes by the third edge after it, so the next access starts by the eighth edge and its ``reg_ack`` is seen by the thirteenth. A master that dropped ``reg_req`` just after the start sees ``reg_ack`` low at the first edge and raises the next access after it, so it counts up to twelve. Each of the three crossings of the acknowledge on that path can take its level one edge late, which gives up to fifteen. A crossing of the request into the core domain that takes one ``clk`` period more still brings the acknowledge's change within 37.6 ns of the bridge's edge at 7.52 ns (33.3 ns at 6.667 ns), before the second ``cfg_clk`` edge that the count above already allows, so it adds no edge at the rated clocks.

The core samples the held words when it sees the request high and is idle. It performs the access in the next cycle, or waits for the next profile bank, loads its read data for a read and raises the acknowledge. It drops the acknowledge when it sees the request low. A request that drops before the access is performed cancels it.

Only the bridge waits for a low level before it starts. After a core reset the core serves a request that it sees high. A core that waited for a low request would deadlock, because a request pending across a core reset stays high until it is acknowledged. An access can therefore be performed twice around a reset, and Gladewater-SEA interface shows that every register is safe to repeat.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain. Each is asserted asynchronously and released through its own two-flop ``sea_reset_sync`` (``u_core_reset``, ``u_config_reset``), which ``scan_mode`` bypasses. Either reset can be asserted alone, and neither disturbs the other domain, the setpoint bus or the contents of the profile macros. Registers without a reset are the held words of the crossing, the setpoint stages, and the datapath registers whose contents only a valid tag or state bit lets through. No port accepts a transfer while the logic behind it is in reset, so ``err_ready`` and ``res_valid`` are low during a core reset and ``reg_ack`` is low during a configuration reset.

Gladewater-SEA interface sets a minimum length of 200 ns for each reset, with both clocks running. Two cases in the crossing need a minimum length, and 200 ns covers each several times over:

* After ``cfg_rst_n`` the bridge's acknowledge synchronizer shows its reset value, low, in the first cycles after release, so the wait-for-low rule alone does not hold off a new access. The core must therefore have seen the request drop and dropped its acknowledge by the time the synchronizer samples again. It sees the drop within three ``clk`` cycles and has its acknowledge low within five more, 60.2 ns in all. The synchronizer samples again at the third ``cfg_clk`` edge after release, at least 40 ns after it, so a reset of 20.2 ns or more is enough.
* A core reset can cut an acknowledge that the bridge has already caught at a ``cfg_clk`` edge. The bridge loads the core's read data two edges later, 40 ns after it caught the acknowledge, and the core must not perform the access again and reload that data before then. After release the core needs six ``clk`` edges (two in its reset synchronizer, two in the request synchronizer, one to sample and one to execute), at least 37.6 ns, so a reset of 2.4 ns or more is enough.

Clocks and clock gates
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Loads
   * - ``clk``
     - 7.52 ns (133 MHz) by the requirements; 6.667 ns (150 MHz) in the 150 MHz grade, at which the layout is closed
     - 40 ns
     - Every core register, the clock gates and the six SRAM clock pins
   * - ``cfg_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns
     - The register bridge with its two clock gates, its acknowledge synchronizer and ``u_config_reset``

The ``clk`` tree is built for the flip-flops and clock gates first, and the SRAM clock pins are then hung on an earlier level, as the read path needs. Every leaf drives at most eight loads. Its buffers stand at most 500 um apart, and each is sized by its load. That spacing follows from the slew at the next buffer at the slow corner. A ``sg13g2_buf_16`` gives an edge of 25 ps plus 0.37 ps for each fF that it drives, so 500 um of clock wire (0.145 fF and 2.49 ohm per um, 72 fF in all) and the next buffer's 16 fF give 58 ps at the driver. The wire's resistance adds ln 4 x 1.24 kohm x (36 + 16) fF = 90 ps at the far end, and the two together (root of the sum of squares) give about 107 ps, which leaves room under the 150 ps limit for routing. A ``sg13g2_buf_8`` gives 127 ps over the same wire. Closer spacing only adds levels, each of which costs at least 0.13 ns at the slow corner. The root of the tree, and of the branch behind each clock gate, is a ``sg13g2_buf_8``. A ``sg13g2_buf_16`` there would take twice the energy for each edge, and most branches behind a gate drive about 200 um of wire and three to six leaves. The gate itself has the drive of a size 1 cell (an edge of 143 ps into 20 fF at the slow corner), so a gate that would drive more than one load drives a ``sg13g2_buf_8`` beside it instead. Every pin of both trees, the buffers' and gates' included, must see an edge of at most 150 ps at the slow corner, and each SRAM clock pin one of at most 0.12 ns. The tree builder sizes a buffer from its own estimate of the load, and on long branches of the gated netlist it left edges of up to 0.164 ns, so the stage gives the driver of each net with a slower edge than 140 ps the next larger buffer, in up to four rounds, before timing repair. A net whose driver is already a ``sg13g2_buf_16`` is split instead: a copy of the driver on the same input net takes the half of the loads farther from the driver and stands at their centre, so both halves keep their level in the tree. The stage stops when an edge, read on placement estimates after repair and legalization, or an SRAM lead misses. The ``cfg_clk`` tree is small and roots at its pin near the bridge, on the south edge in the requirements' outline and on the west edge in the derivative. Every crossing between the two clocks is bounded to one core period (7.52 ns, or 6.667 ns in the 150 MHz grade) and has no hold check. The held words are stable for at least two cycles of the receiving clock before the synchronized level lets them be sampled, so the bound only keeps their wires short.

Most registers are clocked through one of 101 instances of ``sea_clock_gate``, the kit's latch-based gate ``sg13g2_slgcp_1``. Of these, 74 clock the point datapath, and the stall reaches 71 of those. The other three datapath gates are the gate of the output register, which loads on a pop, and the two gates of the next-bank capture registers. Each datapath gate's enable is its stall copy combined with the valid bit or schedule step of its stage. The remaining 27 gates clock control and configuration registers that load rarely (Gates of the control registers). ``scan_en`` drives the test enable of every gate, so that every gated register shifts.

Gates of the control registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input stage, the sequencer, the register file and the bridge hold registers that load once per sample, point, register access or sum check and keep their value in every other cycle. Each group of registers with one load condition stands behind a gate of its own, whose enable is that load condition. The D input of such a register takes the new value with no hold multiplexer.

.. list-table:: Gates of the control registers
   :header-rows: 1
   :widths: 24 36 10 30

   * - Gate
     - Registers
     - Flip-flops
     - Enable
   * - ``u_input.u_gate_slot0``, ``u_input.u_gate_slot1``
     - ``slot0_q``, ``slot1_q``
     - 44 each
     - A sample is accepted (``err_valid`` and ``err_ready``) into that slot
   * - ``u_input.u_gate_errors``
     - ``error_x_q``, ``error_y_q``, ``error_focus_q``, ``field_start_q``, ``field_end_q``
     - 44
     - The word assembly is idle and the skid buffer holds a sample
   * - ``u_input.u_gate_square_x``, ``u_gate_square_y``, ``u_gate_square_focus``
     - ``square_x_q``, ``square_y_q``, ``square_focus_q``
     - 27 each
     - The squarer works on that axis
   * - ``u_seq.u_gate_write``
     - ``write_index_q``, ``pending_index_q``, ``pending_start_q``, ``pending_end_q``
     - 20
     - The W cycle (``history_write_q``)
   * - ``u_seq.u_gate_start``
     - ``first_sample_q``, ``depth_q``, ``field_open_q``, ``read_odd_q``, ``point_q``
     - 16
     - A point starts (``start_now``)
   * - ``u_seq.u_gate_check_issue``
     - ``check_issue_left_q``, ``check_address_q``
     - 17
     - A sum check starts, or the next bank grants it a read
   * - ``u_seq.u_gate_check_return``
     - ``check_return_left_q``, ``check_tap_q``, ``sum_q``
     - 37
     - A sum check starts, or a word of the next bank returns while it runs
   * - ``u_reg_file.u_gate_access``
     - ``access_write_q``, ``access_address_q``, ``access_wdata_q``
     - 39
     - The register file is idle and sees the request
   * - ``u_reg_file.u_gate_profile``
     - ``profile_address_q``, ``profile_wdata_q``
     - 28
     - A ``PROFILE`` access executes
   * - ``u_reg_file.u_gate_read_data``
     - ``read_data_q``
     - 32
     - A register read executes, or the word of a ``PROFILE`` read returns
   * - ``u_reg_file.u_gate_window_next``
     - ``window_next_q``
     - 9
     - A write of ``WINDOW_NEXT`` that is not locked
   * - ``u_reg_file.u_gate_swap``
     - ``window_active_q``, ``profile_active_q``
     - 10
     - The profile macros exchange roles (``swap_taken``)
   * - ``u_reg_file.u_gate_sum``
     - ``profile_sum_q``
     - 19
     - A sum check decides (``sum_done``)
   * - ``u_reg_file.g_limit[0].u_gate_limit`` to ``g_limit[8].u_gate_limit``
     - ``limit_value_q``, one limit register each
     - 16 each
     - A write of that limit register
   * - ``u_reg_bridge.u_gate_held``
     - ``held_write_q``, ``held_address_q``, ``held_wdata_q``
     - 39
     - An access starts, on ``cfg_clk``
   * - ``u_reg_bridge.u_gate_read_data``
     - ``reg_rdata_q``
     - 32
     - The acknowledge of a read is seen, on ``cfg_clk``

The counts are those of synthesis, which drops bits 31:26 of ``access_wdata_q`` and ``held_wdata_q`` because no register uses them. In all, 655 flip-flops stand behind these 27 gates. Among the registers that stay on the ungated clocks are the setpoint stages, the stall register and its copies, the stall terms, the synchronizers, the sticky bits, and the state and counters that move in most cycles (the skid-buffer pointers, the word assembly, the read issue state and its addresses).

Each enable is the load condition that its registers had before they were gated, so the gate opens in exactly the cycles in which the registers loaded, and every read sees the value that it saw before. Reads follow loads as before. The skid buffer reads a slot only while its count shows the slot full. The squarer reads the errors after the pop that loaded them, and the history word is written only once the third square is in. The sequencer reads the waiting sample only while ``pending_q`` is set, which the same W cycle sets, and reads the point state after the start that loaded it. The register file executes an access one cycle after it sampled the held words at the earliest, and the bridge takes ``read_data_q`` only once it sees the acknowledge, which rises at the edge that loads it. One load condition is narrower than before: the address, tap and sum of the sum check are cleared at an accepted start and no longer at a refused request, because only ``SWAP_CHECK`` and ``SWAP_DECIDE`` read them, and an accepted start always comes first. Registers with a reset keep it, because the asynchronous reset acts without a clock edge.

None of these enables takes the stall. The registers are not pipeline registers, and the sequencer's load conditions already contain the stall where it acts, as ``start_now`` contains the read advance. Every enable is decoded from registers of its own clock domain through a few gates, except that of the two slots, which starts at the ``err_valid`` input. That input has the error stream's budget, as ``res_ready`` has at the output register's gate, and reaches the gates through one AND term. The enables from the crossing start at the synchronized request and acknowledge, so the held words and the read data remain qualified by a synchronizer, as Register crossing describes.

Timing budgets
--------------

Every figure is at the slow corner (1.08 V, 125 C) with 5% late and early derates on cells and nets, a setup uncertainty of 225 ps and a hold uncertainty of 50 ps. Hold is also checked at the fast corner.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - Register to register on ``clk``
     - about 6.2 ns of logic
     - (7.52 - 0.225) / 1.05 = 6.95 ns, less the scan flip-flop's clock-to-output and setup
   * - SRAM output to capture register
     - 1.6 ns, plus the SRAM clock lead
     - 7.52 - 0.225 - 1.05 x 5.4 = 1.62 ns for wire, setup and skew
   * - Stall register to clock-gate enables
     - about 6 ns
     - The register-to-register budget, less the clock gates' lead in the tree
   * - Error stream inputs to the skid buffer, ``err_ready`` out
     - 4.3 ns
     - 7.52 - 3.0 - 0.225
   * - Output register to ``res_valid`` and ``res_data``
     - 3.5 ns
     - 7.52 - 3.8 - 0.225
   * - ``res_ready`` to the FIFO pop and output register
     - 3.5 ns
     - 7.52 - 3.8 - 0.225, so the pop logic is shallow
   * - ``sp_in`` to stage 1, stage 2 to ``sp_out``
     - 3.9 ns each
     - 7.52 - 3.4 - 0.225, with a whole cycle between the stages, which lie near the west and east edges
   * - Register port
     - 10.8 ns
     - 20 - 9 - 0.225

The kit's slow-corner Liberty of the SRAM macros (slow_1p08V_125C) gives the delay from ``A_CLK`` to the read data ``A_DOUT``. For the 256 x 64 macro the rising delay is 5.15 ns at the lightest load and fastest clock slew, and 5.46 ns at the heaviest load of the table (0.064 pF) and its slowest clock slew (0.60 ns). With a clock slew of 0.35 ns or less it is at most 5.39 ns. The 256 x 32 macro is 0.025 ns faster in every entry, and falling data is faster than rising data. The budget above takes 5.4 ns and so holds only with a clock slew of 0.35 ns or less at the macros. The macros' clock pins are hung on an earlier level of the ``clk`` tree, so that the macros are clocked 0.3 to 0.5 ns before their capture registers. That lead adds to the 1.6 ns of the read path. The lead also counts toward the macros' input hold times, which reach 1.38 ns on ``A_ADDR`` and 1.22 ns on ``A_DIN`` in the same Liberty.

Port budgets
------------

Port delays are counted from the mean clock arrival at the registers. The drivers and loads apply to every mode, and every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver or load
   * - ``err_valid``, ``err_x``, ``err_y``, ``err_focus``, ``err_field_start``, ``err_field_end``
     - ``clk``
     - 3.0 ns
     -
     - ``sg13g2_buf_4``
   * - ``err_ready``
     - ``clk``
     -
     - 3.0 ns
     - 10 fF
   * - ``sp_in``
     - ``clk``
     - 3.4 ns
     -
     - ``sg13g2_buf_4``
   * - ``sp_out``
     - ``clk``
     -
     - 3.4 ns
     - 10 fF
   * - ``res_ready``
     - ``clk``
     - 3.8 ns
     -
     - ``sg13g2_buf_4``
   * - ``res_valid``, ``res_data``
     - ``clk``
     -
     - 3.8 ns
     - 10 fF
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 9.0 ns
     -
     - ``sg13g2_buf_4``
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     -
     - 9.0 ns
     - 10 fF
   * - ``scan_in[6:0]``
     - ``clk``
     - 3.0 ns
     -
     - ``sg13g2_buf_4``
   * - ``scan_out[6:0]``
     - ``clk``
     -
     - 3.0 ns
     - 10 fF
   * - ``scan_in[7]``
     - ``cfg_clk``
     - 3.0 ns
     -
     - ``sg13g2_buf_4``
   * - ``scan_out[7]``
     - ``cfg_clk``
     -
     - 3.0 ns
     - 10 fF
   * - ``rst_n``, ``cfg_rst_n``, ``scan_en``, ``scan_mode``
     -
     -
     -
     - ``sg13g2_buf_4``
   * - ``clk``, ``cfg_clk``
     -
     -
     -
     - ``sg13g2_buf_8``

The resets are asynchronous inputs. In functional mode each is bounded to one period of its own clock (7.52 ns and 20 ns) up to its synchronizer and has no removal check. The fanout limit is 8 on every net, clocks included, as the kit requires.

In the shift mode both clocks run at 40 ns (25 MHz), ``scan_en`` and ``scan_mode`` are high, and the port delays stay as in the table. A scan port then has 40 - 3.0 - 0.225 = 36.8 ns inside the block, and every other port keeps its functional delay against the slower clock. Both resets are bounded to 40 ns. ``scan_en`` carries its 3.0 ns against each clock, and each of the two is its budget at the shift clock at the registers and gates of both clocks. The crossings' bound of one functional core period starts at the registers, so it no longer catches ``scan_en``. Up to release 2.0 it did, and the path from ``scan_en``, counted from ``clk``, to the ``cfg_clk`` flip-flops had only 6.667 - 3.0 = 3.67 ns. That path set the shift mode's worst slack (+0.466 ns in release 2.0) and moved with the functional clock, although the tester drives ``scan_en`` against the shift clock and no chain mixes the clocks. On the same layout the shift mode's worst setup path is now a held word of the register crossing, from ``u_reg_bridge`` to ``u_reg_file``, at +5.365 ns at 6.667 ns (run record Shift mode constraints).

The 150 MHz grade
-----------------

Release 2.0 offers the block at a core clock of 6.667 ns (150 MHz) at the slow corner, in the outline, pins and pin order of release 1.2, so that a chip can run one layout at 133 or 150 MHz. Only the period of ``clk`` in the functional mode changes. The uncertainties, derates, corners, the shift clock, ``cfg_clk``, every port budget in ns, the routing layers, the IR drop limit, the outline and the 256 cycles per point stay as the requirements set them, and the limits of the grade are those of the requirements with that one period. The constraints take the period from ``SEA_CLK_PERIOD_NS`` (7.52 ns without it), and every bound of one core period follows it. The layout flow closes the layout at 6.667 ns, and sign-off judges the same build at both periods (``signoff/sea_150.toml`` and ``signoff/sea.toml``).

Before any change, main's all-layer layout of commit c844cb8 was timed at 6.667 ns (run record The 150 MHz grade, First timing at 6.667 ns). No endpoint failed in either mode. The worst setup slack was +0.113 ns at the slow corner, in the input stage's shared squarer, against +0.966 ns at 7.52 ns, and the worst hold slack +0.077 ns at the fast corner, the same at both periods. The budgets of the grade follow from the same derivations as those of Timing budgets and Port budgets:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at 7.52 ns
     - Budget at 6.667 ns
     - First timing at 6.667 ns (slow corner)
   * - Register to register on ``clk``
     - about 6.2 ns of logic
     - (6.667 - 0.225) / 1.05 = 6.14 ns, about 5.4 ns of logic
     - +0.245 ns, and +0.114 ns in the squarer (7 endpoints within 0.2 ns)
   * - SRAM output to capture register
     - 1.6 ns plus the SRAM clock lead
     - 6.667 - 0.225 - 1.05 x 5.4 = 0.77 ns plus the lead
     - +0.870 ns
   * - Stall register to the clock-gate and memory enables
     - about 6 ns
     - about 5.2 ns
     - +2.248 ns over all 71 gate enables and 6 memory enables
   * - Weight and history broadcast
     - the register budget
     - the register budget
     - weights +2.910 ns, history operands +3.925 ns
   * - Error stream inputs, ``err_ready`` out
     - 4.3 ns
     - 6.667 - 3.0 - 0.225 = 3.44 ns
     - +1.336 ns in, +2.410 ns out
   * - Output register to ``res_valid`` and ``res_data``
     - 3.5 ns
     - 6.667 - 3.8 - 0.225 = 2.64 ns
     - +1.318 ns
   * - ``res_ready`` to the FIFO pop and output register
     - 3.5 ns
     - 2.64 ns, of which about 1.5 ns lie inside the block, since the output register's gate is clocked about 0.8 ns before the reference register
     - +0.548 ns
   * - ``sp_in`` to stage 1, stage 2 to ``sp_out``
     - 3.9 ns each
     - 6.667 - 3.4 - 0.225 = 3.04 ns each
     - +1.041 ns in, +1.689 ns out
   * - Register port
     - 10.8 ns
     - 10.8 ns
     - +9.528 ns
   * - Crossings between ``clk`` and ``cfg_clk``
     - 7.52 ns
     - 6.667 ns
     - +5.279 ns; in the shift mode ``scan_en`` to the ``cfg_clk`` flip-flops +0.535 ns

The stall and broadcast rows time the whole path set from its own start points, since a class by worst path hides a stall path to a gate whose worst path starts elsewhere. The lead that a read path gains can be smaller than the 0.3 to 0.5 ns that the clock tree stage sets against the capture registers' mean, where the capture register sits behind a clock gate; the SRAM row above is the timed slack, which counts the lead as built. The SRAM input hold at the fast corner does not depend on the period. No path failed, so no RTL change is made for the grade: the squarer keeps its three cycles, and the latency at every port stays as Gladewater-SEA interface gives it in cycles.

The two reset cases of Resets need less at 150 MHz: the first 13.3 ns (8 x 6.667 ns against the synchronizer's 40 ns) and the second 6.7 ns (40 ns against 5 x 6.667 ns), both far under the 200 ns that Gladewater-SEA interface asks for.

Verification at both clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench and its cases are the same at both clocks. The grade's sign-off runs them with ``clk`` at 6.667 ns (the design description ``design_150.json`` of the release's source copy), and the 133 MHz sign-off at 7.52 ns. The bench counts in cycles: its ``rate480k`` case offers a sample every 277 cycles, which is 480 kS/s at 133 MHz and 541 kS/s at 150 MHz, above the requirements' 480 kS/s. At 150 MHz that case therefore tests a higher rate than the requirement, and no run offers exactly 480 kS/s (312.5 cycles) at 150 MHz. Throughput in cycles is unchanged: 249 cycles per point at N = 496 are 602 k points per second at 150 MHz.

Power
-----

The 150 MHz grade takes at most 93.5 nJ per image point from release 2.1 on: the workload's power at the typical corner times 6.667 ns times its 249 cycles per point. That is 56.3 mW on the workload, 8% under release 2.0's 61.00 mW (101.3 nJ). Function, throughput, outline, pins and pin order stay as in release 2.0.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` sums the power check's figure of every instance by unit. A register or gate belongs to the unit that its name gives, a clock buffer or clock gate to the clock tree, and an unnamed cell to the unit of the nearest named cell that it drives, or else that drives it. Release 2.0 at 150 MHz (its sign-off run at 0883a82, run record Power, Release 2.0):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0 (mW)
     - Budget of release 2.1 (mW)
     - Means
   * - Six SRAMs
     - 30.02
     - 30.02
     - none: the accesses are those that the requirements force
   * - Clock tree and gates
     - 8.98
     - 7.00
     - the branches of the registers that load rarely stop behind their new gates (about 1.2 mW), and the tree's inner buffers are sized by their load (about 0.8 mW)
   * - MAC array logic
     - 10.30
     - 10.30
     - none: busy in 94% of the workload's cycles
   * - Setpoint bus
     - 4.44
     - 4.44
     - none: both stages load every cycle
   * - History logic
     - 1.94
     - 1.94
     - none: the capture registers load on every read
   * - Register file and bridge
     - 2.12
     - 0.15
     - clock gates that open on an access, a read, a write of their register, a swap or a sum
   * - Sequencer
     - 1.17
     - 0.65
     - clock gates over the registers that load once a point or less
   * - Input stage
     - 1.19
     - 0.10
     - clock gates that open when a sample is taken or moves on
   * - Post-processor, profile logic, spares, other
     - 0.84
     - 0.84
     - none
   * - Total
     - 61.00 (101.3 nJ)
     - 55.44 (92.0 nJ)
     -

The budgets of the last four changed groups were derived from the breakdown: a gated ``sg13g2_sdfrbpq_1`` that stays closed takes about 0.05 uW against 6.5 uW ungated, a closed gate about 2.3 uW, and the gated registers' leaf buffers stop with them. The first version of the plan gave the clock tree 6.30 mW, which the trunk and the datapath gates' branches, running on in 94% of the cycles, put out of reach (Gladewater-SEA design review, P2).

The SRAM share is a floor. Each point reads 248 words from each of the four history macros and 248 profile words, and writes one word to two history macros. The macros' Liberty gives 49.634 pJ for a read of a 256 x 64 macro, 26.006 pJ for a read of a 256 x 32 macro and 63.437 pJ for a write at the typical corner, so the workload's 520 points in 913.2 us take 31.78 mW. The power check counts 30.02 mW, 1.76 mW less, because it weights each clock-pin condition of a macro (enable and read and not write) by the product of the pins' separate probabilities, where the enable and the read are in fact high together. The goal is judged on the counted figure, and this difference is a weakness of that figure, not a saving. With the SRAMs fixed, the other groups must fall from 30.98 mW to at most 26.30 mW, by 15%.

The workload does not stand for the block's use at 150 MHz. After 7,142 cycles of reset, profile load and swap, its samples come back to back: the skid buffer is full in 98.6% of the cycles (``err_ready`` high in 1.4%), and 520 points take 136,950 cycles, 263.4 cycles per point where the figure counts 249. At 480 kS/s a sample comes every 312.5 cycles and the datapath is idle in 63.5 of them, or in 278.5 of them with N = 65. In the workload 495 of the 520 points fall while the window is still filling, so 47.6% of the tap operands are forced to zero and the capture registers toggle less than with a full window. The figure per point is the workload's mean power times 249 cycles, so idle cycles of the setup lower it without a saving. The workload's energy divided by its 520 points is therefore reported beside it (107.1 nJ in release 2.0). The goal is judged on the workload as it stands, and the bench and its runs stay unchanged.

Recovery
~~~~~~~~

Registers that take every clock edge but load rarely go behind clock gates of their own (Gates of the control registers). Each uses the ``sea_clock_gate`` wrapper and its registers take the new value directly, as every existing gate does. ``scan_en`` opens each new gate, as Test gives for every gate, so that a capture cycle still tests the enables. Each enable is the register's old load condition, so each register loads in the same cycles as before. None of the new gates clocks a pipeline register, so none takes the stall, and the stall still reaches every pipeline register and SRAM enable in the next cycle with no timing exception. The pulse registers of the sequencer, the sticky bits, the state machines, the synchronizers and the stall registers stay ungated, because they must load or fall in the next cycle. No register leaves a datapath and no logic moves between registers.

The clock tree stage builds the tree below each gate from its own registers, so a rarely enabled branch also stops its buffers. The tree's inner buffers are sized by their load, and only the drivers of slow edges are made larger (Clocks and clock gates).

At release 2.1 the layout flow took each of three netlists to a routed layout with no router violation and positive setup at 6.667 ns on one set of settings: release 2.1's RTL with ``REVISION`` 0x0201, that checkout's RTL, and release 2.0's RTL (``make netlists`` of that commit, run record Three netlists on one flow). Since the RTL was folded, the flow lays out one RTL in two outlines, and ``make signoff`` and ``make release-3.0`` show both routed with no violation. Release 2.1 is built as Building release 2.1 gives.

Test
----

The block has full scan. Every flip-flop is a scan flip-flop, swapped in after the floorplan and stitched by location after a first placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - 0 to 6
     - ``clk``
     - The core flip-flops in seven stripes from west to east, balanced within one flip-flop
   * - 7
     - ``cfg_clk``
     - The configuration flip-flops

No chain mixes the two clocks, and no chain ends on the first stage of a synchronizer or on a flip-flop of either setpoint bus stage. A chain's last flip-flop drives its ``scan_out`` port, so a stage there would make that port toggle with setpoint data in functional mode and hang the port's load on a bus net. The stitch finds the stages by their connections (a first stage's data pin reaches an ``sp_in`` port through buffers and inverters alone, a second stage's data pin a first stage), stops unless it finds all 256, and ends each chain on its last flip-flop in the stitch order that is neither, moved to the end where stages follow it. The setpoint check (``make check-setpoint``) holds each stage's output to the next stage's data and scan inputs and nothing else, so a ``scan_out`` port on a stage's output fails it. ``scan_en`` opens every clock gate. ``scan_mode`` bypasses both reset synchronizers, so that the resets come straight from the ports during test. The RTL ties ``scan_out`` low, and the layout flow replaces each tie with the last flip-flop of its chain. In functional mode ``scan_en`` and ``scan_mode`` must be low.

``scan_en`` reaches the 3,472 scan flip-flops and 101 clock gates through a fan-out tree of its own, with leaves of at most eight loads on ``sg13g2_buf_4``. The placement stage builds it for timing there. The clock tree stage then moves clock gates towards their registers, so it takes the whole tree below the port buffer off and builds it again from the final places of the gates and flip-flops, before repair and legalization. Each leaf keeps its loads within 120 um of its centre, and a group is cut at a gap of more than 40 um between its loads, so that an isolated group such as a spare cluster gets a leaf of its own. Setup repair keeps off the tree's nets, which case analysis holds. The stage stops if any load ends more than 200 um from its leaf driver. Releases 1.1 and 1.2 instead reconnected the moved loads to a nearer leaf, which left uneven leaves. 200 um is the wire that a leaf can add when repair has shrunk its buffer to ``sg13g2_buf_1``: that cell gives a 0.5 ns edge at 78 fF at the slow corner, eight scan enable pins take 35 fF, and the remaining 43 fF are about 200 um of wire. ``make scan-enable-report`` reads the edge and the insertion delay at every scan enable pin of the final layout at the slow corner, and fails when an edge exceeds 0.5 ns.

Floorplan
---------

The outline is a rectangle with a ratio of 1.5 to 1, its long side running from west to east. The core area is the synthesized cell area plus the macro area, divided by the starting utilization of 53%:

  core area = (cell area + 0.472 mm\ :sup:`2`) / 0.53

The macro area is 4 x 784.48 x 118.78 um\ :sup:`2` for the history and 2 x 416.64 x 118.78 um\ :sup:`2` for the profile, 471,699 um\ :sup:`2` in all. The planned 0.48 mm\ :sup:`2` of cells would give a core of about 1,641 x 1,094 um.

The outline was derived once, at the RTL freeze, and is frozen, because the outline, the pins and the straps are a contract with the chip's top level. There synthesis gave 350,976 um\ :sup:`2` of cells, which ask for 1,552,217 um\ :sup:`2` of core. 269 rows of 3.78 um and 3,179 sites of 0.48 um give a core of 1,525.92 x 1,016.82 um (53.02%). The die is exactly 1.5 to 1 around it, 1,562.40 x 1,041.60 um, and the core starts at (18.24, 11.34) um, on the die's row and track grid. The floorplan stage stops when a netlist's area, with the spare cells, puts the starting utilization outside 52% to 54%. Release 1.1, with the revision register and 24 spare clusters, starts at 53.58% in the same outline.

.. code-block:: text

                            north (no pins)
    +------------------------------------------------------------------+
    |  hist_e0 (R0)                      |  hist_e1 (R0)               |
    |    pins face south: capture registers, even-tap multipliers      |
    W    x axis           |      y axis      |      focus axis         E
    |  input   accumulators   [profile pair]     accumulators  post,    |
    |  stage   sequencer, register file                        FIFO     |
    |    odd-tap multipliers, capture registers                        |
    |  hist_o0 (MX, pins face north)      |  hist_o1 (MX)              |
    |  band of rows: register bridge, reset synchronizers, scan ports  |
    +------------------------------------------------------------------+
                south: register port, clocks, resets, scan

Bank E lies along the north edge in R0 with its pins facing south. Bank O lies above a band of 16 rows (60.48 um) along the south edge, in MX with its pins facing north. Macro 0 of each bank lies at the west end and macro 1 at the east end. The macros' data bits run from west to east and the bank word is packed by axis, so each axis's multipliers sit under the bits they use. The profile macros form a facing pair (upper R0, lower MX) across a channel of 17 rows (64.26 um) in the middle of the logic, so that each weight is broadcast at most about 800 um. Every macro has a keep-out of four rows (15.12 um).

Two history macros side by side take 1,568.96 um, and this arrangement needs a core at least 1,620 um wide, which leaves 51 um between them for keep-outs and a channel. At 53% and 1.5 to 1 that width needs 0.456 mm\ :sup:`2` of cells. When synthesis gives less, the history is placed instead as a column of two facing pairs at the west end: ``hist_e0`` (R0) over ``hist_o0`` (MX) across a channel, a gap, then ``hist_e1`` (R0) over ``hist_o1`` (MX). The channels are set to 90.72 um (24 rows) and come to 92.90 um once the macros snap to the rows, and the gap to 43.76 um, so the column is 704.68 um high. The MAC array and the rest of the logic lie east of it, with a band of rows below it. The profile pair stands in the middle of the logic east of the column, with its channel level midway between the two history channels, because the MAC takes operands from both. The floorplan script chooses the arrangement from the synthesized cell area and reports it. The derivative of release 3.0 (``SEA_OUTLINE=north_south``) stands the same column in the north-east corner instead (Release 3.0: the north-south derivative).

The keep-outs of four rows leave each history channel about as many rows for cells as a 64 um channel with 10 um keep-outs did, and more room for its wires. The die margin beside the column is obstructed on Metal2 and Metal4, so that the nets between the band and the channels cross the lowest macro on TopMetal1 rather than crowd into the margin. The run record Global route over the history column gives the reasons.

The placement stage holds the band of rows below the column to a cell density of 30% and each history channel, its capture registers aside, to 40%. From the band a net reaches the channels and the east half only round the column's south-east corner or over the lowest macro on TopMetal1, so the band is kept for the logic that the west pins feed: the input stage, the first setpoint stage, the register bridge and the reset synchronizers, about 12% of its rows. Each channel must carry the read and write nets of its two SRAMs out to its mouth. The multipliers therefore stand east of the column, where their operands leave the channels. The passages at both ends of the profile pair are held to the channels' density too, from half a facing channel below the pair to half a channel above it, and the west passage, beside the column's east end, reaches down to the band. The nets between the channels, the profile pair and the logic beyond turn round the pair's ends there, and the nets from the band run north there. The limits hold during global placement only, because the legalizer would take them for full blockages and empty those rows. Over an SRAM the router counts 7 of the 17 Metal5 tracks of a gcell as free, and the Metal5 straps over the macros stand at a pitch of 40 um, where they take none of them. The run record Three netlists on one flow gives the reasons.

The error-stream and result pins stand on the west and east edges in the stretch that no macro covers, and the setpoint pins above them, each ``sp_in`` bit level with its ``sp_out`` bit. In the column arrangement that stretch lies below the column, so the side pins are closer together. The register port, clocks, resets and scan controls stand in the middle of the south edge, and each core chain's scan pins under its own stripe. Gladewater-SEA integration notes give the pin order.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - Metal1
     - Cell rails, 0.44 um wide
   * - Metal5
     - Straps over the macros, 2.0 um wide at a pitch of 40 um, crossing the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
   * - TopMetal1
     - Vertical straps, 4.0 um wide at a pitch of 75.6 um for each net, which are the block's supply pins ``VDD`` and ``VSS``. Each joins the rails through via stacks two cuts wide, so that it blocks little of Metal2 to Metal5 below it.
   * - TopMetal2
     - Not used. It belongs to the chip grid.

The static drop is held to 3% of the supply on each rail. The chip grid feeds the block only where its TopMetal2 straps cross the TopMetal1 pins. Signals are routed on Metal2 to TopMetal1. The macros block Metal1 to Metal4, so the nets that leave them, the setpoint bus and the grid share Metal5 and TopMetal1 above them.

Spare cells
-----------

The layout holds clusters of unused cells, so that a logic fix found after tape-out can be made by a change of metal and vias alone. Each cluster holds the cells that a fix in this logic would need.

.. list-table:: Cluster contents
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 2, 1
     - Inversion of a bit or an enable
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2, 2
     - Gating and qualifying terms
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1, 1
     - Gating without inversion
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 1, 1, 1
     - And-or and or-and terms
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1, 1
     - Parity, comparison and sign fixes
   * - ``sg13g2_mux2_1``
     - 1
     - Selecting between an old and a new value
   * - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 2, 1
     - Repeaters, and driving a long wire back from a spare
   * - ``sg13g2_sdfrbp_1``
     - 2
     - A new register, a delayed enable or a state bit
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1, 1
     - Constants for a fix
   * - ``sg13g2_antennanp``
     - 2
     - A diode for a changed net that the router could otherwise cure only with a new diode, because the metal-only mode can add no cell

Five more ``sg13g2_tielo`` hold the 39 held inputs low, at most eight each, as the kit's fanout limit requires. A cluster is three rows of at most 34.56 um. Every cell of a cluster is named ``spare_`` followed by the cluster's column and row and the cell's role (for example ``spare_c2r1_nand2_1_0`` and the input holder ``spare_c2r1_hold_3``, whose net is ``spare_c2r1_low_3``), so that a query for ``spare_*`` finds all of them.

The gates, ties and diodes have every input held low and their outputs open. They are marked ``dont_touch``, so that timing and electrical repair leave them alone. The two flip-flops are not left idle. Each is clocked from ``clk``, reset by the core reset (the output of ``u_core_reset``), takes ``scan_en`` and is stitched into a scan chain like any other flip-flop, with only ``D`` held low. A spare register is then timed, tested and on the clock tree from the start, and a fix needs only ``D`` and ``Q`` rewired. The flip-flops are not ``dont_touch``, because the clock tree builder must be free to read them.

Reach of a spare
~~~~~~~~~~~~~~~~

A spare that joins a path puts a detour into it, out to the spare and back. ``scripts/spare_reach.py`` gives its cost at the slow corner from the kit's Liberty: the extra delay of a single-drive gate (``sg13g2_nand2_1``) that now drives the first leg, the spare's delay with the slow edge at the end of that leg, both wires (0.173 fF and 2.07 ohm per um, the kit's estimate for signal wires), and the extra delay of the next gate from the slow edge at the end of the second leg, all times the late derate of 1.05. The weakest spare is ``sg13g2_o21ai_1``, which costs 1.47 ns at 300 um each way and 1.92 ns at 400 um. ``sg13g2_buf_8`` on the long leg costs 0.75 ns at 300 um.

In the slow-corner table of the release 1.0 sign-off run, 77 of the 3,421 register data pins had less than 1.5 ns of setup slack. The reach is therefore 300 um: a fix with one spare gate at that distance fits the other 97.7% of the register paths, and a fix on the rest takes ``sg13g2_buf_8`` on the long leg or a spare nearer than the reach.

The reach is measured around the macros, which block Metal1 to Metal4, on a grid of 7.56 um, so a cell in a history channel is never counted as near a cluster across a macro. The clusters stand on a grid of six columns and four rows over the core, at the centres of tiles of 254.32 x 254.21 um, whose points lie within 254.3 um of the centre. A cluster whose centre falls on a macro, its keep-out or the three rows beside its pins, which the capture registers take, moves to the nearest free place. The history channels and the gap between the two pairs of history macros each get three clusters that way. The stage that places the clusters stops when any row site is more than 300 um from every cluster. In release 1.1 the farthest row site is 294.8 um away.

Placement and checks
~~~~~~~~~~~~~~~~~~~~

The 24 clusters hold 576 spare cells (528 gates, ties and flip-flops and 48 diodes), 2.5% of the 22,782 synthesized cells, and 120 input holders. They are placed after the power grid and before the first global placement, and are fixed, so the placer works around them. None stands under a macro or in its keep-out. Their 9,275 um\ :sup:`2` are counted in the starting utilization: the floorplan stage adds them to the netlist's area before it checks the 52% to 54% band, which gives 53.58%, and the outline stays frozen. The floorplan check of ``make check-utilization`` and CI counts them too, and checks their number, fixed places, held inputs, open outputs, flip-flop connections and reach.

Revision register
-----------------

``REVISION`` (Gladewater-SEA interface, Register port) reads the major release in bits 15:8 and the minor release in bits 7:0: 0x0101 in release 1.1, 0x0102 in release 1.2, 0x0200 in release 2.0, 0x0201 in release 2.1, 0x0202 in release 2.2 and 0x0300 in release 3.0. The value is the parameter ``REVISION`` of ``sea``. The RTL in ``rtl/`` and the bench hold 0x0300, which the requirements' block of this checkout (``make signoff``) reads too, although it is not released. Releases 1.2 to 2.2 set their values in a copy of the RTL and bench of their commits by a patch, kept in ``eco/`` as their record: ``eco/release_1_2.patch`` (0x0102) and ``eco/release_2_0.patch`` (0x0200) for the metal changes of releases 1.2 and 2.0, ``eco/release_2_1.patch`` (0x0201) for release 2.1, whose copy was synthesized and laid out whole, and release 2.2's RTL patch, which set 0x0202 on top of release 2.1's while its change list moved bits 0 and 1 to their other tie cells. Each of its 16 bits comes from its own ``sea_revision_bit``, a wrapper that holds one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` and connects the bit to one of them. Two cells are needed, because the kit's two tie cells differ below Metal1. Synthesis keeps both cells and the bit's net, so the read logic reads the net and never folds the constant.

The placement stage puts the 16 pairs, each pair's two cells abutting, in a fixed block of two rows at the register file's centre after the first placement. A change of metal and vias then moves a bit's net to the other cell of its own pair, so any value can be set without new base layers. The floorplan check holds every bit to one driving tie cell of its own abutting pair, which an equivalence check could not see, because a folded or shared constant reads the same.

Metal-only changes
------------------

A fix after tape-out is made on the released routed database by ``flow/13_eco.tcl``. It reads a change list, one edit per line: ``eco/release_1_2.txt`` for release 1.2, and ``tests/cases/eco_NAME.txt`` for the tests (``make eco ECO_CASE=NAME``).

.. list-table:: Change list
   :header-rows: 1

   * - Edit
     - Meaning
   * - ``net NAME``
     - Create a net, for a new gate's output
   * - ``disconnect INSTANCE/PIN``
     - Take the pin off its net
   * - ``connect INSTANCE/PIN NET``
     - Put the pin on a net, which must exist and must not be driven twice
   * - ``use SPARE``
     - Release a spare cell's inputs from their holders, ready for ``connect``
   * - ``tie BIT high|low``
     - Move bit BIT of ``REVISION`` to the other tie cell of its pair
   * - ``add MASTER INSTANCE X Y``, ``move INSTANCE X Y``
     - Refused in the metal-only mode, taken only in the all-layer mode (``ECO_MODE=all_layers``), where the cell is legalized onto the nearest free site in its row's orientation, with every other cell locked and the fill within 20 um taken out and put back

Lines starting with ``#`` are comments, and a line ``# parameters: NAME=VALUE`` gives the RTL parameters of the change for its equivalence check. ``dont_touch`` is lifted for the edits and set again after them, and a net that the edits leave without pins is removed. In the metal-only mode the stage moves, adds and removes no placed instance, and stops if any instance's master, place or orientation differs from the release's after the edits. It routes the changed nets again, incrementally in global routing and then in detailed routing, and repairs nothing else. Where a changed net breaks the kit's antenna rules, the global router bridges it over another layer by metal alone. A net that no bridge can cure gets a new diode from the router. In the metal-only mode the stage stops on such a diode, as it stops on any other instance that routing added, removed or moved, because a new cell changes the base layers. It also stops on any antenna violation after detailed routing. It then writes the database, the DEF, the netlist and the GDS, extracts the changed layout as the final stage does and reports timing at both corners.

The antenna rule of a change is the kit's limits on the antenna ratios, as the stage's antenna check measures them. A net's length is no criterion, because the router's bridges hold most long nets under their limits. For each net that it routes again, the stage writes the worst ratio of any gate pin on any layer as a share of the limit that applies there (``reports/13_antenna_ratios.rpt``), and stops on a share over 100% or on a line of the antenna report that it cannot read. When the stage stops on a diode or a violation, connect a spare ``sg13g2_antennanp`` of the cluster beside the net's gate pins to the net in the change list (``use`` and ``connect``), and run the change again. ``make antenna-ratios ANTENNA_DB=DATABASE ECO_CHANGES=LIST`` writes the same table for the nets that a change list creates or connects on a database that an older stage wrote.

A change that takes spare flip-flops commits a register match beside its change list, ``NAME_registers.txt`` for ``NAME.txt``. Each line names a register of the change's RTL and the spare flip-flop that holds it (for example ``u_input.count_q[0] spare_c0r1_sdfrbp_1_0``). The equivalence checker pairs registers by its own search, so the check gives each pair a port of its own in the copies that it reads: ``scripts/expose_register_match.py`` adds an output that reads the register in the reference and the same output reading the spare flip-flop's ``Q`` in the changed netlist. The checker must then prove every such port equal, which it can only do when each spare flip-flop holds the register that the match gives it. The script stops before the check if the change list takes a spare flip-flop that the match lacks, if the match names a spare flip-flop that the change list does not take, names a cell twice, or names a register that the reference does not hold as a register's output. ``ECO_REGISTERS=FILE`` runs the check with another match.

A fix that uses a spare flip-flop in the ``cfg_clk`` domain also moves its ``CLK`` and ``RESET_B`` to that domain: take a leaf net within 100 um that drives fewer than eight loads and not through ``sg13g2_buf_2``, and show the hold of that leaf's other loads.

Three checks judge an ECO layout (``make eco-checks ECO_CASE=NAME``):

- The GDS is compared with the release's GDS on every layer below Metal1, contacts included. The layers from Metal1 upward are taken from the kit's technology LEF (its routing and cut layers from Metal1 on) and layer map, and every other layer of either GDS must be equal, shape for shape, after flattening. This reads the mask data that leaves for the fab, with the kit's cell layouts merged in, where sign-off's ``frozen`` check reads the database.
- The ECO netlist is proved equal to the RTL of the change by the equivalence tool, with the parameters of the change (for the revision tests, ``REVISION`` set to the new value), and with each pair of the register match compared at a port of its own.
- Timing in both modes at the slow and fast corners, the router's rules and antennas are judged on the ECO layout by ``signoff run --only timing,routing,antenna``.

``make eco-tests`` runs the change lists of ``tests/cases`` on the build's routed database, whose ``REVISION`` is 0x0300 for this checkout's RTL in either outline. ``ECO_BASE_REVISION`` selects the lists for another base: 0201 for release 2.1's routed database and 0101 for release 1.1's. For every base, the list that raises ``REVISION`` by one (``eco_revision_0301`` on 0x0300) passes all three checks, and its netlist must fail equivalence against the RTL of the base. The list that moves all 16 bits to their other tie cells (``eco_revision_fcff``, 0x0300 to 0xFCFF) passes all three. ``eco_add_cell`` adds a buffer: the metal-only mode refuses it, and in the all-layer mode the base layer check fails on it. ``eco_spare_inverters`` takes the two ``sg13g2_inv_1`` of cluster ``spare_c3r0`` and puts them in series between bit 21 of the y axis's square sum and the lane's input register beside them, with two new nets: no function changes, and all three checks pass. ``eco_spare_single_inverter`` puts one of them there, which inverts the bit, and its equivalence check must fail.

On 0x0300 two more groups run, because they use the names of its synthesis, which both outlines share. ``eco_spare_flip_flops`` lets the two spare flip-flops of cluster ``spare_c0r1`` take over bits 0 and 1 of the input buffer's count (``u_input.count_q``). Each loads its bit's data net and drives every load of the bit but its scan path, and no function changes. On the requirements' outline it passes all three checks with its register match. On either outline it fails equivalence with the match swapped (``eco_spare_flip_flops_swapped_registers.txt``), and fails before the checker runs without a match. ``eco_antenna_open_net`` joins the inputs of two spare inverters in clusters ``spare_c0r0`` and ``spare_c3r3``, more than 1.5 mm apart in either outline, by a new net with no driver. ``eco_antenna_open_net_diodes`` adds the spare diode of each cluster to the same net, and the stage must pass. On the layout of every outline the router's bridges hold the first net under its limit, so the stage must pass on it too, which it allows only with every changed net under its limit, and each outline has an open net of its own on which the stage must stop on the router's diode. ``eco_antenna_open_net_frozen`` is the requirements' outline's: it joins the inputs of the spare ``or2_1`` cells of the corner clusters ``spare_c0r0`` (south-west, below the history macros) and ``spare_c5r3`` (north-east), about 2,040 um apart, and with the spare diode of each cluster on the net (``eco_antenna_open_net_frozen_diodes``) the stage must pass. On the routed database of ``make signoff`` at 841c53e the router bridged the net of ``eco_antenna_open_net`` to 78.3% of its limit, stopped on its own diode on that of ``eco_antenna_open_net_frozen``, and routed ``eco_antenna_open_net_frozen_diodes`` by metal alone. Whether a bridge can cure the open net depends on the layout's routing: on release 3.0's layout at 08349c7 the router bridged the 1,613 um net to 69.9% of its limit (a cumulative area ratio of 139.74 against 200 on TopMetal1) and added no diode, so ``antenna_open_net`` ended as pass there, against its expectation of that run, and the run ended with ``RELEASE FAIL`` on it (Gladewater-SEA sign-off record, Release 3.0). ``eco_antenna_open_net_north_south`` is the derivative's open net: it joins the inputs of two spare ``or2_1`` cells in ``spare_c0r0`` and ``spare_c3r5``, about 2,010 um apart, whose input has the smallest gate area of the spare gates (0.1807 um2 against 0.2418 for ``inv_1``), and the stage must stop on the router's diode. With the spare diode of each cluster on the net (``eco_antenna_open_net_north_south_diodes``) the stage must pass. In a probe on the release layout of 2d55126's flow the first stopped on the router's diode and the second passed at 2.6% of the limit, and the release run at 3cd03b3 gave the same outcomes.

Where the spares stand decides a change's timing, so a change list is drawn for one layout. ``eco_spare_flip_flops`` was drawn for the requirements' outline, where ``spare_c0r1`` stands beside the input stage. In the north-south derivative that cluster stands about 760 um south of the input stage. On the layout of f99cabb's flow its timing missed setup there by 0.189 ns (``err_valid`` to ``u_input.ready_q``, whose data net then also ran to the far spares); on the release layout, with the port buffers of the north band spread (Release 3.0: the north-south derivative, Power grid), the same list passes with +0.0006 ns on that path, against +0.406 ns for the layout's worst path without it. It runs on both outlines and must pass. ``eco_spare_flip_flops_north_south`` is the same change drawn for the derivative: it takes ``spare_c0r4``, about 25 um from ``u_input.count_q``, with its own register match, and must pass all three checks there; the layout's worst setup slack stays +0.406 ns. ``eco_spare_flip_flops_far`` is the same change on ``spare_c0r0``, about 1,010 um south of the input stage, which no one would draw: it is the derivative's case whose far spares the timing check must catch. Its base layers and equivalence pass, and the sign-off's timing must fail on a setup path at the slow corner that ends at the input stage or at a taken spare flip-flop (-0.409 ns from ``err_valid`` to ``u_input.ready_q``, 3 endpoints, on the layout of commit 2d55126's flow). The derivative's own lists do not run on the requirements' outline. ``tests/run_eco_cases.sh`` takes the outline from ``SEA_OUTLINE``.

On the recovered outline of release 3.1 (Release 3.1: area recovery), ``spare_c0r1`` stands at the west end of the lower history channel, about 200 um north of ``u_input.count_q`` in the band below the column, across ``hist_o1``. There ``eco_spare_flip_flops`` passes all three checks. The paths through its two taken flip-flops keep at least +1.090 ns of setup at the slow corner on the flow's parasitics of the changed layout (``make change-paths`` on the first build of the outline), and the changed layout's worst setup slack stays the layout's own. On that layout every expectation that rests on timing must keep 50 ps between the changed layout's worst slack and zero (design review F21). After each ``eco-checks`` pass, ``scripts/check_eco_slack.py`` reads the worst setup and hold slack from the sign-off report of the change's timing run and fails when either is under 50 ps, so that check also holds the layout's own hold margin at the fast corner. A change expected to fail its timing would have to miss by 50 ps or more, and none runs on this outline. Release 3.0's table is left as released, with its far-spare pass at +0.0006 ns, and the margin applies from release 3.1 on. The requirements' open net is cured by bridges on the recovered layout too (96.4% of the limit), so it must pass there, which leaves only 3.6% to the limit. ``eco_antenna_open_net_recovered`` joins two spare ``or2_1`` inputs in ``spare_c0r1`` and ``spare_c5r3`` by about 1,570 um of route, and the stage must stop on the router's diode. Two longer nets were tried first on the same layout and cured by bridges alone: 1,823 um between the corner clusters ``spare_c0r0`` and ``spare_c5r3`` (31.4%) and 1,142 um between ``spare_c0r0`` and ``spare_c5r0`` (53.0%). The net from the channel leaves only along the channel or over the macros, which the bridges do not cure. With the spare diode of each cluster on it (``eco_antenna_open_net_recovered_diodes``) the stage must pass.

.. list-table:: Change tests on a base of 0x0300, with the outcome that each must have
   :header-rows: 1

   * - Case
     - Target
     - Requirements' outline
     - North-south derivative
     - Recovered outline (release 3.1)
   * - ``revision_0301_change``, ``revision_0301_checks``
     - ``eco``, ``eco-checks``
     - pass, pass
     - pass, pass
     - pass, pass, with the margin
   * - ``revision_0301_wrong_rtl``
     - ``eco-equivalence`` against the base's RTL
     - fail: not equivalent
     - fail: not equivalent
     - fail: not equivalent
   * - ``revision_fcff_change``, ``revision_fcff_checks``
     - ``eco``, ``eco-checks``
     - pass, pass
     - pass, pass
     - pass, pass, with the margin
   * - ``spare_inverters_change``, ``spare_inverters_checks``
     - ``eco``, ``eco-checks``
     - pass, pass
     - pass, pass
     - pass, pass, with the margin
   * - ``spare_single_inverter_change``, ``spare_single_inverter_equivalence``
     - ``eco``, ``eco-equivalence``
     - pass; fail: not equivalent or inconclusive
     - pass; fail: not equivalent or inconclusive
     - pass; fail: not equivalent or inconclusive
   * - ``add_cell_metal``, ``add_cell_all_layers``, ``add_cell_base_layers``
     - ``eco`` in each mode, ``eco-base-layers``
     - fail: refused; pass; fail: base layers
     - fail: refused; pass; fail: base layers
     - fail: refused; pass; fail: base layers
   * - ``spare_flip_flops_change``
     - ``eco``
     - pass
     - pass
     - pass
   * - ``spare_flip_flops_checks``
     - ``eco-checks``
     - pass
     - pass
     - pass, with the margin
   * - ``spare_flip_flops_swapped_match``, ``spare_flip_flops_no_match``
     - ``eco-equivalence``
     - fail: not equivalent or inconclusive; fail: no register match
     - fail: not equivalent or inconclusive; fail: no register match
     - fail: not equivalent or inconclusive; fail: no register match
   * - ``spare_flip_flops_north_south_change``, ``spare_flip_flops_north_south_checks``
     - ``eco``, ``eco-checks``
     - not run
     - pass, pass
     - not run
   * - ``spare_flip_flops_far_change``, ``spare_flip_flops_far_checks``
     - ``eco``, ``eco-checks``
     - not run
     - pass; fail on ``eco-timing`` alone, and its log must name a setup miss at the slow corner that ends at the input stage or at a taken spare flip-flop
     - not run
   * - ``antenna_open_net``, ``antenna_open_net_diodes``
     - ``eco``
     - pass (the router's bridges hold the net at 78.3% of its limit); pass
     - pass (the router's bridges hold the net under its limit; the release run at 08349c7 still expected the diode and failed on it); pass
     - pass (the router's bridges hold the net at 96.4% of its limit); pass
   * - ``antenna_open_net_frozen``, ``antenna_open_net_frozen_diodes``
     - ``eco``
     - fail: the router's diode; pass
     - not run
     - not run
   * - ``antenna_open_net_north_south``, ``antenna_open_net_north_south_diodes``
     - ``eco``
     - not run
     - fail: the router's diode; pass
     - not run
   * - ``antenna_open_net_recovered``, ``antenna_open_net_recovered_diodes``
     - ``eco``
     - not run
     - not run
     - fail: the router's diode; pass

Each case's layouts, netlists, parasitics and equivalence inputs are removed once its last target has ended, and its logs and reports stay, so the change tests hold at most one case's databases at a time (Disk room).

The swapped match and the single spare inverter do not end with a trace. The checker reports that it found neither a proof nor a run in which the designs part, and asks for a reset, which the check does not name. It then ends with exit 2, and only exit 0 passes, so both tests expect a verdict of not equivalent or inconclusive.

The GDS is written without time stamps, so the manifest's digest identifies the released GDS, and a rebuild of the release can be compared with it before a change is judged.

A released metal-only change on an earlier release's layout is signed off by a configuration of its own, with the same locked limits and the settings of ``signoff/sea_common.toml``: ``signoff/sea_1_2.toml`` for release 1.2 at its commit 3678132, and ``signoff/sea_2_2_150.toml`` (6.667 ns, ``signoff/sea_150.limits.toml``) and ``signoff/sea_2_2.toml`` (7.52 ns, ``signoff/sea.limits.toml``) for release 2.2, whose ``equiv`` reference is the change's netlist of Building release 2.2, step 3. Its files are the change's DEF, GDS and resynthesized netlist, and its ``[frozen]`` table starts from the release's routed DEF, rebuilt by ``make`` from the release commit and held to the release manifest. It keeps the ports, pins, pin order, outline, placement, base layers and clock tree. It cannot keep the logic, because a ``REVISION`` edit changes a constant. Its checks read the change as follows:

.. list-table:: Sign-off of a metal-only change
   :header-rows: 1

   * - Check
     - Reference
   * - ``lock``, ``design``
     - The locked limits, and the RTL of the change, patched into a copy by ``make``
   * - ``bench``, ``coverage``, ``mutants``
     - The RTL of the change
   * - ``size``, ``equiv``
     - The netlist synthesized from the RTL of the change. ``size`` counts it against the planned cells, and ``equiv`` proves the ECO netlist equal to it register by register
   * - ``rtl``, ``gatesim``
     - The RTL of the change and the ECO netlist
   * - ``structure``, ``crossings``
     - The ECO netlist, so that a used spare with a released input left open, or a new register in the other clock domain, is judged
   * - ``frozen``
     - The release's routed DEF
   * - Timing, ``clocks``, layout and deck checks, ``power``, ``ir``
     - The ECO's DEF, parasitics and GDS, at the same limits
   * - ``goals``, ``faults``, ``rebuilt``, ``record``
     - The same goals and planted faults, and the views and figures of the change, written anew

Release 2.2: flagged points by metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 adds the count of a field's flagged points, bits 63:58 of the second summary word (Gladewater-SEA interface, Fields), to the release 2.1 layout by metal and vias alone, and reads ``REVISION`` 0x0202. The RTL of the change is ``eco/release_2_2.patch``, applied after ``eco/release_2_1.patch`` to a copy of ``rtl/``; ``rtl/`` keeps 0x0101 and stays the source of release 2.1.

**Logic.** The count cannot be taken in the cycle of the field update, lane step 24: the nine flag terms reach the flag registers with about 2.1 ns to spare at 6.667 ns, and an OR of nine terms, the saturating increment and the detours to spare cells do not fit after them. The change therefore adds a stage of two registers and updates the count one enabled edge after the flags, which no port can see, because the earliest read of the count is two enabled edges after the update (the second summary word of a closing point at step 26, or of a field closed by a new start at step 1 of the next point). All three registers are post-processor registers: they hold while ``stall_post`` is high, as every post-processor register does (Stall), and they are reset by the core reset like the spare flip-flops that hold them.

.. list-table:: Registers of the change (``u_post``)
   :header-rows: 1

   * - Register
     - Next state
   * - ``flag_point_q``
     - ``stall_post ? flag_point_q : point_flagged``, where ``point_flagged`` is the OR of the nine flag terms of the point on the lane (``point_flags``), the same terms and limit values that the flag registers take
   * - ``flag_update_q``
     - ``stall_post ? flag_update_q : update``, where ``update`` is the lane's field update of step 24 (the enable of the statistics gates without the stall term)
   * - ``flagged_count_q[5:0]``
     - Unchanged while ``stall_post`` is high or ``flag_update_q`` is low. Otherwise ``{5'd0, flag_point_q}`` if the point opens its field (``point_q[0]``), else ``flagged_count_q + 1`` if ``flag_point_q`` is set and the count is below 63, else unchanged

``update`` has no net of its own in the release 2.1 netlist, so the change takes the statistics gates' enable, ``~stall_post & update``, which gives ``flag_update_q`` the same next state under its hold. ``point_q`` still holds the counted point at the count's edge, since the lane takes the next point at that edge at the earliest. The three registers reset to 0. The second summary word carries ``flagged_count_q`` in bits 63:58. A field closed by a new start pushes its summary at steps 0 and 1 of the new point, before that point's update, so it carries the count of its own points; a core reset clears the count with the field.

**Built from spares.** The push word's bits 63:58 are 0 in a second summary word, and bit 95 is 1 in a second summary word alone, so each bit's new value is ``push[95] ? flagged_count_q[k] : push[k]`` on the old push net, which moves the FIFO entries' data pins of that bit to a spare gate. Bits 62 and 63 share one net in release 2.1, because they are equal in every word of that release, and are split. The flagged point term is rebuilt from the terms that the flag registers' data logic takes, since synthesis folded each flag into that logic. The change list gives every edit with what it builds, and the match of the three registers' eight flip-flops to the spare flip-flops is committed with it (``eco/release_2_2_registers.txt``). At release 2.2 the equivalence checks of the change left registers free and found the pairing themselves, so they proved the changed netlist equal to the change's RTL without reading the match. Every ECO equivalence check of this checkout reads the match (Metal-only changes), and on the inputs of the release 2.2 run the right match was proved equal in 31 s while the match with count bits 0 and 1 swapped ended without a proof after 7 minutes. The sign-off's ``equiv`` does not read it. Both are written by ``eco/release_2_2.py``, which holds the mapping; the release build checks that they are current.

The OR of the nine flags takes twelve terms from the inputs of the flag registers' data gates, in the two clusters on either side of the flag registers (``c4r0`` and ``c5r0``), four or five gate levels deep, and ``flag_point_q`` stands in ``c5r0``. The bit gates of the push word stand beside the FIFO, in ``c5r0`` and ``c5r1``. The count and its control take ``c5r1``, ``c5r2``, ``c4r1`` and ``c4r2``, where the spare flip-flops of the count bits stand. Spare complex gates with two inputs on one net stand in for NAND and NOR gates where a cluster has run out of them, ``Q_N`` of the spare flip-flops gives the complements, and five spare buffers drive the nets that fan out across clusters, so that no net has more than the kit's eight loads. No spare diode was connected, and the antenna rule of Metal-only changes asks for none. The router bridged six changed nets over another layer and added no diode. Of the 72 new nets, eight span more than the 300 um reach, and the longest, ``eco22_f`` (547 um between the centres of its cells), reaches 52.7% of its limit (a cumulative area ratio of 105.36 against 200 on Metal5 at ``spare_c5r1_a21oi_1_0/A1``). The new net that comes nearest its limit is ``eco22_c3_far`` (502 um, 94.0% on Metal4). Of all 111 nets that the change list creates or connects, the output of ``spare_c5r2_sdfrbp_1_1`` with its new loads comes nearest, at 98.1% (196.27 against 200 on Metal4, 750 um), and four nets pass 70%. These figures come from ``make antenna-ratios`` on the routed change database of the release 2.2 run; the stage run again on the rebuilt release 2.1 database gave the same DEF and the same ratios. The change thus keeps less than 2% of margin to the kit's antenna limit on one net, where the routing stage's own repair keeps 30%.

.. list-table:: Spares taken by release 2.2 (from ``eco/release_2_2.py``)
   :header-rows: 1

   * - Cluster
     - Taken
     - Left
   * - ``c4r0``
     - 6: ``a22oi``, ``o21ai``, ``and2``, ``a21oi``, ``nor2``, ``nand2``
     - 2 ``inv_1``, ``inv_4``, ``nand2``, ``nor2``, ``or2``, ``xor2``, ``xnor2``, ``mux2``, 2 ``buf_2``, ``buf_8``, 2 flip-flops, ties, 2 diodes
   * - ``c5r0``
     - 11: ``a22oi``, ``o21ai``, ``or2``, 2 ``nand2``, 2 ``nor2``, ``mux2``, ``a21oi``, ``inv_1``, 1 flip-flop
     - ``inv_1``, ``inv_4``, ``and2``, ``xor2``, ``xnor2``, 2 ``buf_2``, ``buf_8``, 1 flip-flop, ties, 2 diodes
   * - ``c5r1``
     - 17: every logic gate but one ``inv_1`` and ``inv_4``, one ``buf_2``, ``buf_8``, 2 flip-flops
     - ``inv_1``, ``inv_4``, ``buf_2``, ties, 2 diodes
   * - ``c4r1``
     - 17: every logic gate but one ``inv_1`` and ``inv_4``, one ``buf_2``, ``buf_8``, 2 flip-flops
     - ``inv_1``, ``inv_4``, ``buf_2``, ties, 2 diodes
   * - ``c5r2``
     - 15: ``mux2``, 2 ``nand2``, ``inv_1``, 2 ``nor2``, ``buf_8``, 2 ``buf_2``, ``o21ai``, ``xor2``, ``a22oi``, ``a21oi``, 2 flip-flops
     - ``inv_1``, ``inv_4``, ``and2``, ``or2``, ``xnor2``, ties, 2 diodes
   * - ``c4r2``
     - 6: ``and2``, ``nand2``, ``xor2``, ``nor2``, ``buf_2``, 1 flip-flop
     - 2 ``inv_1``, ``inv_4``, ``nand2``, ``nor2``, ``or2``, ``a21oi``, ``a22oi``, ``o21ai``, ``xnor2``, ``mux2``, ``buf_2``, ``buf_8``, 1 flip-flop, ties, 2 diodes

The other 18 clusters are untouched. Of the 528 gates, ties and flip-flops, release 2.2 takes 72 (64 gates and 8 flip-flops) and leaves 456.

Building a metal-only release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is built by its own commit, 3678132: ``make release-1.2`` at a later commit clones this repository at 3678132 into ``build/release-1.2/commit`` and runs that commit's ``make release`` there, since its change patches the RTL of the checkout that builds it and is proven against the release 1.1 layout. At its commit, ``make release-1.2`` builds release 1.2 from a clean checkout and an empty build folder in these steps:

1. It extracts commit 84ef065 of release 1.1 into ``build/release-1.2/base`` and runs that commit's own ``make gds views`` there, at the thread count of the release run (8), in an environment that holds only the search path and the home folder, so that nothing of this checkout's settings reaches it.
2. ``scripts/check_manifest.py`` holds all 13 rebuilt views to the size and SHA-256 of the release 1.1 manifest (``views/manifest_1.1.txt``). Any difference stops the build before an edit. The GDS is streamed from the routed DEF and the netlist is written from the database, so equal digests show that the rebuilt database is the released one.
3. It copies ``rtl/`` and ``tb/``, applies ``eco/release_1_2.patch`` to the copy, writes the copy's ``design.json``, and synthesizes it. This synthesized netlist is the reference of ``size`` and ``equiv``.
4. ``flow/13_eco.tcl`` applies ``eco/release_1_2.txt`` to the rebuilt routed database in the metal-only mode, and the views are written from the changed layout as ``make views`` writes them.
5. ``signoff run signoff/sea_1_2.toml`` runs every check, and ``make release-1.2-checks`` runs the own checks on the changed layout, the base layer check against the rebuilt release 1.1 GDS, the equivalence of the changed netlist with the RTL of the change, the scan enable report on the rebuilt base (where it must fail) and on the change, the four-state check on the RTL of the change, and a comparison of the LEF, the two CSV views, both hand-off SDCs and ``constraints/`` with release 1.1's. It also writes the input hold table of Gladewater-SEA integration notes anew from the change's views.
6. A manifest of the change's views is written to ``build/release-1.2/views/manifest.txt``.

The change list of release 1.2 moves the scan enable pins of three leaf nets of the ``scan_en`` tree to leaves of the tree beside them, each of which keeps at most eight loads, and sets ``REVISION`` by its tie cells. Two ``sg13g2_buf_1`` that repair had put into the tree, ``fanout7036`` and ``fanout7037``, lose all their loads. Each keeps its input on its leaf, so that no input floats, and its output is left open. They are not spare cells: they carry no ``spare_`` name and are not ``dont_touch``, and a later change can use either as a buffer of its leaf.

If a tool or the kit has changed since release 1.1, step 2 finds other digests and the build stops. The released database cannot then be rebuilt on this machine, and a change must wait for the tools of release 1.1 or be made as a new all-layer release.

Building release 2.2
~~~~~~~~~~~~~~~~~~~~

Release 2.2 is built by its own commit, dfc931b: ``make release-2.2`` (also ``make release``) clones this repository at dfc931b into ``build/release-2.2-commit/commit``, runs that commit's ``make release-2.2 RELEASE_FLAGS=--record`` there and holds the views to ``views/manifest_2.2.txt``. Its committed text views are kept in ``views/release_2.2``. At its commit, ``make release-2.2`` builds the release from a clean checkout and an empty build folder in these steps:

1. It clones this repository at release 2.1's commit, 409ecdb, into ``build/release-2.2/base`` and runs that commit's own ``make release-2.1-source`` and ``make gds views`` there, into that commit's release 2.1 folders, at the release run's thread count (8), in an environment that holds only the search path and the home folder. ``scripts/check_manifest.py`` holds all 15 rebuilt views and the 16 kit files to the sizes and SHA-256 of the release 2.1 manifest (``views/manifest_2.1.txt``); any difference stops the build before an edit. The GDS is streamed from the routed DEF and the netlist is written from the database, so equal digests show that the rebuilt database is the released one. Release 2.1's own ``check-models`` miss (design review F8) belongs to its views and does not stop the base.
2. It copies ``rtl/``, ``tb/``, ``model/``, ``tests/`` and ``design.json`` to ``build/release-2.2/source``, applies ``eco/release_2_1.patch``, then ``eco/release_2_2_model.patch`` (the model, the bench's ``REVISION`` and the new cases), then ``eco/release_2_2.patch`` (the RTL), runs ``tests/gen_cases.py`` in the copy, and writes the copy's two design descriptions. The copy's bench reads the cases beside it.
3. It synthesizes the copy (``build/release-2.2/synth/full``) and writes the change's netlist, release 2.1's synthesized netlist with the fan-in of the change's registers and of the FIFO's bits 58 to 63 copied from that synthesis (``scripts/patch_synthesis.py``). The equivalence checker must prove that netlist equal to the change's RTL, or the build stops. It is the reference of ``size`` and ``equiv``, because a synthesis of the whole RTL moves synthesis throughout and left 38 multiplier registers undecided in ``equiv``.
4. ``eco/release_2_2.py --check`` holds the change list and the register match to the mapping, and ``flow/13_eco.tcl`` applies ``eco/release_2_2.txt`` to the rebuilt routed database in the metal-only mode, in ``build/release-2.2/eco``.
5. It writes the views from the changed layout, as ``make views`` writes them.
6. ``signoff run signoff/sea_2_2_150.toml`` (6.667 ns) and ``signoff run signoff/sea_2_2.toml`` (7.52 ns) judge the changed layout side by side, each whole, and then each again with ``--release``.
7. ``make release-2.2-checks`` runs the own checks on the changed layout and views, with the taken spares judged as wired in; the base layer check against the rebuilt release 2.1 GDS; the equivalence of the changed netlist with the change's RTL; the four-state check of the copy; the formal runs of control mutants 100 and 106 on the copy; the scan enable report with the views' parasitics; the slack of every path through the taken spares at 6.667 ns with its legs (``make change-paths``); the path classes and the power breakdown at both clocks; the LEF's outline and pin shapes and the setpoint pin order against release 2.1's (committed in ``views/release_2.1`` and held to the release 2.1 manifest first); the views that must stay as release 2.1 wrote them (``scripts/compare_views.py``: the LEF and both CSV views); and writes the input hold table of Gladewater-SEA integration notes from the views.
8. A manifest of the views is written to ``build/release-2.2/views/manifest.txt``.

The function of release 2.2 is now part of ``rtl/`` (with ``REVISION`` 0x0300), so its patches in ``eco/`` are the record of how the release was made and are no longer applied by this checkout.

Building release 2.1
~~~~~~~~~~~~~~~~~~~~

Release 2.1 is built by its own commit, 409ecdb: ``make release-2.1`` clones this repository at 409ecdb, runs that commit's ``make release RELEASE_FLAGS=--record`` there and holds the views to ``views/manifest_2.1.txt``. At its commit that target copies ``rtl/`` and ``tb/`` to ``build/release-2.1/source``, applies ``eco/release_2_1.patch`` (``REVISION`` 0x0201), lays the copy out whole at 6.667 ns, writes the views, runs ``signoff/sea_150.toml`` and ``signoff/sea.toml`` whole and with ``--release``, and runs its own checks and change tests. That run ends with ``RELEASE 2.1 CHECKS FAIL: own-checks`` on ``check-models`` (design review F8), which belongs to release 2.1's views, and the target holds the views to the manifest whatever that verdict.

Earlier releases
~~~~~~~~~~~~~~~~

Release 2.0 set ``REVISION`` to 0x0200 by metal alone on the all-layer build of its commit's RTL, because its RTL copy, laid out whole, did not route at 6.667 ns (run record The 150 MHz grade, How release 2.0 sets REVISION). ``make release-2.0`` builds it from its release commit in a clone, with that commit's Makefile, limits and configurations, and holds its views to ``views/manifest_2.0.txt``. ``make release-1.2`` does the same for release 1.2 with ``views/manifest_1.2.txt``, and ``make release-2.1`` for release 2.1 with ``views/manifest_2.1.txt``.

Release 3.0: the north-south derivative
---------------------------------------

Release 3.0 is the block for a second chip, which takes the analyzer in a slot beside its servo DSP. There the metrology stream and the setpoint bus arrive from the north, the actuator drive and the consumer of the results lie to the south, and the configuration bus, clocks and test controls come from the west. The function is release 2.2's, bit for bit, with ``REVISION`` 0x0300, and so are the ports, latency, throughput, register map, memories, scan and clock gates. Only the outline and its edges differ from the requirements' block, which stays this checkout's default build. One flow builds every outline: ``SEA_OUTLINE=west_east`` (the default), ``SEA_OUTLINE=recovered`` (Release 3.1: area recovery) or ``SEA_OUTLINE=north_south`` selects it in ``flow/settings.tcl``, and every floorplan script finds the macros, ports and units by query.

Outline
~~~~~~~

The die is the requirements' die turned on end, 1,041.60 x 1,562.40 um, exactly 1 to 1.5 with its long side running from north to south, and 1,627,396 um\ :sup:`2` like the first chip's. Its width is 2,170 sites and its height 3,720 horizontal tracks, so it lies on the track grid. The core holds 2,118 sites and 405 rows, 1,016.64 x 1,530.90 um (1,556,375 um\ :sup:`2`), and starts at (12.48, 15.12) um, 26 sites and 4 rows from the corner. The folded RTL synthesizes at 6.667 ns to 344,642 um\ :sup:`2` of cells, and with 9,275 um\ :sup:`2` of spare cells and 471,699 um\ :sup:`2` of macros it starts at 53.05%, inside the band of 52% to 54%. The floorplan stage stops outside that band, as for the first chip.

Floorplan
~~~~~~~~~

.. code-block:: text

          north: sp_in[0..127], err_*      (no pins over the column)
    +--------------------+---------------------------------------------+
    | input stage        | hist_e0 (R0, pins face south)               |
    | setpoint bus       |   channel: capture registers   <- mouth     |
    |  on Metal2/Metal4  | hist_o0 (MX, pins face north)               |
    W  (corridor,        |                                             E
    |   217 um wide)     | hist_e1 (R0)                                |
    |                    |   channel: capture registers   <- mouth     |
    |                    | hist_o1 (MX)                                |
    +--------------------+---------------------------------------------+
    |  register bridge   MAC array: operand, weight and product registers|
    |  register file         [ prof_0 (R0) ]                          |
    |  sequencer             [ prof_1 (MX) ]     accumulators          |
    |  setpoint stages       post-processor, FIFO                     |
    +------------------------------------------------------------------+
      south: sp_out[0..127] under sp_in, res_*
      west: register port, clocks, resets, scan_en, scan_mode, scan chains

The history stands as the first chip's column of two facing pairs, flush with the north-east corner of the core: ``hist_e0`` (R0) over ``hist_o0`` (MX) across a channel, a gap, then ``hist_e1`` (R0) over ``hist_o1`` (MX). Once the macros snap to the rows, the channels are 92.90 um and the gap 43.76 um, so the column is 704.68 um high and 784.48 um wide. The three rows of the gap are cut out east of the corridor: they lie between the backs of two macros, so a register there reaches its multiplier only round a macro, and the first trial placed operand registers there 1.3 ns from their multipliers (run record Release 3.0: the north-south derivative, Floorplan trials). Two history macros side by side would need 1,569 um, and the core is 1,017 um wide, so no other row of strips fits. Each channel holds the capture registers of its two macros in the three rows beside their pins and opens to the west, into a corridor of 217 um between the column's keep-out and the west edge of the core. That corridor is the one way from the north edge to the south half of the block below Metal5, because the macros block Metal1 to Metal4 and Metal5 runs from west to east in this kit.

The profile pair stands as a facing pair (upper R0, lower MX, across 90.72 um) in the middle of the logic below the column, centred between the west and east edges of the core and midway between its south edge and the column's keep-out. The weights are broadcast from the profile channel to the twelve multipliers round it, so the longest weight net spans about 850 um across the logic, against about 800 um in the first chip.

Placement finds the units. The input stage settles at the north end of the corridor, between the error pins and the mouth of the upper channel. The MAC array spreads below the column, between the channel mouths and the profile pair, the sequencer and the register file lie west of the profile pair near the register port, and the post-processor and the FIFO along the south edge above the result pins. The flow fixes only what the data flow needs: the macros, the capture registers beside the SRAM pins, the revision tie cells beside the register file, the spare clusters and the pins. The stall copy that drives the history macros' enables stays with the sequencer, about 1,000 um from ``hist_e0``, since the stall path has over 1 ns to spare there (Stall).

Pins
~~~~

The north edge holds the 128 ``sp_in`` pins, bit 0 at the west end, then the 46 error-stream pins, on Metal2 at a pitch of 0.96 um over the corridor, since the column covers the rest of the edge. The south edge holds each ``sp_out`` bit exactly under its ``sp_in`` bit, so both edges keep one bit order, and then the 98 result pins at a pitch of 3.84 um, centred under the logic. The west edge holds the register port, both clocks, both resets, ``scan_en``, ``scan_mode`` and the configuration chain's scan pins in one group centred midway up the logic below the column, and each core chain's scan pins beside its own stripe. The east edge holds no signal pin. ``scripts/write_pin_order.py`` writes the setpoint pin order view from the routed layout.

The setpoint bus
~~~~~~~~~~~~~~~~

The bus runs from north to south through its two flop stages on ``clk`` inside the corridor, on the vertical layers Metal2 and Metal4. It does not cross the history column, so it takes no TopMetal1 track over the strips. The pins sit at the corridor's west end, so each bit runs straight, about 1,530 um from pin to pin, the same as the first chip's 1,526 um from west to east. The input and output budgets of 3.4 ns leave 3.04 ns at 6.667 ns from each pin to its stage, and the stage-to-stage path has the whole cycle, so the placer is free to put the stages anywhere along the bus. It puts both in the south half, near each other, with up to about 1,360 um from a north pin to the first stage. Holding each stage in rows at its end of the corridor was tried (run record Release 3.0: the north-south derivative, Floorplan trials): the first stage then took the rows that the input stage needs, and the squarer lost 0.15 ns at global route, so the stages are left to the placer.

The corridor's vertical capacity on Metal2 and Metal4 is about 540 tracks across its 217 um after the router's pin-access adjustments (0.65 on Metal2, 0.15 on Metal4). Beside the column it carries the 128 setpoint bits, the read and write nets of the four history macros that leave the channel mouths for the MAC array and the input stage (about 290 nets a channel), and the local nets of the cells placed in it, about 700 nets in all, more than Metal2 and Metal4 hold. The rest cross the column on TopMetal1, whose vertical tracks run over the strips between the supply straps: in the first trial a cut just below the column was crossed by 411 nets in the corridor and 174 over the column. The placement stage holds the corridor beside the column to 30% cell density, below each history channel's 40%, to keep the MAC array out of it, and global routing stops on any gcell edge over its adjusted capacity.

Power grid
~~~~~~~~~~

The grid is the first chip's: Metal1 rails, Metal5 straps over the macros at a pitch of 40 um, and the TopMetal1 straps, 4.0 um wide at a pitch of 75.6 um for each net, which are the block's supply pins and run from north to south over the whole core. The second chip's TopMetal2 straps cover the whole outline at the first chip's pitch, running from west to east, VSS and VDD in turn every 75.6 um. The sign-off feeds the block where they cross a TopMetal1 strap of the same net, 154 points on VSS and 130 on VDD (``signoff/sea_ns_power.toml``, written by ``scripts/write_power_sources.py`` from the grid stage's DEF). TopMetal2 stays the chip's.

The 174 north pins stand at a pitch of 0.96 um over 168 um at the corridor's west end, and the placement stage buffers every port. Legalized, those buffers packed the three rows under the band, 113 of them on the cells of one VDD rail, and drew their current through that rail's via stacks at the two nearest TopMetal1 straps: the release 3.0 run at f99cabb read 1.147% of drop on VDD and 0.938% on VSS there, where the rest of the block stayed below 0.25%, and all 160 cell pins over 0.5% stood in those rows. The placement stage therefore puts each port buffer of the north band below its pin in one of the 16 rows under the band, in turn by the pins' order from west to east, before it legalizes (``port_buffer_band_rows`` in ``flow/settings.tcl``), so that each rail carries about 22 of them. The release run at 08349c7 read 0.230% of drop on VDD, at a port buffer in the band's corner, and 0.249% on VSS, at a clock leaf buffer in the logic, with no cell pin over 0.5%. The requirements' outline has no such band: its pins stand along the west and east edges, one row apart or more, and its setting is 0. ``make release-3.0-ir-map`` draws the drop in the 120 um of rows under the north edge from the sign-off's analysis at 6.667 ns (``runs/ir_north_3_0.png``), with a colour scale in percent of the rail and its worst bin ringed.

Scan, clocks and scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The seven core chains take the core flip-flops in stripes from south to north, balanced within one flip-flop, each snaking east along the lower half of its stripe and back west along the upper half, with its scan pins on the west edge. The pins stand at seven equal heights, while the stripes are balanced by count, so a chain's pins can lie a few hundred um from its stripe (chain 2's ``scan_in`` 350 um from its first flip-flop in the first trial), as in the first chip. The shift clock's 40 ns leaves room for that wire. Chain 7 takes the configuration flip-flops from its pins. The clock tree is built from the ``clk`` pin in the group on the west edge, with the SRAM clock leads of Clocks and clock gates, and ``scan_en`` enters its port buffer beside the same group of pins and fans out through the tree of Test.

Spare clusters
~~~~~~~~~~~~~~

The 24 clusters stand on a grid of 4 tiles from west to east by 6 from south to north, each tile 254 x 255 um. Clusters whose tile centre falls on a macro move to the nearest free rows, the clusters of the fourth tile row into the lower history channel. The farthest row site then lies 294.8 um from a cluster, round the macros, at (522.78, 816.48) um just below the column, 5.2 um inside the reach of 300 um at which the flow stops.

Estimates from release 2.1's records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 closed at +0.643 ns at 6.667 ns on a path inside a multiplier (``operand_error_q`` to ``product_error_q``), with 1.900 m of wire and the setpoint bus at 4.32 mW. The derivative keeps the netlist, so its worst path should again lie inside the multipliers and within about 0.1 ns of release 2.1's. The setpoint bus keeps its length. The history operands leave the channels to the west instead of to the east and then turn south, about 300 um more for each of some 580 nets, or about 0.17 m, while the register port and the results come closer to their units, so the wire should stay within 10% of release 2.1's. The energy per point should then stay within 1 nJ of release 2.1's 91.4 nJ.

Building release 3.0
~~~~~~~~~~~~~~~~~~~~

Release 3.0 is built from its release commit 3cd03b3, like the older releases (Earlier releases). One flow lays out every outline, so a flow change for another outline could move the derivative's layout (design review F20). ``make release-3.0`` therefore clones the repository at 3cd03b3 into ``build/release-3.0-commit/commit`` and runs that commit's ``make release-3.0 RELEASE_FLAGS=--record`` there, from a clean checkout and an empty build folder, then holds the views that it writes to ``views/manifest_3.0.txt``. At its commit that run does the following:

1. It copies ``rtl/``, ``tb/`` and ``tests/cases`` to ``build/release-3.0/source`` and writes the copy's two design descriptions, one at each clock.
2. It synthesizes the copy and runs the layout flow with ``SEA_OUTLINE=north_south`` at 6.667 ns to GDS in ``build/release-3.0``, and writes the views as ``make views`` does, the setpoint pin table of Gladewater-SEA integration notes included.
3. ``signoff run signoff/sea_ns_150.toml`` (6.667 ns, ``signoff/sea_150.limits.toml``) and ``signoff run signoff/sea_ns.toml`` (7.52 ns, ``signoff/sea.limits.toml``) judge the same layout side by side, each whole and then each again with ``--release``. Their ``rebuilt`` check holds the views to those committed in ``views/release_3.0``.
4. The own checks run as for the requirements' block (``make whole-checks``): the flow checks, the own checks on the views with the derivative's edges, the four-state check and the formal runs of control mutants 100 and 106 on the copy, the scan enable report with the flow's and the views' parasitics, the metal-only change tests on the routed database from ``REVISION`` 0x0300, the path classes and the power breakdown at both clocks, the open time of the control registers' clock gates, and the input hold table of the derivative.
5. A manifest of the views is written to ``build/release-3.0/views/manifest.txt``.

``make release-3.0-picture`` and ``make release-3.0-ir-map`` draw their pictures from that clone's build. ``make signoff`` builds the requirements' block from this checkout's RTL in the same way in ``build/sea``, judged by ``signoff/sea_150.toml`` and ``signoff/sea.toml`` against the views committed in ``views/``.

Release 3.1: area recovery
--------------------------

Release 3.1 is the requirements' block in an outline 20% smaller than the one frozen at the RTL freeze, for the cost-down revision of the first chip. Its RTL, function, clocks, edges, pin order and ``REVISION`` (0x0300) are release 3.0's, and so are the testbench and its cases. Only the floorplan and its placement settings differ. ``SEA_OUTLINE=recovered`` selects it in ``flow/settings.tcl``, and ``signoff/sea_area_150.toml`` (6.667 ns) and ``signoff/sea_area.toml`` (7.52 ns) judge it against the limits of ``signoff/sea_area_150.limits.toml`` and ``signoff/sea_area.limits.toml``, which are those of each clock with the die held to at most 1,300,000 um\ :sup:`2`. The requirements' block in its frozen outline stays the default build, and its settings are unchanged.

Where the area goes
~~~~~~~~~~~~~~~~~~~

The table measures the requirements' build in its frozen outline with ``scripts/area_breakdown.py`` on the routed DEF. The build was made at commit b207f4e, whose RTL, constraints, flow and scripts are those of commit 08349c7. Standard cells are counted by the part of their outline that falls in each region, and fill is left out. A history channel is counted from macro edge to macro edge, so it includes its two keep-outs.

.. list-table:: Area of the requirements' block, 1,562.40 x 1,041.60 um
   :header-rows: 1

   * - Region
     - Area (um\ :sup:`2`)
     - Share of the die
     - Cells (um\ :sup:`2`)
     - Cell density
   * - Die-to-core margin (38 sites, 3 rows)
     - 75,810
     - 4.7%
     -
     -
   * - Four history macros
     - 372,722
     - 22.9%
     -
     -
   * - Two profile macros
     - 98,977
     - 6.1%
     -
     -
   * - Two history channels, 92.90 um each
     - 145,756
     - 9.0%
     - 44,841
     - 30.8%
   * - Gap between the history pairs, 43.76 um
     - 34,329
     - 2.1%
     - 6,023
     - 17.5%
   * - Profile channel, 92.90 um
     - 38,706
     - 2.4%
     - 18,561
     - 48.0%
   * - Other keep-outs of the macros (15.12 um)
     - 47,995
     - 2.9%
     -
     -
   * - Band below the column, 318 um high, with the west pins at 1.26 um over 286 um
     - 235,754
     - 14.5%
     - 41,634
     - 17.7%
   * - Logic east of the column
     - 577,347
     - 35.5%
     - 343,656
     - 59.5%

The rows hold 944,749 um\ :sup:`2`, of which the standard cells take 456,407 um\ :sup:`2` (48.3%). Two regions are nearly empty: the band below the column, which the placement stage holds to 30% because its nets reach the rest only round the column, and the channels, held to 40%. By kind and by unit the cells are:

.. list-table:: Standard cells of the requirements' block by kind
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um\ :sup:`2`)
     - Share
   * - Flip-flops (scan)
     - 3,432
     - 218,203
     - 47.8%
   * - Logic
     - 17,912
     - 169,416
     - 37.1%
   * - Repair and port buffers
     - 3,057
     - 23,887
     - 5.2%
   * - Clock tree
     - 705
     - 13,287
     - 2.9%
   * - Scan enable tree
     - 687
     - 11,120
     - 2.4%
   * - Spare cells
     - 696
     - 9,275
     - 2.0%
   * - Tie cells
     - 1,112
     - 8,070
     - 1.8%
   * - Clock gates
     - 101
     - 3,115
     - 0.7%
   * - Diodes
     - 6
     - 33
     - 0.0%

.. list-table:: Standard cells of the requirements' block by unit (um\ :sup:`2`)
   :header-rows: 1

   * - Unit
     - Cells
     - Area
     - Flip-flops
     - Logic
     - Buffers, trees, ties and gates
   * - ``u_mac``
     - 15,685
     - 205,566
     - 62,457
     - 126,576
     - 16,533
   * - ``u_post``
     - 4,957
     - 108,937
     - 70,061
     - 25,761
     - 13,115
   * - ``u_history``
     - 1,842
     - 30,554
     - 15,642
     - 501
     - 14,411
   * - ``u_reg_file``
     - 998
     - 25,982
     - 18,670
     - 3,810
     - 3,502
   * - ``u_input``
     - 1,182
     - 24,083
     - 14,156
     - 5,349
     - 4,578
   * - ``u_setpoint``
     - 621
     - 19,991
     - 16,257
     - 0
     - 3,734
   * - ``u_seq``
     - 1,057
     - 19,314
     - 10,291
     - 6,710
     - 2,313
   * - ``u_profile``, ``u_reg_bridge``, resets
     - 749
     - 16,240
     - 10,668
     - 709
     - 4,863
   * - Spare clusters and revision ties
     - 617
     - 5,739
     - 0
     - 0
     - 5,739

Logic cells carry flat names, so each is counted in the unit of the first named register that its output reaches, and the script says so. Nearly half of the cell area is flip-flops, which the RTL sets: every register keeps its scan flip-flop, and none can go. The logic is mostly the MAC's twelve multipliers. Repair, both trees, ties and spares take 12.3% together.

Outline
~~~~~~~

The die is the largest 1.5 to 1 rectangle on the track grid within 1,300,000 um\ :sup:`2`. Its width must be a whole number of 0.48 um sites and its height a whole number of 0.42 um Metal3 tracks, so both are multiples of 21 sites by 16 tracks (10.08 x 6.72 um), and 138 such steps give 1,391.04 x 927.36 um (2,898 sites by 2,208 tracks), 1,289,995 um\ :sup:`2`, 79.3% of the frozen die. The core starts 20 sites and 2 rows from the corner, half the frozen margin, since the margin holds only the pins and no cell: 2,858 sites and 241 rows, 1,371.84 x 910.98 um (1,249,719 um\ :sup:`2`). The synthesized cells (344,642 um\ :sup:`2`), spare cells (9,275 um\ :sup:`2`) and macros (471,699 um\ :sup:`2`) take 66.06% of it, and the floorplan stage and ``make check-utilization`` hold that figure to the band of 65% to 67% (``utilization_band``), as they hold the frozen outline's to 52% to 54%.

Plan of the floorplan
~~~~~~~~~~~~~~~~~~~~~

The macros take the same 471,699 um\ :sup:`2` in either outline, so the 337,401 um\ :sup:`2` that the die gives up all comes out of the margin and the rows. The core is 1,372 um wide, under the 1,620 um that two history macros side by side need, so the history stays a west column of two facing pairs, and the profile pair stays centred in the logic east of it, its channel midway between the two history channels. Each region gives up:

.. list-table:: Regions of the two outlines (um\ :sup:`2`)
   :header-rows: 1

   * - Region
     - Frozen outline
     - Recovered outline
     - Planned cell density
   * - Die-to-core margin
     - 75,810 (38 sites, 3 rows)
     - 40,276 (20 sites, 2 rows)
     - none
   * - History channels
     - 2 x 72,878 (92.90 um)
     - the same
     - 50% (40% before)
   * - Gap between the history pairs
     - 34,329 (43.76 um, 3 rows)
     - 25,433 (32.42 um, no row)
     - none
   * - Profile channel
     - 38,706
     - the same
     - as placed
   * - Band below the column
     - 235,754 (318 um high)
     - 160,192 (200 um high)
     - 70% (30% before)
   * - Logic east of the column
     - 577,347 (744 um wide)
     - 360,110 (572 um wide)
     - about 78%

The channels keep their width, because it follows from their horizontal tracks. In the frozen outline's global route, a cut across the upper history channel near its mouth is crossed by about 380 wires on Metal3 and Metal5, where the channel's 92.90 um hold 446 tracks after the router's adjustments (about 4.8 a um). A channel of 20 rows (77.76 um once snapped) would hold about 373, fewer than the wires. The gap between the history pairs closes to the two keep-outs of 15.12 um, so that it holds no row: between the backs of two macros a cell reaches the logic only round a macro, and the first trials of this outline placed squarer registers of the input stage there, whose scan enable leaf was then legalized 155 um away across ``hist_e1``. The 11.3 um that the gap gives up go to the band below the column. The band then holds the west pins, 226 slots at 0.84 um (two Metal3 tracks) from 12.18 to 203.70 um, where the frozen outline had 1.26 um. That pitch is the tightest that the pin stage allows, and the band's 200 um leave it 8 um to spare.

With the cells of the frozen layout (456,407 um\ :sup:`2`, the flip-flops and the MAC's multipliers fixed by the RTL) the recovered rows are 71% full, against 48%. The band and the channels must therefore take their share of the logic, which the placement stage allows at 70% and 50%, and the logic east of the column rises to about 78% of its area. The routability estimate reads the frozen layout's global route region by region (horizontal and vertical track use, and Metal5 and TopMetal1 over the macros, where Metal1 to Metal4 are blocked):

.. list-table:: Track use at global route, frozen outline and the chosen trial of the recovered outline
   :header-rows: 1

   * - Region
     - Frozen: horizontal, vertical
     - Recovered: horizontal, vertical
   * - History channels
     - 68%, 54%
     - 74%, 58%
   * - Profile channel
     - 61%, 57%
     - 66%, 58%
   * - Band below the column
     - 56%, 48%
     - 71%, 55%
   * - Logic east of the column
     - 56%, 58%
     - 61%, 61%
   * - Over the history macros: Metal5, TopMetal1
     - 64%, 68%
     - 63%, 73%
   * - Over the profile macros: Metal5, TopMetal1
     - 60%, 71%
     - 59%, 75%

The nets that cross the macros keep their count, since the RTL and the column are the same: the weights leave the profile channel for the twelve multipliers round it, the history read and write nets leave their channels at the east mouths, the stall copies reach the macros' enables from the sequencer, and the setpoint bus runs from west to east through the band. Over the macros only Metal5 (horizontal) and TopMetal1 (vertical) are free, and in the frozen layout they stood at 64% and 68% over the history. The estimate was therefore that the macros would carry their nets, that the band and the east logic would rise by about the rise of their cell density, and that the channels' mouths, which carry every history net and now the local nets of a fuller channel too, would be the first place to overflow. The trials below bear that out: the chosen trial's track use over the macros stayed within 5 points of the frozen layout's, and the place that stops a smaller outline is the mouth of the lower history channel.

Placement and clock tree settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recovered outline places at a target density of 0.75 in both placement stages, routability-driven in the timing-driven placement, with the band below the column held to 70%, and each history channel and the passages beside the profile pair to 50% (``flow/settings.tcl``). Without routability-driven placement the first trial placed at a uniform 77% and its timing repair legalized cells far enough to raise the half-perimeter wire by 53%, after which global routing stopped with 44,332 tracks of overflow. The full rows also move a buffer further when it is legalized, so the clock tree's slew guard is 25 ps (10 ps in the frozen outline) and the SRAM clock's 20 ps (10 ps), and each scan enable leaf buffer starts at the load nearest the centre of its group rather than at the centre, which can fall on a macro. The frozen outline keeps its settings, and its build at the commit of these settings wrote the same routed DEF, netlist and views as before them.

Synthesis is shared by the three outlines and is unchanged. The repair and port buffers are 4.9% of the cell area and the clock tree 2.9%, and 48% is flip-flops, so area mapping or a leaner repair could take at most a few percent of the cells. The chosen outline closes without them, and the outline is set by the area goal, not by the cells.

Trials
~~~~~~

Each trial ran the flow at 6.667 ns at the slow corner to global route and was judged there (run record Release 3.1: area recovery). Trials 1 to 4 set the settings named in the table in place of the flow's while they ran. The chosen trial's settings are the ones in ``flow/settings.tcl``, and trial 5 runs from them with ``SEA_RECOVERED_STEPS=136``. The trials ran on release 3.1's netlist and flow, before the flow held the passages beside the profile pair, split slow clock nets and took six congestion rounds (Building release 3.2), so the flow of this checkout does not repeat them exactly.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings that differ from the chosen ones
     - Worst setup after placement
     - Global route
   * - 1
     - no routability-driven placement, band 60%, channels 40%, gap 41.58 um, the frozen outline's clock guards
     - -0.59 ns
     - 263 gcell edges over capacity after the first round; each round's blockages then pushed cells out of full rows, to 1,975 edges and then 44,332 tracks of overflow, where the router stopped
   * - 2a, 2b
     - band 60%, channels 40%, gap 41.58 um, the frozen outline's clock guards; 2b with the profile pair flush with the east edge of the core
     - -1.14 ns, -0.98 ns
     - not reached: the clock tree stage stopped on an SRAM clock edge of 0.123 ns (limit 0.12 ns) and on a clock pin edge of 0.152 ns (limit 0.15 ns)
   * - 2c
     - channels 55%, gap 41.58 um, the frozen outline's clock guards
     - +0.54 ns
     - 29 gcell edges over capacity, in the corridor between the column and the profile pair
   * - 3a, 3b
     - channels 55%, gap 41.58 um; 3a with the profile pair flush with the east edge
     - -1.31 ns, +0.54 ns
     - 3a not reached: squarer registers stood in the gap's rows and the clock tree stage stopped on a scan enable pin 237 um from its leaf; 3b 167 gcell edges over capacity at the mouth of the lower history channel
   * - 4a, 4b
     - channels 40%; 4b with the profile pair flush with the east edge
     - +0.32 ns, +0.53 ns
     - 3 and 1 gcell edges over capacity
   * - chosen
     - none
     - +0.44 ns
     - no edge over capacity after two rounds; setup +0.177 ns at global route and +0.413 ns routed, on the flow's parasitics
   * - 5
     - a die of 136 steps, 1,370.88 x 913.92 um (1,252,883 um\ :sup:`2`, 3% smaller), with 237 rows
     - +0.42 ns
     - 19 gcell edges over capacity after the first round and 278 after the last, at the mouth of the lower history channel and in the corridor beside the profile pair; the register class then reads -2.372 ns on the route estimate
   * - 6
     - channels of 75.6 um (20 rows)
     - +0.36 ns
     - 1 gcell edge over capacity, in the band below the column

The chosen trial is the recovered outline: with the chosen settings it routes, with 0 router violations, 0 DRC markers and LVS clean in a sign-off run of its routed layout, and the next smaller die on the grid does not route. The mouth of the lower history channel limits the outline, since every read and write net of ``hist_e1`` and ``hist_o1`` leaves there, beside the corridor that the profile pair leaves to the column. Trial 6 narrowed both history channels to 20 rows (77.76 um once snapped), which gave the band below the column 30 um more, and still left a gcell edge over capacity in the band, so the channels keep the 24 rows that their horizontal track count asks for.

Pins, power grid and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins keep the requirements' edges and order: west ``err_*`` then ``sp_in``, east ``res_*`` then ``sp_out``, each ``sp_out`` bit level with its ``sp_in`` bit, south the register port, clocks, resets and scan. The side pins stand at 0.84 um from 12.18 to 203.70 um (``doc/setpoint_pins_3_1.rst`` and the views' pin order). The grid is the frozen outline's, pitched again from the recovered core: Metal1 rails, Metal5 straps over the macros at 40 um, and TopMetal1 straps of 4.0 um at 75.6 um for each net, which is the chip's TopMetal2 pitch. The same power in 79% of the area raises the current density by about a quarter, and the straps keep the static drop far inside the 3% of the limits (0.236% in the release run, run record Release 3.1: area recovery). The sign-off feeds the block at 114 points on VSS and 108 on VDD where the chip's straps cross the block's (``signoff/sea_area_power.toml``, written by ``scripts/write_power_sources.py`` from the recovered grid stage's DEF). The 24 spare clusters stand on the 6 x 4 grid of the frozen outline spread over the recovered core, with tiles of 228.6 x 227.7 um, and the farthest row site lies 226.8 um from a cluster, round the macros.

Change tests
~~~~~~~~~~~~

The change tests run on the recovered layout with the outcomes of Metal-only changes, in its own column of the table there. Every outcome that rests on timing keeps 50 ps from zero on this layout (design review F21), and the recovered outline has its own open net for the router's diode.

Building release 3.1
~~~~~~~~~~~~~~~~~~~~

Release 3.1 is built from its release commit 930f9cd, as release 3.0 is, because release 3.2 lays a changed RTL out in the same outline. ``make release-3.1`` clones the repository at 930f9cd into ``build/release-3.1-commit/commit``, runs that commit's ``make release-3.1 RELEASE_FLAGS=--record`` there, from a clean checkout and an empty build folder, and holds the views that it writes to ``views/manifest_3.1.txt``. At its commit that run copies the RTL, bench and cases, lays the copy out with ``SEA_OUTLINE=recovered``, judges it with that commit's ``signoff/sea_area_150.toml`` and ``signoff/sea_area.toml``, whole and with ``--release``, runs every own check and writes the manifest, as Building release 3.2 describes for this checkout.

Release 3.2: the mended register bridge
---------------------------------------

Release 3.2 is the requirements' block in the recovered outline of release 3.1, laid out whole from this checkout's RTL. The RTL differs from release 3.1's in the register bridge alone (Register crossing), and ``REVISION`` stays 0x0300. Releases 1.0 to 3.1, the derivative of release 3.0 among them, carry the bridge before the mend: after a configuration reset, the repeat of an access that was held through the reset could take its fields from the port after ``reg_req`` had dropped, and its acknowledge could answer the next access.

The flow is release 3.1's with three changes, each of which the mended netlist needed in one outline or both. The clock tree stage splits a net whose driver is already the largest buffer (Clocks and clock gates). The placement stage holds the passages at both ends of the profile pair to the channels' density (Floorplan). The global route stage may take six rounds of spreading cells round edges over capacity, where it took three. The run record Release 3.2: the mended register bridge gives the runs that found each cause.

Building release 3.2
~~~~~~~~~~~~~~~~~~~~

``make release-3.2`` builds the recovered block from a clean checkout and an empty build folder, once it has found the room of Disk room free there:

1. It copies ``rtl/``, ``tb/`` and ``tests/cases`` to ``build/release-3.2/source`` and writes the copy's two design descriptions, one at each clock.
2. It synthesizes the copy and runs the layout flow with ``SEA_OUTLINE=recovered`` at 6.667 ns to GDS in ``build/release-3.2``, and writes the views, with the setpoint pin table ``doc/setpoint_pins_3_2.rst``.
3. ``signoff run signoff/sea_area_150.toml`` (6.667 ns) and ``signoff run signoff/sea_area.toml`` (7.52 ns) judge the same layout side by side, each whole and then each again with ``--release``. Their ``rebuilt`` check holds the views to those committed in ``views/release_3.2``.
4. The own checks run as for the requirements' block (``make whole-checks``), with the recovered outline's edges, change tests and input hold table (``doc/input_hold_table_3_2.rst``).
5. A manifest of the views is written to ``build/release-3.2/views/manifest.txt``, which ``make release-3.2-committed-views`` copies to ``views/manifest_3.2.txt``.

``make release-3.2-faults`` plants the faults of the own checks in copies of the build's views, ``make release-3.2-picture`` draws ``runs/layout_3_2.png`` from the GDS of its views, and ``make release-3.2-ir-map`` draws the supply drop of the whole block at 6.667 ns (``runs/ir_3_2.png``).

Disk room
---------

Each long run checks the free space of its build folder before it starts and stops at once when the folder's file system has less than the run's figure (``scripts/check_free_space.sh``, ``ROOM_*_GIB`` in the Makefile). The figures are the measured peaks with a margin of about two, rounded up to whole GiB:

.. list-table::
   :header-rows: 1

   * - Run
     - Peak of its build folder
     - Free space it asks for
   * - ``make release-3.1``
     - 3.30 GiB (3,376 MiB) at commit a995aba, 3.30 GiB (3,376 MiB) at 930f9cd
     - 8 GiB
   * - ``make signoff``
     - 3.96 GiB (4,052 MiB) at commit 08349c7, 3.48 GiB (3,559 MiB) at a995aba
     - 8 GiB
   * - ``make release-X`` from its commit
     - 3.60 GiB (3,683 MiB) for ``make release-3.0`` at commit 930f9cd (4.02 GiB, 4,121 MiB, for its own run at 08349c7); 3.63 GiB for ``make release-2.2`` (with release 2.1 rebuilt inside it) and 1.65 GiB for ``make release-1.2``, both at commit 720d76c, and 3.62 GiB (3,710 MiB) and 1.60 GiB (1,634 MiB) at a995aba; release 2.0's folder held 5.8 GiB at the end of an earlier run, whose commit keeps every change case's databases
     - 12 GiB
   * - ``make eco-tests``
     - 675 MiB in the release 3.0 run and 575 MiB in ``make signoff``, at commit 08349c7
     - 2 GiB

The peaks were sampled every 30 s by ``scripts/watch_disk.sh`` with ``du`` on the resolved folder, so a file written and removed between two samples is not seen. ``make eco-tests`` removes each change case's layouts, netlists, parasitics and equivalence inputs once the case's last target has ended, and keeps its logs and reports; a case holds about 412 MiB before that, and the derivative's change tests write nine such cases, about 3.6 GiB without it. Runs side by side on one file system need the sum of their figures, which no check adds up: the release 3.0 run at f99cabb lost its change tests to a disk that stale build folders had filled (design review F15). On a build folder of 1 GiB (a tmpfs), ``make release-3.0``, ``make signoff``, ``make release-2.2``, ``make release-1.2`` and ``make eco-tests`` each stopped within a second with ``FREE SPACE FAIL`` (run record Disk room, at commit 08349c7).

Planned size
------------

The estimate is about 30,000 placed cells, most of them in the datapath: twelve multipliers, six accumulators of 33 and 45 bits, the operand and capture registers, and the post-processor lane. Two taps per cycle set the size. The history gives 2 x 128 bits per cycle and a sample needs 123, and a profile word holds two weights, so the memories feed exactly two taps. Three taps would need six history macros and a three-weight profile word, which the memory list does not have. The synthesized count is kept in the run record, and a count far from the estimate corrects this section rather than the architecture.

Synthesis of the full RTL gives 22,808 standard cells besides the six macros: 3,424 flip-flops, 74 clock gates and 19,310 other cells, with 350,976 um\ :sup:`2` of standard cells by their LEF sizes (``make synth`` and ``make check-utilization``; the first synthesis gave 22,723). Sign-off's size check counts 22,316 of them, buffers and ties aside. That is about a quarter under the estimate, which was made from the unit list before any netlist existed. The units are all at their planned sizes, so the difference lies in the estimate and not in the design, and this section is corrected rather than the architecture. The released layout holds 27,535 standard cells besides the fill, because the scan enable tree, the clock trees, timing and electrical repair and the antenna diodes add about 5,000 cells to the synthesized netlist. The planned size is therefore about 23,000 synthesized cells and about 28,000 placed cells. At the 150 MHz grade's 6.667 ns, synthesis of ``rtl/`` gives 23,107 cells and release 2.0 holds 28,350 placed cells besides the fill (release 2.0 run). With the 27 gates of the control registers, the RTL of release 2.1 synthesizes at 6.667 ns to 21,986 cells, 1,121 fewer than release 2.0's ``rtl/`` at the same clock, since the load multiplexers of the gated registers are gone, with 3,424 flip-flops and 101 clock gates, and the layout holds 27,590 placed cells besides the fill (release 2.1 build of ``make signoff``).

At 53% utilization this cell area gives a core narrower than the 1,620 um that two history macros side by side need, so the history stands as the west column of two facing pairs (see Floorplan).
