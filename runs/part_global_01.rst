part_global_01: the CI flow through global placement
=====================================================

``make ci-flow`` builds the partition through global placement and then runs
``flow/check_global.tcl``, which fails on an unconstrained endpoint, an
illegal macro or an unconnected supply. A constraint that matches nothing
already stops the stage, because the flow reads every SDC with OpenSTA's
warnings taken as errors.

Unconnected supplies
--------------------

The first full run failed the check::

    Error: check_global.tcl, 68 1214 failures, the first: supply: output692/VDD is unconnected

The write-port output buffers are set ``dont_touch`` so that repair keeps them
at ``BUFx4``, and ``global_connect`` skips such cells::

    [WARNING ODB-0383] output90 is marked do not touch and will be skipped in global connections.

The stage now connects the supplies before it sets ``dont_touch``. The same
run showed that the grid check cannot judge cells before legalization (every
cell off its row is reported unconnected), so the check takes the grid with
``-floorplanning`` and every supply pin by its connection, and the placement
stage checks the legalized cells against the grid.

Blockages in legalization
-------------------------

The legalizer treats the half-density hold strips as hard blockages, and
stopped on the endcaps inside them::

    [WARNING DPL-0004] Placed in rows check failed (708).
    [ERROR DPL-0033] detailed placement checks failed.

The blockages now go once global placement is done, and the stage legalizes
its result, so that the checks and the early sign-off see every cell on its
row.

Result
------

================================== =======================================
item                               result
================================== =======================================
``check_global.tcl``               0 failures
``tests/check_floorplan.tcl``      0 failures; fails on the planted faults
early sign-off on ``5_1_global``   SIGNOFF PARTIAL, 5 checks passed
scan chains                        4, of 1,072, 1,072, 1,072 and 1,071 flops
================================== =======================================

From the early sign-off::

    PASS  placement    2 of 2 items passed, 2 s
    PASS  exceptions   3 of 3 items passed, 17 s
    PASS  constrained  19 of 19 items passed, 17 s
    PASS  sdc          20 of 20 items passed, 18 s
    figures: timed_endpoints=19412 exceptions=2 excepted_endpoints=0

The early run used a design file of our own with the partition's RTL files,
because the project's ``designs/scx_part.json`` did not exist yet. It noted
that the design file's flow SDC is not one of the sign-off modes, which is
intended: the flow's SDC leaves ``scan_en`` free.

Run time at six threads, from a clean build folder (the machine was shared):

=============== ===========
stage           seconds
=============== ===========
tech set-up     4
synthesis       5 to 7
scan            6 to 8
floorplan       9 to 10
power grid      16 to 19
global place    50 to 56
check           8 to 9
=============== ===========

``make ci-flow`` took 1 min 40 s to 2 min 48 s in all, and the early sign-off
about 20 s more.
