036 Whole-die deck windows of releases 1.3 and 2.0
==================================================

Run 031 left 74 windows of release 1.3's die and 70 of release 2.0's
unchecked (22 x 10 windows of 9.585 um, counted from the south-west
corner), after their whole runs' draws and seeds 2 to 5 and 12. The layouts
were rebuilt in this session to their released DEFs.

Seeds
-----

A draw depends on the seed, the grid and the layout, and favours windows
with many cells. The no-seed draw of a whole run is the draw of seed 0: on
both layouts their window clips were identical, and with seeds 2 to 5 and
12 they leave exactly the windows that run 031 listed. Each draw repeats
exactly: all 20 whole draws took the windows that their started copies
showed.

Seeds 0, 1, 2 to 5, 12 and 13 to 42 were started on each layout and stopped
once their window clips stood (about 100 s each). An exact cover search over
their clips gave the fewest seeds that take in every window that any of them
reached, and these are named in the Makefile::

    METAL_DIE_SEEDS := 2 3 4 5 12 13 15 17 19 21 22 24 32 34 35 40 42
    FAST_DIE_SEEDS := 2 3 4 5 12 13 18 19 21 22 29 32 34 38 40 41 42

Each whole draw took 13 to 15 minutes at two threads. No draw left a marker.

Windows
-------

Every named seed of release 1.3 was drawn whole. On release 2.0 the draws
of seeds 18, 19, 21, 29, 32, 34, 38 and 41 were not run in this session, for
lack of time, so its die stays at the windows of the others.
``scripts/drc_windows.py`` on the seed-0 draws (standing in for the whole
runs' folders, which this session did not make) and every whole seed draw::

    release 1.3: drc_windows: 201 of 220 windows of interest checked in 18 runs
    release 1.3: drc_windows: never checked: c0r0, c1r0, c2r0, c3r0, c15r0, c19r0, c20r0, c21r0, c0r1, c17r1, c21r1, c0r2, c6r4, c0r9, c1r9, c15r9, c17r9, c20r9, c21r9
    release 2.0: drc_windows: 186 of 220 windows of interest checked in 10 runs
    release 2.0: drc_windows: never checked: c0r0, c1r0, c4r0, c17r0, c19r0, c20r0, c21r0, c0r1, c17r1, c19r1, c21r1, c0r2, c6r2, c21r2, c17r3, c12r4, c6r5, c17r6, c20r6, c3r7, c9r7, c19r8, c21r8, c0r9, c1r9, c2r9, c6r9, c7r9, c12r9, c17r9, c18r9, c19r9, c20r9, c21r9

Every draw passed with no judged marker. With its eight seeds not yet drawn,
release 2.0 would reach 202 windows, by their started draws.

The windows that none of the 38 draws on a layout reached hold few cells or
none, in the die's corners, its edge rows and beside the SRAMs (logic cells
per window, counted from the final DEF):

- Release 1.3 (19): c0r0 (9), c1r0 (4), c2r0 (61), c3r0 (0), c15r0 (9),
  c19r0 (25), c20r0 (20), c21r0 (30), c0r1 (8), c17r1 (81), c21r1 (85),
  c0r2 (75), c6r4 (51), c0r9 (12), c1r9 (11), c15r9 (26), c17r9 (11),
  c20r9 (0), c21r9 (0).
- Release 2.0 (18): c0r0 (9), c1r0 (2), c4r0 (0), c19r0 (38), c20r0 (2),
  c21r0 (30), c0r1 (6), c17r1 (83), c21r1 (87), c0r2 (67), c21r2 (1), c19r8
  (70), c21r8 (0), c0r9 (10), c1r9 (36), c7r9 (72), c20r9 (0), c21r9 (0).

Windows of 300 to 500 cells come up in about a quarter of the seeds, and
these in none of 38, so closing them would take hundreds more started draws,
with no bound that any seed reaches them. They stay open, listed by
``make metal-die-windows-only`` and ``make fast-die-windows-only``, which
fail while they stand.
