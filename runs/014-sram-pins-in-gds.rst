014 SRAM pins in the GDS of release 1.1
=======================================

The first sign-off run on the two-copy assembly (``013-pair-assembly.rst``)
failed the deck with 1,350 markers of one rule::

    FAIL  drc          3 of 4 items passed, 1252 s
            fail rule/M4.W.3: 1350 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (129.73, 81.86) in rsmp_pair, (129.95, 81.86) in rsmp_pair, (130.49, 81.86) in rsmp_pair and 1347 more; stock blocks have none

Every marker lay inside one of the nine SRAM outlines of the two copies, on
an M4 shape 0.216 x 0.096 um: the M4 landing of a supply via from the
straps over the SRAM onto the SRAM's own M4 supply pins, which are 0.096 um
high. The kit has no layout for the SRAM, so its cell in the block's GDS was
empty. The block's own runs take the SRAM as its LEF pins, so there the
landing merges with the pin, and its windows that hold an SRAM showed no
marker. At the pair the SRAM is a cell inside the block's GDS, and the deck
sees the landings alone. Any level above the block would see the same.

A first fix drew the pins into the SRAM's cell in the pair's GDS only. The
pair's LVS then refused the block as changed (``gds/cells: rsmp is not
drawn as in its library``), since that cell lies inside the block. The fix
therefore went into the block: ``scripts/merge_gds.py --black-box-pins``
draws the SRAM's LEF pins as metal into its cell, and the final stage of the
ECO layout uses it. The routed database, the DEF, the netlist and every
other shape of the GDS are unchanged, and so are the parasitics and views
that the hand-off takes. Release 1.0's GDS is written as before.

A trial on a copy of the old GDS with the pins drawn passed the block's LVS
(``traced to their pins, and not checked inside: fakeregfile_32x46``). The
whole run ``signoff run signoff/rsmp_eco.toml --record`` on the new GDS, on
commit ``b52bcb2``, took 34 minutes beside other runs and ended in
``SIGNOFF PASS``::

    PASS  frozen       7 of 7 items passed, 390 s
    PASS  lvs          7 of 7 items passed, 551 s
    PASS  drc          3 of 3 items passed, 1434 s
            note: the deck ran on 44 of the die's 220 windows; --seed draws others
    PASS  faults       10 of 10 items passed, 65 s
    SIGNOFF PASS rsmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Every recorded figure equals that of run 011, so ``runs/signoff.csv`` did
not change. The ten faults of an ordinary run include the new
``pair_same_sync_delay`` of the two-copy testbench.

=================================  ===============  ===============
Figure                             Run 011          Run 014
=================================  ===============  ===============
Setup at SS, func                  +34.3 ps         +34.3 ps
Hold at FF, func                   +7.0 ps          +7.0 ps
IR drop, worse rail                1.55%            1.55%
Power at SS                        106.7 mW         106.7 mW
DRC markers judged                 0                0
SRAM cell in the GDS               empty            174 LEF pin shapes
=================================  ===============  ===============

The deck still runs on 44 of the block's 220 windows in a run.
