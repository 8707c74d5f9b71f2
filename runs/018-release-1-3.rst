018 Release 1.3
===============

Release 1.3 is commit ``ee811bf``: the block of release 1.1 with the metal
change of run 016, and the pair rebuilt on it (run 017).

Release run
-----------

``signoff run signoff/rsmp_metal.toml --release -j 8`` on a clean checkout
of ``ee811bf`` inside the workspace, so that the lock check compares the
limits, with ``build/`` taken from the runs of this release, took
28 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 33 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 49 s
    PASS  placement    4 of 4 items passed, 115 s
    PASS  design       14 of 14 items passed, 150 s
    PASS  crossings    5 of 5 items passed, 189 s
    PASS  grid         7 of 7 items passed, 201 s
    PASS  frozen       10 of 10 items passed, 267 s
    PASS  bench        16 of 16 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  macros       7 of 7 items passed, 304 s
    PASS  coverage     3 of 3 items passed, 316 s
    PASS  lvs          7 of 7 items passed, 372 s
    PASS  electrical   13 of 13 items passed, 375 s
    PASS  parasitics   3 of 3 items passed, 377 s
    PASS  corners      11 of 11 items passed, 379 s
    PASS  slack        36 of 36 items passed, 381 s
    PASS  rtl          7 of 7 items passed, 553 s
    PASS  routing      6 of 6 items passed, 561 s
    PASS  exceptions   3 of 3 items passed, 976 s
    PASS  constrained  19 of 19 items passed, 977 s
    PASS  clocks       16 of 16 items passed, 977 s
    PASS  sdc          21 of 21 items passed, 977 s
    PASS  gatesim      24 of 24 items passed, 992 s
    PASS  drc          3 of 3 items passed, 1018 s
    PASS  mutants      2 of 2 items passed, 1035 s
    PASS  power        4 of 4 items passed, 1128 s
    PASS  ir           2 of 2 items passed, 1372 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       13 of 13 items passed, 275 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rsmp_metal: 31 passed; not applicable: antenna, rebuilt, levels

The lock check compared ``signoff/`` with the locked limits and passed.
All 13 planted faults failed their checks as they must, the two that run
only at a release among them (``rvt_clock_tree`` and
``optimistic_view_arc`` on the layout and views of 1.3), and the record
check found every figure of ``rsmp_metal`` in ``runs/signoff.csv`` as run
016 wrote it. Nothing is pending.

Fresh clone
-----------

``make signoff`` on a fresh clone with an empty ``build/`` ran on commit
``67ed8da``, which differs from ``ee811bf`` in documents and in the deck
draws that ``make metal-drc-seeds-only`` runs (seeds 2 to 13 there, seeds 2
to 5 and 12 here, a subset). It took about two hours, side by side with the
runs above, and rebuilt release 1.0, the ECO of 1.1 and the metal change of
1.3. The routed DEF of 1.1 and that of 1.3 are the same files as those of
the runs above, byte for byte. It then signed 1.3 off whole, built the pair
on it and ran its checks and the own checks:

::

    SIGNOFF PASS rsmp_metal: 30 passed; not applicable: lock, antenna, rebuilt, levels
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PARTIAL rsmp_pair (not signed off): 7 passed; ...
    seam_windows: 29 of 44 seam windows checked in 5 runs
    metal_windows: 10 of 10 changed windows checked in 13 runs
    metal_windows: never checked: none
    clock_report: sclk skew 38.1 ps
    check_views: worst clock to output error -4.47 ps at dout_tag1[1] ideal slack_min_rise
    check_views: PASS, SS view within 5.0 ps of the block at every port
    pair_timing: PASS, FF timing bus with flat copies meets setup and hold on all 49 bits

The lock check does not apply outside the workspace. Every deck draw of the
pair and of the block passed, the same 15 seam windows stay unchecked, and
the own checks repeated every figure of the README: skew 38.1 ps, views
4.47, 3.20 and 2.53 ps, the bus at +420.5 / +421.0 ps setup and +195.0 ps
hold at SS and +642.4 / +642.6 ps and +95.6 / +95.7 ps at FF, reset check
61 and 61, scan 64 and the two-copy testbench 37 passed.

CI
--

``.ci/run`` on a clean clone of ``8e88627`` with an empty ``HOME`` passed in
about 17 minutes: 12 checks passed, none failed, among them the testbench,
mutants and reset check of release 1.3 and the two-copy testbench on its
sources.
