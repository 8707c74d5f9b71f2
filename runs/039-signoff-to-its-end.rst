039 make signoff to its end on a clean checkout
===============================================

``make signoff`` ran on a clean clone of ``11a59ce`` with an empty
``build/``, alone on the machine of 47.2 GB and 15 cores, from 05:21 to
11:42 UTC, and ended with status 0::

    signoff: ended after 381 min with status 0
    memory: peak 27.4 GB of 47.2 GB (58.0%) at 08:00:56 UTC, 4562 samples every 5 s
    memory: PASS under three quarters of the machine's memory

Nothing in the design, the constraints, the flow or the sign-off
configurations changed for it. The commits after ``11a59ce`` change this
record, ``runs/README.rst`` and the README alone.

Verdicts
--------

The verdict lines of the four lines' logs in ``build/logs/``::

    SIGNOFF PASS rsmp_metal: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS rsmp_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS rsmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF OPEN rsmp_pair (not signed off): 24 passed; open: rtl, crossings, parasitics, electrical, sdc
    SIGNOFF PASS rsmp_fast: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF OPEN rsmp_fast_pair (not signed off): 24 passed; open: rtl, crossings, parasitics, electrical, sdc
    SIGNOFF PASS rsmp8: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF OPEN rsmp8_pair (not signed off): 24 passed; open: rtl, crossings, parasitics, electrical, sdc
    SIGNOFF PASS rsmp_lp: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF OPEN rsmp_lp_pair (not signed off): 24 passed; open: rtl, crossings, parasitics, electrical, sdc

The own scripts of every line passed (clock reports, size, views, two-copy
timing, pair budgets, pair netlists, reset and scan checks, power table,
``released-gate-leaves``). The pairs are open only on the rows of
``signoff/pending``. The ``tool:`` rows were tried again with the command's
version 1.6d on the pair of release 1.3 before the run, with the same
findings: elaboration stops on ``ICGx2_ASAP7_75t_L`` inside the copies,
the copies' reset synchronizers are not seen, 636 of 685 nets have no
parasitics, and port delays are read against a mean arrival of 0.

Pairs
-----

==================  ==========  ===========  ========  =============  ==========  ==========
Pair                Setup       Hold         Mutants   Control        Coverage    Power, SS
==================  ==========  ===========  ========  =============  ==========  ==========
``rsmp_pair``       +128.8 ps   +14.4 ps     26 of 30  19 of 20       99.5/98.6%  213.5 mW
``rsmp_fast_pair``  +57.1 ps    +13.7 ps     26 of 30  19 of 20       99.5/98.6%  236.2 mW
``rsmp8_pair``      +107.3 ps   +14.1 ps     27 of 30  19 of 20       99.5/98.6%  192.6 mW
``rsmp_lp_pair``    +123.0 ps   +12.3 ps     26 of 30  19 of 20       99.5/98.6%  175.3 mW
==================  ==========  ===========  ========  =============  ==========  ==========

Three pairs catch exactly the 26 mutants of the bar. The survivors of the
grade's pair are the overflow detection bit 17 of ``rsmp_output.sv:170``,
an inverted clock at a clock gate and at bank 8's write clock, channel 5's
phase not reset, and the timing bus's strobe shift register not cleared in
reset. The two-copy testbench does not kill them yet.

Memory
------

The largest process tree of each kind of run, sampled every 10 s:

=========================================  =========  ==========================
Run                                        Share      Largest tree sampled
=========================================  =========  ==========================
Whole run of a block, 5 threads            20 GB      21.5 GB (``rsmp_lp``), others 14.2 to 16.9 GB
Extraction, 3 threads                      8 GB       7.3 GB (``rsmp_fast``)
Whole run of a pair, 3 threads             8 GB       5.1 GB (``rsmp_fast_pair``)
Power run, 2 threads                       8 GB       2.6 GB
=========================================  =========  ==========================

The mask set's whole run passed its 20 GB share by 1.5 GB at the
machine's peak, which stayed under the bar. Two partial runs on another
clone (0.6 and 0.5 GB) ran in the first two minutes and were stopped then.

The six whole runs of the blocks took 41 to 48 minutes each, one at a
time, and set the length of the run.

Not run
-------

- ``make drc-coverage`` (further deck draws), which is not part of
  ``make signoff``, and the release runs (``--release``).
- CI on the final commit runs at landing.
