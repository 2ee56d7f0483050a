Gladewater-SEA integration notes
================================

Gladewater-SEA is delivered as one flat hard macro for the chip's top level, in three outlines. These notes describe release 2.2, the requirements' block, as Gladewater-SEA release notes give it (its release run at commit dfc931b), release 3.2, the same block with its register bridge mended in an outline 20% smaller for the first chip's cost-down revision (its release run at commit 841c53e), which replaces release 3.1 in that outline, and release 3.0, the derivative for a second chip (its release run at commit 3cd03b3). Releases 1.0 to 3.1 and the derivative carry the register bridge before the mend (Gladewater-SEA specification, Release 3.2: the mended register bridge). The outline, pins, supply, clock arrival and input hold of releases 3.2 and 3.0 are given in Release 3.2 and Release 3.0 below. Release 2.2 is release 2.1's layout, the 150 MHz grade with its power recovered, with one record field added by metal and vias alone: bits 63:58 of the second summary word count the field's flagged points (Gladewater-SEA interface, Fields). It is signed off at 6.667 ns and at 7.52 ns in the outline, pins and pin order of releases 1.1 to 2.1, so that a chip can take it in the same place and run it at 133 or 150 MHz. It takes 55.07 mW on the workload at 150 MHz and 49.24 mW at 133 MHz at the typical corner. Releases 3.2 and 3.0 hold the same function with ``REVISION`` 0x0300, laid out whole, release 3.2 with the mended bridge in an outline of 1,391.04 x 927.36 um with the requirements' edges, taking 55.26 mW and 49.41 mW, and release 3.0 in an outline of 1 to 1.5 with its long side from north to south, taking 55.86 mW and 49.94 mW. All use the IHP SG13G2 layers Metal1 to TopMetal1 and leave TopMetal2 to the chip grid. The function, ports and registers are given in Gladewater-SEA interface, and the design, budgets and floorplans in Gladewater-SEA specification.

Views
-----

``make release`` (release 2.2) builds every view of release 2.2 from its commit in a clone, in one run, into ``build/release-2.2-commit/commit/build/release-2.2/views``, runs the whole sign-off at both clocks and the project's own checks on them, and holds the views to ``views/manifest_2.2.txt``. ``make release-3.0`` does the same for release 3.0 from its commit 3cd03b3 into ``build/release-3.0-commit/commit/build/release-3.0/views``, ``make release-3.1`` for release 3.1 from its commit 930f9cd into ``build/release-3.1-commit/commit/build/release-3.1/views``, and ``make release-3.2`` for release 3.2 from this checkout into ``build/release-3.2/views``. Every view of a release comes from one routed database, and a rebuild gives the same files byte for byte. The text views (LEF, Liberty, SDC and the two CSV files) of each release stand in ``views/release_2.2``, ``views/release_3.2``, ``views/release_3.1`` and ``views/release_3.0`` of the repository, with their manifests in ``views/manifest_2.2.txt``, ``views/manifest_3.2.txt``, ``views/manifest_3.1.txt`` and ``views/manifest_3.0.txt``, and the sign-off proves the committed ones equal to the ones just built. ``views/manifest_2.1.txt``, ``views/manifest_2.0.txt``, ``views/manifest_1.2.txt`` and ``views/manifest_1.1.txt`` keep the manifests of releases 2.1, 2.0, 1.2 and 1.1, and ``views/release_2.1`` the text views of release 2.1. The text views at the top of ``views/`` belong to this checkout's build in the requirements' outline, which is not a release.

Release 2.2 changes metal and vias alone. Keep the LEF abstract, the setpoint pin order and the scan chain order, each byte for byte release 2.1's. Take again the GDS, the netlist, both SPEF files, the four Liberty views and the hand-off constraints of the clock that your chip runs: ``sea_func.sdc`` and ``sea_shift.sdc`` at 7.52 ns, ``sea_150_func.sdc`` and ``sea_150_shift.sdc`` at 6.667 ns. The constraints differ from release 2.1's only in their clock reference, which moved to another flip-flop with the mean clock arrival (about 6 ps later at the slow corner). The Liberty views change in the tables that the change's wires reach and in the ``res_ready`` hold arcs, which release 2.1's views had 50 ps too tight (Gladewater-SEA design review, F8). The spare flip-flops that the change takes keep their places in the scan chains, so the chains shift as in release 2.1, but the test patterns must be generated again for the changed logic. The shift constraints bound the crossings between the clocks from the block's own registers (``all_registers``), so those two lines bind only in timing of the block's netlist, in its own scope, and are left out with the Liberty views, which have no inner registers.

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
   * - SDC, functional and shift mode, at each clock
     - ``sea_func.sdc``, ``sea_shift.sdc`` (``clk`` 7.52 ns); ``sea_150_func.sdc``, ``sea_150_shift.sdc`` (6.667 ns)
     - The block's constraints of each mode, with the port budgets, drivers and loads, and with no reference to a file outside them; the two files of a mode differ only in the core period and the bounds of one core period
   * - Liberty, slow corner (1.08 V, 125 C) and fast corner (1.32 V, -40 C), each mode
     - ``sea_slow_func.lib``, ``sea_fast_func.lib``, ``sea_slow_shift.lib``, ``sea_fast_shift.lib``
     - Timing models for setup and hold at the top level, each written from its own corner's libraries and parasitics alone, with the 6.667 ns constraints; the period enters none of their arcs, so they serve at both clocks
   * - Setpoint pin order
     - ``sea_setpoint_pins.csv``
     - Edge, layer and rectangle of every ``sp_in`` and ``sp_out`` bit, as in Setpoint bus below
   * - Scan chain order
     - ``sea_scan_chains.csv``
     - Every scan flip-flop of each chain in shift order, the one next to ``scan_in`` first
   * - Manifest
     - ``manifest.txt``
     - The commit, the sign-off verdict and the size and SHA-256 of every view of the build

The port budgets of the block count from the mean clock arrival at its registers. The hand-off constraints count each budget from the clock at one named register of each clock, the reference register, which the file gives in ``-reference_pin`` and in its heading. With the block's netlist and SPEF your timer takes that register's arrival at each corner from the parasitics, so one file serves both corners. The Liberty views have no inner pins, so with them you count each budget from the clock edge at the block's clock pin plus the reference register's clock arrival, which the heading gives for each clock and corner. Take the late arrival for a ``-max`` delay and the early one for a ``-min`` delay, as flat timing does. The arrival includes the ``sg13g2_buf_8`` that the budgets assume ahead of each clock pin.

The reference register is chosen once for each all-layer layout, as the register nearest the mean clock arrival at both corners, and a metal-only change of that layout keeps it (releases 3.2, 3.1 and 3.0 and this checkout's build write their constraints that way; release 2.2's were written before). A change of metal and vias therefore never moves the reference to another register, and the constraints of the change name the same pins as those of the layout that it changes. The build of a change stops if a kept register is missing, or if its early or late arrival lies more than 10 ps from that of the register nearest the mean of the changed layout at either corner. The arrival figures in the heading are measured on each layout, so they move if a change reroutes the kept register's own clock wires; compare them with the previous release's when you take a change.

The Liberty views were written from the constraints without their driving cells, so that no driver is counted into their arcs. Their setup and hold checks hold the block's 5% derates already, but their clock-to-output arcs carry none. Apply the top level's derates to the block's instance as to any cell. Without them the outputs showed up to 0.17 ns more slack than flat timing at the slow corner, at setup and at hold alike, in the run record Timing views against flat timing.

The resets are bounded in the block's constraints by one clock period, counted without clock latency, and a Liberty view cannot hold such a bound. The views give their recovery check at the clock instead. The shift views time the 25 MHz shift through the block as setup and hold checks at ``scan_in`` and ``scan_en`` and clock-to-output arcs at ``scan_out``. ``scan_en`` has a budget of 3.0 ns against each clock, timed at the shift clock at the flip-flops and gates of both clocks. Up to release 2.0 the crossings' bound of one functional ``clk`` period also caught it into the other clock's flip-flops; from release 2.1 on that bound starts at the registers, and the shift mode's worst setup slack is +5.635 ns at 6.667 ns, on a held word of the register crossing.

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

The block's IR drop figure assumes that the chip grid feeds it through TopVia2 where its own TopMetal2 straps cross these pins. Those straps run from west to east, ``VSS`` and ``VDD`` in turn every 75.6 um, so each net repeats every 151.2 um: ``VSS`` at y = 25.6 + 151.2k um and ``VDD`` at y = 101.2 + 151.2k um (k = 0 to 6). With current entering at those 287 crossings alone, the release 2.0 run's static drop was 0.245% of the supply at 6.667 ns and 0.217% at 7.52 ns (0.20% in release 1.2). The figure does not depend on the straps' width. TopMetal2 lines that are wider than 5 um and run side by side for more than 50 um need 5 um between them (the kit's rule TM2.bR), straps and rings included. At a pitch of 75.6 um any strap width up to 70 um keeps that space. If your grid has another pitch or net order over the block, the figure does not hold, and you must judge the drop along TopMetal1 between your crossings against the share of the chip's drop limit that you leave to the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
   * - ``clk``
     - 133 MHz (7.52 ns), or up to 150 MHz (6.667 ns)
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

Each clock has its own tree inside the block, and the ``clk`` tree clocks the SRAM macros 0.40 to 0.45 ns ahead of their capture registers. Your clock tree must balance the block's latency against the rest of the chip. The table gives the mean arrival of each clock at the block's registers, measured from the clock pin in the release run, with the 5% derates and the driving cell below.

.. list-table:: Mean clock arrival at the registers
   :header-rows: 1

   * - Clock
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``clk``
     - 1.341 ns
     - 0.858 ns
     - 0.584 ns
   * - ``cfg_clk``
     - 0.396 ns
     - 0.254 ns
     - 0.177 ns

The arrivals at the ``clk`` registers spread by 0.223 ns at most (clock skew of the sign-off), and the registers on port paths lie within 0.084 ns of the mean in the functional mode and within 0.119 ns in the shift mode, at the slow corner. The block's timing assumes that each clock pin is driven as by a ``sg13g2_buf_8``, every other input as by a ``sg13g2_buf_4``, and that every output drives 10 fF. The budgets outside the block are those of the constraints, counted from the mean arrival above: 3.0 ns on the error stream, 3.4 ns on the setpoint bus, 3.8 ns on the results, 9.0 ns on the register port and 3.0 ns on the scan pins.

Each reset must stay asserted for at least 200 ns, and both clocks must run while either reset is asserted. The resets can be asserted in any order and alone, and each is released through a two-flop synchronizer on its own clock. A reset of either domain leaves the setpoint bus running and does not disturb the other domain.

Register port
-------------

The register port runs on ``cfg_clk`` with a four-phase handshake of ``reg_req`` and ``reg_ack``, and a 9 ns budget outside the block on every pin. Gladewater-SEA interface gives the map, the handshake, its duration and what happens when an access meets a reset. An access can be performed twice around a reset of either side, which every register of the map allows.

``REVISION`` at 0x005 reads the release of the block's layout, 0x0300 for releases 3.2, 3.1 and 3.0 (and for this checkout's unreleased build in the requirements' frozen outline, which reads the same RTL), 0x0202 for release 2.2, 0x0201 for release 2.1, 0x0200 for release 2.0, 0x0102 for release 1.2 and 0x0101 for release 1.1, with the major release in bits 15:8 and the minor one in bits 7:0. Software should read it at start-up to tell one metal revision of the block from another. Each bit comes from a tie cell that a change of metal and vias can move, so a metal-only revision reads a new value without new base layers.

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
     - ``clk`` 7.52 ns or 6.667 ns, ``cfg_clk`` 20 ns
   * - Shift
     - 1
     - 1
     - both 40 ns
   * - Capture
     - 1
     - 0
     - one edge of each clock, one clock after the other

In the functional mode you must tie ``scan_en`` and ``scan_mode`` low at the top level or drive them low from the test controller. With ``scan_mode`` high each reset comes straight from its port, bypassing its synchronizer, and every clock gate can be opened, so the tester must hold both resets inactive through shift and capture. ``scan_en`` has a budget of 3.0 ns against each clock and reaches 3,472 flip-flops and 101 clock gates through a fan-out tree of its own, with 0.901 to 1.639 ns between the port and their scan enable pins at the slow corner and edges of at most 0.332 ns (``make scan-enable-report`` on the release 2.1 layout, with its final extraction). With the sign-off's slow-corner capacitance the pins are reached in 0.947 to 1.783 ns with edges of at most 0.340 ns in release 2.1, and in 0.954 to 1.783 ns with the same edges in release 2.2. The two clocks are asynchronous in every mode, so pulse them one after the other in capture, as the project's capture check does.

Hold at the input ports
-----------------------

Each Liberty view gives every data input a hold check against ``clk`` or ``cfg_clk``, and your top-level timing runs these checks when it reads the views. The tables below give the same requirements as figures, so that you can budget the paths that drive the block before the chip is timed, for example the scan paths from the test controller.

A view's hold check counts from the clock edge at the block's clock pin. It holds the late clock latency inside the block to the capturing register, that register's hold time and the early delay from the input pin to the register, all with the block's 5% derates, and it takes the worst register of each pin. The block's clock latency is therefore counted already, so do not add it again, for example as a clock latency on the block's clock pin. The check holds no clock uncertainty, so your constraints add their own. The block's constraints set 0.05 ns for hold on both clocks, and the tables use that value.

For each port group and mode the tables give the worst bit:

- View hold is the view's hold check, looked up at the slews that the hand-off drivers give at the pins (``sg13g2_buf_4`` on data inputs and ``sg13g2_buf_8`` on the clocks, each driving the pin alone). The slews are listed below each table.
- Earliest arrival is the view hold plus the 0.05 ns hold uncertainty: the earliest time after the clock edge reaches the block's clock pin at which the data at the input pin may change. Your chip must give this at each corner.
- Least ``-min`` delay is the same requirement counted as the hand-off SDC counts its budgets, from the early clock arrival at the reference register that the SDC's heading gives, with the ``sg13g2_buf_4`` ahead of the input. Every figure is below the SDC's ``-min`` budget of 0.0 ns, and the difference is the hold slack that the block keeps at that budget.

The tightest input is ``scan_in[7]`` at the fast corner, into ``u_reg_bridge.reg_rdata_q[30]`` on ``cfg_clk``, which is also the sign-off's worst hold path (+0.081 ns in flat timing). Data at ``scan_in[7]`` must not change earlier than 0.154 ns after the clock edge at the ``cfg_clk`` pin, which leaves 0.080 ns at the 0.0 ns budget. The core scan inputs need 0.469 ns after the ``clk`` edge and keep 0.117 ns, and the error stream keeps 0.128 ns or more. At the slow corner every input keeps at least 0.295 ns against the budgets. Time hold at both corners. The tables are those of the release 2.2 views; hold does not depend on the core period, so they serve at both clocks.

The views give each requirement as a table over the slew at the clock pin and the slew at the input pin. A slower clock edge raises the requirement and a slower data edge lowers it. In the release 1.2 views, ``scan_in[0]`` needed 0.028 ns more at the fast corner when the ``clk`` slew grew from 0.025 ns to 0.1 ns, and 0.027 ns less when its own slew grew from 0.011 ns to 0.1 ns. If your clock reaches the block with a slower edge than the hand-off driver gives, take the requirement from your own timing of the views rather than from the tables.

Some inputs have no hold check, and the tables say why. ``rst_n`` and ``cfg_rst_n`` are asynchronous resets, whose hold and removal checks the constraints drop, and Clocks and resets above gives what they need. ``scan_en`` and ``scan_mode`` are held low in the functional mode, and ``scan_mode`` is held high in the shift mode, where ``scan_en`` has a check against each clock. ``reg_wdata[31:26]`` are not connected inside the block, because no register of the map takes those bits.

.. include:: input_hold_table.rst

``scripts/input_hold_table.py`` writes these tables from the four Liberty views, the hand-off SDC of each mode, the LEF abstract and the netlist of the release (``make input-hold-table``, which the release run repeats on its own views). It takes the slews of the driving cells from the kit's cell Liberty of each corner, the copy that the sign-off reads. It stops with an error when a view has no hold check on an input that the constraints time, when it cannot read a table or a constraint, when the LEF has a port that a view lacks, or when a port has no load in one view but checks in another, or no load in the views but a connection in the netlist. It was seen to stop on a copy of the fast functional view with the hold check of ``scan_in[0]`` deleted.

The figures agree with timing of the same layout. In the release 1.1 run of ``make check-models``, each interface group's worst hold slack with a view in a wrapper under the hand-off SDC equalled the slack that the tables give at the ``-min`` budget, for example 0.0284 ns for ``scan_in`` at the fast corner, and flat timing gave those groups 3.8 to 11.1 ps more slack than the views. The release 1.2 tables differed from release 1.1's by at most 1 ps; the release 2.0 tables are written anew from its views by the release run.

Metal-only changes
------------------

The block is prepared for a fix after tape-out that needs new metal masks only. It holds 24 clusters of spare gates, flip-flops, tie cells and antenna diodes, and the ECO stage of the flow (Gladewater-SEA specification, Metal-only changes) applies a change list to the released routed database without moving, adding or removing any placed cell. Its checks prove the new GDS equal to the released one on every layer below Metal1, the new netlist equal to the RTL of the change, and timing, routing and antennas in both modes at both corners.

Such a change can alter, inside the block's outline, the wires and vias of Metal1 to TopMetal1 and the text of the block's netlist, and with them the values of ``REVISION``. It leaves the outline, the pins and their order, the supply straps on TopMetal1, the LEF abstract and every layer below Metal1 as they are, so the chip's floorplan, its TopMetal2 grid and its base masks need no change. The block's timing views, SPEF, netlist and GDS are delivered again with the change, and the chip's timing must be run again with them. The hand-off constraints keep their reference registers when the change's views are written with ``VIEW_REFERENCE_DIR`` naming the release's views, so they change only where the heading's arrival figures of those registers move. On this checkout's layout a change that routes the 18 nets of the sixteen ``REVISION`` bits again moved the mean ``clk`` arrival by 1.6 ps at the slow corner, and with the reference kept its four constraint files came out byte for byte as before. Release 2.2, made before that rule, moved its reference by about 6 ps. A spare flip-flop that a change uses stays in its scan chain, so the test patterns of the chip must be generated again when the change touches its chains, and the scan chain view is delivered again. Release 1.2 was the first such change: it moved the scan enable pins of three leaf nets of the ``scan_en`` tree to nearer leaves and set ``REVISION`` to 0x0102. Release 2.0 set its ``REVISION`` of 0x0200 in the same way on its own all-layer layout. Release 2.1 is a new all-layer layout with ``REVISION`` 0x0201 in its RTL, and its change tests run on its own routed database. Release 2.2 is the first change of function by metal: on release 2.1's database, rebuilt from its commit and held to its manifest, it takes 64 spare gates and 8 spare flip-flops of six clusters and sets ``REVISION`` to 0x0202 (Gladewater-SEA specification, Release 2.2: flagged points by metal). 456 of the 528 spare gates, ties and flip-flops are left for a later change.

Release 3.0
-----------

Release 3.0 is the block for a second chip, in which the metrology stream and the setpoint bus arrive from the north, the actuator drive and the consumer of the results lie to the south, and the configuration bus, clocks and test controls come from the west. Its function, ports, registers, clocks, resets, budgets and scan are release 2.2's, with ``REVISION`` 0x0300, and the rest of these notes apply to it as to release 2.2, except for the outline, pins, supply, clock arrival and hold given here. ``make release-3.0`` builds its views from its commit 3cd03b3 into ``build/release-3.0-commit/commit/build/release-3.0/views``; its text views stand in ``views/release_3.0`` and its manifest in ``views/manifest_3.0.txt``. Every view is new, and none can be mixed with release 2.2's.

The outline is a rectangle of 1,041.60 x 1,562.40 um, 1 to 1.5, with its long side from north to south and its origin at the lower left corner. The core runs from (12.48, 15.12) to (1,029.12, 1,546.02) um. As for release 2.2, the LEF abstract covers Metal1 to TopMetal1 over the whole outline but for the pins, so you must not route over it below TopMetal2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - North
     - ``sp_in[0]`` to ``sp_in[127]`` from x = 13.44 to 135.36 um at a pitch of 0.96 um, then ``err_valid``, ``err_ready``, ``err_field_end``, ``err_field_start``, ``err_x``, ``err_y`` and ``err_focus`` from x = 138.24 to 181.44 um
     - Metal2
   * - South
     - ``sp_out[0]`` to ``sp_out[127]``, each under its ``sp_in`` bit, then ``res_valid``, ``res_ready`` and ``res_data[0]`` to ``res_data[95]`` from x = 332.64 to 705.12 um at a pitch of 3.84 um
     - Metal2
   * - West
     - The register port, ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``, ``scan_mode`` and the configuration chain's scan pins in one group from y = 259.98 um up, 3.84 um apart, and each core chain's ``scan_in`` and ``scan_out`` at one of seven equal heights from y = 120.54 to 1,436.82 um
     - Metal3
   * - East
     - None
     -

The north pins stand over the corridor west of the history column, which covers the rest of that edge. The setpoint bus passes from north to south, so that the servo DSP can stand to the north and the actuator drive to the south, and ``sp_in[k]`` and ``sp_out[k]`` stand at the same x, so the bus keeps its bit order across the block. ``sp_out`` is ``sp_in`` delayed by exactly two rising edges of ``clk``, and each side has a budget of 3.4 ns outside the block, as in release 2.2. No scan chain ends on a setpoint flip-flop, so no ``scan_out`` port follows the bus in functional mode (Gladewater-SEA design review, F16); the first release run at f99cabb had four such chain ends, and its views are replaced.

.. include:: setpoint_pins_3_0.rst

The supply pins are vertical straps on TopMetal1, 4.0 um wide, over the whole height of the outline: ``VSS`` at x = 19.84 + 75.6k um (k = 0 to 13) and ``VDD`` at x = 57.64 + 75.6k um (k = 0 to 12). The IR drop figure assumes that your TopMetal2 straps cover the whole outline at the first chip's pitch, from west to east, ``VSS`` and ``VDD`` in turn every 75.6 um, ``VSS`` at y = 25.6 + 151.2k um (k = 0 to 10) and ``VDD`` at y = 101.2 + 151.2k um (k = 0 to 9), and feed the block through TopVia2 where they cross these pins (154 points on ``VSS``, 130 on ``VDD``). With current entering there alone, the release run's static drop was 0.230% of the supply on ``VDD`` and 0.249% on ``VSS`` at 6.667 ns (0.204% and 0.221% at 7.52 ns), with the port buffers of the north pins spread over the 16 rows under them (Gladewater-SEA design review, F18). Leave the block that share of your drop limit. The spacing rule TM2.bR of Supply above holds for these straps too.

The mean clock arrival at the registers of release 3.0, measured from the clock pin in the release run with the 5% derates and the driving cell of Clocks and resets above, is 1.615 ns (slow), 1.016 ns (typical) and 0.683 ns (fast) for ``clk``, and 0.593, 0.373 and 0.249 ns for ``cfg_clk``. The ``clk`` registers spread by 0.202 ns at most, and the port registers lie within 0.078 ns of the mean in the functional mode and within 0.103 ns in the shift mode at the slow corner. The hold that the chip must give at each input port comes from release 3.0's views:

.. include:: input_hold_table_3_0.rst

Release 3.2
-----------

Release 3.2 is the requirements' block to take, in an outline 20% smaller for the cost-down revision of the first chip. Its ports, registers, clocks, resets, budgets, scan and edges are those of release 2.2, and its function is release 2.2's with the register bridge mended (Gladewater-SEA interface, Resets). ``REVISION`` reads 0x0300, as in releases 3.1 and 3.0, so software tells these releases apart by the chip, not by the register. The rest of these notes apply to it as to release 2.2, except for the outline, pins, supply, clock arrival and hold given here. ``make release-3.2`` builds its views into ``build/release-3.2/views``; its text views stand in ``views/release_3.2`` and its manifest in ``views/manifest_3.2.txt``. Every view is new, and none can be mixed with those of another release.

Release 3.1 has the same outline, pins, pin order and supply pins, from release 3.0's RTL, whose register bridge is not mended. ``make release-3.1`` builds it from its commit 930f9cd; its text views stand in ``views/release_3.1`` and its manifest in ``views/manifest_3.1.txt``. Its clock arrivals and input hold differ from release 3.2's, and its figures are in Gladewater-SEA release notes, Release 3.1.

The outline is a rectangle of 1,391.04 x 927.36 um (1,289,995 um\ :sup:`2`), 1.5 to 1, with its long side from west to east and its origin at the lower left corner. The core runs from (9.60, 7.56) to (1,381.44, 918.54) um. As for release 2.2, the LEF abstract covers Metal1 to TopMetal1 over the whole outline but for the pins, so you must not route over it below TopMetal2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``err_valid``, ``err_ready``, ``err_field_end``, ``err_field_start``, ``err_x``, ``err_y`` and ``err_focus`` from y = 12.18 um, then ``sp_in[0]`` to ``sp_in[127]`` from y = 96.18 to 202.86 um, at a pitch of 0.84 um
     - Metal3
   * - East
     - ``res_valid``, ``res_ready`` and ``res_data[0]`` to ``res_data[95]`` from y = 12.18 to 93.66 um, then ``sp_out[0]`` to ``sp_out[127]``, each level with its ``sp_in`` bit, at a pitch of 0.84 um
     - Metal3
   * - South
     - The register port, ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``, ``scan_mode`` and the configuration chain's scan pins in one group from x = 528.48 to 866.40 um, 3.84 um apart, and each core chain's ``scan_in`` and ``scan_out`` under its own stripe, from x = 103.68 to 1,283.52 um
     - Metal2
   * - North
     - None
     -

The side pins stand at 0.84 um, two Metal3 tracks, where release 2.2's stand at 1.26 um, because the history column covers the west edge above 207 um. Keep your wires to them on Metal3 at the track pitch, or leave a channel beside the edge for the change of layer. ``sp_out`` is ``sp_in`` delayed by exactly two rising edges of ``clk``, and each side has a budget of 3.4 ns outside the block, as in release 2.2. No scan chain ends on a setpoint flip-flop.

.. include:: setpoint_pins_3_2.rst

The supply pins are vertical straps on TopMetal1, 4.0 um wide, over the whole height of the outline: ``VSS`` at x = 16.96 + 75.6k um (k = 0 to 18) and ``VDD`` at x = 54.76 + 75.6k um (k = 0 to 17). The IR drop figure assumes that your TopMetal2 straps cross the outline from west to east at the pitch of Supply above, ``VSS`` at y = 25.6 + 151.2k um (k = 0 to 5) and ``VDD`` at y = 101.2 + 151.2k um (k = 0 to 5), and feed the block through TopVia2 where they cross these pins (114 points on ``VSS``, 108 on ``VDD``). With current entering there alone, the release run's static drop was 0.213% of the supply on ``VDD`` and 0.184% on ``VSS`` at 6.667 ns (0.189% and 0.164% at 7.52 ns). Leave the block that share of your drop limit.

The mean clock arrival at the registers of release 3.2, measured from the clock pin in the release run with the 5% derates and the driving cell of Clocks and resets above, is 1.454 ns (slow), 0.910 ns (typical) and 0.607 ns (fast) for ``clk``, and 0.605, 0.381 and 0.255 ns for ``cfg_clk``. The ``clk`` registers spread by 0.284 ns at most, and the port registers lie within 0.120 ns of the mean in the functional mode and within 0.159 ns in the shift mode at the slow corner. The hold that the chip must give at each input port comes from release 3.2's views:

.. include:: input_hold_table_3_2.rst

Open points
-----------

These weaknesses of the block stand at release 2.2, each with the run that showed it:

- The Liberty views hold neither the resets' bound nor the crossings' bound, since both ignore clock latency. Keep them at the top level from the constraints.
- The views' clock-to-output arcs carry no derate, so apply the top level's derates to the block's instance.
- The scan check simulates without delays, so it shows that the chains shift and capture, not that they do so at speed with the routed skew.
- An access to ``PROFILE`` right after a profile swap can wait as long as ``res_ready`` holds the result link back, as Register port above says.
- The IR figure rests on the TopMetal2 straps of Supply above.
- Keep ``scan_en``'s budget of 3.0 ns against each clock at the top level. From release 2.1 on it is timed at the shift clock at both clocks' flip-flops, and no longer under the crossings' bound.
- The bench of the block counts in cycles, so at 150 MHz its fastest sample rate case offers 541 kS/s, and no run offers exactly 480 kS/s at 150 MHz.
