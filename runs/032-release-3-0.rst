032 Release 3.0
===============

Release 3.0 is the eight-tap derivative ``rsmp8`` at commit ``714b42c``.
The commits after it change documents, run records, Makefile comments and
the names of further deck seeds only.

Release run
-----------

``signoff run signoff/rsmp8.toml --release -j 4`` on a clean checkout of
``714b42c`` inside the workspace, on the layouts of the working build::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1592 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       16 of 16 items passed, 419 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rsmp8: 31 passed; not applicable: antenna, rebuilt, levels

The run took 35 minutes. Nothing is pending, the lock matches, both
release-only faults were caught with the other 14, and the record check
found every figure of ``rsmp8`` in ``runs/signoff.csv`` as run 029 wrote
it: setup +35.6 ps, hold +6.0 ps, 96.3 mW, 18,649 um2, 47,749 synthesized
cells.

A first attempt on 8 threads was stopped by the kernel for want of memory
after 19 minutes, while a clean clone's three lines, the pairs' deck draws
and the started draws of the seed search ran beside it. It had passed 17
checks, the lock among them. The search was stopped and the run repeated on
4 threads.

Fresh clone
-----------

``make signoff`` on a fresh clone of ``714b42c`` with an empty ``build/``,
beside the release run and the deck draws:

=============================  ==========================================================
Level                          Result
=============================  ==========================================================
Every final DEF                Equal byte for byte to the working build's: releases
                               1.0, 1.1, 1.3 and 2.0, the derivative, and the DEFs of
                               the three pairs
Release 1.3 and its pair       ``SIGNOFF PASS rsmp_metal: 30 passed``; the pair's seven
                               checks pass; clock report, size, views, bus timing
                               (+420.5 / +421.0 ps setup at SS, +95.6 / +95.7 ps hold at
                               FF), reset check and two-copy testbench as recorded
Release 1.1                    ``SIGNOFF PASS rsmp_eco: 30 passed``
Release 1.0                    ``SIGNOFF PASS rsmp: 29 passed``
Release 2.0 and its pair       ``SIGNOFF PASS rsmp_fast: 30 passed``; the pair's seven
                               checks pass; bus +343.4 / +344.0 ps and +174.4 / +174.6 ps
                               at SS, +553.1 / +553.5 ps and +91.2 / +91.3 ps at FF
Derivative and its pair        ``SIGNOFF PASS rsmp8: 30 passed``; the pair's seven checks
                               pass; clock report (16 sinks, 12.48 fF at most), size
                               (53.09%, SLVT 0%), views 0.72 / 0.65 / 0.47 ps, bus
                               +437.7 / +438.2 ps, +177.2 ps, +651.0 / +651.2 ps,
                               +86.5 ps, reset check 61 and 61, scan 69, two-copy
                               testbench 37, the path classes and hold classes of run 029
Released gate nets             The four listings of run 031, equal byte for byte
=============================  ==========================================================

Every whole run's figures equal the working build's reports but for the
simulator's wall time (``rtl_simulation_s``).

The grade's line did not finish in the first pass. While its whole run was
in its frozen check, the kernel stopped it for want of memory, with the
other two lines, the pairs' deck draws and the seed search running beside
it. ``make signoff`` therefore ended with
``Error 1`` after 152 minutes, the other two lines having passed in full.
``make signoff-fast`` with the line's settings (``WHOLE_JOBS='-j 5'
PAIR_JOBS=5``) then ran in the same clone, passed, and ``make
released-gate-leaves``, the step that ``make signoff`` leaves to the end,
ran after it. A clean clone's ``make signoff`` on a machine with nothing
else running was not repeated.

CI
--

``.ci/run`` on a clean clone of ``34ed22b`` with an empty ``HOME`` (the
commits after it up to ``714b42c`` change the Makefile's sign-off targets
and seeds, which CI does not run) gave ``27 passed, 0 failed``, all lanes
ending after 1,080 s, beside deck draws and the release run that kept about
35 threads busy on the 15 cores. The layout lane now runs on 8 threads, and
the placements of releases 1.0, 2.0 and 3.0 that it built equal the working
build's byte for byte::

    rsmp place DEF equal
    rsmp_fast place DEF equal
    rsmp8 place DEF equal

``.ci/run`` on a clean clone of ``f23d316``, with the machine otherwise
running only the clone's last whole run and two seed-search draws, gave
``27 passed, 0 failed`` with all lanes ending after 690 s (11.5 minutes),
and its three placements equal the working build's byte for byte as well.
