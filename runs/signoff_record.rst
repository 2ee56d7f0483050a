Gladewater-SEA sign-off record
==============================

This record holds the whole sign-off runs of the routed block and the RTL freeze. Every figure below was read from the run's own report (``build/signoff-full/report.json`` and the printed verdict) or from the log of the make target named with it.

Runs
----

Both runs were made with ``make signoff SIGNOFF_CORES=8``, which removes ``build/synth`` and ``build/flow``, rebuilds the block from synthesis to GDS on 8 threads, runs ``signoff run signoff/sea.toml`` whole on 8 cores, and then the flow checks, the own checks and the four-state check.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - What it decided
   * - Recording run (``SIGNOFF_FLAGS=--record``)
     - 1be8a43
     - SIGNOFF FAIL, 28 passed; ``gatesim`` and ``record`` failed
     - Both failures were pending rows under which nothing failed any more: ``sea:gatesim:final/test=boundary*`` (the boundary run now passed on the final netlist from all four power-up states) and ``sea:record`` (the run wrote ``runs/signoff.csv``). Both rows were removed.
   * - Whole run
     - b640c77
     - SIGNOFF PASS, 30 passed; not applicable: ``frozen``, ``rebuilt``, ``levels``, ``faults``
     - The block is signed off. ``record`` passed its 16 items: the run's figures lie within 2% of the 14 in ``runs/signoff.csv``; the rebuilt layout gave the same figures as the recording run.

The verdict lines of the whole run on b640c77:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 13 s
    PASS  bench        16 of 16 items passed, 14 s
    PASS  antenna      1 of 1 items passed, 39 s
    PASS  crossings    7 of 7 items passed, 44 s
    PASS  placement    3 of 3 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 55 s
    PASS  parasitics   3 of 3 items passed, 58 s
    PASS  electrical   19 of 19 items passed, 59 s
    PASS  slack        39 of 39 items passed, 60 s
    PASS  corners      12 of 12 items passed, 60 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  clocks       16 of 16 items passed, 112 s
    PASS  constrained  19 of 19 items passed, 112 s
    PASS  exceptions   3 of 3 items passed, 112 s
    PASS  sdc          21 of 21 items passed, 113 s
    PASS  macros       11 of 11 items passed, 158 s
    PASS  power        4 of 4 items passed, 191 s
    PASS  gatesim      24 of 24 items passed, 192 s
    PASS  routing      6 of 6 items passed, 219 s
    PASS  rtl          7 of 7 items passed, 280 s
    PASS  ir           2 of 2 items passed, 288 s
    PASS  mutants      2 of 2 items passed, 304 s
    PASS  lvs          11 of 11 items passed, 328 s
    PASS  drc          3 of 3 items passed, 819 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_point=249 synth_cells=22808 die_area_um2=1.6287e+06 core_area_um2=1.5574e+06
      cell_area_um2=4.4951e+05 wire_length_um=1.7523e+06 power_mw=55.119 period_ns=7.52 setup_slack_ns=0.39266
      hold_slack_ns=0.10611 timed_endpoints=15750 exceptions=20 excepted_endpoints=976 max_delays_ns=67.52
    SIGNOFF PASS sea: 30 passed; not applicable: frozen, rebuilt, levels, faults

Items of the whole run
----------------------

Short excerpts of the report's items, as the run printed them:

.. code-block:: text

    size      cells : 22316 cells (at most 90000), buffers and ties aside; 60000 planned
    slack     setup/func/slow_1p08V_125C : 0.39266 ns, u_mac.g_bank[0].g_axis[1].operand_square_q[21]$_DFF_P_/Q
              to u_mac.g_bank[0].g_axis[1].product_square_q[36]$_DFF_P_/D
    slack     hold/func/fast_1p32V_m40C : 0.10611 ns, scan_in[7] to u_reg_bridge.reg_rdata_q[31]$_DFFE_PN0P_/SCD
    slack     setup/shift/slow_1p08V_125C : 6.119 ns
    clocks    port_skew/func/slow_1p08V_125C/clk : 0.054413 ns (at most 0.5)
    clocks    slew/func/typ_1p20V_25C : 57.428 ps (at most 150); 0 of 3424 pins over
    electrical slew/func/slow_1p08V_125C : 0 pins over; worst u_profile.prof_1.u_macro/A_ADDR[5] 0.5363 ns (at most 0.5952)
    power     total : 55.12 mW on the run test=workload, mode func, corner typ_1p20V_25C
    ir        drop/VDD : 0.083583 % (at most 3); drop/VSS : 0.06325 % (at most 3)
    routing   opens : 0 of 28409 signal nets open; rules : 0 violations; top_layer : 0 nets above TopMetal1
    drc       deck : ran 862 KLayout rules (no marker)
    lvs       top/sea : compared 78586 instances, 28411 nets and 503 ports
    equiv     registers : 3424 of 3424 registers' next states proved equal to the synthesised netlist
    rtl       registers : 3032 of 3424 registers' next states proved equal to the RTL
    rtl       random : 0 differences from the RTL in 64 random runs of 20000 cycles
    coverage  lines : 99.109 % (at least 90); branches : 98.577 % (at least 90)
    mutants   all : 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants   control : 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)
    gatesim   synth/... and final/...: each of the 12 bench runs passes from seed1, seed2, seed3, ones

The notes that the run printed with these checks, which say what it left out:

- ``rtl``: not a full proof. 392 of 11,967 compare points (the squarer and product registers, such as ``u_input.square_focus_q[10]``) rest on 20,000 random cycles. The equivalence tool of ``make equivalence`` gave EQUIVALENT for the stitched netlist against the RTL, with ``scan_en`` held at 0.
- ``equiv`` and ``rtl``: compared only with ``scan_en`` and ``scan_mode`` at 0, and the ``scan_out`` outputs not compared. The scan shift check stands in for the shift path.
- ``drc`` and ``lvs``: the SRAM macros are black boxes, not checked inside, and density was not checked.
- ``routing``: the router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default rule were held to the LEF's spacing; the KLayout deck of ``drc`` found no marker.
- ``power``: the activity comes from a run without cell delays, so glitch power is left out.
- ``ir``: static, with ideal supplies at the 140 VDD and 147 VSS feed points of ``signoff/sea.toml``, which assume the chip's TopMetal2 straps of Gladewater-SEA integration notes.

Own checks on this layout
-------------------------

``make signoff`` ran the own checks on the final views of the run on b640c77, and ``make own-checks-faults`` then ran them on eleven planted faults:

.. code-block:: text

    check_floorplan: all checks passed, utilization 52.83% from synthesis (53% wanted), 59.15% placed, in build/flow/12_finish.def
    own checks PASS: check-scan check-setpoint check-top-metal check-utilization
    XCHECK PASS
    equivalence of the stitched netlist with the RTL: EQUIVALENT
    CHECK FAULTS PASS: all 11 faults caught

The eleventh fault, new in this run, holds ``cfg_rst_n`` inactive at power-up in the four-state check, which then fails with ``XCHECK FAIL: 1 of 604 samples had an unknown control output``. That check now also asserts each reset alone for 200 ns after the first release and watches 200 ``clk`` cycles after each; the fault run above was repeated with it. The SDC sets no limit on clock-path slew, so there is no own clock-slew check; sign-off's ``clocks`` check held the clock slew to 150 ps.

RTL freeze
----------

The RTL is frozen at commit 7c54908, the last commit that changed ``rtl/``. Every later change to ``rtl/`` needs a reason from a report, a review or a failing test. At the freeze:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - Synthesized cells
     - 22,808 standard cells and 6 SRAM macros (3,424 flip-flops, 74 clock gates)
     - ``make synth`` (``build/synth/cells.rpt``) and sign-off's ``synth_cells``
   * - Synthesized cell area
     - 350,976 um\ :sup:`2`
     - ``check-utilization``, from the cells' LEF sizes
   * - Macro area
     - 471,699 um\ :sup:`2` (4 x 784.48 x 118.78 and 2 x 416.64 x 118.78)
     - ``check-utilization``
   * - Core
     - 1,525.92 x 1,020.60 um, 52.83% starting utilization against the 53% wanted, ratio 1.495 against the 1.5 wanted
     - ``check-utilization`` and the LEF of ``make views``
   * - Die
     - 1,549.92 x 1,050.84 um
     - the LEF of ``make views``; sign-off's ``die_area_um2`` is 1.6287e+06
