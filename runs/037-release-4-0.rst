037 Release 4.0
===============

The release commit is ``34d8cbd``. A fresh clone of it beside the working
copy, with an empty ``build/``, ran ``make signoff-lp`` (release 1.0's
and 1.1's layouts, the mask set's layout, views, hand-off set and pair, its
whole sign-off run, the pair's checks, its own checks and the power table,
whole runs on 5 threads) in 90 minutes, and then the release run,
``signoff run signoff/rsmp_lp.toml --release -j 6``, in 36 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1509 s
        note: the deck ran on 44 of the die's 220 windows; --seed draws others
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       18 of 18 items passed, 303 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rsmp_lp: 31 passed; not applicable: antenna, rebuilt, levels

Nothing is pending. The record check found every figure equal to
``runs/signoff.csv``, and the whole run of ``make signoff-lp`` gave
``SIGNOFF PASS rsmp_lp: 31 passed``, the pair's checks 7 passed, and every
own check passed (clock report, size, views, two-copy timing, reset, scan,
two-copy testbench, paths by class, SRAM clocks, gate monitor, power table).

Rebuilt files
-------------

=====================================================  ===========================================
File                                                   Fresh clone against the working build
=====================================================  ===========================================
``build/rsmp/final/rsmp.def`` (release 1.0)            equal byte for byte
``build/rsmp_eco/final/rsmp.def`` (release 1.1)        equal byte for byte
``build/rsmp_lp/final/rsmp.def``                       equal byte for byte
``build/rsmp_lp_pair/layout/rsmp_pair.def``            equal byte for byte
``build/rsmp_lp/power_table.txt``                      equal byte for byte
``rsmp.gds`` of the mask set and of its pair           equal but for 774 bytes of time stamps in the
                                                       library and structure headers
=====================================================  ===========================================

Memory
------

``scripts/memory_watch.sh`` sampled the machine's memory in use every 5 s
through both steps (1,522 samples)::

    memory: peak 34.4 GB of 47.2 GB (73.0%) at 19:29:12 UTC, 1522 samples every 5 s
    memory: PASS under three quarters of the machine's memory

Other runs used the machine at the same time: deck draws of the mask set's die and pair and of
release 1.3's die, and started draws of the die, ran beside it, so the peak
counts them too. The whole run's own process tree held at most 16.3 GB (run
034). ``make signoff`` now runs its whole runs and pair checks one at a time
under a lock and samples memory from start to end, but it was not run whole
from a fresh clone: with the heavy steps one at a time it takes about four
and a half hours, more than this session had left. Its memory bound for all
levels stays unmeasured.

CI
--

``.ci/run`` on a clean clone of ``5f45f6f`` with an empty ``HOME``, beside
deck draws on about 10 threads: 34 passed, 0 failed, all lanes ended after
740 s (12.3 minutes). A clone of ``f483abf``, before the mask set's checks of
its placement moved into the base lane, took 24.9 minutes beside a whole run,
the pair's checks and deck draws, with its grade lane the last to end.
