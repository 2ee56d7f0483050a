Gladewater-SEA interface
========================

Gladewater-SEA takes the x, y and focus synchronization errors of the metrology stream and returns, for every sample, the dose-weighted moving average (MA) and moving standard deviation (MSD) of each axis, and a summary record at the end of every exposure field. This document gives what you see at the ports and registers, fully enough to build a model or a testbench from. The design behind it is in the Gladewater-SEA specification.

Ports
-----

All ports are synchronous to ``clk`` unless the table says otherwise. Every output comes straight from a register. Every input is registered before any logic, except ``res_ready``, and ``reg_req``, which the register port also reads directly at the edges that start an access and raise ``reg_ack``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 133 MHz (7.52 ns), or up to 150 MHz (6.667 ns) from release 2.0 on; every latency below is in ``clk`` cycles at either clock
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - Configuration clock, 50 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - Configuration reset, active low
   * - ``err_valid``
     - in
     - 1
     - ``clk``
     - west
     - Sample valid
   * - ``err_ready``
     - out
     - 1
     - ``clk``
     - west
     - Sample accepted when high together with ``err_valid``
   * - ``err_x``, ``err_y``, ``err_focus``
     - in
     - 14 each
     - ``clk``
     - west
     - Errors, two's complement, LSB 0.05 nm
   * - ``err_field_start``
     - in
     - 1
     - ``clk``
     - west
     - The sample opens a field
   * - ``err_field_end``
     - in
     - 1
     - ``clk``
     - west
     - The sample closes a field
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - Result word valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - east
     - Result word taken when high together with ``res_valid``
   * - ``res_data``
     - out
     - 96
     - ``clk``
     - east
     - Point result or summary word
   * - ``sp_in``
     - in
     - 128
     - ``clk``
     - west
     - Setpoint bus from the servo DSP
   * - ``sp_out``
     - out
     - 128
     - ``clk``
     - east
     - Setpoint bus to the actuator drive
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - south
     - Register request (level)
   * - ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``cfg_clk``
     - south
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - south
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south
     - Register acknowledge (level)
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - south
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - both
     - south
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - Scan chain outputs

In functional mode ``scan_en`` and ``scan_mode`` must be 0. The RTL drives ``scan_out`` low, and the chains are stitched in the layout.

Error stream
------------

A sample is transferred at a rising edge of ``clk`` where ``err_valid`` and ``err_ready`` are both high. You should hold a sample and ``err_valid`` until it is transferred. Accepted samples wait in a two-entry skid buffer ahead of the input stage, which squares and packs one sample at a time. ``err_ready`` is low while ``rst_n`` is low, and stays low after reset until the first profile swap has taken effect. After that, it is low only while the skid buffer is full, and never while fewer than three accepted samples wait for their point results.

The sustained rate is 480 kS/s at any window length. With samples always waiting and ``res_ready`` high, the block computes one point every 256 cycles or fewer at N = 496.

Result link
-----------

A word is transferred at a rising edge of ``clk`` where ``res_valid`` and ``res_ready`` are both high. ``res_valid`` and ``res_data`` stay unchanged while ``res_valid`` is high and ``res_ready`` low. ``res_ready`` acts in the same cycle, so you can take a word in every cycle. Words leave in the order of the samples that caused them. Bits 95:94 give the record kind.

.. list-table:: Record kinds
   :header-rows: 1

   * - ``res_data[95:94]``
     - Word
   * - 0
     - Point result
   * - 1
     - Field summary, first word
   * - 2
     - Field summary, second word

.. list-table:: Point result
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - MA of x, two's complement
   * - 31:16
     - MSD of x, unsigned
   * - 47:32
     - MA of y
   * - 63:48
     - MSD of y
   * - 79:64
     - MA of focus
   * - 95:80
     - MSD of focus

MSD is at most 8,192, so bits 95:94 of a point result are always 0.

.. list-table:: Field summary, first word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Minimum MA of x, two's complement
   * - 31:16
     - Maximum MA of x
   * - 47:32
     - Minimum MA of y
   * - 63:48
     - Maximum MA of y
   * - 79:64
     - Minimum MA of focus
   * - 93:80
     - Maximum MA of focus, 14-bit two's complement
   * - 95:94
     - 1

.. list-table:: Field summary, second word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Maximum MSD of x
   * - 31:16
     - Maximum MSD of y
   * - 47:32
     - Maximum MSD of focus
   * - 48
     - Some MA of x below ``X_MA_LOW``
   * - 49
     - Some MA of x above ``X_MA_HIGH``
   * - 50
     - Some MSD of x above ``X_MSD_HIGH``
   * - 53:51
     - The same three flags for y
   * - 56:54
     - The same three flags for focus
   * - 57
     - The field was closed by a new field start
   * - 63:58
     - Flagged points: the number of the field's points that raised at least one of the nine limit flags, saturating at 63, from release 2.2 on (``REVISION`` 0x0202, and 0x0300 in release 3.0); 0 in every earlier release
   * - 87:64
     - Point count of the field, saturating at 16,777,215
   * - 93:88
     - 0
   * - 95:94
     - 2

MA always lies between -8,192 and 8,191, so the 14-bit field at 93:80 holds it exactly.

Arithmetic
----------

Let sample n carry the errors e(n) of one axis, and let N be the active window length. Tap k of point n is sample n - k, for k from 0 to N - 1, and has weight w(k) from the active profile. A tap is live when k < N and k < D(n), where D(n) is the number of samples accepted since the last window start, sample n included. A window starts at a sample that carries ``err_field_start`` and at the first sample after a core reset. A tap that is not live contributes zero.

For each axis, with all sums exact:

* S1 = sum over live taps of w(k) e(n - k)
* S2 = sum over live taps of w(k) e(n - k)^2
* MA = floor((S1 + 32768) / 65536)
* M2 = floor((S2 + 32768) / 65536)
* MSD = floor(sqrt(max(0, M2 - MA^2)))

The block is bit-exact against this definition for every sample stream, profile and window length, and under any pattern of gaps at ``err_valid`` and ``res_ready``.

Fields
------

A field opens at a sample with ``err_field_start`` and closes at a sample with ``err_field_end``. A sample with both flags is a field of one sample. The block keeps, over the points of the open field, the minimum and maximum MA and the maximum MSD of each axis, the nine limit flags and the point count. After the point result of the sample that closes a field, the two summary words follow.

.. list-table:: Field flag cases
   :header-rows: 1

   * - Case
     - Outcome
   * - Start while a field is open
     - The open field's summary is sent ahead of the new sample's point result, with bit 57 set, and ``STATUS.FIELD_RESTART`` is set. The sample opens a new field.
   * - End while no field is open, and no start on the sample
     - The point result is sent and no summary. ``STATUS.END_OUTSIDE`` and ``STATUS.OUTSIDE`` are set.
   * - Sample outside any field
     - The point result is sent and counts in no summary. ``STATUS.OUTSIDE`` is set.
   * - Core reset while a field is open
     - The field is dropped without a summary.

Every sample gives a point result, inside a field or not.

Limits are compared with each point of a field as it is finished. A limit written while points are in flight can apply to those points with either the old or the new value. Later points use the new value.

From release 2.2 on, the summary also counts the field's flagged points in bits 63:58 of its second word: a point that raises at least one of the nine limit flags counts once, however many it raises, and the count saturates at 63. The count follows the limits exactly as the flags do: a point counts when its own comparison with the limits raises at least one of the nine flags, even a flag that an earlier point of the field raised already, and it is compared with the same limit values as its flags, also for a limit written while points are in flight. A field closed by a new start carries the count of its points so far, as it does bits 56:48, and a core reset drops the count with the field. Software that ignores bits 63:58 sees no other change: every other bit, latency and rate is as in release 2.1.

Register port
-------------

The register port uses a four-phase handshake on ``cfg_clk``:

1. You drive ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raise ``reg_req``.
2. The block performs the access and raises ``reg_ack``. After a read, ``reg_rdata`` is valid while ``reg_ack`` is high. After a write, its value is not defined.
3. You drop ``reg_req``. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must stay unchanged until then.
4. The block drops ``reg_ack``. You can start the next access once you see ``reg_ack`` low.

Count the rising edges of ``cfg_clk`` from the one after which you raise ``reg_req``. At the rated clocks you see ``reg_ack`` high at the sixth or seventh edge, or one edge later when a synchronizer takes the level late, and an access raised as a reset of either side ends can take up to three edges more. An access raised while the block still performs the repeat of an access whose ``reg_req`` you dropped after a configuration reset (Resets) waits for that repeat to end: you see ``reg_ack`` high by the twelfth edge, or by the fifteenth when a synchronizer takes the level late at each of the three crossings of the block's acknowledge on that path (Gladewater-SEA specification, Register crossing). After you drop ``reg_req``, you see ``reg_ack`` low at the third edge. An access to a profile word can wait up to 260 ``clk`` cycles more while a sum check runs, and longer right after a swap, as the table of requests that meet a swap states. Addresses are word addresses. An address that the map does not name reads as 0 and ignores writes, and is acknowledged like any other.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``WINDOW_NEXT``
     - read, write
     - 0
     - 8:0 window length N for the next swap
   * - 0x001
     - ``WINDOW_ACTIVE``
     - read
     - 0
     - 8:0 active window length, 0 while no profile is active
   * - 0x002
     - ``SWAP``
     - write
     - 0
     - 0 requests a profile swap; reads as 0
   * - 0x003
     - ``PROFILE_SUM``
     - read
     - 0
     - 18:0 sum of the last sum check
   * - 0x004
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - See the next table
   * - 0x005
     - ``REVISION``
     - read
     - 0x0300 in release 3.0 and in this checkout's RTL (0x0202 in release 2.2, 0x0201 in release 2.1, 0x0200 in release 2.0, 0x0102 in release 1.2, 0x0101 in release 1.1)
     - 15:8 major release, 7:0 minor release, constant; writes are ignored
   * - 0x008 to 0x00A
     - ``X_MA_LOW``, ``X_MA_HIGH``, ``X_MSD_HIGH``
     - read, write
     - 0x8000, 0x7FFF, 0xFFFF
     - 15:0 limits of x, MA two's complement, MSD unsigned
   * - 0x00B to 0x00D
     - ``Y_MA_LOW``, ``Y_MA_HIGH``, ``Y_MSD_HIGH``
     - read, write
     - as x
     - 15:0 limits of y
   * - 0x00E to 0x010
     - ``FOCUS_MA_LOW``, ``FOCUS_MA_HIGH``, ``FOCUS_MSD_HIGH``
     - read, write
     - as x
     - 15:0 limits of focus
   * - 0x100 to 0x1FF
     - ``PROFILE``
     - read, write
     - not reset
     - Word j of the next profile bank: 9:0 weight of tap 2j, 25:16 weight of tap 2j + 1

Bits that the table does not name read as 0 and ignore writes. A limit flag is raised by MA < ``MA_LOW``, MA > ``MA_HIGH`` or MSD > ``MSD_HIGH``, so the reset values raise none.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Meaning
   * - 0
     - ``ACTIVE``
     - state
     - A profile is active
   * - 1
     - ``SWAP_BUSY``
     - state
     - A sum check runs, or an accepted swap waits to take effect
   * - 2
     - ``NEXT_LOADED``
     - state
     - A profile word was written since the last swap took effect
   * - 3
     - ``FIELD_OPEN``
     - state
     - A field is open
   * - 8
     - ``SWAP_REFUSED``
     - sticky
     - A swap request was refused
   * - 9
     - ``FIELD_RESTART``
     - sticky
     - A field start arrived while a field was open
   * - 10
     - ``END_OUTSIDE``
     - sticky
     - A field end arrived while no field was open
   * - 11
     - ``OUTSIDE``
     - sticky
     - A sample arrived outside any field
   * - 12
     - ``LOCKED_WRITE``
     - sticky
     - A write to ``WINDOW_NEXT`` or ``PROFILE`` was ignored because ``SWAP_BUSY`` was set
   * - 13
     - ``LIMIT``
     - sticky
     - A field summary carried a limit flag

``FIELD_OPEN`` and the field flags ``FIELD_RESTART``, ``END_OUTSIDE`` and ``OUTSIDE`` change when the block starts the sample's point, a few cycles after the sample is accepted, or later while earlier points are in flight. Read them after the stream has drained if you need them exact. Writing 1 to a sticky bit clears it. A sticky bit that is set by an event in the same cycle as its clear stays set.

Profiles and swaps
------------------

The block holds two profile banks, active and next. The register port reaches only the next bank. A profile gives one 10-bit unsigned weight per tap. It is valid when N lies between 65 and 496 and the weights of taps 0 to N - 1 sum to exactly 65,536. Weights of taps from N upwards are ignored.

To load a profile, write its words to ``PROFILE``, write N to ``WINDOW_NEXT``, and write 1 to ``SWAP``. The block then runs the sum check: it reads the next bank, sums the weights of taps 0 to N - 1, and writes the sum to ``PROFILE_SUM``. A valid profile is accepted and waits to take effect. Otherwise the swap is refused and ``SWAP_REFUSED`` is set.

An accepted swap takes effect ahead of the first point that the block starts after the acceptance and that is not inside an open field. While a field is open, that is the next sample that carries ``err_field_start``. While no field is open, the swap takes effect as soon as the points already started have read their weights, even when no sample follows, and the next sample to be started is the first to use it. A field therefore uses one profile from its first point to its summary. To know which sample is the first, send no sample between the ``SWAP`` write and the end of ``SWAP_BUSY`` while no field is open. When the swap takes effect, the banks change roles, ``WINDOW_ACTIVE`` takes N, ``NEXT_LOADED`` is cleared and ``SWAP_BUSY`` drops.

.. list-table:: Requests that meet a swap
   :header-rows: 1

   * - Request
     - Outcome
   * - ``SWAP`` while ``SWAP_BUSY`` is set
     - Ignored, with no flag. The swap in progress goes on.
   * - ``SWAP`` while ``NEXT_LOADED`` is clear
     - Refused without a sum check. ``SWAP_REFUSED`` is set and ``PROFILE_SUM`` keeps its value.
   * - ``SWAP`` with N outside 65 to 496
     - Refused without a sum check. ``SWAP_REFUSED`` is set and ``PROFILE_SUM`` keeps its value.
   * - Write to ``PROFILE`` or ``WINDOW_NEXT`` while ``SWAP_BUSY`` is set
     - Acknowledged with no effect. ``LOCKED_WRITE`` is set.
   * - Read of ``PROFILE`` while a sum check runs
     - Waits until the check ends, then returns the word of the profile that was checked, also when that swap takes effect at once.
   * - Read of ``PROFILE`` after a swap took effect
     - Returns the word of the bank that is next now, which holds the profile that was active before.
   * - Access to ``PROFILE`` while the old profile's last words are still on their way into the datapath
     - Waits until they have been taken, then goes ahead. Those words move only while the block is not stalled, so this wait can last as long as ``res_ready`` holds the result link back. Serve the result link while you wait for such an access.
   * - Limit write during a field
     - Applies from some point of the field on, as stated under Fields.

Resets
------

Each reset is asserted asynchronously and released in step with its own clock. Both clocks must run while a reset is asserted. Either clock can stop while no register access is in flight, and the block goes on where it stopped.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 200 ns
     - Every core register: no profile active, ``WINDOW_NEXT`` and ``WINDOW_ACTIVE`` 0, limits at their reset values, ``STATUS`` 0, no field open, window start at the next sample, skid buffer, input stage and result buffer empty
     - Profile bank contents, the setpoint bus, the configuration side of the register port
   * - ``cfg_rst_n``
     - 200 ns
     - The configuration side of the register port
     - Every core register and all traffic on the error stream and result link

While ``rst_n`` is low, ``err_ready`` and ``res_valid`` are low. While ``cfg_rst_n`` is low, ``reg_ack`` is low and a request is not taken. Neither reset disturbs ``sp_out``.

A register access can meet a reset of either side:

* ``rst_n`` during an access: a request that the core has not yet acknowledged waits and is performed after the core reset ends. If the core reset cuts an acknowledge that the configuration side had not yet seen, the access is performed again after the reset. A request first raised during a core reset is performed after it.
* ``cfg_rst_n`` during an access: the configuration side forgets the access. If you hold ``reg_req`` high through the reset, the access is performed again once the configuration side has seen the core drop its acknowledge. The core may have performed the first access already. If you had already seen ``reg_ack`` before the reset, you can drop ``reg_req`` at any time and start the next access once you see ``reg_ack`` low. The repeat is then performed or not, and it is acknowledged only if you still hold ``reg_req`` when it ends.

So an access can be performed twice around a reset. Every register is safe to repeat: a repeated write to a data register or ``PROFILE`` writes the same value, a repeated write of 1 to a sticky bit clears it again, a repeated ``SWAP`` is ignored while the first is busy and refused once it has taken effect (``NEXT_LOADED`` is clear by then), and a repeated read returns the current value. Note that two side effects remain. A repeated ``SWAP`` that is refused sets ``SWAP_REFUSED``, and a repeated clear can clear a sticky bit that an event set between the two writes, so read ``STATUS`` again after a reset of either side. After a core reset, you must write the profile and ``WINDOW_NEXT`` again before a swap, because ``NEXT_LOADED`` is clear. The register port then reaches one fixed bank, which can hold the profile that was active before the reset.

Setpoint bus
------------

``sp_out`` is ``sp_in`` delayed by exactly two rising edges of ``clk``. The two stages have no reset, no clock enable and no stall, so the bus passes data during either reset.

Test
----

With ``scan_mode`` high, the resets come straight from ``rst_n`` and ``cfg_rst_n``, and ``scan_en`` opens every clock gate. There are eight scan chains. Chains 0 to 6 hold the ``clk`` flip-flops and chain 7 the ``cfg_clk`` flip-flops. In the scan shift mode both clocks run at 40 ns.
