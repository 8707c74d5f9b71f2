029 Closure of the eight-tap derivative
=======================================

The lock now holds the derivative's die-area goal, 18,648.5 to 18,650.0
um2 for the fixed outline of 202.554 x 92.070 um (``96a6d39``). The layout
of run 028 ships unchanged, and the whole run on it under the full limits
(commit ``96a6d39``, 8 threads, 19 minutes) passed with the die-area goal
among the seven goals::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  drc          3 of 3 items passed, 746 s
        note: the deck ran on 42 of the die's 210 windows; --seed draws others
    PASS  faults       14 of 14 items passed, 166 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsmp8: 30 passed; not applicable: antenna, rebuilt, levels, record

Every figure equals run 028's: setup +35.6 ps at SS, hold +6.0 ps at FF
and +20.5 ps at SS, shift +616.8 ps, 96.3 mW, IR drop 1.45% and 1.51%,
``sclk`` insertion 302.1 ps mean with 29.6 ps of skew, 9,357.9 um2 of
cells. ``runs/signoff.csv`` gained no change.

Hold
----

The worst hold path at FF is a scan hop, a flip-flop's output into the
scan input of its neighbour in a chain. It is timed in both modes, because
the scan input's hold check holds whatever the mode.
``make rsmp8-hold-classes-only`` gives the worst hold path of each class on
the final layout with the sign-off extraction at FF::

    classes: output scaling             48.5 ps
    classes: bank accumulate loop       59.8 ps
    classes: slot table loop            72.9 ps
    classes: multipliers                10.0 ps
    classes: SRAM reads                198.1 ps
    classes: SRAM writes                28.8 ps  gen_bank[2].u_bank.accumulator[41] -> u_sram.u_macro/wdata_in[41]
    classes: input ports                 9.6 ps  ahb_haddr[4] -> u_ahb_slave.bridge_address[2]
    classes: output ports               43.4 ps
    classes: scan hops                   6.0 ps  u_timing_bus.sync_time[15] -> u_regs.sync_time_high_hold[10]/SI
    classes: all paths                   6.0 ps

The sign-off run reads the same +6.0 ps on the same path. The SRAM inputs
hold with +28.8 ps at FF on the SRAM's typical view.

Deck over the whole die
-----------------------

The deck checks 42 of the die's 210 windows in a run (21 columns of 9.645
um by 10 rows of 9.207 um, counted from the south-west corner), and
``--seed`` draws others. A draw depends on the seed, the window grid and
the layout: the base's and the grade's pairs took the same windows for the
same seed, while releases 1.3 and 2.0, of one outline, took other windows
for seeds 2 and 12 (run 031). The draw is not uniform. Windows with few cells come up rarely, and
c0r1 and c20r2 (the west margin by the first sample rows and the SRAM
band's east corner) did not come up in the first 224 started draws, and c0r1
came up first at seed 227.

The seeds were therefore chosen from the clips of started draws. Each draw
was started, stopped once its window clips stood, and its windows were
listed with ``scripts/drc_windows.py --clips-only``, on up to four seeds
side by side (seeds 1 to 90, 97 to 233, 401 to 436, 601 to 658, 1201 to
1206, 2401 to 2416, 3401 to 3540 and, on ten at once, 5001 to 5050), 533
seeds in all. The search was paused whenever memory ran short.
Nineteen seeds were first taken greedily from seeds 1 to 90, and six more
(108, 115, 130, 227, 413 and 5024) each for a window that those left. The
Makefile names the 25 (``RSMP8_DIE_SEEDS``), and ``make
rsmp8-die-drc-only`` ran them as whole draws, up to five side by side on 2
threads each. ``make rsmp8-die-windows-only`` lists the windows that the
release run's own draw (the same draw as this run's) and the 25 took in::

    rsmp8 (drc pass, 0 judged markers): c9r0, c12r0, c15r0, c2r1, c5r1, c9r1, c13r1, c19r1, c1r2, c11r2, c19r2, c3r3, c6r3, c7r3, c12r3, c13r3, c19r3, c20r3, c0r4, c4r4, c9r4, c11r4, c1r5, c3r5, c4r5, c9r5, c12r5, c20r5, c1r6, c4r6, c5r6, c6r6, c7r6, c8r7, c11r7, c13r7, c17r7, c0r8, c4r8, c17r8, c18r8, c15r9
    rsmp8-drc-6 (drc pass, 0 judged markers): c6r0, c8r0, c10r0, c14r0, c3r1, c7r1, c12r1, c13r1, c15r1, c17r1, c20r1, c5r2, c8r2, c12r2, c5r3, c8r3, c18r3, c3r4, c4r4, c7r4, c11r4, c1r5, c3r5, c7r5, c8r5, c11r5, c13r5, c17r5, c0r6, c1r6, c2r6, c12r6, c19r6, c2r7, c9r7, c12r7, c13r7, c17r7, c3r8, c4r8, c8r8, c0r9
    rsmp8-drc-10 (drc pass, 0 judged markers): c9r0, c10r0, c12r0, c8r1, c12r1, c19r1, c5r2, c9r2, c11r2, c12r2, c15r2, c18r2, c2r3, c11r3, c17r3, c19r3, c0r4, c3r4, c4r4, c6r4, c9r4, c12r4, c3r5, c5r5, c15r5, c19r5, c6r6, c11r6, c20r6, c1r7, c2r7, c3r7, c8r7, c11r7, c12r7, c13r7, c16r7, c18r8, c4r9, c9r9, c15r9, c18r9
    rsmp8-drc-11 (drc pass, 0 judged markers): c2r0, c5r0, c17r0, c2r1, c3r1, c5r1, c12r1, c1r2, c4r2, c14r2, c0r3, c3r3, c5r3, c7r3, c9r3, c10r3, c12r3, c5r4, c14r4, c16r4, c18r4, c9r5, c12r5, c16r5, c1r6, c11r6, c14r6, c18r6, c4r7, c6r7, c10r7, c13r7, c17r7, c20r7, c2r8, c8r8, c11r8, c12r8, c15r8, c19r8, c1r9, c12r9
    rsmp8-drc-15 (drc pass, 0 judged markers): c4r0, c8r0, c7r1, c12r1, c2r2, c3r2, c4r2, c5r2, c18r2, c2r3, c3r3, c12r3, c16r3, c17r3, c4r4, c10r4, c11r4, c12r4, c15r4, c18r4, c19r4, c8r5, c12r5, c17r5, c12r6, c15r6, c1r7, c3r7, c5r7, c7r7, c10r7, c11r7, c12r7, c15r7, c16r7, c19r7, c3r8, c6r8, c9r9, c13r9, c15r9, c19r9
    rsmp8-drc-32 (drc pass, 0 judged markers): c5r0, c13r0, c16r0, c2r1, c4r1, c5r1, c17r1, c10r2, c15r2, c16r2, c5r3, c12r3, c15r3, c17r3, c0r4, c3r4, c4r4, c11r4, c19r4, c5r5, c9r5, c14r5, c15r5, c16r5, c20r5, c1r6, c4r6, c18r6, c1r7, c2r7, c5r7, c7r7, c10r7, c17r7, c1r8, c2r8, c10r8, c12r8, c15r8, c2r9, c4r9, c10r9
    rsmp8-drc-41 (drc pass, 0 judged markers): c6r0, c10r0, c1r1, c6r1, c7r1, c11r1, c13r1, c15r1, c19r1, c4r2, c13r2, c15r2, c7r3, c13r3, c20r3, c0r4, c11r4, c14r4, c16r4, c17r4, c1r5, c4r5, c9r5, c12r5, c14r5, c15r5, c18r5, c0r6, c1r6, c3r6, c12r6, c15r6, c1r7, c4r7, c9r7, c10r7, c11r7, c12r7, c13r7, c19r7, c5r8, c13r9
    rsmp8-drc-47 (drc pass, 0 judged markers): c15r0, c2r1, c4r1, c7r1, c9r1, c15r1, c18r1, c3r2, c8r2, c11r2, c16r2, c18r2, c2r3, c4r3, c8r3, c10r3, c11r3, c13r3, c15r3, c6r4, c7r4, c10r4, c11r4, c12r4, c14r4, c3r5, c8r5, c9r5, c17r5, c18r5, c20r5, c2r6, c4r6, c6r6, c12r6, c18r6, c19r6, c11r7, c1r8, c11r8, c19r8, c15r9
    rsmp8-drc-50 (drc pass, 0 judged markers): c9r0, c12r0, c3r1, c12r1, c1r2, c2r2, c3r2, c4r2, c12r2, c0r3, c14r3, c1r4, c3r4, c6r4, c9r4, c10r4, c11r4, c12r4, c16r4, c17r4, c7r5, c9r5, c11r5, c12r5, c13r5, c19r5, c2r6, c18r6, c5r7, c8r7, c10r7, c11r7, c6r8, c7r8, c13r8, c16r8, c17r8, c19r8, c20r8, c3r9, c7r9, c15r9
    rsmp8-drc-51 (drc pass, 0 judged markers): c10r0, c3r1, c4r1, c7r1, c16r1, c5r2, c12r2, c15r2, c16r2, c5r3, c10r3, c11r3, c12r3, c13r3, c15r3, c19r3, c4r4, c7r4, c10r4, c14r4, c1r5, c8r5, c10r5, c12r5, c15r5, c18r5, c19r5, c5r6, c16r6, c19r6, c0r7, c1r7, c2r7, c5r7, c6r7, c10r7, c11r7, c13r7, c17r7, c12r8, c13r8, c11r9
    rsmp8-drc-65 (drc pass, 0 judged markers): c2r0, c12r0, c13r0, c15r0, c4r1, c6r1, c7r1, c11r1, c1r2, c2r2, c3r2, c10r2, c11r2, c0r3, c2r3, c5r3, c6r3, c13r3, c0r4, c9r4, c11r4, c14r4, c16r4, c1r5, c15r5, c16r5, c17r5, c19r5, c3r6, c19r6, c2r7, c4r7, c9r7, c12r7, c13r7, c0r8, c2r8, c8r8, c11r8, c15r8, c17r9, c20r9
    rsmp8-drc-69 (drc pass, 0 judged markers): c6r0, c7r0, c9r0, c13r0, c2r1, c6r1, c17r1, c19r1, c3r2, c8r2, c10r2, c11r2, c16r2, c5r3, c11r3, c14r3, c16r3, c17r3, c18r3, c0r4, c11r4, c10r5, c12r5, c16r5, c18r5, c19r5, c0r6, c2r6, c9r6, c11r6, c12r6, c15r6, c17r6, c20r6, c10r7, c11r7, c17r7, c2r8, c3r8, c4r8, c7r8, c14r8
    rsmp8-drc-73 (drc pass, 0 judged markers): c0r0, c7r0, c10r0, c9r1, c11r1, c12r1, c15r1, c2r2, c4r2, c5r2, c6r2, c12r2, c13r2, c15r2, c1r3, c2r3, c4r3, c5r3, c8r3, c12r3, c17r3, c0r4, c2r4, c9r4, c11r4, c12r4, c19r4, c4r5, c14r5, c15r5, c18r5, c19r5, c20r5, c1r6, c4r6, c18r6, c19r6, c20r6, c1r7, c16r7, c18r7, c12r8
    rsmp8-drc-74 (drc pass, 0 judged markers): c9r0, c10r0, c11r0, c17r0, c6r1, c7r1, c11r1, c19r1, c3r2, c4r2, c14r2, c0r3, c1r3, c2r3, c4r3, c8r3, c9r3, c19r3, c0r4, c1r4, c3r4, c4r4, c5r4, c11r4, c12r4, c16r4, c17r4, c20r4, c3r5, c11r5, c13r5, c17r5, c3r6, c12r6, c13r6, c20r6, c4r7, c7r7, c19r7, c16r8, c8r9, c17r9
    rsmp8-drc-76 (drc pass, 0 judged markers): c10r0, c7r1, c6r2, c10r2, c13r2, c17r2, c3r3, c7r3, c8r3, c15r3, c4r4, c5r4, c6r4, c11r4, c13r4, c14r4, c15r4, c2r5, c3r5, c5r5, c6r5, c7r5, c10r5, c11r5, c12r5, c18r5, c11r6, c14r6, c15r6, c0r7, c2r7, c4r7, c6r7, c9r7, c12r7, c16r7, c17r7, c19r7, c3r8, c7r8, c11r9, c16r9
    rsmp8-drc-77 (drc pass, 0 judged markers): c3r0, c11r0, c15r0, c18r0, c5r1, c10r1, c1r2, c2r2, c4r2, c6r2, c14r2, c18r2, c6r3, c14r3, c1r4, c8r4, c10r4, c13r4, c14r4, c19r4, c0r5, c1r5, c5r5, c7r5, c8r5, c10r5, c15r5, c17r5, c1r6, c5r6, c6r6, c10r6, c12r6, c17r6, c6r7, c7r7, c11r7, c12r7, c16r7, c17r7, c15r8, c2r9
    rsmp8-drc-84 (drc pass, 0 judged markers): c6r0, c8r0, c3r1, c6r2, c12r2, c7r3, c8r3, c3r4, c6r4, c16r4, c18r4, c19r4, c0r5, c2r5, c6r5, c12r5, c0r6, c1r6, c11r6, c13r6, c16r6, c17r6, c18r6, c19r6, c1r7, c2r7, c4r7, c5r7, c6r7, c7r7, c12r7, c18r7, c19r7, c20r7, c1r8, c2r8, c3r8, c6r8, c9r8, c12r8, c12r9, c13r9
    rsmp8-drc-85 (drc pass, 0 judged markers): c2r0, c6r0, c12r0, c3r1, c5r1, c10r1, c14r1, c19r1, c0r2, c3r2, c9r2, c1r3, c5r3, c3r4, c9r4, c10r4, c11r4, c15r4, c17r4, c0r5, c10r5, c12r5, c14r5, c15r5, c16r5, c4r6, c6r6, c9r6, c10r6, c12r6, c14r6, c18r6, c3r7, c5r7, c7r7, c10r7, c15r7, c19r7, c4r8, c12r8, c17r8, c19r8
    rsmp8-drc-88 (drc pass, 0 judged markers): c2r1, c3r1, c8r1, c11r1, c13r1, c15r1, c1r2, c5r2, c12r2, c15r2, c16r2, c17r2, c6r3, c8r3, c10r3, c13r3, c17r3, c4r4, c9r4, c14r4, c0r5, c3r5, c11r5, c14r5, c20r5, c0r6, c8r6, c11r6, c16r6, c19r6, c3r7, c4r7, c6r7, c7r7, c17r7, c3r8, c6r8, c8r8, c10r8, c11r8, c13r8, c17r8
    rsmp8-drc-89 (drc pass, 0 judged markers): c1r0, c6r0, c8r0, c15r0, c5r1, c7r1, c12r1, c17r1, c4r2, c7r2, c17r2, c8r3, c9r3, c17r3, c2r4, c7r4, c13r4, c9r5, c10r5, c11r5, c2r6, c4r6, c11r6, c18r6, c19r6, c3r7, c7r7, c14r7, c15r7, c19r7, c0r8, c3r8, c4r8, c6r8, c12r8, c13r8, c15r8, c18r8, c2r9, c3r9, c9r9, c14r9
    rsmp8-drc-108 (drc pass, 0 judged markers): c11r0, c15r0, c17r0, c2r1, c3r1, c6r1, c10r1, c1r2, c6r2, c1r3, c3r3, c6r3, c8r3, c9r3, c10r3, c11r3, c13r3, c0r4, c3r4, c6r4, c10r4, c13r4, c15r4, c19r4, c0r5, c1r5, c4r5, c8r5, c2r6, c4r6, c14r6, c16r6, c3r7, c4r7, c10r7, c12r7, c3r8, c7r8, c15r8, c17r8, c6r9, c8r9
    rsmp8-drc-115 (drc pass, 0 judged markers): c19r0, c3r1, c17r1, c2r2, c5r2, c8r2, c10r2, c14r2, c1r3, c2r3, c4r3, c9r3, c14r3, c16r3, c2r4, c5r4, c6r4, c7r4, c12r4, c15r4, c17r4, c18r4, c2r5, c6r5, c18r5, c19r5, c4r6, c6r6, c8r6, c9r6, c11r6, c15r6, c0r7, c6r7, c11r7, c13r7, c3r8, c4r8, c6r8, c15r8, c19r8, c17r9
    rsmp8-drc-130 (drc pass, 0 judged markers): c5r0, c9r0, c11r0, c12r0, c20r0, c2r1, c7r1, c8r1, c9r1, c0r2, c12r2, c1r3, c2r3, c13r3, c15r3, c4r4, c5r4, c10r4, c13r4, c16r4, c18r4, c0r5, c1r5, c5r5, c18r5, c3r6, c20r6, c0r7, c1r7, c2r7, c3r7, c4r7, c6r7, c8r7, c14r7, c20r7, c3r8, c4r8, c7r8, c11r8, c7r9, c15r9
    rsmp8-drc-227 (drc pass, 0 judged markers): c6r0, c9r0, c15r0, c0r1, c1r1, c10r1, c17r1, c19r1, c0r2, c3r2, c4r2, c6r2, c10r2, c13r2, c16r2, c1r3, c2r3, c4r3, c8r3, c12r3, c17r3, c2r4, c4r4, c6r4, c10r4, c13r4, c0r5, c2r5, c4r5, c9r5, c17r5, c17r6, c18r6, c19r6, c2r7, c4r7, c9r7, c11r7, c15r7, c8r8, c8r9, c11r9
    rsmp8-drc-413 (drc pass, 0 judged markers): c5r0, c10r0, c5r1, c7r1, c17r1, c1r2, c5r2, c7r2, c14r2, c3r3, c4r3, c5r3, c6r3, c9r3, c12r3, c14r3, c10r4, c15r4, c17r4, c18r4, c4r5, c8r5, c11r5, c13r5, c15r5, c18r5, c19r5, c16r6, c20r6, c3r7, c11r7, c19r7, c20r7, c1r8, c2r8, c3r8, c7r8, c8r8, c12r8, c5r9, c15r9, c16r9
    rsmp8-drc-5024 (drc pass, 0 judged markers): c5r0, c9r0, c11r0, c13r0, c6r1, c9r1, c19r1, c7r2, c11r2, c12r2, c19r2, c20r2, c4r3, c5r3, c8r3, c12r3, c1r4, c8r4, c9r4, c10r4, c16r4, c19r4, c1r5, c7r5, c9r5, c13r5, c15r5, c16r5, c18r5, c19r5, c5r6, c15r6, c18r6, c0r7, c8r7, c6r8, c7r8, c11r8, c13r8, c9r9, c13r9, c17r9
    drc_windows: 210 of 210 windows of interest checked in 26 runs
    drc_windows: never checked: none
    drc_windows: every window of interest checked, with no judged marker

No draw left a judged marker, and every window of the die was checked.
Window c20r2 (192.9 to 202.6 um by 18.4 to 27.6 um) came last: it came up
in none of the first 483 started draws, and then at seeds 5024 and 5038. It
lies at the east end of the SRAM band, where the fourth SRAM column ends at
x = 195.372 um, and holds one logic cell among its fill, so the draw gives
it very little weight. Seed 5038 ran beside 5024 as a spare draw, with no
marker, and is not named. With 24 seeds, before 5024, the listing failed
on it as it must. It was also seen to fail on a run with a missing report (the release run had emptied
``build/signoff/rsmp8``) and on a copy of a draw's report with three
judged markers (``drc_windows: FAIL ... drc fail, 3 judged markers``).

While the search ran, the stopped draws' folders (about 580 MB each) filled
the disk once. The pair's first check run failed in its deck for that
(run 030), and the search now deletes each folder once its windows are
listed.
