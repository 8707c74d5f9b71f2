035 Pair, power table and deck windows of the low-power mask set
================================================================

On the layout of runs 033 and 034 (final DEF sha256 ``4f2036fe...``), with
release 1.1's layout of this session (``f94caa6b...``).

Pair
----

``make lp-pair`` assembled two copies from the hand-off set (``make
lp-handoff``) with the pair flow of the other releases, 210.870 x 191.700
um, the 49 bus bits joined at y = 95.850 um. ``make lp-pair-checks-only
PAIR_RECORD=--record`` (5 threads) passed the seven checks::

    PASS  placement    2 of 2 items passed, 0 s
    PASS  grid         7 of 7 items passed, 6 s
    PASS  routing      6 of 6 items passed, 14 s
    PASS  macros       7 of 7 items passed, 26 s
    PASS  lvs          7 of 7 items passed, 450 s
    PASS  drc          3 of 3 items passed, 1287 s
        note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PARTIAL rsmp_lp_pair (not signed off): 7 passed; ...

The two-copy timing bus on the assembled pair (``make lp-pair-timing-only``)
meets setup with +433.9 ps (views) and +434.4 ps (flat) at SS and +651.3 and
+651.5 ps at FF, and hold with +180.2 ps at SS and +89.0 ps at FF, on all 49
bits. The two-copy testbench on the mask set's sources passed 37 checks.

Power table
-----------

``signoff/power/`` holds eight configurations, one for each release and
window, each with its window's run as the power workload, and ``make
lp-power-runs`` runs them with ``--only power`` (6.5 minutes each, two at a
time). ``make lp-power-table-only`` reads their reports and power by
instance. The gates' open fractions come from each gate's switching power,
over C x V^2 x f with C the SRAM pin's 25 fF and the gate net's extracted
wire; the SRAM's own power over 2 x 1.345 pJ a cycle, which must read 2.000
on release 1.1, cross-checks them::

    workload: throughput window of the sustained workload; run test=workload, 1216 to 8448 ns (sclk edges 1346 to 9343)
      power_mw    release 1.1    111.45   rsmp_lp     87.66   difference   -23.79 mW  -21.34 %
    round_robin: round robin of 32 channel slots, channels 0 to 27 enabled; run test=schedules, 2933 to 4289 ns (sclk edges 3245 to 4743)
      power_mw    release 1.1    107.35   rsmp_lp    100.77   difference    -6.58 mW   -6.13 %
    PASS round_robin: rsmp_lp -6.13 % against release 1.1, at most +1 %
    tone: tone on three channels in turn; run test=tone, 288 to 8443 ns (sclk edges 320 to 9337)
      power_mw    release 1.1    106.17   rsmp_lp    106.40   difference     0.22 mW    0.21 %
    PASS tone: rsmp_lp +0.21 % against release 1.1, at most +1 %
    one_in_four: one slot in four on random channels; run test=schedules, 1125 to 2932 ns (sclk edges 1245 to 3243)
      power_mw    release 1.1     85.04   rsmp_lp     42.39   difference   -42.65 mW  -50.15 %
    power table: PASS

Each window starts on the first whole ns after its first edge and ends on the
last whole ns before its last edge, as the locked window does. The tone's
rotation ends at edge 9318, and its window runs on to 9338 as the plan
gives it, over 20 edges of drain. The round robin of the schedules run
enables channels 0 to 27 of its 32 slots, so four slots in 32 carry no
access (DR-40). The SRAM read lags its slot by 8 edges, so each window's
first edges still see the stretch before; the judged windows started 12
edges later gave -5.93% and +0.32%, which also pass.

The script was seen to fail on doctored copies of the reports: a round
robin set 2% over release 1.1 (``FAIL round_robin: rsmp_lp draws 109.50 mW,
+2.00 % against release 1.1's 107.35 mW, over the 1 % allowed``), an
instance report cut short (``unparsed line``) and a missing report or
``power_mw`` figure. It also fails when a report's layout checksum differs
from the DEF on disk, which it did once when the layout was rebuilt between
runs.

Every SRAM figure rests on the kit's placeholder view of the SRAM, so the
saving is an estimate.

Deck windows of the die
-----------------------

The whole run's draw is the draw of seed 0. Seeds 1 to 110 were started on
the mask set's layout and stopped once their window clips stood, and the 18
fewest seeds that take in every window that they reached were drawn whole.
Windows c20r0, c0r1 and c17r9 had come up in none of them, so seeds 111 to
152 were started too, and 113, 130 and 147 took them and were drawn whole.
``make lp-die-windows-only``::

    drc_windows: 218 of 220 windows of interest checked in 22 runs
    drc_windows: never checked: c15r0, c7r9

Every draw passed with no judged marker. c15r0 and c7r9 hold 11 cells and 1
and came up in none of the 152 started draws, so they stay open.

Deck windows at the seam
------------------------

The seeds of the other pairs, 2 to 5, 8 to 11 and 17, drawn whole on the
mask set's pair (26 to 30 minutes each on 3 threads), with the pair checks'
own draw, took in every window at the seam, as their started draws showed.
``make lp-pair-seam-only``::

    seam_windows: 44 of 44 seam windows checked in 10 runs
    seam_windows: never checked: none
    seam_windows: bus crossing checked

Every draw passed with no judged marker.
