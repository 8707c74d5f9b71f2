022 Two copies of the 1.2288 GHz grade
======================================

The grade's pair ``rsmp_fast_pair`` is assembled from the hand-off of run
021 (``build/rsmp_fast/handoff/``) with ``make fast-pair``, by the pair's
own RTL and ``flow/pair.tcl`` as for the base, and its checks ran::

    signoff run signoff/rsmp_fast_pair.toml --only macros,placement,routing,grid,drc,lvs,goals --record

The configuration names the grade's LEF, GDS and Liberty views as its block
and the report of run 021. The grade's LEF has the outline and pins of
release 1.0, so the floorplan, the seam wires and the ports are those of the
base's pair. The verdict is ``SIGNOFF PARTIAL`` by design.

Checks
------

::

    PASS  placement    2 of 2 items passed, 1 s
    PASS  grid         7 of 7 items passed, 10 s
    PASS  routing      6 of 6 items passed, 15 s
    PASS  macros       7 of 7 items passed, 29 s
    PASS  lvs          7 of 7 items passed, 365 s
    PASS  drc          3 of 3 items passed, 889 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: die_area_um2=40424 core_area_um2=40424 cell_area_um2=0 wire_length_um=7.056 die_aspect_ratio=1.1
    SIGNOFF PARTIAL rsmp_fast_pair (not signed off): 7 passed; ...

The recorded figures equal those of ``rsmp_pair``.

Seam windows
------------

The whole run's draw and seeds 2 to 5 checked 29 of the 44 windows that
touch the seam, the same windows as on the base's pair, because the outline
and the seed fix the draw. The grade's edges carry wiring of their own, so
the other 15 were drawn as well. Seeds 6 to 17 were started until their
window clips stood, and then stopped; seeds 8, 9, 10, 11 and 17 together
take in all 15 (seed 17 alone six of them). Those five draws ran whole
(``make fast-pair-drc-seeds-only`` draws seeds 2 to 5 and these five):

::

    seam_windows: 44 of 44 seam windows checked in 10 runs
    seam_windows: never checked: none
    seam_windows: bus crossing checked

Each of the ten draws passed with no marker. Seeds 2 to 5 ran twice: the
first runs passed, and their folders were emptied when a draw of all nine
seeds was started and stopped again, so they were drawn again for the
list.

``make fast-pair-seam-only`` also measures the nearest shapes of the two
copies across the seam. M3 comes nearest at another place than on the
base's pair, since the grade routed its edge anew::

    seam_spacing: M3: nearest 0.105 um at (21.447, 95.841); 0 shapes of copy 0 touch copy 1
    seam_spacing: M4: nearest 0.114 um at (19.803, 95.841); 0 shapes of copy 0 touch copy 1
    seam_spacing: M5: nearest 0.067 um at (22.500, 95.642); 49 shapes of copy 0 touch copy 1

Timing bus and two-copy testbench
---------------------------------

``make fast-pair-timing-only`` times the bus between the copies on the
assembled pair at 813.80 ps, each copy by its view of the grade and flat:

======  =========================  =========================
Corner  Setup, views / flat        Hold, views / flat
======  =========================  =========================
SS      +343.4 / +344.0 ps         +174.4 / +174.6 ps
FF      +553.1 / +553.5 ps         +91.2 / +91.3 ps
======  =========================  =========================

Setup at SS is 77 ps less than on the base's pair (+420.5 ps), a little
less than the 90.4 ps by which the period shrank, because the grade's bus
registers and edges were placed and routed anew. The bus meets each copy's
port budgets at 452 ps, which add up to more than a period, and the flat
timing shows the margin between two copies.

``make fast-pair-test`` runs the two-copy testbench on the grade's sources
at 0.8138 ns::

    pair: sclk period 0.81380 ns
    result: 37 passed, 0 failed

The planted faults ``unregistered_sync_strobe`` and ``pair_same_sync_delay``
of ``signoff/rsmp_fast.toml`` make these checks fail (run 021).
