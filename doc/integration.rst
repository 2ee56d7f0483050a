Gladewater-SEA integration notes
================================

Gladewater-SEA is delivered as one flat hard macro for the chip's top level. These notes describe release 1.1, built from commit 84ef065, as Gladewater-SEA release notes give it. It uses the IHP SG13G2 layers Metal1 to TopMetal1 and leaves TopMetal2 to the chip grid. Its function, ports and registers are given in Gladewater-SEA interface, and its design, budgets and floorplan in Gladewater-SEA specification.

Views
-----

``make release`` builds every view from a clean checkout and an empty build folder, in one run, into ``build/views``, and runs the whole sign-off and the project's own checks on them. Every view comes from the same routed database, and a rebuild gives the same files byte for byte. The text views (LEF, Liberty, SDC and the two CSV files) and the manifest of the release also stand in ``views/`` of the repository, and the sign-off proves the committed ones equal to the ones just built.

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
   * - Setpoint pin order
     - ``sea_setpoint_pins.csv``
     - Edge, layer and rectangle of every ``sp_in`` and ``sp_out`` bit, as in Setpoint bus below
   * - Scan chain order
     - ``sea_scan_chains.csv``
     - Every scan flip-flop of each chain in shift order, the one next to ``scan_in`` first
   * - Manifest
     - ``manifest.txt``
     - The commit, the sign-off verdict and the size and SHA-256 of every view of the build

The port budgets of the block count from the mean clock arrival at its registers. In the SDC each budget counts from the clock at one named register, the one nearest that mean at both corners, so that the file reads the same budgets with the netlist and SPEF at either corner. The Liberty views have no inner pins, so with them you count each budget from the clock edge plus that register's clock arrival, which the SDC gives in its heading for each clock and corner. Take the late arrival for a ``-max`` delay and the early one for a ``-min`` delay, as flat timing does. The arrival includes the ``sg13g2_buf_8`` that the budgets assume ahead of each clock pin.

The Liberty views were written from the constraints without their driving cells, so that no driver is counted into their arcs. Their setup and hold checks hold the block's 5% derates already, but their clock-to-output arcs carry none. Apply the top level's derates to the block's instance as to any cell. Without them the outputs showed up to 0.17 ns more slack than flat timing at the slow corner, at setup and at hold alike, in the run record Timing views against flat timing.

The resets are bounded in the block's constraints by one clock period, counted without clock latency, and a Liberty view cannot hold such a bound. The views give their recovery check at the clock instead. The shift views time the 25 MHz shift through the block as setup and hold checks at ``scan_in`` and ``scan_en`` and clock-to-output arcs at ``scan_out``. ``scan_en`` has a budget of 3.0 ns against each clock. Into the other clock's flip-flops the shift constraints also bound it by one functional ``clk`` period (7.52 ns) from the port, counted without clock latency, which the views cannot hold either, so keep that bound at the top level. The block has 0.90 ns of slack under it at the slow corner.

``make check-models`` times each Liberty view in a wrapper with one ``sea`` instance under these budgets, and the SDC on the netlist, and compares every interface group's worst setup and hold slack with flat timing of the same layout. A difference beyond 20 ps, or a group that only one side times, fails it. The run record Timing views against flat timing gives the table.

Outline and pins
----------------

The outline is a rectangle of 1,562.40 x 1,041.60 um, 1.5 to 1, with its long side from west to east and its origin at the lower left corner. The core, where the rows stand, runs from (18.24, 11.34) to (1,544.16, 1,028.16) um. The outline is frozen: a change of the netlist that moves the starting utilization outside 52% to 54% stops the floorplan, and a new outline would come with new pins and straps. The block routes signals on Metal2 to TopMetal1, and the LEF abstract covers Metal1 to TopMetal1 over the whole outline but for the pins, so you must not route over it below TopMetal2.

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

Every pin is 1 um long from the edge and 0.2 um wide. The west and east pins stand under the history column, from y = 15.54 to 301.98 um at a pitch of 1.26 um. From south to north, the east edge carries ``res_valid``, ``res_ready`` and ``res_data[0]`` to ``res_data[95]``, and then the setpoint bus. The west edge starts at the same height with ``err_valid``, ``err_ready``, ``err_field_end``, ``err_field_start``, ``err_x[0]`` to ``err_x[13]``, ``err_y[0]`` to ``err_y[13]`` and ``err_focus[0]`` to ``err_focus[13]``, and it leaves the rest of that stretch empty up to the setpoint bus. The LEF gives every pin's rectangle.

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

The block's supply pins are ``VDD`` and ``VSS`` on TopMetal1. They are vertical straps, 4.0 um wide, that run over the whole height of the outline, ``VSS`` centred at x = 25.6 + 75.6k um (k = 0 to 20) and ``VDD`` at x = 63.4 + 75.6k um (k = 0 to 19). The block draws nothing on TopMetal2.

The block's IR drop figure assumes that the chip grid feeds it through TopVia2 where its own TopMetal2 straps cross these pins. Those straps run from west to east, ``VSS`` and ``VDD`` in turn every 75.6 um, so each net repeats every 151.2 um: ``VSS`` at y = 25.6 + 151.2k um and ``VDD`` at y = 101.2 + 151.2k um (k = 0 to 6). With current entering at those 287 crossings alone, the release run's static drop was 0.20% of the supply. The figure does not depend on the straps' width. TopMetal2 lines that are wider than 5 um and run side by side for more than 50 um need 5 um between them (the kit's rule TM2.bR), straps and rings included. At a pitch of 75.6 um any strap width up to 70 um keeps that space. If your grid has another pitch or net order over the block, the figure does not hold, and you must judge the drop along TopMetal1 between your crossings against the share of the chip's drop limit that you leave to the block.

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

Each clock has its own tree inside the block, and the ``clk`` tree clocks the SRAM macros 0.34 to 0.46 ns ahead of their capture registers. Your clock tree must balance the block's latency against the rest of the chip. The table gives the mean arrival of each clock at the block's registers, measured from the clock pin in the release run, with the 5% derates and the driving cell below.

.. list-table:: Mean clock arrival at the registers
   :header-rows: 1

   * - Clock
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``clk``
     - 1.369 ns
     - 0.876 ns
     - 0.597 ns
   * - ``cfg_clk``
     - 0.375 ns
     - 0.239 ns
     - 0.166 ns

The arrivals at the ``clk`` registers spread by 0.229 ns at most (clock skew of the sign-off), and the registers on port paths lie within 0.110 ns of the mean in the functional mode and within 0.154 ns in the shift mode, at the slow corner. The block's timing assumes that each clock pin is driven as by a ``sg13g2_buf_8``, every other input as by a ``sg13g2_buf_4``, and that every output drives 10 fF. The budgets outside the block are those of the constraints, counted from the mean arrival above: 3.0 ns on the error stream, 3.4 ns on the setpoint bus, 3.8 ns on the results, 9.0 ns on the register port and 3.0 ns on the scan pins.

Each reset must stay asserted for at least 200 ns, and both clocks must run while either reset is asserted. The resets can be asserted in any order and alone, and each is released through a two-flop synchronizer on its own clock. A reset of either domain leaves the setpoint bus running and does not disturb the other domain.

Register port
-------------

The register port runs on ``cfg_clk`` with a four-phase handshake of ``reg_req`` and ``reg_ack``, and a 9 ns budget outside the block on every pin. Gladewater-SEA interface gives the map, the handshake, its duration and what happens when an access meets a reset. An access can be performed twice around a reset of either side, which every register of the map allows.

``REVISION`` at 0x005 reads the release of the block's layout, 0x0101 for release 1.1, with the major release in bits 15:8 and the minor one in bits 7:0. Software should read it at start-up to tell one metal revision of the block from another. Each bit comes from a tie cell that a change of metal and vias can move, so a metal-only revision reads a new value without new base layers.

An access to ``PROFILE`` right after a profile swap can wait for as long as ``res_ready`` holds the result link back. At the top level, the master of the register port must therefore not wait for such an access before it serves the result link. If one controller drives both, it should keep taking results while the access is pending.

Test
----

The block has eight scan chains, stitched in the layout. Each chain runs from ``scan_in[k]`` to ``scan_out[k]``, with no inversion along it. The view ``sea_scan_chains.csv`` lists every flip-flop of each chain in shift order. The 48 spare flip-flops are in the ``clk`` chains like any other.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0, 2 and 4
     - ``clk``
     - 484 flip-flops
   * - 1, 3, 5 and 6
     - ``clk``
     - 485 flip-flops
   * - 7
     - ``cfg_clk``
     - 80 flip-flops

.. list-table:: Settings of each mode
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` 7.52 ns, ``cfg_clk`` 20 ns
   * - Shift
     - 1
     - 1
     - both 40 ns
   * - Capture
     - 1
     - 0
     - one edge of each clock, one clock after the other

In the functional mode you must tie ``scan_en`` and ``scan_mode`` low at the top level or drive them low from the test controller. With ``scan_mode`` high each reset comes straight from its port, bypassing its synchronizer, and every clock gate can be opened, so the tester must hold both resets inactive through shift and capture. ``scan_en`` has a budget of 3.0 ns against each clock and reaches 3,472 flip-flops and 74 clock gates through a fan-out tree of its own, with 0.97 to 2.45 ns between the port and their scan enable pins at the slow corner (``make scan-enable-report`` on the release 1.1 layout). Two of those pins lie on one leaf net of 933 um whose edge is 0.98 ns, and all others are reached within 1.88 ns with edges of at most 0.48 ns; Open points below gives the cause. The two clocks are asynchronous in every mode, so pulse them one after the other in capture, as the project's capture check does.

Metal-only changes
------------------

The block is prepared for a fix after tape-out that needs new metal masks only. It holds 24 clusters of spare gates, flip-flops, tie cells and antenna diodes, and the ECO stage of the flow (Gladewater-SEA specification, Metal-only changes) applies a change list to the released routed database without moving, adding or removing any placed cell. Its checks prove the new GDS equal to the released one on every layer below Metal1, the new netlist equal to the RTL of the change, and timing, routing and antennas in both modes at both corners.

Such a change can alter, inside the block's outline, the wires and vias of Metal1 to TopMetal1 and the text of the block's netlist, and with them the values of ``REVISION``. It leaves the outline, the pins and their order, the supply straps on TopMetal1, the LEF abstract, the constraints and every layer below Metal1 as they are, so the chip's floorplan, its TopMetal2 grid and its base masks need no change. The block's timing views, SPEF, netlist and GDS are delivered again with the change, and the chip's timing must be run again with them. A spare flip-flop that a change uses stays in its scan chain, so the test patterns of the chip must be generated again when the change touches its chains, and the scan chain view is delivered again.

Open points
-----------

These weaknesses of the block stand at release 1.1, each with the run that showed it:

- The Liberty views hold neither the resets' bound nor the bound of ``scan_en`` into the other clock's flip-flops, since both ignore clock latency. Keep them at the top level from the constraints.
- The views' clock-to-output arcs carry no derate, so apply the top level's derates to the block's instance.
- The scan check simulates without delays, so it shows that the chains shift and capture, not that they do so at speed with the routed skew.
- An access to ``PROFILE`` right after a profile swap can wait as long as ``res_ready`` holds the result link back, as Register port above says.
- The IR figure rests on the TopMetal2 straps of Supply above.
- One leaf net of the ``scan_en`` tree runs 933 um, from a ``sg13g2_buf_1`` beside ``u_mac.g_bank[0].g_axis[1].operand_error_q[1]`` to the clock gate ``u_history.g_bank[1].u_gate_square_y``, which the clock tree stage moved about 600 um west to its registers after the ``scan_en`` tree had been built. Its edge is 0.98 ns and its pins are the latest of the tree (2.45 ns). It sets the shift mode's worst setup slack (0.90 ns under the bound of one ``clk`` period) and passes every sign-off check. The flow does not yet reconnect a moved clock gate to a nearer leaf of the tree.
