010 Release 1.0
===============

Release 1.0 is the layout of ``009-fixed-outline.rst``, unchanged, with the
hand-off set, the integration notes and the planted faults of every own
check. The release run, ``signoff run signoff/rsmp.toml --release`` on
commit ``b3a5c1b``, ended in ``SIGNOFF PASS`` with nothing pending.

Release run
-----------

A release run allows nothing on the pending list and runs every check. Beyond
an ordinary run it planted the two slow faults as well, so the faults check
took all eight entries of ``signoff/rsmp.toml``, and it held the figures to
``runs/signoff.csv``::

    PASS  faults       8 of 8 items passed, 617 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rsmp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each fault passed on a clean copy of the project and failed with its line
once planted, for example ``the command exited with 2 and printed 'FAIL
sclk insertion'`` for the RVT clock tree and ``'FAIL, SS view is off the
block'`` for the faster Liberty arc. The DRC deck ran on 44 of the die's
220 windows, as in an ordinary run, since the release does not widen the
draw. A second draw (``--only drc --seed 2``) also passed, with no judged
marker. How far the two draws overlap was not worked out.

The first release run, on commit ``c733691``, gave the same verdict and
figures in 44 minutes. Commit ``b3a5c1b`` then changed only the order of
``make signoff`` (see below), and the release run on it took 33 minutes.

==============================  ====================
Figure                          Release run
==============================  ====================
Setup, func, SS                 +34.5 ps
Hold, func, FF / SS             +6.7 ps / +21.5 ps
Setup, shift, SS                +503.3 ps
Power at SS                     106.6 mW
Wire length                     370,810 um
Cell area, utilization          10,029 um2, 56.43%
Die                             20,211.9 um2, 2.200
==============================  ====================

Fresh clone
-----------

``make signoff`` was run once from a fresh clone of commit ``0c96be9`` with
an empty ``build/``. Synthesis and every layout stage gave the same
databases as the working copy (the floorplan's content key was the same),
and 28 checks passed with the figures of run 009 to the last digit. The
faults check failed::

    ERROR faults       5 of 6 items passed, 54 s
        error unregistered_sync_strobe: the command fails without the fault:
        Error: pair_timing.tcl, 12 couldn't open "build/rsmp/views/rsmp_pair_liberty_SS.v"

The fault times the two-copy bus with the views, and ``make signoff`` built
the views only after the sign-off run, so the clean copy had none. In the
working copy they stood from an earlier ``make views``, so no run there
showed it. Commit ``b3a5c1b`` makes ``signoff`` depend on the views. A second
fresh clone, of ``b3a5c1b``, then passed: ``SIGNOFF PASS rsmp: 29 passed``
(the lock check is not applicable outside the working copy's folder), in
60 minutes with the own checks. Every figure equals the README's:

=====================================  ============================  ==========
Figure                                 Fresh clone                   README
=====================================  ============================  ==========
Setup / hold, func (SS / FF)           +34.5 / +6.7 ps               Same
Power, wire length                     106.63 mW, 370,810 um         Same
Clock report, ``sclk`` / ``hclk``      293.1 / 296.4 ps, 29.2 ps     Same
Views, worst error (SS, TT, FF)        0.57, 0.71, 0.41 ps           Same
Two-copy bus, eight figures            As in run 009                 Same
Utilization at placement, SLVT         52.88%, 0%                    Same
Reset check, scan check                80 passed, 53 passed          Same
=====================================  ============================  ==========

``make handoff`` in the fresh clone then wrote the 13 files of the set. Its
``MANIFEST`` equals the working copy's in every size and in every checksum
but four: the GDS and the three SPEF files. The SPEF files differ only in
their ``*DATE`` line, and the two GDS files have the same cells and shapes
(KLayout's layout comparison) and differ in the time stamps of their
records.

What was not run
----------------

No column of copies was assembled, and the abstract was not compared with
the GDS. DRC covers the drawn windows only. The SRAM figures rest on its
typical-only Liberty view and are estimates.
