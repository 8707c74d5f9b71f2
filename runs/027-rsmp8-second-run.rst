027 Second whole run of the eight-tap derivative
================================================

After run 026, commit ``127f1d0`` gave the planner of the derivative's
testbench 1,200 tries (``rsmp8/taps8.patch``) and opened the patch of the
fault ``caps_reads_other_taps`` with the statement that it is a deliberate
test bug. The layout is that of run 026, since neither change reaches the
RTL or the flow. The whole ``signoff run signoff/rsmp8.toml --record`` ran
again on it and took 14 minutes::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       13 of 13 items passed
    SIGNOFF PASS rsmp8: 30 passed; not applicable: antenna, rebuilt, levels, record

=======================================  ==============  ==============
Check                                    Run 026         Run 027
=======================================  ==============  ==============
bench (status run)                       fail            pass
coverage, lines / branches               not measured    99.5% / 98.6%
mutants, all / control                   not measured    29 of 30, 20 of 20
gatesim                                  22 of 24        24 of 24
faults                                   12 of 13        13 of 13
Every other check                        pass            pass, same figures
=======================================  ==============  ==============

The status run now finds the burst in which both lanes of one slot clip on
channel 31, at edge 5493 as before, and goes on to the same checks. The
survivor is the one of the other levels: a clock gate's test enable stuck at
1. The verdict is judged against the derivative's limits as they stand,
which do not yet hold the die-area goal that the outline of run 025 gives
at the next step, so the derivative is not signed off by this run. The
figures recorded in ``runs/signoff.csv`` under ``rsmp8`` are those of this
run and equal those of run 026 for the layout.

The own checks of run 026 ran on the same layout and were not run again.
Releases 1.0, 1.1, 1.3 and 2.0 were rebuilt in a fresh clone of ``9ef3809``
with an empty ``build/`` (``make metal-final fast-final``, 4 threads), and
each final DEF equals the one of the work tree byte for byte:

===============  ===============================
Level            DEF, first 16 digits of sha256
===============  ===============================
``rsmp``         ``ab929ddcdd730dd3``
``rsmp_eco``     ``f94caa6b911d90a7``
``rsmp_metal``   ``254240b12a060106``
``rsmp_fast``    ``0f2fb0594055ac5b``
===============  ===============================

Their sign-off runs were not repeated; their stage keys are unchanged.
