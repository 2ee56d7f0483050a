Disk room
=========

Design review F15: the release 3.0 run at f99cabb lost 7 of its 18 change test expectations to a full disk, after 100 minutes of passing checks, and nothing had checked the room first. This record holds the peaks that set the room figures of Gladewater-SEA specification, Disk room, and the runs that show the check stopping a run.

Peaks
-----

``scripts/watch_disk.sh FOLDER PID LOG`` sampled each build folder with ``du`` every 30 s (the change tests' folder every 15 s; the runs at a995aba and 930f9cd every 60 s) while its run lived, and wrote the peak. A file written and removed between two samples is not seen.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Peak
   * - ``make release-2.2`` (release 2.1 rebuilt inside it), clean clone
     - 720d76c
     - 3,713 MiB
   * - ``make release-1.2``, clean clone
     - 720d76c
     - 1,691 MiB
   * - ``make release-3.0-build``, clean clone, stopped by hand during its change tests
     - 2d55126
     - 3,479 MiB
   * - ``make signoff``, clean clone, stopped by hand during its change tests
     - 2d55126
     - 3,486 MiB
   * - ``make signoff RELEASE_FLAGS=--record``, clean clone
     - 08349c7
     - 4,052 MiB; its change tests' folder 575 MiB
   * - ``make release-3.0 RELEASE_FLAGS=--record``, clean clone
     - 08349c7
     - 4,121 MiB; its change tests' folder 675 MiB
   * - ``make release-3.1 RELEASE_FLAGS=--record``, clean clone (the run that failed on its manifest)
     - a995aba
     - 3,376 MiB
   * - ``make signoff RELEASE_FLAGS=--record``, clean clone
     - a995aba
     - 3,559 MiB
   * - ``make release-3.0``, release 3.0 from its commit 3cd03b3, clean clone
     - a995aba
     - 3,684 MiB
   * - ``make release-1.2``, clean clone
     - a995aba
     - 1,634 MiB
   * - ``make release-2.2``, clean clone
     - a995aba
     - 3,710 MiB
   * - ``make release-3.1 RELEASE_FLAGS=--record``, ``make signoff RELEASE_FLAGS=--record`` and ``make release-3.0``, clean clones
     - 930f9cd
     - 3,376 MiB, 3,559 MiB and 3,683 MiB

Each change case held about 412 MiB before its databases were removed (a probe at 2d55126 that kept them). With the removal, the change tests' folder holds one case's databases at a time and the logs and reports of the rest.

The room figures of commit 772c7f9 are those peaks with a margin of about two, rounded up to whole GiB: 8 GiB for ``make signoff`` and ``make release-3.0``, 12 GiB for a release from its commit (release 2.0's folder held 5.8 GiB at the end of an earlier run, whose commit keeps every change case's databases), and 2 GiB for ``make eco-tests``. The runs at 720d76c and 2d55126 asked for first guesses (25 GiB for a release from its commit, 20 GiB for ``make signoff`` and ``make release-3.0``, 8 GiB for ``make eco-tests``); the runs at 08349c7 asked for the final figures.

The check stops a run
---------------------

On a tmpfs of 1 GiB linked as ``build/`` in a clean clone at commit 08349c7, each target stopped within a second, before it built anything:

.. code-block:: text

    make release-3.0 (exit 2, 0.66 s): FREE SPACE FAIL: make release-3.0 needs 8 GiB free in build (/var/cache/sea-small), which has 1 GiB; free room there (remove stale build folders) and run again
    make signoff     (exit 2, 0.39 s): FREE SPACE FAIL: make signoff needs 8 GiB free in build (/var/cache/sea-small), which has 1 GiB; ...
    make release-2.2 (exit 2, 0.39 s): FREE SPACE FAIL: make release-2.2 needs 12 GiB free in build/release-2.2-commit (/var/cache/sea-small/release-2.2-commit), which has 1 GiB; ...
    make release-1.2 (exit 2, 0.41 s): FREE SPACE FAIL: make release-1.2 needs 12 GiB free in build/release-1.2-commit (/var/cache/sea-small/release-1.2-commit), which has 1 GiB; ...
    make eco-tests   (exit 2, 0.45 s): FREE SPACE FAIL: make eco-tests needs 2 GiB free in build/eco (/var/cache/sea-small/eco), which has 1 GiB; ...

At commit 930f9cd, in the same way, the new ``make release-3.1`` and ``make release-3.0``, which now builds release 3.0 from its commit, stopped too:

.. code-block:: text

    make release-3.1 (exit 2, 1.33 s): FREE SPACE FAIL: make release-3.1 needs 8 GiB free in build (/var/cache/sea-small), which has 1 GiB; free room there (remove stale build folders) and run again
    make release-3.0 (exit 2, 0.79 s): FREE SPACE FAIL: make release-3.0 needs 12 GiB free in build/release-3.0-commit (/var/cache/sea-small/release-3.0-commit), which has 1 GiB; ...


``scripts/check_free_space.sh`` also fails on a figure that is not a whole number (``FREE SPACE FAIL: the room needed for test is 'x', not a whole number of GiB``) and on a ``df`` line that it cannot read. Before the runs of this record, the stale build folders of earlier work were removed, which took the disk from 47 GiB to 115 GiB free.
