031 Released layouts read again
===============================

This run adds no layout. It reads the final layouts of releases 1.0, 1.1,
1.3 and 2.0 as released for their clock gate nets and deck windows, beside
the derivative's closure.

Clock gate nets
---------------

The derivative's clock report counts a clock gate's output net as a leaf of
the tree (run 028). ``scripts/gate_leaves.tcl`` does the same on the
released layouts, with the TT Liberty and each layout's sign-off extraction
(``make released-gate-leaves``, commit ``7cea825``). It lists the gate nets
over 20 sinks and judges none, since the released layouts stay as they
are::

    1.0: 179 gate nets, 3 over 20 sinks, most sinks 30 (_012226_)
    1.1: 179 gate nets, 3 over 20 sinks, most sinks 30 (_012226_)
    1.3: 179 gate nets, 3 over 20 sinks, most sinks 30 (_012226_)
    2.0: 179 gate nets, 2 over 20 sinks, most sinks 30 (_012261_)

=======  ============  =======================================  =====  ========  ==========
Release  Net           Clock gate                               Sinks  Load      Slew at TT
=======  ============  =======================================  =====  ========  ==========
1.0      ``_012226_``  ``u_subfilter.u_side_gate.u_icg``        30     18.68 fF  24.2 ps
1.0      ``_012227_``  ``u_tv_mult.u_final_side_gate.u_icg``    30     18.11 fF  21.6 ps
1.0      ``_012228_``  ``u_tv_mult.u_partial_side_gate.u_icg``  30     17.56 fF  24.2 ps
1.1      ``_012226_``  ``u_subfilter.u_side_gate.u_icg``        30     18.74 fF  24.3 ps
1.1      ``_012227_``  ``u_tv_mult.u_final_side_gate.u_icg``    30     18.14 fF  21.6 ps
1.1      ``_012228_``  ``u_tv_mult.u_partial_side_gate.u_icg``  30     17.63 fF  24.4 ps
1.3      as 1.1        as 1.1                                   30     as 1.1    as 1.1
2.0      ``_012261_``  ``u_tv_mult.u_final_side_gate.u_icg``    30     18.14 fF  21.9 ps
2.0      ``_012262_``  ``u_tv_mult.u_partial_side_gate.u_icg``  30     17.62 fF  22.0 ps
=======  ============  =======================================  =====  ========  ==========

The load is the net's pins and wire, and the slew the worst at any sink.
Each net drives its 30 flip-flops directly. All stay under the 20 fF leaf
load and the 60 ps clock slew at TT. The kit has one set of RC rules, so
the TT extraction is the one extraction of each layout. The script fails on
a missing file, a layout without clock gates, or a gate net that the SPEF
does not annotate. It was seen to fail on each: a missing SPEF, a copy of
the 1.1 DEF without its 179 gates, and a SPEF without ``_012226_``.

Seam of the base pair
---------------------

Run 017 left 15 of the 44 seam windows of the pair on release 1.3
unchecked. The base's and the grade's pairs took the same 88 windows for
each of seeds 2 and 3, since they hold two copies of one outline on one
window grid. The grade's pair's seeds 8, 9,
10, 11 and 17 took in the 15 windows in run 022, and each of the five is
needed for one of them at least. ``make pair-drc-seeds-only`` now draws
seeds 2 to 5 and 8, 9, 10, 11 and 17, and the five new ones ran on the
pair of 1.3 as released::

    seam_windows: build/signoff/rsmp_pair-drc-8: 88 windows, 10 at the seam: c0r10, c2r9, c3r10, c9r9, c11r10, c13r10, c15r9, c15r10, c17r10, c20r10
    seam_windows: build/signoff/rsmp_pair-drc-9: 88 windows, 10 at the seam: c2r9, c3r10, c5r10, c6r9, c8r9, c15r9, c17r9, c17r10, c19r9, c20r10
    seam_windows: build/signoff/rsmp_pair-drc-10: 88 windows, 9 at the seam: c0r10, c1r10, c2r9, c5r9, c6r10, c7r9, c7r10, c11r10, c20r9
    seam_windows: build/signoff/rsmp_pair-drc-11: 88 windows, 9 at the seam: c2r9, c5r10, c9r9, c10r9, c10r10, c11r10, c17r10, c19r10, c20r10
    seam_windows: build/signoff/rsmp_pair-drc-17: 88 windows, 12 at the seam: c1r9, c2r9, c3r9, c6r10, c7r9, c9r10, c11r10, c12r9, c16r10, c17r10, c18r10, c21r9
    seam_windows: 44 of 44 seam windows checked in 10 runs
    seam_windows: never checked: none

Each of the five draws passed its drc check with no judged marker (``drc
pass``, 0 ``drc_violations`` in each report). The draws of seeds 10 and 11
ran two at a time beside the other work, and a second start of seed 17 on
the same folder was refused by the command (``another run is using``) while
the first ran to its end, so each seed has one run.

Whole dies of releases 1.3 and 2.0
----------------------------------

Both layouts have the base outline, 22 columns by 10 rows of 9.585 um
windows, and the deck checks 44 of them in a run. The listings of
``make metal-die-windows-only`` and ``make fast-die-windows-only`` on the
draws that stand::

    metal: 146 of 220 windows of interest checked in 6 runs   (whole run, seeds 2 to 5 and 12)
    fast:  150 of 220 windows of interest checked in 6 runs   (whole run, seeds 2 to 5 and 12)

Release 1.3 keeps the draws of run 016. Release 2.0 had only its whole
run's draw (44 windows), and the five seeds of 1.3 were drawn on it as
released (``make fast-die-drc-only``), each passing with no judged marker.
On the grade they took other windows than on 1.3, though the outline and
grid are the same, so a draw depends on the layout too and seeds for one
layout do not carry to another. Full-die coverage of these two layouts
needs a seed search of its own for each, which did not fit beside the
derivative's work, so these windows stay open:

- Release 1.3, 74 windows never checked: c0r0, c1r0, c2r0, c3r0, c4r0, c11r0, c13r0, c14r0, c15r0, c17r0, c18r0, c19r0, c20r0, c21r0, c0r1, c1r1, c3r1, c4r1, c7r1, c11r1, c13r1, c15r1, c17r1, c19r1, c21r1, c0r2, c4r2, c5r2, c6r2, c20r2, c21r2, c9r3, c14r3, c17r3, c5r4, c6r4, c7r4, c10r4, c13r4, c15r4, c17r4, c21r4, c10r5, c11r5, c18r5, c2r6, c9r6, c10r6, c17r6, c18r6, c2r7, c3r7, c7r7, c9r7, c19r7, c21r7, c3r8, c7r8, c19r8, c21r8, c0r9, c1r9, c2r9, c3r9, c4r9, c5r9, c10r9, c12r9, c15r9, c17r9, c18r9, c19r9, c20r9, c21r9.
- Release 2.0, 70 windows never checked: c0r0, c1r0, c3r0, c4r0, c11r0, c13r0, c17r0, c18r0, c19r0, c20r0, c21r0, c0r1, c1r1, c4r1, c7r1, c12r1, c13r1, c15r1, c17r1, c19r1, c21r1, c0r2, c4r2, c5r2, c6r2, c12r2, c20r2, c21r2, c9r3, c17r3, c3r4, c7r4, c10r4, c12r4, c13r4, c17r4, c21r4, c6r5, c10r5, c11r5, c18r5, c9r6, c10r6, c17r6, c18r6, c20r6, c2r7, c3r7, c7r7, c9r7, c19r7, c21r7, c3r8, c7r8, c19r8, c21r8, c0r9, c1r9, c2r9, c3r9, c4r9, c5r9, c6r9, c7r9, c12r9, c17r9, c18r9, c19r9, c20r9, c21r9.

CI threads
----------

CI's layout lane placed on 7 threads and the release build on 8, so CI
never built the released placement. The lane now runs on 8 threads, and its
second testbench lane on 3, which keeps CI at 15 threads. Run 032 gives
the result.
