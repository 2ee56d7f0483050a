First synthesis and placement
=============================

This run took the first complete RTL through synthesis, the floorplan, scan insertion and placement with ``make clean-flow ci-flow``, with the tool versions that tools/README.rst lists, at the slow corner (slow_1p08V_125C), 5% derates and the specification's uncertainties. Clocks are ideal, because the clock tree is not built yet. The whole target took 33 s on 8 threads.

Synthesis
---------

The first synthesis of the RTL gave 22,729 cells, and the synthesis in this run gave 22,724, both against the 30,000 of the plan. Both counts include the six SRAM macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - First synthesis
     - This run
   * - Standard cells
     - 22,723
     - 22,718
   * - Standard cells without buffers
     - 22,195
     - 22,229
   * - Flip-flops
     - 3,424
     - 3,424
   * - Clock gates
     - 63
     - 74
   * - Standard cell area
     - 348,928 um\ :sup:`2`
     - 349,344 um\ :sup:`2`

The count is about a quarter under the plan, so the planned size in the specification needs the correction that its Planned size section foresees.

Floorplan
---------

At 53% and 1.5 to 1, the synthesized cells (349,439 um\ :sup:`2` as the layout reads them) and the macros (471,699 um\ :sup:`2`) give a core of 1,524.48 x 1,016.82 um and a die of 1,548.48 x 1,047.06 um. Two history macros side by side need a core at least 1,620 um wide, so the history was placed as a column of two facing pairs at the west end, as the specification asks for a synthesized area under 0.456 mm\ :sup:`2`. The profile pair faces across a channel in the middle of the logic east of the column.

.. list-table::
   :header-rows: 1

   * - Macro
     - Origin (um)
     - Orientation
   * - ``u_history.hist_e0.u_macro``
     - 12.00, 910.98
     - R0
   * - ``u_history.hist_o0.u_macro``
     - 12.00, 725.76
     - MX
   * - ``u_history.hist_e1.u_macro``
     - 12.00, 563.22
     - R0
   * - ``u_history.hist_o1.u_macro``
     - 12.00, 378.00
     - MX
   * - ``u_profile.prof_0.u_macro``
     - 962.88, 585.90
     - R0
   * - ``u_profile.prof_1.u_macro``
     - 962.88, 400.68
     - MX

The column covers most of the west edge, so the error-stream and setpoint pins share the stretch below it with the result pins opposite. They stand between 48.30 and 334.74 um at a pitch of 1.26 um, three Metal3 tracks, instead of the 2.52 um that the settings ask for.

Scan
----

All 3,424 flip-flops were swapped for scan flip-flops. Stitching by location gave chains of 477, 478, 478, 477, 478, 478 and 478 flip-flops on ``clk`` and 80 on ``cfg_clk``. Four synchronizer first stages were found, and none ends a chain. The floorplan check traced every chain from ``scan_in`` to ``scan_out`` through the buffers and inverters of placement.

Placement timing
----------------

The placement stage first ran its global placement with ``-skip_io``, which also switches off the placer's timing weights, and missed setup by 1.17 ns. Without it the timing-driven placement sized and buffered along the late paths for 6% more cell area (23,801 um\ :sup:`2`), and setup was met. Both rows start from the same stitched netlist at a target density of 0.60.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - ``-timing_driven -skip_io``
     - -1.165 ns
     - -20.27 ns
     - -0.536 ns
   * - ``-timing_driven``
     - +1.054 ns
     - 0
     - -0.597 ns

With ``-skip_io`` the worst paths ran through the shared squarer of the input stage, from ``u_input.error_x_q[0]`` to ``square_focus_q[22]`` (-1.165 ns). In earlier runs of the same kind they ran through single multipliers of the MAC array, whose operand registers sat at the history pins and whose product registers stood up to 740 um away, with loads of 0.06 pF on ``_1`` drivers. The same netlist met timing once the timing weights were on, so the miss lay in the placement and not in the depth of the logic. Without ``-skip_io`` the worst setup paths are:

.. code-block:: text

    slack  cells  start -> end
    1.054     32  u_mac.g_bank[0].g_axis[0].weight_square_q[0]$_DFF_P_/Q -> u_mac.g_bank[0].g_axis[0].product_square_q[36]$_DFF_P_/D
    1.065      7  res_ready -> u_post.fifo_count_q[2]$_DFF_PP0_/D
    1.083     32  u_mac.g_bank[0].g_axis[0].operand_error_q[3]$_DFF_P_/Q -> u_mac.g_bank[0].g_axis[0].product_error_q[23]$_DFF_P_/D

The stall registers reach their loads with at least 3.49 ns to spare, and the weight broadcast with 2.19 ns, with no timing exception on either. The slew, capacitance and fanout limits are met after ``repair_design``, and ``scan_en`` has a buffer tree. Placed utilization is 58.1%.

Checks
------

The constraint check read both SDC files on the stitched netlist, found every pattern and a clean ``check_setup``. The equivalence check proved the stitched netlist equal to the RTL with ``scan_en`` at 0 and ``scan_out`` taken off both sides. The early sign-off on ``build/flow/8_place.def`` gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed, with a configuration that adds both modes and the port drivers, loads and scan budgets to the one in ``signoff/``.

The floorplan check passed on the placed DEF and failed on a copy in which ``u_history.hist_e0.u_macro`` was flipped from N to FS:

.. code-block:: text

    FAIL  u_history.hist_e0.u_macro is MX, wanted R0 (pins face south)
    check_floorplan: 1 checks failed

The flow's own checks were each seen to fail once, on inputs broken on purpose. A constraint file with ``err_field_start`` misspelt stopped with ``get_ports err_field_begin ... matches nothing``, and one without the ``scan_out[7]`` delay stopped on its unconstrained endpoint. A macro moved onto another stopped with ``macros u_history.hist_e0.u_macro and u_history.hist_e1.u_macro overlap``, a cell with its ``VDD`` pin cut off stopped with ``1 supply pins are unconnected``, and a grid without its macro straps and connections stopped on ``check_power_grid``. The first check run on the globally placed DEF also found 135 cells inside macro keep-outs before legalization, so CI holds the legalized placement to the floorplan.

What is open
------------

Hold misses by up to 0.60 ns at placement with ideal clocks. Hold is repaired after the clock tree, which this run does not build. Global routing is not part of the flow yet. ``signoff/sea.toml`` still needs the ``func`` and ``shift`` modes and the port entries before ``make early`` can pass.
