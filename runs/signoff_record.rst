Gladewater-SEA sign-off record
==============================

This record holds the whole sign-off runs of the routed block and the RTL freeze. Every figure below was read from the run's own report (``build/signoff-full/report.json`` and the printed verdict) or from the log of the make target named with it.

Release 1.2
-----------

Release 1.2 was built with ``make release RELEASE_FLAGS=--record SIGNOFF_CORES=6`` on commit 3678132, from a clean checkout and an empty build folder. It extracted commit 84ef065, ran that commit's ``make gds views`` at 8 threads, held the 13 rebuilt views to the release 1.1 manifest, made the patched copy of the RTL and testbench and synthesized it, applied ``eco/release_1_2.txt`` to the rebuilt routed database, wrote the views, ran ``signoff run signoff/sea_1_2.toml --record`` whole on 6 cores and ``make release-1.2-checks``, and wrote the manifest. The whole command took 27 minutes (1,620 s). The run wrote its figures to ``runs/signoff.csv`` under ``sea_1_2``, so its ``record`` check compared nothing. An earlier run of the same steps, at commit ce2b38f, had passed sign-off but failed its four-state check on the two new assertions at power-up, which commit 3678132 fixed (run record Stall and lane invariants in every bench run).

The base and the change, from the run's logs:

.. code-block:: text

    MANIFEST PASS: 13 views equal to the release's
    change list eco/release_1_2.txt in the metal mode
    0 instances added, removed or moved
    removed the empty net net7029
    removed the empty net net7028
    10 nets to route again: scan_enable_0_77_net scan_enable_0_243_net scan_enable_0_67_net scan_enable_0_15_net
        scan_enable_0_65_net scan_enable_0_64_net scan_enable_0_10_net scan_enable_0_13_net {revision\[0\]} {revision\[1\]}
    antenna violations after the change: 0
    timing 13_eco slow: setup WNS 0.762 ns TNS 0.00 ns, hold WNS 0.237 ns TNS 0.00 ns
    timing 13_eco fast: setup WNS 2.633 ns TNS 0.00 ns, hold WNS 0.054 ns TNS 0.00 ns

The sign-off run:

.. code-block:: text

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 5 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 38 s
    PASS  placement    3 of 3 items passed, 51 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  bench        16 of 16 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  crossings    10 of 10 items passed, 78 s
    PASS  parasitics   3 of 3 items passed, 81 s
    PASS  corners      12 of 12 items passed, 83 s
    PASS  electrical   19 of 19 items passed, 83 s
    PASS  slack        39 of 39 items passed, 85 s
    PASS  macros       11 of 11 items passed, 102 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  frozen       7 of 7 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  clocks       16 of 16 items passed, 169 s
    PASS  exceptions   3 of 3 items passed, 172 s
    PASS  constrained  19 of 19 items passed, 172 s
    PASS  sdc          21 of 21 items passed, 174 s
    PASS  routing      6 of 6 items passed, 220 s
    PASS  lvs          11 of 11 items passed, 341 s
    PASS  power        4 of 4 items passed, 369 s
    PASS  rtl          7 of 7 items passed, 401 s
    PASS  ir           2 of 2 items passed, 492 s
    PASS  gatesim      24 of 24 items passed, 509 s
    PASS  mutants      2 of 2 items passed, 711 s
    PASS  drc          3 of 3 items passed, 884 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sea_1_2: 31 passed; not applicable: levels, faults, record

Short excerpts of the report's items, as the run printed them:

.. code-block:: text

    goals     bench_cycles_per_point : 249 (at most 256); die_area_um2 : 1.6274e+06 (at most 1.64e+06)
    goals     cells_added : 0 (at most 0); cells_moved : 0 (at most 0); cells_resized : 0 (at most 0)
    frozen    ports, pins, pin_order, outline, placement, base_layers, clock_tree : 0 changes each
    size      cells : 22322 cells (at most 90000), buffers and ties aside; 60000 planned
    slack     setup/func/slow_1p08V_125C : 0.80057 ns, u_input.error_x_q[10]$_DFFE_PP_/Q to u_input.square_x_q[26]$_DFFE_PP_/D
    slack     hold/func/fast_1p32V_m40C : 0.034711 ns, scan_in[0] to u_input.slot0_q[15]$_DFFE_PP_/SCD
    slack     setup/shift/slow_1p08V_125C : 1.3431 ns, scan_en to u_reg_bridge.reg_rdata_q[8]$_DFFE_PN0P_/SCE
    slack     hold/shift/fast_1p32V_m40C : 0.034711 ns, scan_in[0] to u_input.slot0_q[15]$_DFFE_PP_/SCD
    clocks    port_skew/func/slow_1p08V_125C/clk : 0.11101 ns (at most 0.5); 0 of 460 port registers over
    clocks    port_skew/shift/slow_1p08V_125C/clk : 0.15391 ns (at most 1.2); 0 of 3392 port registers over
    clocks    slew/func/typ_1p20V_25C : 57.757 ps (at most 150); 0 of 3472 pins over
    electrical slew/func/slow_1p08V_125C : 0 pins over; worst u_history.hist_o0.u_macro/A_DIN[42] 0.57 ns (at most 0.5952)
    power     total : 54.74 mW on the run test=workload, mode func, corner typ_1p20V_25C
    ir        drop/VDD : 0.2005 % (at most 3); drop/VSS : 0.16908 % (at most 3)
    routing   opens : 0 of 28772 signal nets open; rules : 0 violations; top_layer : 0 nets above TopMetal1
    drc       deck : ran 862 KLayout rules (no marker); note: density was not checked
    lvs       top/sea : compared 71906 instances, 28699 nets and 503 ports
    equiv     registers : 3424 of 3424 registers' next states proved equal to the synthesised netlist
    rtl       registers : 3031 of 3424 registers' next states proved equal to the RTL
    coverage  lines : 99.112 % (at least 90); branches : 98.592 % (at least 90)
    mutants   all : 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    mutants   control : 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)
    rebuilt   views/sea.lef : equals build/release-1.2/views/sea.lef; views/sea_*.lib : 0 entries differ;
              views/*.sdc, views/*.csv : equal

``size`` and ``equiv`` read the netlist synthesized from the RTL of the change, which has 22,829 cells against the 22,782 of release 1.1's synthesis: the changed constant of ``REVISION`` moves synthesis throughout, and ``equiv`` proves the changed layout equal to it register by register. ``rtl`` rests 393 of 11,967 compare points on 20,000 random cycles, one more than in release 1.1. The survivor of ``mutants`` is mutant 18, undecided within the check's time, and mutant 102 was set aside (Mutants below). ``frozen`` gives the figures ``cells_removed`` 2 and ``nets_rerouted`` 12, while its placement and base layer items show no change and the two DEFs hold the same 71,906 instances.

What ``cells_removed`` counts was read afterwards from the netlists that the check wrote of the start and of the change (``build/release-1.2/signoff/frozen/start.v`` and ``final.v``, 71,906 instances each). In the change, ``fanout7036`` and ``fanout7037`` stand with their inputs on their leaves and no output connection, where the start has them driving ``net7028`` and ``net7029``. The revision ties of bits 0 and 1 swap which cell of each pair drives its bit, and in the start the idle cell of each pair drives a net with no load, so each bit keeps one driving tie of each kind. The figure of 2 is therefore the two freed buffers, which no longer drive anything, while the ties balance. This is what was seen in the check's own files; it matches a count of cells by master that drive a load, and no check failed on it, so no pending row stands for it.

The same command ran the checks of the change on its views and layout:

.. code-block:: text

    own checks PASS: check-scan check-setpoint check-top-metal check-utilization check-abstract check-models
    SCAN SHIFT PASS: 8 chains, 3472 flops, 16448 bits compared over 2489 cycles
    SCAN CAPTURE PASS: 8 chains, 3472 flops compared in each of 32 patterns, seed 1
    PASS  starting utilization 53.58% within 52% to 54% (22782 synthesized cells, 350430 um2, spare cells 9275 um2, macros 471699 um2)
    MODELS PASS: 92 group checks agree within 20 ps
    BASE LAYERS PASS: 10 layers below Metal1 equal
    Verdict: EQUIVALENT (exit 0)
    scan_en tree at the slow corner: 3546 pins, 0.967 to 2.449 ns from the port, worst slew 0.985 ns
    scan enable report fails on the release 1.1 base, as it must
    scan_en tree at the slow corner: 3546 pins, 0.967 to 1.785 ns from the port, worst slew 0.323 ns
    SCAN ENABLE PASS: every edge within 0.5 ns, every pin within 1.88 ns
    scan_en tree at the slow corner: 3546 pins, 1.004 to 1.927 ns from the port, worst slew 0.354 ns
    SCAN ENABLE PASS: every edge within 0.5 ns
    XCHECK PASS
    sea.lef equal to release 1.1
    sea_setpoint_pins.csv equal to release 1.1
    sea_scan_chains.csv equal to release 1.1
    sea_func.sdc equal to release 1.1
    sea_shift.sdc equal to release 1.1
    constraints equal to release 1.1
    INPUT HOLD PASS: wrote doc/input_hold_table.rst
    RELEASE 1.2 CHECKS PASS
    manifest: 13 views, commit 3678132, PASS, written to build/release-1.2/views/manifest.txt
    RELEASE PASS: release 1.2 views and manifest in build/release-1.2/views

The largest difference between a timing view and flat timing was 12.9 ps (``err_ready`` setup, slow corner, functional mode). The release run rewrote ``doc/setpoint_pins.rst`` and ``doc/input_hold_table.rst`` and found them equal to the committed files.

After the release run, ``signoff run signoff/sea_1_2.toml --release --out build/release-1.2/signoff-release -j 6`` judged the same build against the release bars, with the figures that the release run had recorded in ``runs/signoff.csv``. It found nothing open (about 470 s), with the same mutant outcome as the release run:

.. code-block:: text

    PASS  lvs          11 of 11 items passed, 355 s
    PASS  drc          3 of 3 items passed, 451 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 465 s
            note: survivor 18 (all): ...sea_post.sv:211: u_post.g_input[1].error_input_q[3] stuck at 0
            note: control: set aside by rule, without proof, and redrawn: 102
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sea_1_2: 32 passed; not applicable: levels, faults

``make release-1.2-faults`` then planted the project's 30 faults in copies of the release 1.2 views and layout and ran the own check of each on them (25 minutes). It ended ``CHECK FAULTS PASS: all 30 faults caught``, among them a planted ``REVISION`` bit off its tie cell, a spare cell not fixed and an arc removed from a timing view.

A first run with the release bars on that build failed ``lvs`` with 971 opens and 411 shorts. A ``make picture`` in another checkout, pointed at the release's GDS, had rebuilt that checkout's own layout and streamed it over the release's ``eco/sea.gds``. ``lvs`` found the mismatch, as it must. The GDS was put back from the release's views, where it had kept the manifest's SHA-256 (cd5816998b25), and the run above was made on it. ``make release-1.2-picture`` now draws the picture from the views' GDS and builds nothing first.

All-layer build of this checkout
--------------------------------

``make signoff SIGNOFF_CORES=6`` at commit 8c103d3, in a clean clone, built the all-layer layout of this checkout's RTL and flow, which carries the clock tree stage's reconnection of moved scan enable loads, and signed it off with ``signoff/sea.toml``. Its final DEF equals the scratch build of run record Scan enable tree after the clock tree (SHA-256 c38914bbba2e). Every check passed but ``record``, since the figures of ``runs/signoff.csv`` under ``sea`` were release 1.1's:

.. code-block:: text

    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.96583, recorded as 0.80044 (within 0.15)
    SIGNOFF FAIL sea (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A second run on the same build, ``signoff run signoff/sea.toml --record``, passed and wrote that layout's figures under ``sea``, so the ``sea`` rows now describe this all-layer build and no longer release 1.1's, whose figures this record keeps below:

.. code-block:: text

    SIGNOFF PASS sea: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    slack     setup/func/slow_1p08V_125C : 0.96583 ns, u_input.error_x_q[6]$_DFFE_PP_/Q to u_input.square_focus_q[22]$_DFFE_PP_/D
    slack     hold/func/fast_1p32V_m40C : 0.076636 ns, scan_in[7] to u_reg_bridge.reg_rdata_q[30]$_DFFE_PN0P_/SCD
    slack     setup/shift/slow_1p08V_125C : 1.3864 ns, scan_en to u_reg_bridge.held_wdata_q[11]$_DFFE_PP_/SCE
    scan_en tree at the slow corner: 3546 pins, 1.009 to 1.705 ns from the port, worst slew 0.281 ns
    SCAN ENABLE PASS: every edge within 0.5 ns

The same ``make signoff`` then ran the flow checks, the own checks (``own checks PASS``), the four-state check (``XCHECK PASS``), the twelve change list expectations on this layout (``ECO TESTS PASS``) and release 1.2 again, whose rebuilt base matched the release 1.1 manifest and whose sign-off with the release 1.2 figures gave ``SIGNOFF PASS sea_1_2: 32 passed``. This layout is not a release: its ``REVISION`` reads 0x0101 like release 1.1's.

Release 1.1
-----------

Release 1.1 was built with ``make release RELEASE_FLAGS=--record SIGNOFF_CORES=6 THREADS=8`` on commit 84ef065, from a clean checkout and an empty build folder. It synthesized the block, took it to GDS on 8 threads, wrote every view, ran ``signoff run signoff/sea.toml --record`` whole on 6 cores, then the flow checks, the own checks, the four-state check and the metal-only change tests, and wrote the manifest. The whole command took 43 minutes (2,560 s). The run wrote its figures to ``runs/signoff.csv``, so its ``record`` check compared nothing.

The flow's logs of the release say how the spare cells, the revision bits and the layout were made:

.. code-block:: text

    synthesized cell area 350430 um2, spare cells 9275 um2, macro area 471699 um2
    spare cluster: 24 cells and 5 input holders, 3 rows of 34.56 um
    spare cells: 576 in 24 clusters, farthest row site 294.8 um from a cluster around the macros, at (271.50, 298.62)
    revision tie cells: 16 pairs at (1225.92, 298.62) um, 0.8 um from the register file's centre
    global placement: timing-driven
    scan enable: 661 placement buffers taken off 3546 loads
    clk tree: 671 buffers, 3398 sinks on 6 to 9 levels, cells sg13g2_buf_16 149 sg13g2_slgcp_1 74 sg13g2_buf_8 138 sg13g2_buf_4 348 sg13g2_buf_2 36
    u_history.hist_e0.u_macro: clocked 0.395 ns before its capture registers at the slow corner, slew 0.049 ns
    u_history.hist_e1.u_macro: clocked 0.456 ns before its capture registers at the slow corner, slew 0.100 ns
    u_profile.prof_0.u_macro: clocked 0.344 ns before its capture registers at the slow corner, slew 0.105 ns
    congestion round 0: 0 gcell edges over their adjusted capacity
    global routing: no gcell edge over its adjusted capacity

The six SRAM clock leads lie from 0.344 to 0.456 ns, inside the planned 0.3 to 0.5 ns. The global route needed no round that spreads cells.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      9 of 9 items passed, 5 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 39 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  crossings    10 of 10 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 116 s
    PASS  electrical   19 of 19 items passed, 117 s
    PASS  corners      12 of 12 items passed, 117 s
    PASS  slack        39 of 39 items passed, 117 s
    PASS  bench        16 of 16 items passed, 144 s
    PASS  macros       11 of 11 items passed, 159 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  clocks       16 of 16 items passed, 226 s
    PASS  constrained  19 of 19 items passed, 226 s
    PASS  exceptions   3 of 3 items passed, 226 s
    PASS  sdc          21 of 21 items passed, 227 s
    PASS  routing      6 of 6 items passed, 259 s
    PASS  power        4 of 4 items passed, 289 s
    PASS  lvs          11 of 11 items passed, 399 s
    PASS  rtl          7 of 7 items passed, 527 s
    PASS  ir           2 of 2 items passed, 532 s
    PASS  gatesim      24 of 24 items passed, 632 s
    PASS  mutants      2 of 2 items passed, 771 s
    PASS  drc          3 of 3 items passed, 904 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sea: 30 passed; not applicable: frozen, levels, faults, record

Short excerpts of the report's items, as the run printed them:

.. code-block:: text

    goals     bench_cycles_per_point : 249 (at most 256); die_area_um2 : 1.6274e+06 (at most 1.64e+06)
    size      cells : 22300 cells (at most 90000), buffers and ties aside; 60000 planned
    slack     setup/func/slow_1p08V_125C : 0.80044 ns, u_input.error_x_q[10]$_DFFE_PP_/Q to u_input.square_x_q[26]$_DFFE_PP_/D
    slack     hold/func/fast_1p32V_m40C : 0.034686 ns, scan_in[0] to u_input.slot0_q[15]$_DFFE_PP_/SCD
    slack     setup/shift/slow_1p08V_125C : 0.89977 ns, scan_en to u_mac.g_bank[0].g_axis[1].operand_error_q[1]$_DFF_P_/SCE
    clocks    port_skew/func/slow_1p08V_125C/clk : 0.11047 ns (at most 0.5); 0 of 460 port registers over
    clocks    port_skew/shift/slow_1p08V_125C/clk : 0.15393 ns (at most 1.2); 0 of 3392 port registers over
    clocks    slew/func/typ_1p20V_25C : 57.757 ps (at most 150); 0 of 3472 pins over
    electrical slew/func/slow_1p08V_125C : 0 pins over; worst u_history.hist_o0.u_macro/A_DIN[42] 0.5701 ns (at most 0.5952)
    power     total : 54.74 mW on the run test=workload, mode func, corner typ_1p20V_25C
    ir        drop/VDD : 0.2005 % (at most 3); drop/VSS : 0.16908 % (at most 3)
    routing   opens : 0 of 28776 signal nets open; rules : 0 violations; top_layer : 0 nets above TopMetal1
    drc       deck : ran 862 KLayout rules (no marker)
    lvs       top/sea : compared 71906 instances, 28699 nets and 503 ports
    equiv     registers : 3424 of 3424 registers' next states proved equal to the synthesised netlist
    rtl       registers : 3032 of 3424 registers' next states proved equal to the RTL
    coverage  lines : 99.112 % (at least 90); branches : 98.592 % (at least 90)
    mutants   all : 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants   control : 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    rebuilt   views/sea.lef : equals build/views/sea.lef; views/sea_*.lib : 0 entries differ; views/*.sdc,
              views/*.csv : equal

The ``equiv`` and ``rtl`` checks count the 3,424 registers of the synthesized netlist. The 48 spare flip-flops are only in the final netlist, where they drive nothing, and ``check-utilization`` holds them clocked, reset and stitched. The notes of ``rtl``, ``equiv``, ``crossings``, ``drc``, ``lvs``, ``routing``, ``power`` and ``ir`` are those of release 1.0 below, with the same 392 compare points resting on random cycles.

The control mutant that survived is mutant 102, whose proof and set-aside analysis both ended undecided (Mutants below).

The same command ran the own checks on the views of the release and the metal-only change tests on its final database:

.. code-block:: text

    check_floorplan: all checks passed, utilization 53.58% from synthesis (53% wanted), 58.75% placed, in build/flow/8_place.def
    PASS  spare cells are 2.53% of the 22782 synthesized cells (at least 1%)
    PASS  every row site within 300 um of a spare cluster around the macros (farthest 294.8 um)
    PASS  revision bits: each read from one tie cell of its own abutting pair
    SCAN SHIFT PASS: 8 chains, 3472 flops, 16448 bits compared over 2489 cycles
    SCAN CAPTURE PASS: 8 chains, 3472 flops compared in each of 32 patterns, seed 1
    SETPOINT PASS: 128 bits through exactly two flops on clk (256 flops), 256 buffers and inverters, nothing else on the paths
    TOP METAL PASS: no TopMetal2 or TopVia2 shape, 20 VDD straps at 75.6 um from x 63.4 um, 21 VSS straps at 75.6 um from x 25.6 um
    check_floorplan: all checks passed, utilization 53.58% from synthesis (53% wanted), 60.15% placed, in build/flow/12_finish.def
    ABSTRACT PASS: 501 signal pins and 2 supply pins equal the layout's, outline 1562.4 x 1041.6 um, Metal1 to TopMetal1 covered, nothing above TopMetal1
    largest model difference -0.0128 ns: err_ready setup, slow corner, func mode
    MODELS PASS: 92 group checks agree within 20 ps
    PIN ORDER PASS: 128 bits, sp_in on the west and sp_out on the east edge at equal heights, from y 140.7 to 300.72 um
    own checks PASS: check-scan check-setpoint check-top-metal check-utilization check-abstract check-models
    XCHECK PASS
    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0 ...
    ECO TEST PASS  revision_0102_change: saved stage 13_eco in build/eco/revision_0102_metal
    ECO TEST PASS  revision_0102_wrong_rtl: Verdict: NOT-EQUIVALENT (exit 1)
    ECO TEST PASS  revision_0102_checks: ECO CHECKS PASS (revision_0102, metal)
    ECO TEST PASS  revision_fefe_change: saved stage 13_eco in build/eco/revision_fefe_metal
    ECO TEST PASS  revision_fefe_checks: ECO CHECKS PASS (revision_fefe, metal)
    ECO TEST PASS  add_cell_metal: FLOW FAIL: tests/cases/eco_add_cell.txt line 3: adding a cell changes the base layers
    ECO TEST PASS  add_cell_all_layers: saved stage 13_eco in build/eco/add_cell_all_layers
    ECO TEST PASS  add_cell_base_layers: BASE LAYERS FAIL: 6 of 10 layers below Metal1 differ
    ECO TESTS PASS
    manifest: 13 views, commit 84ef065, PASS, written to build/views/manifest.txt
    RELEASE PASS: views and manifest in build/views

The equivalence lines are given without their time stamp and the tool's prefix, and the first is the flow's proof of the stitched netlist against the RTL. Each ``ECO CHECKS PASS`` stands for the three checks of that change list: ``BASE LAYERS PASS: 10 layers below Metal1 equal``, ``Verdict: EQUIVALENT`` against the RTL with ``REVISION`` set to the change's value, and ``signoff run --only timing,routing,antenna`` on the changed layout with ``SIGNOFF PARTIAL`` and no failed check (10 passed).

The change lists ``eco_spare_inverters`` and ``eco_spare_single_inverter`` came at commit d2698ad, after the release run. ``make eco-tests SIGNOFF_CORES=4`` at d2698ad ran all twelve expectations on the release's final database (the test files change nothing that the layout reads, and the final GDS, streamed again from the same DEF on the way, kept the manifest's SHA-256). It took 36 minutes:

.. code-block:: text

    ECO TEST PASS  revision_0102_change: saved stage 13_eco in build/eco/revision_0102_metal
    ECO TEST PASS  revision_0102_wrong_rtl: Verdict: NOT-EQUIVALENT (exit 1)
    ECO TEST PASS  revision_0102_checks: ECO CHECKS PASS (revision_0102, metal)
    ECO TEST PASS  revision_fefe_change: saved stage 13_eco in build/eco/revision_fefe_metal
    ECO TEST PASS  revision_fefe_checks: ECO CHECKS PASS (revision_fefe, metal)
    ECO TEST PASS  spare_inverters_change: saved stage 13_eco in build/eco/spare_inverters_metal
    ECO TEST PASS  spare_inverters_checks: ECO CHECKS PASS (spare_inverters, metal)
    ECO TEST PASS  spare_single_inverter_change: saved stage 13_eco in build/eco/spare_single_inverter_metal
    ECO TEST PASS  spare_single_inverter_equivalence: Found difference: NOT VERIFIED (INCONCLUSIVE: no-proof)
    ECO TEST PASS  add_cell_metal: FLOW FAIL: tests/cases/eco_add_cell.txt line 3: adding a cell changes the base layers
    ECO TEST PASS  add_cell_all_layers: saved stage 13_eco in build/eco/add_cell_all_layers
    ECO TEST PASS  add_cell_base_layers: BASE LAYERS FAIL: 6 of 10 layers below Metal1 differ
    eco tests: 12 as expected, 0 not
    ECO TESTS PASS

The timing runs of the three passing change lists read the same worst slacks as the release, +0.800 ns setup at the slow corner and +0.035 ns hold at the fast corner, with no router violation. In ``eco_spare_inverters`` the register data pin behind the two inverters went from +5.813 to +6.024 ns of setup slack at the slow corner and from +0.294 to +0.262 ns of hold slack at the fast corner. The single inverter's equivalence check fails as it must, but the tool reports a difference it did not prove (inconclusive, with 22 differing points named) rather than a proven non-equivalence, because the inverted bit is a register's input and the check pairs no registers.

``make scan-enable-report`` on the release's layout gave ``scan_en tree at the slow corner: 3546 pins, 0.967 to 2.449 ns from the port, worst slew 0.985 ns``. The two latest pins share one leaf net of 933 um, driven by a ``sg13g2_buf_1`` beside ``u_mac.g_bank[0].g_axis[1].operand_error_q[1]`` and running to the clock gate ``u_history.g_bank[1].u_gate_square_y``, which stood beside that register after placement and was moved about 600 um west by the clock tree stage. That path is the shift mode's worst setup path (+0.900 ns). Every other scan enable pin is reached within 1.88 ns, with an edge of at most 0.48 ns.

``make own-checks-faults CHECK_THREADS=4`` then planted 30 faults in copies of the release's views, and every own check failed on its own (38 minutes, beside the runs with the release bars and of the change lists). The three new faults hold the spare cells and the revision bits:

.. code-block:: text

    caught  utilization_netlist: FAIL  starting utilization 89.38% within 52% to 54% (71900 synthesized cells, 905801 um2, spare cells 9275 um2, macros 471699 um2)
    caught  revision_folded: FAIL  revision bits: each read from one tie cell of its own abutting pair {bit 3 is read from 0 of its tie cells}
    caught  spare_unfixed: FAIL  spare cells fixed, out of the keep-outs, inputs held and gate outputs open, flip-flops clocked, reset and stitched {spare_c0r0_nand2_1_0 is PLACED, not fixed}
    caught  spare_reach: FAIL  every row site within 300 um of a spare cluster around the macros (farthest 491.4 um)
    caught  scan_enable_from_mode: SCAN CAPTURE FAIL: 1 of 8 chains and 0 SRAM macros differ from the reference, seed 1
    caught  models_arc_removed: MODELS FAIL: 1 group checks disagree or are missing, tolerance 20 ps
    caught  abstract_hole: ABSTRACT FAIL: obstruction 1
    caught  pin_order_swapped: PIN ORDER FAIL: 2 problems in the setpoint pins of build/checks/faults/pin_order_swapped.def
    CHECK FAULTS PASS: all 30 faults caught

After the release run, ``signoff run signoff/sea.toml --release --out build/signoff-release -j 6`` judged the same build against the release bars, with the figures that the release run had recorded in ``runs/signoff.csv``. It found nothing open (582 s). Its ``mutants`` check gave the same outcome as the release run, mutant 18 proved equivalent and mutant 102 a survivor:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 578 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sea: 31 passed; not applicable: frozen, levels, faults

Release 1.0
-----------

Release 1.0 was built with ``make release RELEASE_FLAGS=--record SIGNOFF_CORES=8 THREADS=8`` on commit a1cee28, from a clean checkout and an empty build folder. It synthesized the block, took it to GDS on 8 threads, wrote every view, ran ``signoff run signoff/sea.toml --record`` whole on 8 cores, and then the flow checks, the own checks and the four-state check, and wrote the manifest. The whole command took 16 minutes. The run wrote its 14 figures to ``runs/signoff.csv``, so its ``record`` check compared nothing.

The flow's logs of the release say how the layout was made:

.. code-block:: text

    global placement: timing-driven
    scan enable: 653 placement buffers taken off 3498 loads
    scan enable tree level 0: 512 buffers
    scan enable tree level 1: 64 buffers
    scan enable tree level 2: 8 buffers
    clk tree: 631 buffers, 3350 sinks on 6 to 9 levels
    u_history.hist_e0.u_macro: clocked 0.357 ns before its capture registers at the slow corner, slew 0.099 ns
    u_profile.prof_0.u_macro: clocked 0.431 ns before its capture registers at the slow corner, slew 0.069 ns
    congestion round 0: 1 gcell edges over their adjusted capacity
    congestion round 1: 1 gcell edges over their adjusted capacity
    congestion round 2: 0 gcell edges over their adjusted capacity
    global routing: no gcell edge over its adjusted capacity

The six SRAM clock leads lie from 0.357 to 0.431 ns, inside the planned 0.3 to 0.5 ns.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    7 of 7 items passed, 10 s
    PASS  bench        16 of 16 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 37 s
    PASS  antenna      1 of 1 items passed, 40 s
    PASS  crossings    10 of 10 items passed, 41 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  parasitics   3 of 3 items passed, 46 s
    PASS  corners      12 of 12 items passed, 47 s
    PASS  electrical   19 of 19 items passed, 47 s
    PASS  slack        39 of 39 items passed, 47 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  clocks       16 of 16 items passed, 103 s
    PASS  constrained  19 of 19 items passed, 107 s
    PASS  exceptions   3 of 3 items passed, 112 s
    PASS  sdc          21 of 21 items passed, 112 s
    PASS  macros       11 of 11 items passed, 124 s
    PASS  power        4 of 4 items passed, 147 s
    PASS  routing      6 of 6 items passed, 157 s
    PASS  gatesim      24 of 24 items passed, 177 s
    PASS  ir           2 of 2 items passed, 236 s
    PASS  lvs          11 of 11 items passed, 254 s
    PASS  rtl          7 of 7 items passed, 265 s
    PASS  mutants      2 of 2 items passed, 268 s
    PASS  drc          3 of 3 items passed, 650 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_point=249 synth_cells=22808 die_area_um2=1.6274e+06 core_area_um2=1.5516e+06
      cell_area_um2=4.5039e+05 wire_length_um=1.765e+06 power_mw=54.089 period_ns=7.52 setup_slack_ns=0.46644
      hold_slack_ns=0.048801 timed_endpoints=19248 exceptions=19 excepted_endpoints=7972 max_delays_ns=67.52
    SIGNOFF PASS sea: 30 passed; not applicable: frozen, levels, faults, record

Short excerpts of the report's items, as the run printed them:

.. code-block:: text

    goals     bench_cycles_per_point : 249 (at most 256); die_area_um2 : 1.6274e+06 (at most 1.64e+06)
    size      cells : 22316 cells (at most 90000), buffers and ties aside; 60000 planned
    slack     setup/func/slow_1p08V_125C : 0.46644 ns, u_mac.g_bank[1].g_axis[0].operand_error_q[1]$_DFF_P_/Q
              to u_mac.g_bank[1].g_axis[0].product_error_q[23]$_DFF_P_/D
    slack     hold/func/fast_1p32V_m40C : 0.048801 ns, scan_in[0] to u_input.slot0_q[10]$_DFFE_PP_/SCD
    slack     setup/shift/slow_1p08V_125C : 1.5139 ns, scan_en to u_reg_bridge.held_address_q[6]$_DFFE_PP_/SCE
    clocks    port_skew/func/slow_1p08V_125C/clk : 0.1007 ns (at most 0.5)
    clocks    slew/func/typ_1p20V_25C : 67.497 ps (at most 150); 0 of 3424 pins over
    electrical slew/func/slow_1p08V_125C : 0 pins over; worst u_history.hist_e0.u_macro/A_DIN[47] 0.5229 ns (at most 0.5952)
    power     total : 54.09 mW on the run test=workload, mode func, corner typ_1p20V_25C
    ir        drop/VDD : 0.19183 % (at most 3); drop/VSS : 0.16275 % (at most 3)
    routing   opens : 0 of 28678 signal nets open; rules : 0 violations; top_layer : 0 nets above TopMetal1
    drc       deck : ran 862 KLayout rules (no marker)
    lvs       top/sea : compared 75458 instances, 28089 nets and 503 ports
    equiv     registers : 3424 of 3424 registers' next states proved equal to the synthesised netlist
    rtl       registers : 3032 of 3424 registers' next states proved equal to the RTL
    coverage  lines : 99.109 % (at least 90); branches : 98.577 % (at least 90)
    mutants   all : 100 %, 30 of 30 caught (2 others proved equivalent); control : 100 %, 20 of 20 caught
    rebuilt   views/sea.lef : equals build/views/sea.lef; views/sea_*.lib : 0 entries differ; views/*.sdc,
              views/*.csv : equal

The notes that the run printed with these checks, which say what it left out:

- ``rtl``: not a full proof. 392 of 11,967 compare points (the squarer and product registers, such as ``u_input.square_focus_q[10]``) rest on 20,000 random cycles. The equivalence tool of ``make equivalence`` gave EQUIVALENT for the stitched netlist against the RTL, with ``scan_en`` held at 0.
- ``equiv`` and ``rtl``: compared only with ``scan_en`` and ``scan_mode`` at 0, and the ``scan_out`` outputs not compared. The scan check stands in for the shift and capture paths.
- ``crossings``: the resets of the shift mode are listed with a reason and not verified.
- ``drc`` and ``lvs``: the SRAM macros are black boxes, not checked inside, and density was not checked.
- ``routing``: the router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default rule were held to the LEF's spacing; the KLayout deck of ``drc`` found no marker.
- ``power``: the activity comes from a run without cell delays, so glitch power is left out.
- ``ir``: static, with ideal supplies at the 140 VDD and 147 VSS feed points of ``signoff/sea.toml``, which assume the chip's TopMetal2 straps of Gladewater-SEA integration notes, Supply.

The same command ran the own checks on the views of the release:

.. code-block:: text

    SCAN SHIFT PASS: 8 chains, 3424 flops, 16216 bits compared over 2454 cycles
    SCAN CAPTURE PASS: 8 chains, 3424 flops compared in each of 32 patterns, seed 1
    SETPOINT PASS: 128 bits through exactly two flops on clk (256 flops), 256 buffers and inverters, nothing else on the paths
    TOP METAL PASS: no TopMetal2 or TopVia2 shape, 20 VDD straps at 75.6 um from x 63.4 um, 21 VSS straps at 75.6 um from x 25.6 um
    check_floorplan: all checks passed, utilization 53.02% from synthesis (53% wanted), 59.43% placed, in build/flow/12_finish.def
    ABSTRACT PASS: 501 signal pins and 2 supply pins equal the layout's, outline 1562.4 x 1041.6 um, Metal1 to TopMetal1 covered, nothing above TopMetal1
    MODELS PASS: 92 group checks agree within 20 ps
    PIN ORDER PASS: 128 bits, sp_in on the west and sp_out on the east edge at equal heights, from y 140.7 to 300.72 um
    own checks PASS: check-scan check-setpoint check-top-metal check-utilization check-abstract check-models
    XCHECK PASS
    equivalence of the stitched netlist with the RTL: EQUIVALENT

``make own-checks-faults CHECK_THREADS=4`` then planted 27 faults in copies of the release's views, and every own check failed on its own (12 minutes, beside the run with the release bars):

.. code-block:: text

    caught  scan_enable_from_mode: SCAN CAPTURE FAIL: 1 of 8 chains and 0 SRAM macros differ from the reference, seed 1
    caught  models_arc_removed: MODELS FAIL: 1 group checks disagree or are missing, tolerance 20 ps
    caught  stretched_die: FAIL  die is 1562.40 x 1051.60 um, ratio 1.4857, long side west to east
    caught  abstract_hole: ABSTRACT FAIL: obstruction 1
    caught  pin_order_swapped: PIN ORDER FAIL: 2 problems in the setpoint pins of build/checks/faults/pin_order_swapped.def
    CHECK FAULTS PASS: all 27 faults caught

The scan check's faults are a scan enable and a clock gate's test enable fed from ``scan_mode``, which pass the shift part and fail the capture part. A flip-flop whose functional input is cut passes both, because the capture check's reference is a copy of the same netlist; sign-off's ``equiv`` stands in for that fault.

Sign-off with the release bars
------------------------------

After the release run, ``signoff run signoff/sea.toml --release --out build/signoff-release -j 8`` judged the same build against the release bars, with the figures that the release run had recorded in ``runs/signoff.csv``. It found nothing open:

.. code-block:: text

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sea: 31 passed; not applicable: frozen, levels, faults

An earlier run with the release bars, on the same layout before the figures were recorded again, had failed only on ``record`` (timed and excepted endpoints and exceptions, which the freed ``scan_en`` changes).

Mutants
-------

The ``mutants`` check draws the same 30 mutants over all modules and 20 in control logic from run to run. A mutant that no bench run catches is set aside only when the check proves it equivalent within its time, so an equivalent mutant whose proof is undecided counts as a survivor. Two mutants have given both outcomes:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcomes
   * - 18 (all)
     - ``u_post.g_input[1].error_input_q[3]`` stuck at 0 (``rtl/sea_post.sv``, line 211)
     - Proved equivalent in the release 1.0 run (30 of 30 caught). Undecided, and so a survivor, in a later clean-checkout run of the same commit (29 of 30)
   * - 102 (control)
     - ``~stall_post`` stuck at 1 in the enable of ``u_post.g_input[2].u_gate_square_input`` (``rtl/sea_post.sv``, line 206)
     - Set aside by the check's rule for a change that shows only when a clock gate's test pin rises, in the release 1.0 run (20 of 20). In the release 1.1 run both its proof (20 s of CPU) and the analysis behind that rule (10 s) ended undecided, so it counted as a survivor (19 of 20). Set aside again in the release 1.2 runs (20 of 20), in which mutant 18 was left undecided (29 of 30)

Mutant 18 is equivalent by arithmetic. The register holds a weighted error sum S, and MA = (S + 2\ :sup:`15`) >> 16. Adding 2\ :sup:`15` leaves bits 14:0 of S unchanged and carries nothing out of them, so the result depends only on bits 15 and up of S, and bit 3 cannot change it. Synthesis reaches the same conclusion: the synthesized netlist keeps only bits 29:15 of that register.

Mutant 102 lets the focus axis's square input register of the lane load while ``stall_post`` holds. With ``scan_en`` low it changes no output of a block that has been reset and takes only windows of 65 to 496 taps, which the ``SWAP`` register enforces (Gladewater-SEA interface, Profiles and swaps):

- All five stall registers of the sequencer take the same next value and reset to the same value, so ``stall_post`` equals the stall copy that gates the MAC array's tag and sum registers. While it holds, ``sums_ready`` and the focus square sum stand still, so the mutant's early load takes the value that the unchanged design loads at the end of the stall's first free cycle.
- The two designs therefore differ only from the first stalled edge with ``sums_ready`` high to the end of the first free cycle after it. The register feeds only the lane's rounding register, whose clock gate opens at lane step 2 outside a stall.
- ``sums_ready`` never meets lane step 2: a point's sums set the lane's input register full, the register empties at the end of step 2, and the sequencer holds a point's last read while it is full, so the next sums come at least the MAC array's depth after step 2 (Gladewater-SEA specification, Post-processor).

The two statements of the first and third points are assertions in the RTL from release 1.2 on, checked in every bench run, and each was seen to fail on a scratch change of the RTL that breaks it (run record Stall and lane invariants in every bench run). They hold in every bench run of the sign-off.

When ``scan_en`` rises every clock gate opens, the lane steps during a stall, and the mutant can show. That is the class that the check sets aside when the design's configuration holds the test pin at 0. No bench run can catch the mutant with ``scan_en`` low, so no better test was written for it. Neither the design nor the draw was changed for either mutant, and each run gives its own figure, which the README gives with this note.

Earlier runs
------------

These runs were made with ``make signoff SIGNOFF_CORES=8`` on the layout before the closure of the outline, the global route and the clock tree.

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
     - The first signed-off layout: setup slack 0.393 ns, hold slack 0.106 ns, 55.12 mW, die 1,549.92 x 1,050.84 um. Its global route ended with 449 gcell edges over the adjusted capacity.
   * - Whole run
     - 357a12d
     - SIGNOFF FAIL, 28 passed; ``crossings`` and ``record`` failed
     - The first run of the closed layout. With ``scan_en`` free in the shift mode, the resets' bypass under ``scan_mode`` showed as unlisted crossings, which are now listed for that mode. ``record`` failed on the figures that the changed constraints move (timed and excepted endpoints, exceptions), which the release run recorded again. The own checks then found the frozen core one row off the snapped one, and the timing views unable to hold the bound of ``scan_en`` into the other clock's flip-flops; both were fixed before the release.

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
     - 1,525.92 x 1,016.82 um (269 rows), 53.02% starting utilization against the 53% wanted; it was 1,525.92 x 1,020.60 um before the outline was frozen
     - ``check-utilization`` and sign-off's ``core_area_um2`` (1.5516e+06)
   * - Die
     - 1,562.40 x 1,041.60 um, exactly 1.5 to 1; it was 1,549.92 x 1,050.84 um (1.475 to 1) before
     - the LEF of ``make release`` and sign-off's ``die_area_um2`` (1.6274e+06)
