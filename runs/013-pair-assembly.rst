013 Two copies assembled at the seam
====================================

Release 1.2 assembles two copies of the release 1.1 block, ``rsmp_pair``
(``doc/floorplan.rst``), and runs the sign-off command's layout and deck
checks on it::

    signoff run signoff/rsmp_pair.toml --only macros,placement,routing,grid,drc,lvs,goals --record

The pair is not a level that is signed off, so the verdict of these runs is
``SIGNOFF PARTIAL`` by design. Three runs led to the one that passed.

First run
---------

The first assembly joined the bus by the touch of the pins alone and took
the block's GDS of release 1.1 as it was::

    PASS  placement    2 of 2 items passed, 1 s
    PASS  grid         7 of 7 items passed, 11 s
    ERROR routing      5 of 6 items passed, 22 s
            error rules: the layout holds no routed net; give the database from after detailed routing
    PASS  macros       7 of 7 items passed, 43 s
    PASS  lvs          7 of 7 items passed, 626 s
    FAIL  drc          3 of 4 items passed, 1252 s
            fail rule/M4.W.3: 1350 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (129.73, 81.86) in rsmp_pair, ...

The routing check traces routed nets, and a join by touch is none, so the
flow now lays one M5 wire over each pair of bus pins, from the foot of copy
0's pin to the head of copy 1's (0.144 um), within the pins' shapes. The
1,350 markers all lay inside the SRAM outlines, on the block's via landings
on the SRAM's supply pins, which the empty SRAM cell left alone.

Second run
----------

With the seam wires, and the SRAM's LEF pins drawn into the SRAM's cell in
the pair's GDS alone, routing passed and the deck found no marker, but the
GDS no longer held the block as its own GDS drew it::

    PASS  routing      6 of 6 items passed, 18 s
    FAIL  lvs          1 of 3 items passed, 398 s
            fail gds/cells: 1 cells differ between the GDS and the database: rsmp is not drawn as in its library

The SRAM's cell lies inside the block, so the fix went into the block's own
GDS, and the block was signed off whole again on it
(``014-sram-pins-in-gds.rst``). The pair's GDS merge now stops on a block
whose SRAM cell is empty.

Passing run
-----------

On commit ``b52bcb2``, with the block's GDS of run 014, the run took 29
minutes beside other runs::

    PASS  placement    2 of 2 items passed, 1 s
            note: the layout has no standard cell, so rows and taps were not checked
    PASS  grid         7 of 7 items passed, 14 s
    PASS  routing      6 of 6 items passed, 31 s
    PASS  macros       7 of 7 items passed, 50 s
    PASS  lvs          7 of 7 items passed, 771 s
            note: traced to their pins, and not checked inside: rsmp
    PASS  drc          3 of 3 items passed, 1698 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PARTIAL rsmp_pair (not signed off): 7 passed; not applicable: record; not run: lock, design, ...

LVS traced the GDS against the pair's database: all 638 ports labelled on
their pins, no short, and none of the 687 nets open, so each port reaches
its copy's pin in the block's GDS and each of the 49 bus bits reaches its
partner across the seam and nothing else. The grid check found ``VDD`` and
``VSS`` each fed and with no shape cut off through both copies, joined where
the M9 straps touch at the seam. The macros check found the block's LEF,
Liberty views and RTL of the hand-off with the same pins. The goals are the locked outline, 40,423.8 um2 at a ratio of 1.100.
The run wrote the pair's figures to ``runs/signoff.csv`` under
``rsmp_pair``.

Seam windows
------------

The pair's 22 x 20 windows are 9.585 um square, and 44 of them touch the
seam at y = 95.850 um (rows 9 and 10). The bus crosses it in column 2, in
c2r9 below the seam and c2r10 above it. ``make pair-drc-seeds`` drew four
more sets of windows (seeds 2 to 5), each ``--only drc`` with its own
``--out``, and every draw passed the deck. ``make pair-seam-only`` places
each run's window clips::

    seam_windows: 44 windows touch the seam at y = 95.85 um; the bus crosses it in c2r9 (19.170 to 28.755, 86.265 to 95.850 um) and c2r10 (19.170 to 28.755, 95.850 to 105.435 um)
    seam_windows: rsmp_pair: 88 windows, 11 at the seam: c0r9, c2r9, c5r10, c8r9, c9r10, c10r10, c11r9, c12r10, c13r10, c15r9, c16r9
    seam_windows: rsmp_pair: bus crossing c2r9 (19.170 to 28.755, 86.265 to 95.850 um) checked
    seam_windows: rsmp_pair: bus crossing c2r10 (19.170 to 28.755, 95.850 to 105.435 um) not checked
    seam_windows: rsmp_pair-drc-2: 88 windows, 8 at the seam: c2r9, c3r10, c5r10, c6r9, c8r10, c10r9, c13r9, c20r10
    seam_windows: rsmp_pair-drc-2: bus crossing c2r9 (19.170 to 28.755, 86.265 to 95.850 um) checked
    seam_windows: rsmp_pair-drc-2: bus crossing c2r10 (19.170 to 28.755, 95.850 to 105.435 um) not checked
    seam_windows: rsmp_pair-drc-3: 88 windows, 10 at the seam: c1r10, c2r9, c5r9, c10r10, c13r10, c14r9, c14r10, c15r9, c16r9, c18r9
    seam_windows: rsmp_pair-drc-3: bus crossing c2r9 (19.170 to 28.755, 86.265 to 95.850 um) checked
    seam_windows: rsmp_pair-drc-3: bus crossing c2r10 (19.170 to 28.755, 95.850 to 105.435 um) not checked
    seam_windows: rsmp_pair-drc-4: 88 windows, 8 at the seam: c2r9, c4r9, c4r10, c10r10, c11r9, c13r10, c15r9, c16r10
    seam_windows: rsmp_pair-drc-4: bus crossing c2r9 (19.170 to 28.755, 86.265 to 95.850 um) checked
    seam_windows: rsmp_pair-drc-4: bus crossing c2r10 (19.170 to 28.755, 95.850 to 105.435 um) not checked
    seam_windows: rsmp_pair-drc-5: 88 windows, 9 at the seam: c2r9, c2r10, c3r9, c5r10, c7r9, c8r9, c14r9, c15r9, c21r10
    seam_windows: rsmp_pair-drc-5: bus crossing c2r9 (19.170 to 28.755, 86.265 to 95.850 um) checked
    seam_windows: rsmp_pair-drc-5: bus crossing c2r10 (19.170 to 28.755, 95.850 to 105.435 um) checked
    seam_windows: 29 of 44 seam windows checked in 5 runs
    seam_windows: never checked: c0r10, c1r9, c6r10, c7r10, c9r9, c11r10, c12r9, c15r10, c17r9, c17r10, c18r10, c19r9, c19r10, c20r9, c21r9
    seam_windows: bus crossing checked

The deck draws its windows first where the pair's own wires lie, and the
draw placed each seam wire in c2r9, which every run checked. c2r10 holds
the upper half of the same wires and was left to chance, and the draw of
seed 5 took it. Together the five runs checked 29 of the 44 seam windows,
both windows of the bus crossing among them, and found no marker. The 15
seam windows that no run checked are listed on the last lines.

Bus timing
----------

``make pair-timing`` on the assembled pair, with the pair's netlist, each
copy's netlist and parasitics under ``u_copy0`` and ``u_copy1``, and the
extraction of the pair's own wires::

    pair_timing: wires across the seam and from sclk take 0.15 to 1.27 ps on 51 loads
    pair_timing: worst setup slack 421.0 ps through u_copy0/tbus_n_time[23]
    pair_timing: worst hold slack 195.0 ps through u_copy0/tbus_n_time[24]
    pair_timing: PASS, SS timing bus with flat copies meets setup and hold on all 49 bits

================  ==============  ==============  ==============  ==============
Corner            Setup, views    Setup, flat     Hold, views     Hold, flat
================  ==============  ==============  ==============  ==============
SS                +420.5 ps       +421.0 ps       +195.0 ps       +195.0 ps
FF                +642.4 ps       +642.6 ps       +95.6 ps        +95.7 ps
================  ==============  ==============  ==============  ==============

The figures equal those of the top that the timing script wrote before the
assembly existed (run 011). The pair's wires add 0.15 ps across the seam.
Their resistance is estimated from their size, because the technology LEF
gives none.

Not checked
-----------

The pair is not run whole, so port buffers, budgets, timing, power and IR
drop are judged at the block alone (run 014). The seam windows listed above
as never checked were not seen by the deck. The pair shows one seam, not a
column of eight.
