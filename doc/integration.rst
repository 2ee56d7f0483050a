Gladewater-SEA integration notes
================================

Gladewater-SEA is delivered as one flat hard macro for the chip's top level. It uses the IHP SG13G2 layers Metal1 to TopMetal1 and leaves TopMetal2 to the chip grid. Its function, ports and registers are given in Gladewater-SEA interface, and its design, budgets and floorplan in Gladewater-SEA specification.

Views
-----

``make views`` builds every view from one clean checkout, in one run, into ``build/views``. Every view comes from the same routed database, and a rebuild gives the same files byte for byte.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS
     - ``sea.gds``
     - Layout of the block, merged with the kit's cells and SRAM macros
   * - LEF abstract
     - ``sea.lef``
     - Outline, pins, supply pins and obstructions for placement and routing at the top level
   * - Netlist
     - ``sea.v``
     - The final gate-level netlist, with the scan chains stitched
   * - SPEF, slow and fast corner
     - ``sea_slow.spef``, ``sea_fast.spef``
     - Parasitics of the final layout, extracted as the block's sign-off extracts them, with the capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast corner
   * - SDC, functional and shift mode
     - ``sea_func.sdc``, ``sea_shift.sdc``
     - The block's constraints of each mode, with the port budgets, drivers and loads, and with no reference to a file outside them
   * - Liberty, slow corner (1.08 V, 125 C) and fast corner (1.32 V, -40 C), each mode
     - ``sea_slow_func.lib``, ``sea_fast_func.lib``, ``sea_slow_shift.lib``, ``sea_fast_shift.lib``
     - Timing models for setup and hold at the top level, each written from its own corner's libraries and parasitics alone

The port budgets of the block count from the mean clock arrival at its registers. In the SDC each budget counts from the clock at one named register, the one nearest that mean at both corners, so that the file reads the same budgets with the netlist and SPEF at either corner. The Liberty views have no inner pins, so with them you count each budget from the clock edge plus that register's clock arrival, which the SDC gives in its heading for each clock and corner. Take the late arrival for a ``-max`` delay and the early one for a ``-min`` delay, as flat timing does. The arrival includes the ``sg13g2_buf_8`` that the budgets assume ahead of each clock pin.

The Liberty views were written from the constraints without their driving cells, so that no driver is counted into their arcs. Their setup and hold checks hold the block's 5% derates already, but their clock-to-output arcs carry none. Apply the top level's derates to the block's instance as to any cell. Without them the outputs showed up to 0.17 ns more slack than flat timing at the slow corner, at setup and at hold alike, in the run record Timing views against flat timing.

The resets are bounded in the block's constraints by one clock period, counted without clock latency, and a Liberty view cannot hold such a bound. The views give their recovery check at the clock instead. The shift views time the 25 MHz shift through the block as setup and hold checks at ``scan_in`` and clock-to-output arcs at ``scan_out``. They time ``scan_en`` only where the shift constraints give it a budget. While those hold it at 1, the shift views have no arc at ``scan_en``, and you must keep its setup to the shift clocks at the top level on your own.

``make check-models`` times each Liberty view in a wrapper with one ``sea`` instance under these budgets, and the SDC on the netlist, and compares every interface group's worst setup and hold slack with flat timing of the same layout. A difference beyond 20 ps, or a group that only one side times, fails it. The run record Timing views against flat timing gives the table.

Outline and pins
----------------

The outline is a rectangle with a ratio of 1.5 to 1, its long side running from west to east. Its size follows the synthesized cell area, as Gladewater-SEA specification derives, and the LEF gives the exact figure. The block routes signals on Metal2 to TopMetal1, and the macros inside it block Metal1 to Metal4, so you should not route over it below TopMetal2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``err_*`` and ``sp_in``
     - Metal3
   * - East
     - ``res_*`` and ``sp_out``
     - Metal3
   * - South
     - ``reg_*``, ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - Metal2
   * - North
     - None
     -

The west and east pins stand in the stretch of the side edges that no macro covers on either side, centered on it. They are spaced 2.52 um apart, or less when the stretch cannot hold them all. When the history is placed as a column at the west end, that stretch lies below the column and the pins are closer together. From south to north, the east edge carries ``res_valid``, ``res_ready`` and ``res_data[0]`` to ``res_data[95]``, and then the setpoint bus. The west edge starts at the same height with ``err_valid``, ``err_ready``, ``err_field_end``, ``err_field_start``, ``err_x[0]`` to ``err_x[13]``, ``err_y[0]`` to ``err_y[13]`` and ``err_focus[0]`` to ``err_focus[13]``, and it leaves the rest of that stretch empty.

Setpoint bus
------------

The setpoint bus passes through the block from west to east, so that the servo DSP can stand to the west and the actuator drive to the east. ``sp_in[k]`` and ``sp_out[k]`` stand at the same height, so the bus keeps its bit order across the block and no bit crosses another.

The table below is generated from the final layout, and the hand-off carries the same pins as a CSV view (``sea_setpoint_pins.csv``). Positions are in um from the lower left corner of the outline.

.. include:: setpoint_pins.rst

``sp_out`` is ``sp_in`` delayed by exactly two rising edges of ``clk``. The two stages have no reset, no enable and no stall, so the bus runs on through either reset of the block. Each side has a budget of 3.4 ns outside the block, counted from the mean clock arrival at the block's registers.

South edge
----------

The register port, clocks, resets and scan controls stand in one group in the middle of the south edge, 3.84 um apart. From west to east the group holds ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``reg_req``, ``reg_we``, ``reg_ack``, ``reg_addr[0]`` to ``reg_addr[11]``, ``reg_wdata[0]`` to ``reg_wdata[31]``, ``reg_rdata[0]`` to ``reg_rdata[31]``, ``cfg_clk``, ``cfg_rst_n``, ``scan_in[7]`` and ``scan_out[7]``. The scan pins of core chains 0 to 6 stand under the middle of their own stripes, seven equal stripes of the core from west to east, with ``scan_in`` just west of ``scan_out``. Chains 0 to 2 therefore lie west of the group and chains 4 to 6 east of it. The pins of chain 3 fall inside the group, where ``scan_in[3]`` follows ``reg_wdata[23]`` and ``scan_out[3]`` follows ``reg_wdata[24]``.

Supply
------

The block's supply pins are ``VDD`` and ``VSS`` on TopMetal1. They are vertical straps, 4.0 um wide at a pitch of 75.6 um, that run over the whole height of the block. The block draws nothing on TopMetal2. The chip grid feeds the block where its own TopMetal2 straps, which run west to east, cross these pins, through TopVia2.

The block's static drop is held to 3% of the supply on each rail at its sign-off, which feeds the block over the whole length of its TopMetal1 pins. At the top level the current enters only at the TopMetal2 crossings, and the drop along TopMetal1 between two crossings and the drop in the chip grid add to the block's own. The chip's drop limit must therefore be shared between the chip grid and the block. You should choose the pitch of the TopMetal2 straps over the block so that the extra drop along TopMetal1 stays within the share that the chip leaves to the block. No run has measured that pitch yet.

TopMetal2 lines that are wider than 5 um and run side by side for more than 50 um need 5 um between them (the kit's rule TM2.bR). Because the block has no TopMetal2, that spacing depends on the chip grid alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
   * - ``clk``
     - 133 MHz (7.52 ns)
     - 25 MHz (40 ns)
   * - ``cfg_clk``
     - 50 MHz (20 ns), asynchronous to ``clk``
     - 25 MHz (40 ns)
   * - ``rst_n``
     - Core reset, active low, asynchronous, at least 200 ns
     - From the port, bypassing its synchronizer
   * - ``cfg_rst_n``
     - Configuration reset, active low, asynchronous, at least 200 ns
     - From the port, bypassing its synchronizer

Each clock has its own tree inside the block, and the ``clk`` tree clocks the SRAM macros ahead of their capture registers. The block's timing assumes that each clock port is driven as by a ``sg13g2_buf_8``, every other input as by a ``sg13g2_buf_4``, and that every output drives 10 fF. Both clocks must run while either reset is asserted, and the resets can be asserted in any order and alone. A reset of either domain leaves the setpoint bus running and does not disturb the other domain.

Register port
-------------

The register port runs on ``cfg_clk`` with a four-phase handshake of ``reg_req`` and ``reg_ack``, and a 9 ns budget outside the block on every pin. Gladewater-SEA interface gives the map, the handshake, its duration and what happens when an access meets a reset. An access can be performed twice around a reset of either side, which every register of the map allows.

An access to ``PROFILE`` right after a profile swap can wait for as long as ``res_ready`` holds the result link back. At the top level, the master of the register port must therefore not wait for such an access before it serves the result link. If one controller drives both, it should keep taking results while the access is pending.

Test
----

The block has eight scan chains. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``cfg_clk``, and none mixes the two. In the shift mode ``scan_en`` and ``scan_mode`` are high and both clocks run at 40 ns. In functional mode you must tie both low at the top level or drive them low from the test controller.
