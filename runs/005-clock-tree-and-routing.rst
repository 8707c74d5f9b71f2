005 Clock trees and routing
===========================

The placement of ``runs/004-nine-taps.rst`` went through the clock tree,
routing and final stages (``make final``) at ``TAPS = 9``. Each stage writes
``reports/summary.rpt`` and prints one summary line, and the figures below
are taken from those lines. Cells and areas count the taps and leave out the
fill, as the placement stage counts them.

Clock trees
-----------

Both trees are built from LVT buffers with their trunks on M5 and M6 and
clock wires estimated on M5. The SRAM clock pins are taken off ``sclk``
before the tree is built and hung on the register tree afterwards. Each SRAM
gets a leaf buffer of its own beside its pins, because its two clock pins add
50 fF. The buffer is fed from the net ahead of the clock gates whose arrival
comes nearest 20 ps before the register mean. All nine took a BUFx12f and
still came 10 to 24 ps after that aim, so the SRAMs are clocked with the
registers rather than ahead of them.

The built trees came out at 270 to 290 ps on ``sclk`` and 111 ps on
``hclk``, so ``flow/cts.tcl`` adds buffers at each clock pin until the mean
insertion reaches 305 ps. That took 2 buffers on ``sclk`` and 11 on ``hclk``.
The first routed layout, built with an aim of 295 ps, measured a ``sclk``
mean of 278 ps, 10 ps below the estimate, and the aim was raised by that much.

The insertion and skew at every register and SRAM clock pin at SS, from
``make clock-report``. Insertion is the midpoint of the early and late
arrival, and skew is the spread of that midpoint over all pins:

=====================  ==========================  ==========================
Figure                 Placement estimate (cts)    Extracted (final)
=====================  ==========================  ==========================
``sclk`` pins          11,738                      11,738
``sclk`` insertion     310.3 to 338.4 ps           280.1 to 311.1 ps
``sclk`` mean          324.9 ps                    297.3 ps
``sclk`` skew          28.1 ps                     31.0 ps
SRAM clock pins        312.6 to 331.6 ps           287.2 to 302.6 ps
``hclk`` pins          84                          84
``hclk`` insertion     304.8 to 306.3 ps           296.5 to 297.9 ps
``hclk`` skew          1.4 ps                      1.4 ps
=====================  ==========================  ==========================

The check failed as it should on the placed design, whose clocks have no
tree (``make clock-report CLOCK_STAGE=place``)::

    clock_report: FAIL sclk insertion 412.3 to 4743.4 ps lies outside 250 to 350 ps
    clock_report: FAIL sclk skew 4331.1 ps is over 80 ps
    clock_report: FAIL hclk insertion 55.0 to 130.9 ps lies outside 250 to 350 ps
    clock_report: 3 faults

Its first version also read the routed layout without loading the
extraction into the timer, which gave a ``sclk`` mean of 179 ps. The report
now writes and reads the SPEF, and agrees with the sign-off command's own
parasitics to within 1 ps.

Timing repair after the tree
----------------------------

With the trees built and the port budgets taken from the mean arrival, the
worst setup slack fell from +38.6 ps (ideal clocks) to -98.6 ps. Every
failing path ran from ``scan_en`` into the ``hclk`` registers of the
AHB-Lite slave. The flow constraints free ``scan_en`` and count its input
delay from the ``sclk`` tree, while the crossing bound into ``hclk`` ignores
clock latency, so these paths lose the whole ``sclk`` insertion. Both
sign-off modes hold ``scan_en`` constant, so the layout stages leave those
paths out of setup repair. The functional paths then needed no SLVT cell.

Hold repair at both corners first added 6,170 buffers with a 10 ps margin.
With a 2 ps margin, 15 ps more on the SRAM inputs (their view is typical
only), and the kit's delay cells freed for hold alone, it added 3,491:

=============================  ================  ================  ================
Figure                         10 ps, buffers    2 ps, buffers     2 ps, delay cells
=============================  ================  ================  ================
Hold buffers                   6,170             4,955             3,491
Cells after the tree           66,923            65,722            64,725
Cell area                      10,163 um2        10,070 um2        9,959 um2
=============================  ================  ================  ================

Routing
-------

The first detailed route stopped at once: the router found no access point
on any of the 1,106 SRAM signal pins. The SRAMs stand at y = 1.080 um and
77.970 um, flush with the core, which puts every M4 pin exactly between two
M4 tracks (pins at 1.188 um plus multiples of 0.096 um, tracks at 0.012 um
plus multiples of 0.048 um). ``flow/route.tcl`` now adds an M4 track
pattern through the pins of each SRAM row where they miss the grid. The
floorplan should instead put the SRAMs on the track grid before the power
grid is built (y a multiple of 0.048 um in R0, 0.024 um off it in MX).

The first global route ended with one congested edge in front of bank 0's
pins, and after repair with two in front of banks 2 and 3. The repair on the
global routes had padded 1,112 ends that already met hold, and re-sized 798
cells for setup where nothing failed. The route stage now repairs only what
the global routes break. The clock tree stage already left every end with
its margins, and the routed slack came out better than the global route's.

=============================  ================  ================  ================
Figure                         Clock tree        Global route      Routed, extracted
=============================  ================  ================  ================
Setup, SS                      +26.6 ps          +13.5 ps          +30.4 ps
Hold, SS                       +19.7 ps          +18.4 ps          +15.6 ps
Hold, FF                       +5.9 ps           +4.4 ps           +3.6 ps
Setup, FF                      +245.9 ps                           +269.3 ps
Overflow                                         0                 0
Router violations                                                  0
Antenna violations                                                 0
Cells                          64,725            64,725            64,725
Cell area                      9,959 um2         9,959 um2         9,959 um2
SLVT cells                     0%                0%                0%
=============================  ================  ================  ================

Detailed routing took 12 s on 8 threads and closed in its first iteration.
The layout picture is ``build/rsmp/final/layout.png``, from
``scripts/layout_picture.py``.

Not checked here: the whole sign-off run, which ``runs/006-first-signoff.rst``
records.
