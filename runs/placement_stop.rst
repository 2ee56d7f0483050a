Placement stop on a broken timing setup
=======================================

The placement stage stops when timing-driven global placement fails, instead of falling back to wire length alone. Until this run that stop had never been seen to act. These runs repeat the placement stage of the release 1.0 build in a scratch build folder, from a copy of its ``7_scan_stitch`` database, with 4 threads.

The bad input is a copy of the layout hooks that ends with ``delete_clock -all``, so the stage's timing setup has no clock once the constraints are read. The first run used the placement script of release 1.0:

.. code-block:: text

    [INFO GPL-0106] Timing-driven: worst slack 7.338240e-09
    [INFO GPL-1013] Total timing-driven delta area: 43578.26 (+11.60%)
    global placement: timing-driven
    rc=0

The stage did not stop. Without the clocks the placer found slack only on the bounded reset and crossing paths (7.34 ns), weighted the nets by those, and the stage saved a placement that no register path had guided. The placer also drops its timing weights without an error when it finds no slack at all (its message ``Timing-driven: no slacks found. Timing-driven mode disabled.``), and the stop could not see either case.

The stage now checks the timing setup before it places. Both clocks must exist, and the worst setup slack must be a finite number. With the same bad input the stage stopped:

.. code-block:: text

    FLOW FAIL: the timing setup has no clock clk, so timing-driven placement cannot weight its paths
    rc=1

With the project's own hooks the same stage passed and placed as before:

.. code-block:: text

    timing setup before placement: clocks clk cfg_clk, worst setup slack -5.456 ns
    [INFO GPL-0106] Timing-driven: worst slack 1.344548e-09
    global placement: timing-driven
    rc=0

.. list-table::
   :header-rows: 1

   * - Run
     - Hooks
     - Placement script
     - Result
   * - Before
     - every clock deleted
     - release 1.0
     - placed, exit 0
   * - After
     - every clock deleted
     - with the timing setup check
     - stopped, exit 1
   * - Control
     - the project's
     - with the timing setup check
     - placed, exit 0

Not exercised: a failure inside the placer itself, which the existing ``catch`` turns into a stop. No input was found that makes the placer fail under a valid setup.
