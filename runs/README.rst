Runs
====

Each run that decided something has a record in this folder. Slacks are at
SS (0.63 V, 100 C) with 5% OCV, the 10% SRAM derate and the specification's
uncertainty. Until the clock tree is built they are timed with ideal clocks
on estimated wires, and hold is only indicative. Overflow and DRC count
appear once global and detailed routing run.

=========================================  ===========  ===========  =======  ==========  ========  =======  =========================
Record                                     TAPS, stage  WNS          TNS      Hold        Overflow  DRC      Area
=========================================  ===========  ===========  =======  ==========  ========  =======  =========================
``001-first-synthesis.rst``, before        8, synth     -748 ps [1]                       not run   not run  7,534 um2 cells
``001-first-synthesis.rst``, after         8, synth     +9 ps [1]                         not run   not run  7,509 um2 cells
``002-first-floorplan.rst``                8, place     +56.4 ps     0 ps     +12.6 ps    not run   not run  8,826 um2 cells, 54.17%
``003-first-placement.rst``                8, place     +58.4 ps     0 ps     +13.3 ps    not run   not run  8,829 um2 cells, 52.90%
``003-first-placement.rst``                9, place     +44.1 ps     0 ps     +12.5 ps    not run   not run  9,389 um2 cells, 52.72%
``004-nine-taps.rst``                      9, place     +38.6 ps     0 ps     +13.1 ps    not run   not run  9,407 um2 cells, 52.81%
``005-clock-tree-and-routing.rst``         9, cts       +26.6 ps     0 ps     +5.9 ps     not run   not run  9,959 um2 cells
``005-clock-tree-and-routing.rst``         9, route     +30.4 ps     0 ps     +3.6 ps     0         0        9,959 um2 cells, 55.63%
``006-first-signoff.rst``                  9, sign-off  +34.7 ps     0 ps     +3.9 ps     0         0        9,959 um2 cells, 55.63%
``007-reset-register-signoff.rst``         9, sign-off  +40.8 ps     0 ps     +2.5 ps     0         0        9,842 um2 cells, 55.03%
``008-sram-power-grid.rst``, route         9, route     +28.6 ps     0 ps     +4.4 ps     0         0        9,880 um2 cells
``008-sram-power-grid.rst``                9, sign-off  +34.4 ps     0 ps     +3.4 ps     0         0        9,797 um2 cells, 55.23%
``009-fixed-outline.rst``, flush           9, route     +19.0 ps     0 ps     +0.2 ps     4         not run  stopped at global route
``009-fixed-outline.rst``, 2 ps hold       9, sign-off  +33.5 ps     0 ps     +4.1 ps     0         0        9,960 um2 cells
``009-fixed-outline.rst``                  9, sign-off  +34.5 ps     0 ps     +6.7 ps     0         0        10,029 um2 cells, 56.43%
``010-release.rst``                        9, release   +34.5 ps     0 ps     +6.7 ps     0         0        10,029 um2 cells, 56.43%
``011-eco-sat-status.rst``, flow           9, ECO       +28.6 ps     0 ps     +7.1 ps     0         0        stage report after routing
``011-eco-sat-status.rst``                 9, sign-off  +34.3 ps     0 ps     +7.0 ps     0         0        10,084 um2 cells, 56.70%
``012-release-1-1.rst``                    9, release   +34.3 ps     0 ps     +7.0 ps     0         0        10,084 um2 cells, 56.70%
``013-pair-assembly.rst``                  9, pair      +421.0 ps    0 ps     +95.7 ps    not run   0        two copies, no cell of its own
``014-sram-pins-in-gds.rst``               9, sign-off  +34.3 ps     0 ps     +7.0 ps     0         0        10,084 um2 cells, 56.70%
``015-release-1-2.rst``                    9, release   +34.3 ps     0 ps     +7.0 ps     0         0        10,084 um2 cells, 56.70%
``016-metal-change.rst``, first map        9, metal     -4.5 ps      -4.5 ps  +7.1 ps     0         0        stage report, flow extraction
``016-metal-change.rst``, flow             9, metal     +28.6 ps     0 ps     +7.1 ps     0         0        stage report, flow extraction
``016-metal-change.rst``                   9, sign-off  +34.3 ps     0 ps     +7.0 ps     0         0        10,084 um2 cells, 56.70%
``017-pair-on-1-3.rst``                    9, pair      +421.0 ps    0 ps     +95.7 ps    not run   0        two copies of 1.3
``018-release-1-3.rst``                    9, release   +34.3 ps     0 ps     +7.0 ps     0         0        10,084 um2 cells, 56.70%
``019-fast-first-placement.rst``           9, synth     -160 ps [1]                       not run   not run  8,882 um2 cells, 813.80 ps
``019-fast-first-placement.rst``           9, place     +47.5 ps     0 ps     +12.1 ps    not run   not run  9,283 um2 cells, 52.18%
``019-fast-first-placement.rst``, high     9, place     +44.9 ps     0 ps     +11.9 ps    not run   not run  9,173 um2 cells, 51.61%
``020-fast-clock-tree-and-routing.rst``    9, cts       +26.6 ps     0 ps     +6.0 ps     not run   not run  9,974 um2 cells, 23.1% SLVT
``020-fast-clock-tree-and-routing.rst``    9, route     +20.6 ps     0 ps     +5.9 ps     0         0        10,002 um2 cells, 20.0% SLVT
``021-fast-signoff.rst``                   9, sign-off  +25.1 ps     0 ps     +6.1 ps     0         0        9,917 um2 cells, 813.80 ps
``022-fast-pair.rst``                      9, pair      +344.0 ps    0 ps     +91.3 ps    not run   0        two copies of the grade
``023-release-2-0.rst``                    9, release   +25.1 ps     0 ps     +6.1 ps     0         0        9,917 um2 cells, 813.80 ps
``024-rsmp8-first-placement.rst``          8, synth     +1 ps [1]                         not run   not run  8,177 um2 cells, ``rsmp8``
``024-rsmp8-first-placement.rst``          8, place     +44.1 ps     0 ps     +12.4 ps    not run   not run  8,744 um2 cells, 51.82%
``025-rsmp8-outline.rst``                  8, place     +44.4 ps     0 ps     +12.0 ps    not run   not run  8,749 um2 cells, 53.09%
``026-rsmp8-first-pass.rst``, 0.25         8, route     +27.9 ps     0 ps     +7.4 ps     2         not run  stopped at global route
``026-rsmp8-first-pass.rst``               8, sign-off  +35.5 ps     0 ps     +6.3 ps     0         0        9,325 um2 cells, 53.09%
``027-rsmp8-second-run.rst``               8, sign-off  +35.5 ps     0 ps     +6.3 ps     0         0        9,325 um2 cells, 53.09%
``028-rsmp8-gate-leaves.rst``              8, sign-off  +35.6 ps     0 ps     +6.0 ps     0         0        9,358 um2 cells, 53.09%
``029-rsmp8-closure.rst``                  8, sign-off  +35.6 ps     0 ps     +6.0 ps     0         0        9,358 um2 cells, 18,649.1 um2 die
``030-rsmp8-pair.rst``                     8, pair      +438.2 ps    0 ps     +86.5 ps    not run   0        two copies of ``rsmp8``
``031-released-layouts.rst``               9, final     not run                                              released layouts read again
``032-release-3-0.rst``                    8, release   +35.6 ps     0 ps     +6.0 ps     0         0        9,358 um2 cells, 18,649.1 um2 die
``033-lp-layout.rst``                      9, route     +27.2 ps     0 ps     +6.3 ps     0         0        10,121 um2 cells, stage report
``034-lp-signoff.rst``                     9, sign-off  +41.3 ps     0 ps     +6.4 ps     0         0        10,035 um2 cells, 87.66 mW
``035-lp-pair-power.rst``                  9, pair      +433.9 ps    0 ps     +89.0 ps    not run   0        two copies, power table
``036-released-die-windows.rst``           9, final     not run                                     0        deck windows of 1.3 and 2.0
``037-release-4-0.rst``                    9, release   +41.3 ps     0 ps     +6.4 ps     0         0        10,035 um2 cells, 87.66 mW
``038-signoff-memory-and-pairs.rst``       9, pair      +128.8 ps    0 ps     +14.4 ps    not run   0        pair run whole, OPEN [2]
``039-signoff-to-its-end.rst``             9, all       +25.1 ps     0 ps     +6.0 ps     0         0        make signoff, exit 0 [3]
=========================================  ===========  ===========  =======  ==========  ========  =======  =========================

[1] The synthesis tool's own estimate of the layout.

[3] The worst setup and hold of the six blocks' whole runs; the pairs end
OPEN on ``signoff/pending``.

[2] The worst paths of the pair's own sign-off run, through the copies'
Liberty views with the ports counted from the copies' clock arrival.

The rows of the pair records (``013``, ``017``, ``022`` and ``030``) give the
timing bus between the two copies, flat, setup at SS and hold at FF.

From ``005-clock-tree-and-routing.rst`` on, the clocks are propagated
through the built trees, and the hold column gives the worse of SS and FF.

Cell areas count standard cells and taps by their LEF sizes. The percentages
are cells, taps and SRAMs over the core.

RTL freeze
----------

The RTL is frozen at commit ``a499aef``, after ``007-reset-register-signoff.rst``.
The outline is 210.870 x 95.850 um at a ratio of 2.200, fixed in
``flow/settings.tcl`` since ``009-fixed-outline.rst``. It gave 52.81%
utilization at placement in ``004-nine-taps.rst``, and the signed-off layout
of ``009-fixed-outline.rst`` places at 52.88% in it (``make check-size``).

Release 1.1 changes the RTL for the change request CR-1 alone, as a patch to
a copy of the frozen sources (``eco/sat_status.patch``), and its layout is a
functional ECO of the routed database of ``009-fixed-outline.rst``
(``011-eco-sat-status.rst``). Its sign-off figures stand in
``runs/signoff.csv`` under the name ``rsmp_eco``.

Release 1.2 adds no function. It assembles two copies of the release 1.1
block at the seam (``013-pair-assembly.rst``), whose sign-off figures stand
under ``rsmp_pair``. The assembly found the SRAM's cell empty in the block's
GDS, and the block was signed off again with the SRAM drawn as its LEF pins
(``014-sram-pins-in-gds.rst``), with every figure of ``rsmp_eco`` as
before.

Release 1.3 changes the RTL for the change request CR-2 alone, as a second
patch (``eco/metal_rev.patch``) after that of 1.1, and its layout is a
metal-only change of the routed database of 1.1 on its spare cells
(``016-metal-change.rst``). Its sign-off figures stand under
``rsmp_metal``, and the pair rebuilt on it (``017-pair-on-1-3.rst``) renews
those of ``rsmp_pair``.
