019 First synthesis and placement of the 1.2288 GHz grade
=========================================================

The grade ``rsmp_fast`` is synthesized from the sources of release 1.1 at
an ``sclk`` period of 813.80 ps (``constraints/fast/func.sdc``, 24.5 ps of
setup uncertainty) and placed with scan, clock gates, OCV and uncertainty
on release 1.0's outline. The flow and settings are those of commit
``6419115`` (``make fast-place``). The locked testbench of release 1.1
passes its twelve runs at ``period_ns`` 0.8138 on these sources
(2.4576 GS/s, latency 12 in every run, ``make fast-function-checks``), and
the placed netlist is equivalent to them (``make fast-equivalence``).

Synthesis
---------

Synthesis at 813.80 ps gave nearly the cells and area of release 1.1 at
904.22 ps. Its own estimate of the layout misses the clock by 160 ps, but
that estimate buffers no high-fanout net and repairs nothing, and it read
-60 ps for release 1.1, which closed at +34.3 ps. The effort was tried at
the flow's medium and at high:

=========================  ================  ================  ================
Synthesis                  Release 1.1       Grade, medium     Grade, high
=========================  ================  ================  ================
Period                     904.22 ps         813.80 ps         813.80 ps
Cells (registers)          51,880 (11,839)   51,957 (11,839)   50,619 (11,839)
Area                       8,826.7 um2       8,881.5 um2       8,779.3 um2
Estimated worst slack [1]  -60.3 ps          -159.8 ps         -148.2 ps
=========================  ================  ================  ================

[1] The synthesis tool's own estimate, with ideal clocks and wires by
fan-out.

Floorplan and placement
-----------------------

The floorplan puts all 367 signal pins and the nine SRAMs where release
1.0's floorplan has them, read from its DEF by ``scripts/floorplan_query.py``,
and none had been put elsewhere by the base's scripts::

    floorplan: 367 pins and 9 SRAMs at release 1.0's positions (0 pins and 0 SRAMs had been put elsewhere)

Placement puts the three spare clusters of release 1.1 at the centre of the
cells that they serve (``spare_regs`` at 41.4, 48.9 um, ``spare_slots`` at
25.2, 51.3 um and ``spare_output`` at 183.8, 52.9 um), then repairs with
threshold swaps first. The swaps alone took the worst slack from -18.2 ps to
+34.4 ps with 11.9% of the cells in SLVT. The repair that follows sized and
buffered the rest, and swapped some cells back, which left 8.0% in SLVT:

==============================  ==============  ==============  ==============
Placement                       Release 1.0     Grade, medium   Grade, high
==============================  ==============  ==============  ==============
Worst slack before repair       -10.5 ps        -18.2 ps        -28.1 ps
After threshold swaps           not run         +34.4 ps        +21.3 ps
After repair                    +44.9 ps        +47.5 ps        +44.9 ps
Hold (ideal clocks)             +12.2 ps        +12.1 ps        +11.9 ps
SLVT share                      0%              8.0%            16.1%
Cells with taps                 59,103          58,884          57,116
Cell area                       9,420.0 um2     9,283.2 um2     9,172.6 um2
Utilization                     52.88%          52.18%          51.61%
==============================  ==============  ==============  ==============

The high effort places below the 52.0% floor of the utilization window with
twice the SLVT, so the grade keeps the flow's medium effort. At 52.18% the
grade lies 0.18 points above that floor. The placement of release 1.0 is
from ``build/rsmp/place/place.log`` of the same tree.

Worst paths by class
--------------------

``make fast-path-classes-only`` (``scripts/path_classes.tcl``) times the
placed design on wires estimated from placement with ideal clocks:

=========================  =========  =====================================================================
Class                      Slack      Worst path
=========================  =========  =====================================================================
Output scaling             +50.1 ps   ``u_output.select_rate[9]`` to ``product_high[25]`` of lane 1
Bank accumulate loop       +185.6 ps  ``accumulator[2]`` to ``accumulator[21]`` of bank 5
Slot table loop            +197.9 ps  ``phase_word[3]`` of channel 0 to ``pointer_word[1]`` of channel 14
Multipliers                +47.8 ps   ``u_offset_powers.op_mu[19]`` to ``partial_offset_low[14]``
SRAM reads                 +49.6 ps   read data of bank 4 to ``accumulator[44]``
SRAM writes                +549.6 ps  ``accumulator[43]`` to the write data of bank 0
Input ports                +251.3 ps  ``tbus_s_time[3]`` to the bus register
Output ports               +79.5 ps   bus register to ``tbus_n_time[12]``
=========================  =========  =====================================================================

Neither one-cycle loop is near the period at 813.80 ps. The slot table's
loop, which had 61.6 ps at 904.22 ps in run 004, is synthesized anew at the
grade's period and leaves 197.9 ps, so the SLVT that the plan gives both
loops first went where placed timing put the misses: the multipliers, the
output scaling and the SRAM reads.
