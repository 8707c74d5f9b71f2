017 Two copies of release 1.3
=============================

The column takes the newest block, so the pair of release 1.2 is rebuilt on
the hand-off of release 1.3 (``build/rsmp_metal/handoff/``) with
``make pair``, and its checks run again::

    signoff run signoff/rsmp_pair.toml --only macros,placement,routing,grid,drc,lvs,goals --record

The pair's configuration now names the block of 1.3 as its macro, with the
report of run 016. Nothing else of the pair changed. The block's LEF is the
same file as that of 1.1, so the floorplan, the seam wires and the ports are
those of run 013. The verdict is ``SIGNOFF PARTIAL`` by design.

Checks
------

::

    PASS  placement    2 of 2 items passed, 1 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  routing      6 of 6 items passed, 16 s
    PASS  macros       7 of 7 items passed, 31 s
    PASS  lvs          7 of 7 items passed, 429 s
    PASS  drc          3 of 3 items passed, 984 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: die_area_um2=40424 core_area_um2=40424 cell_area_um2=0 wire_length_um=7.056 die_aspect_ratio=1.1
    SIGNOFF PARTIAL rsmp_pair (not signed off): 7 passed; ...

The recorded figures of ``rsmp_pair`` did not change. The four further
deck draws (``make pair-drc-seeds``, seeds 2 to 5) found no marker either,
and ``make pair-seam-only`` gives the seam windows and spacing of run 013:

::

    seam_windows: 29 of 44 seam windows checked in 5 runs
    seam_windows: never checked: c0r10, c1r9, c6r10, c7r10, c9r9, c11r10, c12r9, c15r10, c17r9, c17r10, c18r10, c19r9, c19r10, c20r9, c21r9
    seam_spacing: M3: nearest 0.104 um at (22.761, 95.841); 0 shapes of copy 0 touch copy 1
    seam_spacing: M4: nearest 0.114 um at (19.803, 95.841); 0 shapes of copy 0 touch copy 1
    seam_spacing: M5: nearest 0.067 um at (25.524, 95.817); 49 shapes of copy 0 touch copy 1

The draws are those of run 013 because the pair's outline and wires are
the same, so the same 15 seam windows stay unchecked. The metal change lies
between y = 38.3 and 67.1 um in each copy, so none of its shapes is in a
seam window.

Timing bus and two-copy testbench
---------------------------------

``make pair-timing`` times the bus between the copies on the assembled
pair, each copy by its view of 1.3 and flat, with the same figures as in
run 013:

======  =========================  =========================
Corner  Setup, views / flat        Hold, views / flat
======  =========================  =========================
SS      +420.5 / +421.0 ps         +195.0 / +195.0 ps
FF      +642.4 / +642.6 ps         +95.6 / +95.7 ps
======  =========================  =========================

``make metal-pair-test`` runs the two-copy testbench on the sources of 1.3,
whose start-up check takes ``CAPS[23:16]`` = 1 and ``[31:24]`` = 0 (DR-16)::

    result: 37 passed, 0 failed

The same testbench on the sources of 1.1 fails in the start-up check of both
copies (``pair: FAIL copy 0 ID and CAPS: edge 124, CAPS 00002009, error 0``),
and the unchanged testbench of 1.2 fails on the sources of 1.3 with
``CAPS 00012009``. The planted fault ``pair_same_sync_delay`` of
``signoff/rsmp_metal.toml`` runs it on the sources of 1.3 and passed in run
016.
