Stall and lane invariants in every bench run
============================================

The argument that control mutant 102 changes no output with ``scan_en`` low (Gladewater-SEA sign-off record, Mutants) rests on two statements that no run checked. Both now stand as assertions in the RTL, checked in every bench run, and each was seen to fail on a scratch change of the RTL that breaks it. The runs were made on 2026-12-26 with ``signoff run signoff/sea.toml`` and ``-j 4``.

The invariants
--------------

Both hold in every ``clk`` cycle in which the core reset (``rst_n`` of ``sea_seq`` and ``sea_post``, the output of ``u_core_reset``) is released, sampled at the falling edge of ``clk``, where every register of the cycle has settled.

1. ``stall_q``, ``stall_copy_west_q``, ``stall_copy_middle_q``, ``stall_copy_east_q`` and ``stall_copy_post_q`` of ``sea_seq`` hold the same value.
2. ``sums_ready`` of ``sea_post`` is low whenever ``lane_busy_q`` is high and ``step_q`` is 2, the lane step at whose end the lane's input register empties. ``lane_busy_q`` is part of the condition because an idle lane keeps its last ``step_q``. Stalled cycles are checked too. Under the first invariant ``sums_ready`` and the lane both stand still in a stall, so a stalled cycle at step 2 with ``sums_ready`` high would always be followed by a free one.

Where the assertions stand
--------------------------

A checker bound into ``sea_seq`` and ``sea_post`` from a bench file passed the bench, but the sign-off's ``design`` check refuses a bind as a reach inside the design::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 2 places where the bench reaches inside the design: tb/sea_invariants.sv:77 bind sea_seq, tb/sea_invariants.sv:87 bind sea_post

The sign-off allows assertions in the RTL, so each invariant is an immediate assertion in an ``always @(negedge clk)`` process of its module (commit 8c03e8e). The first release 1.2 run then failed its four-state check: with ``rst_n`` unknown at power-up, ``!rst_n || ...`` is unknown and both assertions fired at 0 ns (``STALL COPIES DISAGREE: stall_q x, west x, middle x, east x, post x``), although the check itself saw no unknown control output. Each assertion now skips a cycle whose reset is not known to be released (``rst_n !== 1'b1``), which reads the same as ``!rst_n`` in the two-state bench, and the four-state check passes. The function of the design is unchanged: synthesis of the RTL with the assertions gave the release 1.1 netlist byte for byte, and synthesis of the release 1.2 copy gave the same netlist with and without them. A concurrent assertion was also tried. It kept the mutant figures, but the simulator then dropped the coverage points of every ``?:`` in a continuous assignment of both modules, 28 branch points in all, so the coverage check would have measured less without saying so.

Seen to fail
------------

Each scratch change was made in ``sea_seq.sv`` of a copy of the project and run with ``--only bench``, first with the assertions' earlier guard and again with the final one, with the same outcome. The first drops the starve term from the post-processor's stall copy:

.. code-block:: diff

    -      stall_copy_post_q <= stall_d;
    +      stall_copy_post_q <= write_term_q | fifo_term_q;

All 12 runs failed at the first idle cycle::

    [30 ns] %Error: sea_seq.sv:229: Assertion failed in sea_tb.dut.u_seq: STALL COPIES DISAGREE: stall_q 1, west 1, middle 1, east 1, post 0

The same change without the assertions passes all 12 runs, because the lane is empty whenever the starve term is set, so only the assertion catches it. The second change marks the read four before a point's last read as a last read too, so that partial sums reach the lane and the real sums come four free cycles later, at lane step 2:

.. code-block:: diff

    -    tag_last_q <= read_last;
    +    tag_last_q <= read_last | (remaining_q == 9'd4);

All 12 runs failed, the workload run at 49,782 ns::

    [49782 ns] %Error: sea_post.sv:254: Assertion failed in sea_tb.dut.u_post: SUMS AT LANE STEP 2: sums_ready high while lane_busy_q is high and step_q is 2, stall_post 0

Without the assertions this change also fails every run, later and on the results. On the clean design the bound checker saw the sums arrive no nearer than the 29th free cycle after lane step 2.

Clean runs and mutants
----------------------

With the assertions, ``design``, ``bench`` and ``coverage`` pass with the same coverage as before (558 of 563 lines, 280 of 284 branches), and ``gatesim`` passed 24 of 24 items on the release 1.1 netlists, which carry no assertions. The mutant check draws the same 30 and 20 mutants. Only the verdicts that its time bound decides move:

.. list-table::
   :header-rows: 1

   * - Run
     - All mutants
     - Control mutants
   * - Without the assertions (release 1.1 RTL)
     - 30 of 30, mutant 18 proved equivalent
     - 19 of 20, mutant 102 undecided
   * - With the assertions: a scratch copy, two runs of a variant with an ``if`` around each assertion, and the RTL of release 1.2 (``signoff run signoff/sea_1_2.toml --only lock,design,bench,coverage,mutants``)
     - 29 of 30 in each, mutant 18 undecided
     - 20 of 20 in each, mutant 102 set aside by the check's rule for a change that shows only when a clock gate's test pin rises

The assertions act only in RTL simulation. The netlists of ``gatesim`` and of the mutant check carry none, so they cannot help the check decide mutant 102, and nothing is checked with ``scan_en`` high. Only ``rst_n`` guards them, so from a random RTL start with the reset already high they could fire before the first reset, which the sign-off's RTL runs, all started from zeros, never meet.
