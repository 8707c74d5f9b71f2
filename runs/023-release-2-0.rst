023 Release 2.0
===============

Release 2.0 is commit ``d4714c4``: the 1.2288 GHz grade ``rsmp_fast`` of
runs 019 to 021, and its pair of run 022.

Release run
-----------

``signoff run signoff/rsmp_fast.toml --release -j 8`` on a clean checkout of
``d4714c4`` inside the workspace, so that the lock check compares the
limits and the locked testbench files, with ``build/`` taken from the runs
of this release, took 26 minutes::

    PASS  lock         3 of 3 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    5 of 5 items passed
    PASS  macros       7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed
    PASS  faults       13 of 13 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS rsmp_fast: 31 passed; not applicable: antenna, rebuilt, levels

The two faults planted only at a release (``rvt_clock_tree`` and
``optimistic_view_arc``) failed their checks as they must, and the record
check found every figure of run 021 again.

CI
--

``.ci/run`` on a clean clone of ``d4714c4`` with an empty ``HOME``, beside
the fresh clones below, gave ``20 passed, 0 failed`` in 10 minutes. The lock
reads N/A there, because the clone stands outside the workspace.

Fresh clones
------------

Two fresh clones with an empty ``build/`` rebuilt every level from the
committed files, side by side with the release run and CI. The first, of
``325551b``, ran ``make signoff``. The second, of ``148b8dc``, ran ``make
signoff-fast``, which since that commit also builds release 1.0's routed
layout for the grade's frozen check. Both commits differ from the release
commit only in that dependency and in documents.

==============================  ==========================================================
Level and clone                 Result
==============================  ==========================================================
Release 1.0 (both clones)       ``build/rsmp/final/rsmp.def`` equal byte for byte to the
                                working build's, as the DEFs of 1.1 and 1.3 below
Release 1.1 (first)             DEF equal byte for byte; ``SIGNOFF PASS rsmp_eco: 30
                                passed``; views 4.45 / 3.07 / 2.52 ps, skew 37.9 ps,
                                reset check 120, scan 69 and two-copy testbench 37
                                passed
Release 1.3 (first)             DEF equal byte for byte; ``SIGNOFF PASS rsmp_metal: 30
                                passed``; 10 of 10 changed windows checked in 6 draws;
                                views 4.47 / 3.20 / 2.53 ps, skew 38.1 ps; base pair's 7
                                checks and 4 draws pass, 29 of 44 seam windows as in
                                run 017; bus timing, reset check 122 and scan 69 pass
Grade (second)                  DEF equal byte for byte to run 021's, and the hand-off's
                                LEF, Liberty at SS, TT and FF, netlist, chain view and
                                SDC equal too; ``SIGNOFF PASS rsmp_fast: 30 passed``
                                with the record check passing against run 021's
                                figures; every own check of the table repeats its
                                figure (clock mean 308.8 ps and skew 27.5 ps, 52.18% at
                                placement, SLVT 7.96% and 20.92%, views 0.66 / 0.73 /
                                0.57 ps, scan 69, reset check 120, worst paths by class)
Grade's pair (second)           7 checks pass, all ten draws without marker, 44 of 44
                                seam windows checked; bus +343.4 / +344.0 ps setup and
                                +174.4 / +174.6 ps hold at SS, +553.1 / +553.5 ps and
                                +91.2 / +91.3 ps at FF; two-copy testbench 37 passed
==============================  ==========================================================

Release 1.0's whole sign-off in the first clone passed 28 checks and the
record check, and failed its faults check (7 of 8): the planted fault
``unregistered_sync_strobe`` made the two-copy timing fail as it must, but
the check printed ``FAIL u_copy0/tbus_n_sync has no setup path`` while
``signoff/rsmp.toml`` expected ``FAIL copy0/...``. The check has named the
copies after the assembled pair's instances since release 1.2 (``76c6574``),
and no whole run of release 1.0 had been made since, so the stale text went
unseen. Commit ``7e6da21`` corrects the expected text; the layout and every
other check are unchanged.
``make signoff-base`` on ``7e6da21`` in the same clone then gave::

    PASS  faults       8 of 8 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS rsmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

and its own checks passed: skew 29.2 ps as in run 009, size, views at SS,
TT and FF, the two-copy timing on a written top, the reset check (116
passed) and the scan check (69 passed).

The lock reads N/A in both clones, because they stand outside the
workspace. The first clone's ``make signoff`` stopped at release 1.0's
faults check, before the grade, whose part the second clone had done, and
was not run again whole.
