011 Release 1.1 by functional ECO
==================================

Release 1.1 adds the per-channel saturation status ``SAT_STATUS`` (change
request CR-1 in ``doc/design_review.rst``). The sources and scripts of
release 1.0 stay as they were, so ``make route`` still rebuilds the routed
database of 1.0 (run 009). ``make eco`` applies ``eco/sat_status.patch`` to a
copy of the sources, synthesizes the copy, and patches the routed database of
1.0 with ``scripts/eco_patch.py`` and ``flow/eco.tcl``. The whole
``signoff run signoff/rsmp_eco.toml --record`` on the ECO layout, on commit
``a5c185d``, took 25 minutes and ended in ``SIGNOFF PASS``.

Patch
-----

The patch script simulates the netlist of 1.0 and the new netlist on 65,536
random vectors, with the registers, inputs and SRAM outputs of both given the
same values by name. An endpoint (a flip-flop's ``D``, a clock gate's enable,
an SRAM input or an output) whose values differ must be named in
``eco/changed.txt``, and so must every new flip-flop. The script copies the
cones of the changed and new endpoints from the new netlist, and reuses a net
of 1.0 in place of a copied gate wherever its simulated values match and a
SAT proof (``z3 -dimacs``) shows the two functions equal::

    eco_patch: endpoints: 13113 in the new netlist, 32 differ in simulation, 86 more are named as changed, 34 are new
    eco_patch: 74 endpoints named as changed are proved unchanged and keep their nets
    eco_patch: 448 cells and 448 nets to add, 44 pins to reconnect, 34 new flip-flops
    eco_patch: proofs: 392 run, 67 refuted, 0 cones too large
    eco_patch: 230 base cells drive nothing after the change and are removed

The 32 endpoints that differ in simulation are the read data register of the
bridge. The 12 changed registers of the AHB-Lite slave (state, response,
held address and write flag) differ only when the address is ``0x030``, one
input in about 2^15, and random vectors did not reach it. They are patched
because ``eco/changed.txt`` names the slave, and the equivalence check of
sign-off proves the result. An endpoint that is named but proved unchanged
keeps its net of 1.0 with its repair buffers.

Layout
------

``flow/eco.tcl`` fixes every cell of 1.0, removes the fill, applies the
patch, places each new cell at the centre of the cells it joins and
legalizes them. The first try held the base cells ``LOCKED`` for the
legalizer alone and set them ``PLACED`` again after it. The frozen check then
found 18 logic cells of 1.0 moved by up to 0.54 um, and 28 taps and 51 edge
cells moved: timing repair moved do-not-touch cells that were ``PLACED``,
and the restore had turned the fixed taps and edge cells to ``PLACED``. The
stage now holds every base cell ``FIRM`` through placement and repair and
gives each its own status back afterwards, and no base cell moves.

At the first global route the bridge's read data paths missed setup by
397 ps, because the copied read multiplexer hangs on a decode net of 1.0
whose buffers the sweep removed with the old multiplexer. Repair, allowed to
change only the new cells and the touched nets, added 204 cells and met
setup. It first also added 1,148 hold buffers on nets of 1.0 that the global
route's estimate took below the 6 ps margin, so it now holds every untouched
net of 1.0 as well. The data nets of the sinks on the 34 clock leaves that
gained a flip-flop stay free for it, since their clock now arrives slightly
later: without that, hold at FF in the flow fell from 7.0 to 3.9 ps on a
scan hop into ``u_input.in_samples[33]``.

A first sign-off of the patched layout failed parasitics on 119 nets, all on
the new flip-flops, and hold at FF by 0.2 fs on a scan hop from
``u_regs.sat_status[5]``, timed without the parasitics of those nets. The script had named them ``u_regs.sat_status[5]...``
where the base names carry escaped brackets, so the timer read the brackets
of the parasitics as bus indices and found no such pins. With the escaped
names every net is annotated.

The stage's own report after routing: setup +28.6 ps at SS (1.0: +28.9),
hold +7.1 ps at FF (1.0: +7.0), 0 router violations, 0 antenna violations,
in about a minute from the routed database of 1.0 on 8 threads.

Frozen check
------------

``[frozen]`` starts from the DEF of 1.0 and keeps ports, pins, pin order,
outline, placement and clock tree. Its figures:

======================  ======
Figure                  Value
======================  ======
Cells added             691
Cells removed           230
Cells moved             0
Cells resized           0
Nets rerouted           1,541
======================  ======

The cells added are the 448 of the patch, 204 of repair and 39 spare cells.
``frozen.except`` lists the 230 removed cells and the clock tree's 40 new
sinks (the 34 flip-flops and six spare flip-flops, whose clock pin is tied
low).

Results
-------

::

    PASS  frozen       7 of 7 items passed, 588 s
    PASS  equiv        6 of 6 items passed, 511 s
    PASS  slack        36 of 36 items passed, 523 s
    PASS  drc          3 of 3 items passed, 1148 s
            note: the deck ran on 44 of the die's 220 windows; --seed draws others
    PASS  faults       9 of 9 items passed, 51 s
    SIGNOFF PASS rsmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

==============================  ====================  ====================
Figure                          Run 009 (1.0)         Run 011 (1.1)
==============================  ====================  ====================
Setup, func, SS                 +34.5 ps              +34.3 ps
Hold, func, FF                  +6.7 ps               +7.0 ps
Hold, func, SS                  +21.5 ps              +20.2 ps
Setup, shift, SS                +503.3 ps             +487.1 ps
Mean ``sclk`` / ``hclk``, SS    293.1 / 296.4 ps      294.6 / 296.4 ps
Clock skew, port skew           29.2 ps, 15.4 ps      37.9 ps, 15.9 ps
Logic cells in sign-off         51,156                51,642
Placed cells (no taps, fill)    64,453                64,914
Utilization after routing       56.43%                56.70%
Wire length                     370,809 um            387,015 um
IR drop, VDD / VSS              1.37% / 1.55%         1.37% / 1.55%
Power at SS                     106.6 mW              106.7 mW
DRC, LVS, router violations     0, pass, 0            0, pass, 0
==============================  ====================  ====================

The worst paths are those of 1.0: setup at SS from
``u_output.select_rate[10]`` to ``product_high[29]`` of lane 1, hold at FF
from ``u_slot_table.g_channel[24].pending_word[20]`` to the scan input of
``u_input.in_samples[45]``, hold at SS between two slot-table registers.
No new path is among them. Timed with the flow's extraction of the same
layout, the worst path through a new cell has +82.3 ps of setup at SS
(``access_address[3]`` to ``bridge_read_data[15]``) and +16.0 ps of hold at
FF (a scan hop from ``u_output.dout_saturated[1]``).

Own checks
----------

On the same layout: the clock report (new flip-flops 291.3 to 315.7 ps,
``sclk`` skew 37.9 ps, the six spare flip-flops left out with their tied
clocks), size (SLVT 0%), views within 4.45 ps of the extracted block, the
two-copy bus, the four-state reset check (120 passed) and the scan check
(69 passed, the six spares counted apart) all passed.

======  ==========  ==========  ================
Corner  Setup       Hold        Clock to output
======  ==========  ==========  ================
SS      -0.50 ps    +0.46 ps    -4.45 ps
TT      -0.48 ps    +0.38 ps    -3.07 ps
FF      -0.42 ps    +0.38 ps    -2.52 ps
======  ==========  ==========  ================

The clock-to-output error grew from 0.57 ps to 4.45 ps at SS, at the hold
arc of ``dout_tag0[1]``. The tag registers now also drive the status
decode, and the view takes that internal load differently from the
extracted block. The error is on the safe side for hold at the neighbour
and under the 5 ps bar, but little margin is left. The two-copy bus with the
copies joined at the seam:

======  ============  ===========  ===========  ==========
Corner  Setup, views  Setup, flat  Hold, views  Hold, flat
======  ============  ===========  ===========  ==========
SS      +420.5 ps     +421.0 ps    +195.0 ps    +195.0 ps
FF      +642.4 ps     +642.6 ps    +95.6 ps     +95.7 ps
======  ============  ===========  ===========  ==========

Clock leaves
------------

The stage clocks each new flip-flop from the leaf of the nearest base
flip-flop that ``sclk`` reaches without a clock gate. Only 313 base
flip-flops qualify, and 27 of the 34 new ones found their nearest among the
input registers on ``clknet_leaf_76_sclk``. That leaf gained 27 sinks, and
three status flip-flops moved up to 5 um by the legalizer sit at its far
end. Their clock arrives at 315.7 ps and the ``sclk`` skew rose from 29.2 to
37.9 ps, which the sign-off command also reads. Both stay inside the window
of 250 to 350 ps and the 80 ps bound. Choosing the leaf after legalization
and spreading the new sinks over several leaves would give the skew back.
An earlier clock report of this layout, before the bracket names were
escaped, had read 290.0 to 301.8 ps and 29.4 ps, and the commit message of
the ECO stage quotes those figures.

The clock report fails a flip-flop named as a spare whose clock pin is not
tied low: with the new status flip-flops named as spares it printed
``FAIL spare u_regs.sat_status[0]$_SDFF_PP0_/CLK is not tied low``.

What failed or went unchecked
-----------------------------

The patch script's own check saw a change only where random vectors reach
it. Left out of ``eco/changed.txt``, the slave's registers passed the script
unseen, and only the equivalence check would have caught the missing
change. Leaving out the read data register fails the script, which is the
planted fault ``undeclared_change``. The DRC deck ran on 44 of the die's 220
windows. The SRAM figures rest on its typical-only Liberty view and are
estimates.
