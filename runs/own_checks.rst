Own checks on the first routed layout
=====================================

The project's own checks ran with ``make own-checks`` on the first routed layout: ``build/flow/12_finish.v``, ``build/flow/12_finish.def`` and ``build/flow/sea.gds``, as ``make route gds`` built them from the synthesized netlist of 22,808 cells. ``make own-checks-faults`` then planted ten faults in copies of these views, and each check failed on its faults. Each check ran on 4 threads. The four checks took 39 s together, and the fault run 78 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - ``check-scan``
     - Every chain shifts in the shift mode, with its length traced in the netlist
     - Chains of 477, 478, 478, 477, 478, 478, 478 and 80 flip-flops. The walking one left each chain after exactly its length in edges, and 16,216 of 16,216 bits came out right over 2,454 cycles.
   * - ``check-setpoint``
     - Every ``sp_in`` bit reaches its ``sp_out`` bit through exactly two flip-flops on ``clk``, with nothing else on the path
     - 128 bits through 256 flip-flops, with 258 buffers and inverters on the paths, no reset and no clock gate, and with ``scan_en`` on the scan enable of every stage
   * - ``check-top-metal``
     - No shape on TopMetal2 or TopVia2, and the supply pins on TopMetal1 as the integration notes give them
     - Nothing on layers 133 and 134 in 266 cells. 20 ``VDD`` straps from x 63.4 um and 21 ``VSS`` straps from x 25.6 um, each 4.0 um wide over the whole height of 1,050.84 um, at a pitch of 75.6 um.
   * - ``check-utilization``
     - 53% from the synthesized cells and macros, and the floorplan targets on the final layout
     - 52.83% from synthesis (350,976 um\ :sup:`2` of cells and 471,699 um\ :sup:`2` of macros over a core of 1,525.9 x 1,020.6 um), 59.15% with the placed cells of the final layout

The scan, setpoint and utilization checks also passed on the stitched netlist (``7_scan_stitch.v``) and the placed DEF (``8_place.def``), where the setpoint paths held 256 buffers and the utilization was 57.61%.

Faults
------

.. list-table::
   :header-rows: 1

   * - Fault
     - First lines of the failing check
   * - ``scan_in[3]`` cut from its input buffer
     - ``FAIL  chain 3: 0 scan loads after scan_in[3]``
   * - ``SCE`` of one flip-flop in chain 5 tied low
     - ``chain 5: FAIL, 478 flops traced, walking one out after 739 edges, 885 of 1977 bits wrong``
   * - Test enable of one clock gate tied low
     - ``chain 0: FAIL, ...`` and ``chain 1: FAIL, ...``, with X from cycle 476 on
   * - ``scan_out[2]`` and ``scan_out[3]`` swapped
     - ``FAIL  chain 2: reaches scan_out[3] after u_reg_file.read_data_q[26]$_DFFE_PP_``
   * - Stage 2 of ``sp`` bit 5 fed from stage 1 of bit 6
     - ``FAIL  bit 5: segment 1 reaches 0 flops and 0 ports``
   * - A gate input on stage 1 of ``sp`` bit 7
     - ``FAIL  bit 7: segment 1 touched by _19812_/A (sg13g2_nand2_1)``
   * - Stage 1 of ``sp`` bit 9 on ``rst_n`` and a gated clock
     - ``FAIL  bit 9: ...: clock from sg13g2_slgcp_1; ...: RESET_B from rst_n``
   * - A 10 x 10 um box on TopMetal2
     - ``FAIL  1 shape on TopMetal2 in sea``
   * - One ``VDD`` strap taken out of the GDS and the DEF
     - ``FAIL  VDD straps are spaced 75.6, 151.2 um apart, not 75.6 um``
   * - The final netlist, fill included, given as the synthesized one
     - ``FAIL  starting utilization 93.48% (78580 synthesized cells, 984178 um2, macros 471699 um2)``

The scan trace and the simulation were each seen to fail on their own. With the lengths of the good netlist, the simulation also failed on the cut ``scan_in[3]`` (1,978 of 1,978 bits wrong) and on the swapped outputs (248 and 249 bits wrong in chains 2 and 3).

A first fault run rebuilt the whole flow. It gave the utilization check the final netlist by overriding ``NETLIST``, which the floorplan stage also reads, and the check targets then depended on the final views, so make rebuilt every stage from that netlist. The check targets now build nothing and judge the files that they are given, and only ``own-checks`` and ``own-checks-faults`` bring the final views up to date. ``make route gds`` then rebuilt the layout, and its netlist and DEF were equal to those of the run before, apart from the planted faults.

What is not checked
-------------------

The scan simulation runs the kit's models without delays, so it shows that every chain shifts, not that it shifts at 25 MHz with the routed clock skew. Both clocks run in phase, so a chain that mixed the two clocks would still pass here. The floorplan check holds each chain to one clock. No capture cycle (``scan_en`` low) is simulated. The setpoint check knows buffers, inverters and delay cells by their kit names, and a path through any other cell fails. The supply pin check takes each pin's net from the DEF, matching its shapes to those of the GDS, and the GDS labels only one strap of each net. The utilization of the final layout has no limit in the specification and is only reported.
