030 Two copies of the eight-tap derivative
==========================================

``make rsmp8-pair`` builds the derivative's hand-off set
(``build/rsmp8/handoff/``) and assembles two copies from it with the pair
flow of the base and the grade, on commit ``7cea825``. The flow takes the
block's size from its LEF, so nothing of it changed but the seam's height::

    pair: block rsmp is 202.554 x 92.070 um
    pair: die 202.554 x 184.140 um
    pair: u_copy1 at (0.000, 92.070) R0
    pair: drew 636 signal ports over the copies' pins
    pair: every signal port is centred on a track of its layer
    pair: 49 bus bits joined across the seam at y = 92.07 um
    pair: VDD port on 18 straps through both copies
    pair: VSS port on 19 straps through both copies

``signoff/rsmp8_pair.toml`` takes the locked limits of the pair and names
the derivative's hand-off set, with the report of run 029, as its macro.

Checks
------

The seven checks of the other pairs, ``make rsmp8-pair-checks-only``
(``--only macros,placement,routing,grid,drc,lvs,goals``, 7 threads). The
first attempt stopped in the deck when the disk filled with stopped draws
of the die (``Write error on file ... window11.gds``), and the run was
repeated once the disk was cleared::

    PASS  placement    2 of 2 items passed, 0 s
    PASS  grid         7 of 7 items passed, 8 s
    PASS  routing      6 of 6 items passed, 12 s
    PASS  macros       7 of 7 items passed, 24 s
    PASS  lvs          7 of 7 items passed, 291 s
    PASS  drc          3 of 3 items passed, 842 s
        note: the deck ran on 80 of the die's 399 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    figures: die_area_um2=37298 core_area_um2=37298 cell_area_um2=0 wire_length_um=7.056 die_aspect_ratio=1.1
    SIGNOFF PARTIAL rsmp8_pair (not signed off): 7 passed; ...

The verdict is ``SIGNOFF PARTIAL`` by design (DR-11 and DR-12).

Seam
----

The pair's window grid has 21 columns of 9.645 um and 19 rows of 9.692 um,
so row 9 (87.221 to 96.913 um) holds the seam at 92.070 um and its 21
windows are the seam windows. The whole run's own draw took in six of them
and, as on the other pairs, the window of the bus crossing (c2r9). Seeds 2
to 21 were started and stopped once their window clips stood, and seeds 3,
6, 9, 10, 11 and 17 were taken greedily from them. ``make
rsmp8-pair-drc-seeds-only`` ran them as whole draws, and ``make
rsmp8-pair-seam-only`` lists the seam windows that every draw took in::

    rsmp8_pair: 80 windows, drc pass, 0 judged markers; seam: c0r9, c2r9, c8r9, c11r9, c15r9, c16r9
    rsmp8_pair-drc-3: 80 windows, drc pass, 0 judged markers; seam: c2r9, c5r9, c14r9, c15r9, c16r9, c18r9
    rsmp8_pair-drc-6: 80 windows, drc pass, 0 judged markers; seam: c2r9, c4r9, c6r9, c13r9, c14r9
    rsmp8_pair-drc-9: 80 windows, drc pass, 0 judged markers; seam: c2r9, c6r9, c8r9, c15r9, c17r9, c19r9
    rsmp8_pair-drc-10: 80 windows, drc pass, 0 judged markers; seam: c2r9, c5r9, c7r9, c20r9
    rsmp8_pair-drc-11: 80 windows, drc pass, 0 judged markers; seam: c2r9, c9r9, c10r9
    rsmp8_pair-drc-17: 80 windows, drc pass, 0 judged markers; seam: c1r9, c2r9, c3r9, c7r9, c12r9
    drc_windows: 21 of 21 windows of interest checked in 7 runs
    drc_windows: never checked: none
    drc_windows: every window of interest checked, with no judged marker

The listing reads each run's drc check and fails on a judged marker, a
missing report or a window left unchecked. The nearest shapes of the two
copies across the seam (``scripts/seam_spacing.py``, which now takes the
seam from the upper copy's origin)::

    seam_spacing: M3: nearest 0.087 um at (24.309, 92.079); 0 shapes of copy 0 touch copy 1
    seam_spacing: M4: nearest 0.078 um at (24.808, 92.079); 0 shapes of copy 0 touch copy 1
    seam_spacing: M5: nearest 0.270 um at (27.084, 92.041); 49 shapes of copy 0 touch copy 1
    seam_spacing: M9: no shapes of the two copies within 0.5 um of each other; 37 shapes of copy 0 touch copy 1

The 49 shapes on M5 are the bus pins, and the 37 on M9 the supply straps
(18 ``VDD`` and 19 ``VSS``), which join at the seam.

Timing bus and two-copy testbench
---------------------------------

``make rsmp8-pair-timing-only`` now times the bus on the assembled pair's
netlist and SPEF, each copy by its view and flat, where run 028 timed it on
a top written by the script. The figures are the same to 0.1 ps:

======  =========================  =========================
Corner  Setup, views / flat        Hold, views / flat
======  =========================  =========================
SS      +437.7 / +438.2 ps         +177.2 / +177.2 ps
FF      +651.0 / +651.2 ps         +86.5 / +86.5 ps
======  =========================  =========================

The worst setup path runs through ``u_copy0/tbus_n_time[18]`` at both
corners, and the worst hold path through ``tbus_n_time[0]`` at SS and
``tbus_n_time[8]`` at FF. The planted fault ``unregistered_sync_strobe``
now needs the pair's netlist and SPEF, which ``signoff/rsmp8.toml`` lists.
``make rsmp8-pair-test`` ran the two-copy testbench at ``TAPS`` = 8 on the
derivative's sources: ``result: 37 passed, 0 failed``.

Pictures
--------

``doc/pair_rsmp8.png`` and ``doc/seam_rsmp8.png`` are the pictures of this
run, drawn by ``scripts/pair_pictures.py`` from the pair's GDS. The seam
picture's window (19.8 to 23.4 um, 91.47 to 92.67 um) is the base's moved
down by the 3.78 um that the derivative is lower.
