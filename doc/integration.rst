Galop-RSMP integration notes
============================

Eight copies of ``rsmp`` stack in a column, one for each receive path. Each
copy takes its path's down-converted slots on the west edge, sends its
resampled samples to the baseband on the east edge, and passes the timing
bus from its south edge to its north edge. Software configures each copy
through an AHB-Lite slave on the east edge.

Figures measured on the layout name the run that made them. Run 009 is the
routed layout of release 1.0, and its figures come from the routed DEF
(``build/rsmp/final/rsmp.def``) and the sign-off reports of that layout. Run
011 is release 1.1, the same layout with the saturation status added by a
functional ECO (``build/rsmp_eco/final/rsmp.def``). Run 016 is release 1.3,
the layout of 1.1 with a metal-only change (``build/rsmp_metal/final/rsmp.def``).
The sections after Release 1.1 give the figures of run 009. Those that the
ECO and the metal change can move are given again for runs 011 and 016 in
the tables of Releases 1.3 and 1.1, and the port margins and per-corner
clock tables were not written out again for them.
The section Release 2.0 describes the speed grade ``rsmp_fast``, built in
``build/rsmp_fast/``, with the figures of its sign-off in run 021. The pin
positions of this page hold for it, and the other measured timing, power,
IR-drop and chain figures do not.

Release 2.0, speed grade ``rsmp_fast``
--------------------------------------

Release 2.0 is a second speed grade of the block, ``rsmp_fast``, for columns
whose ``sclk`` runs at 1.2288 GHz (10 x 122.88 MHz). It is a new mask set
with the function, registers, pins and outline of release 1.1, closed at an
``sclk`` period of 813.80 ps. A copy takes 2.4576 GS/s, and the latency
stays at 12 ``sclk`` cycles (9.77 ns). ``CAPS`` reads 0x0000_2009, with
``METAL_REV`` 0 on the grade's first metal, so software programs both grades
alike and the chip's own identification names the grade (*Galop-RSMP
interface*, section Speed grades). All copies of a column run on one
``sclk``, so a column takes copies of one grade.

The grade drops in where a base copy stands. These are the same as in
releases 1.0 to 1.3, and the sections Column, Pins, Power and Reset and
start-up hold for them:

- the outline of 210.870 x 95.850 um, its placement in the column in R0 with
  no gap, and the keep-outs,
- every pin with its layer, position and order, the timing bus pins among
  them,
- ``VDD`` and ``VSS`` as 19 M9 straps each over the full height,
- the SRAM positions,
- the 16 scan chains and their ports, and the rules for shift.

The grade's sign-off configuration keeps ports, pins, pin order and outline
against the routed layout of release 1.0 in its frozen table, so the
sign-off command checks the drop-in in every whole run of the grade.

What you change for the grade:

==================  ===============================================================
Item                For ``rsmp_fast``
==================  ===============================================================
``sclk``            1.2288 GHz, 813.80 ps, setup uncertainty 24.5 ps, hold 8 ps.
                    ``hclk`` stays at 4.0 ns and scan shift at 5.0 ns
Crossings           Bounded at 813.80 ps, ``srst_n`` to its synchronizer too
Port budgets        The same absolute values as the base (``din_*`` 362 ps,
                    ``dout_*`` 452 ps, timing bus 452 ps each way, AHB-Lite
                    1.8 ns). The scan ports of chains 0 to 14 take 40% of the
                    period in the functional mode, 325.5 ps
Timing views        Liberty at SS, TT and FF timed at 813.80 ps, with the
                    grade's parasitics and constraints
Chain view          The grade's ``rsmp.scan``. The chains are stitched again by
                    location, so their order and lengths differ from release 1.1
                    and 1.3, whose chain view would unload a fast die wrongly
Supply current      About 11% more for each copy (below)
==================  ===============================================================

The clock insertion window (250 to 350 ps at SS, skew within 80 ps) is the
same as the base's. The margins in the sections Clocks and Port timing are
those of the base grade in run 009 and do not carry over to the grade.

Supply current
~~~~~~~~~~~~~~

*Galop-RSMP specification*, section Faster speed grade, estimated the
grade's power from run 009 at about 118 to 122 mW for a copy at SS: the
dynamic part scaled with the clock, more leakage from the SLVT cells, and
2 mW for each of the nine SRAMs. The sign-off of the grade (run 021) gives
118.1 mW on the sustained workload, 2.7 mW of it leakage. The current is
that power over 0.63 V, and a column's is eight times a copy's:

==================================  ==================  ==================
Quantity at SS                      Base, run 016       Grade, run 021
==================================  ==================  ==================
Power of one copy                   106.7 mW            118.1 mW
Current of one copy                 169 mA              187.5 mA
Current of a column of eight        1.35 A              1.50 A
Power of a column of eight          0.85 W              0.94 W
Static IR drop in the block, VDD    1.37%               1.48%
Static IR drop in the block, VSS    1.55%               1.67%
==================================  ==================  ==================

The grade keeps the grid of release 1.0, and the chip must deliver the
supply at the M9 straps along their whole length, as for the base (section
IR drop). Size the chip's feed to the straps for the grade's current. A
column fed only at its ends carries about 11% more current along its
straps than a column of the base grade.

Hand-off set
~~~~~~~~~~~~

``make fast-handoff`` collects the grade's hand-off set in
``build/rsmp_fast/handoff/``, with a ``MANIFEST`` of sizes and SHA-256
checksums:

====================================================  ==============================================================
File                                                  Contents
====================================================  ==============================================================
``rsmp.gds``, ``rsmp.def``                            Routed block of the grade
``rsmp.lef``                                          Abstract, with the outline and pins of the base
``rsmp_SS.lib``, ``rsmp_TT.lib``, ``rsmp_FF.lib``     Timing models at 813.80 ps
``rsmp.v``                                            Routed netlist
``rsmp_SS.spef``, ``rsmp_TT.spef``, ``rsmp_FF.spef``  Extracted parasitics
``rsmp_func.sdc``, ``rsmp_shift.sdc``                 Constraints of both modes as timed on the routed block
``rsmp.scan``                                         Scan chains of the grade in shift order, with clock and length
====================================================  ==============================================================

The files have the names of the base's set, and the cell is ``rsmp`` in
both grades, so keep the two sets apart by folder. The views are used as
the section Timing views describes. Two copies of the grade are assembled as
``rsmp_fast_pair`` (``make fast-pair``, ``build/rsmp_fast_pair/``) and take
the checks of ``rsmp_pair``.

Release 4.0, low-power mask set ``rsmp_lp``
-------------------------------------------

Release 4.0 is a low-power mask set of the base grade, ``rsmp_lp``. It has
the function, registers, ``CAPS`` value (0x0000_2009), pins, outline, SRAM
positions, latency (12 ``sclk`` cycles) and modes of release 1.1 at
1.10592 GHz, and software can't tell the two apart. Each bank SRAM's read
and write clock pins are gated by need, so the SRAMs take a clock edge only
for an access that a slot uses. It drops into the same column and pair as
release 1.1, and the sections Column, Pins, Power, Clocks, Port timing and
Reset and start-up hold for it. The figures of this section come from run
034, the whole sign-off of ``rsmp_lp`` under its limits, and from the power
table of run 035.

What you change coming from release 1.1:

==================  ===============================================================
Item                For ``rsmp_lp``
==================  ===============================================================
Outline, pins       None. Release 1.0's outline, pins, pin order, SRAM positions
                    and supply straps
Software            None. ``ID``, ``CAPS`` and every register read as on release 1.1
Timing views        The mask set's own LEF and Liberty at SS, TT and FF
Chain view          The mask set's own ``rsmp.scan``. The 16 chains keep their ports
                    and are stitched again on the mask set's placement, so their
                    order and lengths differ from release 1.1's
Supply current      Lower on schedules that repeat a channel within two slots or
                    leave cycles idle, the same on channels taken in turn (below)
Column supply       Size it from release 1.1's current, as before
==================  ===============================================================

Supply current
~~~~~~~~~~~~~~

The saving follows the schedule. A bank skips the SRAM read of a slot that
restarts its channel or that shares its channel with one of the two slots
ahead, and the write of a slot whose channel one of the two slots behind
holds. Idle cycles clock neither pin. The power table measures both releases
over the same windows of the locked testbench, each at SS with 2 mW for each
SRAM, and gives the current as that power over 0.63 V:

==================================================  =========  =========  =========  =========
Schedule (window of the testbench)                  1.1, mW    4.0, mW    1.1, A     4.0, A
                                                                          column     column
==================================================  =========  =========  =========  =========
Sustained workload, mixed traffic (throughput       111.45     87.66      1.415      1.113
window, edges 1344 to 9344)
Round robin of 32 channel slots, channels 0 to 27   107.35     100.77     1.363      1.280
enabled (edges 3244 to 4744)
Tone on three channels in turn (edges 318 to 9338)  106.17     106.40     1.348      1.351
One slot in four on random channels (edges 1244     85.04      42.39      1.080      0.538
to 3244)
==================================================  =========  =========  =========  =========

A copy draws one eighth of a column's current: 139.1 mA on the workload and
168.9 mA on the tone, against 176.9 mA and 168.5 mA for release 1.1.
Channels taken in turn at full rate, as in the tone, repeat no channel within
two slots, so nothing is saved and ``rsmp_lp`` costs 0.21% more than
release 1.1 for its 18 clock gates. The round robin saves 6.1% only because
four of its 32 slots carry disabled channels.

Size a column's supply from release 1.1's current, 1.42 A for eight copies
on the workload's window, because a full-rate schedule with no repeated
channel draws it on ``rsmp_lp`` too. The saving rests on the kit's
placeholder view of the SRAM, which charges 1.345 pJ on each edge of each
clock pin whatever its enables do, so every SRAM figure here, and the saving
with it, is an estimate. Measure it again on the SRAM that the chip takes.

Hand-off set
~~~~~~~~~~~~

``make lp-handoff`` collects the mask set's hand-off set in
``build/rsmp_lp/handoff/``, with a ``MANIFEST`` of sizes and SHA-256
checksums. It holds the files of the base's set, under the same names:
``rsmp.gds``, ``rsmp.def``, ``rsmp.lef``, ``rsmp_SS.lib``, ``rsmp_TT.lib``,
``rsmp_FF.lib`` (timing models at 904.22 ps, each written in a session of its
own corner), ``rsmp.v``, ``rsmp_SS.spef``, ``rsmp_TT.spef``,
``rsmp_FF.spef``, ``rsmp_func.sdc``, ``rsmp_shift.sdc`` and the chain view
``rsmp.scan``. The cell is ``rsmp`` in every release, so keep the sets apart
by folder, and take the mask set's chain view for its scan patterns: the
chain order of release 1.1 does not hold for it.

Pair ``rsmp_lp_pair``
~~~~~~~~~~~~~~~~~~~~~

Two copies of the mask set are assembled from the hand-off set as
``rsmp_lp_pair`` (``make lp-pair``, ``build/rsmp_lp_pair/``) by the pair flow
of the other releases: both in R0, stacked with no gap, 210.870 x 191.700 um,
the timing bus joined at y = 95.850 um. The seven checks of the other pairs
pass on it (run 035). The bus between the two copies, timed on the assembly
with each copy by its views and flat, meets setup with +433.9 ps at SS and
+651.3 ps at FF and hold with +180.2 ps at SS and +89.0 ps at FF, and the
two-copy testbench passes its 37 checks.

Release 3.0, eight-tap derivative ``rsmp8``
-------------------------------------------

Release 3.0 is the block at ``TAPS`` = 8, ``rsmp8``, for receive paths whose
channel plans accept eight taps per subfilter. It is a new mask set with the
function, registers, ports, clocks, modes, port budgets, latency (12
``sclk`` cycles, 10.85 ns) and scan chains of release 1.1, eight bank SRAMs
in place of nine, and an outline of its own. ``CAPS`` reads 0x0000_2008
(``TAPS`` 8, 32 channels, ``METAL_REV`` 0), so software programs it as it
programs release 1.1 and reads ``CAPS.TAPS`` to tell the two apart
(*Galop-RSMP interface*, section Eight-tap derivative). The figures of this
section come from run 029, the whole sign-off of the derivative under its
full limits, and from run 030 for its pair.

Filter
~~~~~~

The derivative takes the coefficient set for ``TAPS`` 8, so it gives other
outputs than release 1.1 for the same input. Its quantized set attenuates
the alias bands (passband edge 0.2, up to ``m`` = 64) by at least 49.2 dB,
the whole stopband from 0.8 to 64.2 by at least 44.9 dB, and its passband
ripple from 0 to 0.2 is 0.0223 dB (*Subfilter coefficients*, section
Results). Release 1.1 gives 48.3, 48.3 and 0.0818 dB. Check that the
channel plan of each receive path that takes ``rsmp8`` accepts 44.9 dB
between the alias bands.

Column
~~~~~~

The outline of ``rsmp8`` is 202.554 x 92.070 um (18,649.1 um2, 2.2:1), long
edges north and south. Place every copy in R0 on top of the one below with
no gap, as for the base. Copy ``k`` has its origin at (0, 92.070 ``k``) um,
so the column pitch is 92.070 um and a column of eight copies is 202.554 x
736.560 um (766.800 um for the base). The timing bus crosses each seam on
M5 at the x positions of release 1.0, and the M9 straps run through every
copy, as in the base column, so the section Column above holds with the
derivative's pitch. Program ``CTRL.SYNC_DELAY`` as there.

A column holds copies of one kind. ``rsmp8`` stacks only with ``rsmp8``.
Its width and its number of ``VDD`` straps differ from those of ``rsmp``
and ``rsmp_fast``, so in a mixed column a strap would end at a seam and the
east edges, with their pins, would not line up.

What you change coming from release 1.1:

==================  ===============================================================
Item                For ``rsmp8``
==================  ===============================================================
Outline             202.554 x 92.070 um, column pitch 92.070 um, column of eight
                    202.554 x 736.560 um
Pins                The same edges, layers and order. The east and west pins
                    stand at other heights, since the die is 3.78 um lower, and
                    the timing bus keeps the x of release 1.0
Supply straps       18 ``VDD`` and 19 ``VSS`` straps on M9 (19 of each in the
                    base), at the base's pitch and offset from the west edge
Software            ``CAPS`` reads 0x0000_2008. Registers, fields and the
                    programming sequence are those of release 1.1
Filter              ``TAPS`` 8, stopband 44.9 dB (above)
Timing views        The derivative's own LEF and Liberty at SS, TT and FF
Chain view          The derivative's ``rsmp.scan``, stitched by location on its
                    own placement, with the 16 chains and ports of release 1.1
Supply current      About 10% less for each copy (below)
==================  ===============================================================

The clocks, the port budgets, the reset and start-up sequence and the rules
for scan shift are those of release 1.1, and the constraints of the hand-off
set are written from them.

Supply current
~~~~~~~~~~~~~~

The plan estimated about 96 mW for a copy at SS, one SRAM and about 8% of
the logic fewer than release 1.1. The whole sign-off run of the derivative
(run 029) gives 96.3 mW on the sustained workload, 1.7 mW of it leakage:

==================================  ==================  ==================
Quantity at SS                      Base, run 016       ``rsmp8``, run 029
==================================  ==================  ==================
Power of one copy                   106.7 mW            96.3 mW
Current of one copy                 169 mA              152.8 mA
Current of a column of eight        1.35 A              1.22 A
Power of a column of eight          0.85 W              0.77 W
Static IR drop in the block, VDD    1.37%               1.45%
Static IR drop in the block, VSS    1.55%               1.51%
==================================  ==================  ==================

The derivative's worst drop lies at an SRAM, as in the base. Feed the
straps along their whole length as for the base (section IR drop).

Hand-off set
~~~~~~~~~~~~

``make rsmp8-handoff`` collects the derivative's hand-off set in
``build/rsmp8/handoff/``, with a ``MANIFEST`` of sizes and SHA-256
checksums:

====================================================  ==============================================================
File                                                  Contents
====================================================  ==============================================================
``rsmp.gds``, ``rsmp.def``                            Routed block of the derivative
``rsmp.lef``                                          Abstract, 202.554 x 92.070 um, M1 to M9 blocked
``rsmp_SS.lib``, ``rsmp_TT.lib``, ``rsmp_FF.lib``     Timing models at 904.22 ps, each written in a session of its
                                                      own corner
``rsmp.v``                                            Routed netlist
``rsmp_SS.spef``, ``rsmp_TT.spef``, ``rsmp_FF.spef``  Extracted parasitics (one set of rules, so the three are equal)
``rsmp_func.sdc``, ``rsmp_shift.sdc``                 Constraints of both modes as timed on the routed block
``rsmp.scan``                                         Scan chains of the derivative in shift order, with clock and
                                                      length
====================================================  ==============================================================

The files have the names of the base's set and the cell is ``rsmp``, so
keep the sets apart by folder. The views were timed against the extracted
block at each corner (``make rsmp8-check-views-only``) and agree within
0.72, 0.65 and 0.47 ps at SS, TT and FF, inside the 5 ps bar.

Pair ``rsmp8_pair``
~~~~~~~~~~~~~~~~~~~

Two copies of the derivative are assembled from the hand-off set as
``rsmp8_pair`` (``make rsmp8-pair``, ``build/rsmp8_pair/``), by the pair
flow of the base and the grade: both in R0, stacked with no gap, 202.554 x
184.140 um, the 49 bits of the timing bus joined at y = 92.070 um and the
M9 straps continuous through both copies. The seven checks of the other
pairs pass on it, and the deck's draws took in every window at the seam
with no marker (run 030). The bus between the two copies, timed on the
assembly with each copy by its views and flat, meets setup with +437.7 ps
at SS and +651.0 ps at FF and hold with +177.2 ps at SS and +86.5 ps at FF.
The two-copy testbench at ``TAPS`` = 8 passes its 37 checks.

Release 1.3
-----------

Release 1.3 is the block of release 1.1 with a metal-only change. The base
layers, every cell and its place, the outline, pins, pin order, abutment,
supply straps and keep-outs are those of 1.1, and the sign-off command's
frozen check found no cell added, removed, moved or resized (run 016). Only
the views, the netlist, the parasitics and the GDS of the hand-off are new,
and the column takes this block.

``CAPS`` bits 23:16 now hold ``METAL_REV``, which reads 1. ``CAPS`` reads
0x0001_2009 in release 1.3 and 0x0000_2009 in releases 1.0 to 1.2, so
software and production test can tell the two apart by that field. Every
other register behaves as in release 1.1 (``doc/interface.rst``).

The change cuts these masks again, and no other:

==============  =============================================================
Masks           Layers
==============  =============================================================
Metal           M1, M2, M3, M4, M5, M6, M7
Via             V1, V2, V3, V4, V5, V6
==============  =============================================================

V7, M8, V8, M9, the pin and label layers and every base layer are
identical to release 1.1 in the GDS. The block's LEF abstract and its
scan chain view are the same files as those of 1.1, byte for byte.

=====================================  ====================  ====================
Figure                                 Run 011 (1.1)         Run 016 (1.3)
=====================================  ====================  ====================
Setup at SS, hold at FF / SS           +34.3 / +7.0 / +20.2  +34.3 / +7.0 / +20.2
Mean ``sclk`` / ``hclk`` arrival, SS   294.6 / 296.4 ps      294.6 / 296.4 ps
Clock skew, port register skew         37.9 / 15.9 ps        38.1 / 15.9 ps
Power at SS (workload)                 106.7 mW              106.7 mW
IR drop, VDD / VSS                     1.37% / 1.55%         1.37% / 1.55%
Liberty views, worst error             4.45 ps               4.47 ps
Sample chains                          783 to 784            783 to 784
=====================================  ====================  ====================

The spare cells that remain, and what the next ``METAL_REV`` takes from
them, are listed in ``doc/floorplan.rst`` (section Metal change).

Release 1.1
-----------

Release 1.1 adds one register and changes nothing else that you integrate.
The outline, pins, pin order, abutment, supply straps and keep-outs are
those of release 1.0, and the sign-off command's frozen check proved that no
cell of 1.0 moved. The views, the netlist, the parasitics and the chain view
of the hand-off are new.

``SAT_STATUS`` at ``0x030`` holds one sticky bit for each channel, set when
a sample of that channel leaves either ``dout`` lane with its I or Q value
clipped by the output rounding. Software lowers the gain ahead of each
channel whose bit is set and writes the value it read back to clear exactly
those bits. A write and a set of one bit on the same ``sclk`` edge leave it
set. Release 1.0 answers an access to ``0x030`` with ERROR, so software can
tell the releases apart by reading it after reset (``doc/interface.rst``).

=====================================  ====================  ====================
Figure                                 Run 009 (1.0)         Run 011 (1.1)
=====================================  ====================  ====================
Setup at SS, hold at FF / SS           +34.5 / +6.7 / +21.5  +34.3 / +7.0 / +20.2
Mean ``sclk`` / ``hclk`` arrival, SS   293.1 / 296.4 ps      294.6 / 296.4 ps
Clock skew, port register skew         29.2 / 15.4 ps        37.9 / 15.9 ps
Power at SS (workload)                 106.6 mW              106.7 mW
IR drop, VDD / VSS                     1.37% / 1.55%         1.37% / 1.55%
Liberty views, worst error             0.71 ps               4.45 ps
Timing bus, hold at FF (views)         +95.4 ps              +95.6 ps
Sample chains                          779 to 783            783 to 784
=====================================  ====================  ====================

The ECO also left three clusters of spare cells (13 cells each, gates with
inputs tied low and two flip-flops with ``D`` and ``CLK`` tied low) beside
the register block, the slot table and the output stage, for a later
metal-only fix (``doc/floorplan.rst``, section Release 1.1 and spare cells).
The spare flip-flops stand on no scan chain.

Column
------

The outline of a copy is 210.870 x 95.850 um, with the long edges facing
north and south. Place every copy in orientation R0 (N) directly on top of
the one below, with no gap and no offset. Copy ``k`` (0 at the bottom) then
has its origin at (0, 95.850 ``k``) um in the column, and a column of eight
copies is 210.870 x 766.800 um. A flipped or shifted copy breaks both the
timing bus and the supply straps, which connect by abutment alone.

The pins ``tbus_n_*`` of copy ``k`` touch the pins ``tbus_s_*`` of copy
``k + 1`` at the seam. Both rows are on M5, in the same order and at the
same x positions, so the bus passes from copy to copy without a wire. The
bus is registered once in every copy, so copy ``k`` sees a strobe ``k``
cycles after copy 0. Program ``CTRL.SYNC_DELAY = N - 1 - k`` in a column of
``N`` copies, and one strobe makes its sync event on the same ``sclk`` edge
in every copy. With the strobe sampled by copy 0 on edge ``t``, that is edge
``t + N + 1``.

The chip's timing generator drives ``tbus_s_*`` of the bottom copy within
the input budget of the timing bus (see Port timing). The top copy's
``tbus_n_*`` may be left open.

The latency from a bin's closing slot to its output is 12 ``sclk`` cycles in
every copy, so the baseband can align the antennas with one fixed delay. The
testbench measured 12 with a spread of 0 in run 009.

Keep-outs
~~~~~~~~~

The block's cells and SRAMs stay inside a core with a margin of 1.08 um on
every side, but its wires reach the outline. Every signal pin lies on the
die edge and reaches 0.084 um (M4 and M5) or 0.070 um (M6) into the outline.
The LEF abstract blocks M1 to M9 over the whole outline. The chip must
therefore keep to these rules:

- Place no cell, wire or via of the chip inside the column's outline. The
  chip connects only to the signal pins and to the M9 supply straps.
- Reach each west and east pin from outside the outline, on the pin's layer
  and track, and keep every other chip wire at its layer's spacing from the
  outline.
- Route nothing across the column. Signals that pass it go round it.

Two copies of release 1.1 were assembled at the seam as ``rsmp_pair``
(``doc/floorplan.rst``) and put through the sign-off command's layout and
deck checks (run 013). That is the evidence for every seam of the column,
since each seam is the same:

- LVS traced each of the pair's ports to its copy's pin in the GDS, and each
  bus bit to its partner across the seam and to nothing else, so the
  abstract's pins agree with the layout.
- ``VDD`` and ``VSS`` each passed the power grid check as one net through
  both copies, joined only where the M9 straps touch at the seam.
- The deck found no marker in any window that it checked. It checks a
  fifth of the pair's windows in a run, so run 013 lists the seam windows
  that five draws checked and those that none did.
- Across the seam, the nearest shapes of the two copies that do not join
  lie 0.104 um apart on M3, 0.114 um on M4 and 0.067 um on M5, and none
  lie within 0.5 um on M1, M2 or M6 to M9; only the 49 bus pins on M5 and
  the 38 M9 straps touch (``scripts/seam_spacing.py`` on the pair's GDS of
  run 015, a measurement, not a check; the deck judges the spacing in the
  windows that it checks).

Tracks
~~~~~~

The outline's height of 95.850 um is not a whole number of the M4 pitch
(0.048 um) or the M6 pitch (0.064 um). The west and east pins of copy
``k`` lie on the block's own tracks counted from the copy's origin, so in a
grid that runs on from copy 0 the pins of every odd copy lie 42 nm above a
track on M4 and M6. Repeat the tracks of those layers from each copy's
origin where the chip reaches the pins, as the pair does, or let the router
reach the odd copies' pins off the grid.

The SRAM has no layout in the kit. In the GDS of release 1.1 its cell
(``fakeregfile_32x46``) holds the SRAM's LEF pins as metal, because the
block's supply vias land on the SRAM's M4 supply pins and a deck would
otherwise read those landings alone as M4 of even width. Keep that cell, or
replace it with the SRAM's layout, when you merge the block's GDS. The GDS
of release 1.0 has the cell empty.

Pins
----

Positions are pin centres along the edge, measured from the south-west
corner of the outline: y on the west and east edges, x on the south and
north edges. They come from the routed DEF of run 009 and are fixed by the
pin script, so they do not change from run to run.

On the west and east edges the pins alternate between M4 and M6 at a
nominal 0.144 um, and each pin sits on the nearest track of its layer. Two
neighbours are therefore 0.116 to 0.172 um apart, and pins on one layer are
0.288 um apart on M4 and 0.256 or 0.320 um apart on M6. Where a row lists
two layers, bit 0 (or the first pin) is on the first of them.

=====  ======================================================  =======  =========  =========  ==========
Edge   Pins, in order along the edge                           Layers   From (um)  To (um)    Pitch (um)
=====  ======================================================  =======  =========  =========  ==========
West   ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[7]``,      M4, M6   2.076      4.240      0.144
       ``scan_out[7]``
West   ``srst_n``                                              M4       41.292
West   ``din_valid``                                           M6       41.424
West   ``din_tag[0]`` to ``[4]``                               M4, M6   41.580     42.156     0.144
West   ``din_i0[0]`` to ``[15]``                               M6, M4   42.320     44.460     0.144
West   ``din_q0[0]`` to ``[15]``                               M6, M4   44.624     46.764     0.144
West   ``sclk``                                                M6       47.952
West   ``din_i1[0]`` to ``[15]``                               M4, M6   48.924     51.088     0.144
West   ``din_q1[0]`` to ``[15]``                               M4, M6   51.228     53.392     0.144
West   ``scan_en``                                             M4       91.308
West   ``scan_in[8]``, ``scan_out[8]`` to ``scan_in[15]``,     M6, M4   91.472     93.612     0.144
       ``scan_out[15]``
East   ``hresetn``                                             M4       35.196
East   ``ahb_hsel``, ``ahb_htrans[0]``, ``[1]``,               M6, M4   35.344     36.176     0.144
       ``ahb_hwrite``, ``ahb_hsize[0]`` to ``[2]``
East   ``ahb_haddr[0]`` to ``[11]``                            M4, M6   36.348     37.904     0.144
East   ``ahb_hwdata[0]`` to ``[31]``                           M4, M6   38.076     42.512     0.144
East   ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``        M4, M6   42.684     42.972     0.144
East   ``ahb_hrdata[0]`` to ``[31]``                           M6, M4   43.088     47.580     0.144
East   ``hclk``                                                M6       48.592
East   ``dout_valid[0]``, ``[1]``                              M4, M6   49.596     49.744     0.144
East   ``dout_tag0[0]`` to ``[4]``                             M4, M6   49.884     50.460     0.144
East   ``dout_i0[0]`` to ``[15]``                              M6, M4   50.576     52.764     0.144
East   ``dout_q0[0]`` to ``[15]``                              M6, M4   52.880     55.068     0.144
East   ``dout_tag1[0]`` to ``[4]``                             M6, M4   55.184     55.760     0.144
East   ``dout_i1[0]`` to ``[15]``                              M4, M6   55.932     58.064     0.144
East   ``dout_q1[0]`` to ``[15]``                              M4, M6   58.236     60.368     0.144
South  ``tbus_s_sync``, ``tbus_s_time[0]`` to ``[47]``         M5       20.028     26.940     0.144
North  ``tbus_n_sync``, ``tbus_n_time[0]`` to ``[47]``         M5       20.028     26.940     0.144
Both   ``VSS``, 19 straps over the full height                 M9       6.480      200.880    10.8
Both   ``VDD``, 19 straps over the full height                 M9       11.880     206.280    10.8
=====  ======================================================  =======  =========  =========  ==========

On the west edge the scan inputs lie on M4 and the scan outputs on M6 at
the south end, and the other way round at the north end. The pins between
41.292 and 53.392 um face the down-converter and those between 35.196 and
60.368 um on the east edge face the baseband and the fabric.

Power
-----

``VDD`` and ``VSS`` are the only supply pins. Each is a set of 19 M9
straps, 1.6 um wide and 10.8 um apart, that run the full height of the
copy. In the column the straps of the copies touch at every seam and form
19 unbroken straps of each supply. M8 and M9 carry only power, and signals
use M2 to M7.

Power at SS
~~~~~~~~~~~

The sign-off command measured the power of one copy at the slow corner
(0.63 V, 100 C) on the testbench's sustained workload, 8,467 ns at 1.10592
GHz with ``hclk`` at 250 MHz. The switching activity comes from a
simulation without cell delays, so glitch power is left out. The split
below is summed from the sign-off command's power of every instance. The
clock network is every cell whose output carries a clock (1,503 buffers,
inverters and clock gates), and the registers are the 11,805 scan
flip-flops, including the power at their clock pins.

==================================  ============  ============  ============
Part (run 009)                      Dynamic (mW)  Leakage (mW)  Total (mW)
==================================  ============  ============  ============
SRAMs, Liberty view (nine)          53.6          1.2           54.8
SRAMs, 2 mW each added                                          18.0
Clock network                       4.9           < 0.1         4.9
Registers                           13.4          0.3           13.7
Combinational logic                 14.9          0.4           15.3
**Total**                           86.7          1.9           106.6
==================================  ============  ============  ============

The SRAM rows, and with them the total, are estimates (see Estimates). From
the total of run 009, a copy draws about 169 mA from 0.63 V, and a column
of eight copies about 1.35 A and 0.85 W at the same workload.

IR drop
~~~~~~~

The specification holds the block's own static drop within 2% of the
supply (12.6 mV) at the slow corner, taking 2 mW for each SRAM, measured
from the M9 pins. The sign-off command counts each SRAM at its Liberty power
plus those 2 mW, 8.1 mW in all, which puts more current into the SRAMs than
the specification's figure. It solves the grid with every M9 strap held at
the ideal supply over its whole length.

======  ============  ==============  ==================================  ============================
Supply  Drop          Drop (mV)       Worst node                          Position (um)
======  ============  ==============  ==================================  ============================
VDD     1.37%         8.64            SRAM of bank 4                      167.524, 10.704
VSS     1.55%         9.75            SRAM of bank 8                      206.728, 9.936
======  ============  ==============  ==================================  ============================

These are the figures of run 009. Both worst nodes lie at an SRAM, so both
are estimates. The block's figure leaves no share of the 2% for the chip.
The chip must deliver the supply at the M9 straps, along their whole
length, and any drop in its own grid up to the straps is outside the block's
budget. If the column is fed only at its ends, the current of all eight
copies runs along the straps, and that drop is the chip's to count.

Clocks
------

=====  ========  ===========  =========  ============  =================  ================
Clock  Pin       Frequency    Period     Shift period  Setup uncertainty  Hold uncertainty
=====  ========  ===========  =========  ============  =================  ================
sclk   West, M6  1.10592 GHz  904.22 ps  5.0 ns        27.2 ps            8 ps
hclk   East, M6  250 MHz      4.0 ns     5.0 ns        120 ps             8 ps
=====  ========  ===========  =========  ============  =================  ================

In shift both clocks take 150 ps of setup uncertainty. The two clocks are
asynchronous. Every crossing inside the block passes a two-flop
synchronizer or a handshake, so the chip needs no phase relation between
them.

The block's clock trees keep the mean insertion delay at the registers
between 250 and 350 ps at SS, with a skew within 80 ps, which is the window
of the other copies and of the neighbours. The table gives the arrivals at the
flip-flops' clock pins in run 009. Skew is the spread from the earliest to
the latest flip-flop. At SS the skew among the port registers of run 009 was 15.4 ps
on ``sclk`` (221 registers) and 3.6 ps on ``hclk`` (81 registers). The
SRAMs' clock pins see ``sclk`` at 284.2 to 295.6 ps at SS (``make
clock-report`` on the same layout).

=====  ======  =========  ========  ========  =========
Clock  Corner  Mean (ps)  Min (ps)  Max (ps)  Skew (ps)
=====  ======  =========  ========  ========  =========
sclk   SS      293.1      276.6     305.8     29.2
sclk   TT      221.3      210.4     234.8     24.3
sclk   FF      180.5      171.7     194.5     22.7
hclk   SS      296.4      293.6     300.0     6.4
hclk   TT      215.7      213.4     218.6     5.2
hclk   FF      169.0      167.0     171.5     4.5
=====  ======  =========  ========  ========  =========

The port budgets below count from the mean arrival at the block's
registers. The chip's trees must therefore give the registers of every
neighbour that exchanges data with a copy (the down-converter, the
baseband, the AHB-Lite master and the copies above and below) the same
arrival as the block's own registers. Treat each copy's clock pin as a sink
with the block's insertion delay, which the Liberty models carry on their
clock pins.

Between two copies, a later ``sclk`` at the upper copy costs hold on the
timing bus and an earlier one costs setup. The difference between the
arrivals at the ``sclk`` pins of adjacent copies must stay inside the sum of
the ``tbus_n_*`` and ``tbus_s_*`` margins in the port timing table, which is
96.9 ps for hold at FF and 353.0 ps for setup at SS (run 009).

Port timing
-----------

The block was closed against the budgets below (``constraints/func.sdc``).
An input delay is the time from the clock edge at the block's registers to
the data at the pin, and the neighbour's launch and wire must fit in it. An
output delay is the time that the block leaves, before the next edge, for
the wire and the neighbour's capture. Every minimum delay is 0, so a
neighbour must not change an input before the clock edge at the block's
registers, and must not need an output held past it. Inputs were timed with
a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load.

The margin columns give the block's worst slack at each group in run 009,
setup at SS and hold at FF, on top of the budget. They absorb a difference
in clock arrival between a copy and its neighbour.

==================================  =====  ===========  ============  ============  ===========
Ports                               Clock  Input delay  Output delay  Setup margin  Hold margin
==================================  =====  ===========  ============  ============  ===========
``din_*``                           sclk   362 ps                     267.0 ps      17.0 ps
``tbus_s_*``                        sclk   452 ps                     192.9 ps      20.5 ps
``tbus_n_*``                        sclk                452 ps        160.1 ps      76.4 ps
``dout_*``                          sclk                452 ps        268.3 ps      45.8 ps
``ahb_*`` inputs, ``hresetn``       hclk   1.8 ns
``ahb_hrdata``, ``ahb_hreadyout``,  hclk                1.8 ns        1,903.3 ps    49.3 ps
``ahb_hresp``
``scan_in[14:0]``,                  sclk   361.7 ps     361.7 ps
``scan_out[14:0]``
``scan_in[15]``, ``scan_out[15]``   hclk   1.6 ns       1.6 ns
==================================  =====  ===========  ============  ============  ===========

Measured at the ``sclk`` pin, the ``din_*`` budget is 362 ps plus the
insertion delay of the corner (293.1 ps at SS in run 009). The scan ports
take 40% of their clock's period in the functional mode. In shift every
port has 2.0 ns of input and output delay against the 5.0 ns shift clock.

``hresetn`` is released on an ``hclk`` edge, as AHB defines it, and is
timed as an ``hclk`` input, so the chip must drive it from the fabric's
``hclk`` domain. ``srst_n`` is asynchronous and passes a two-flop
synchronizer. Its path from the pin to the first stage is bounded at one
sample period (904.22 ps) with no hold check, so the chip needs only a
clean edge on it.

Timing views
------------

``make views`` writes the LEF abstract and one Liberty model for each
corner into ``build/rsmp/views/``, and ``make handoff`` collects them in
``build/rsmp/handoff/`` with the GDS, the routed netlist and DEF, the
parasitics of each corner, the constraints of both modes and the chain view
(see Scan), and lists every file with its size and SHA-256 checksum in
``MANIFEST``. The views and the parasitics come from the sign-off
extraction of the routed block. The kit has one set of RC rules for every
corner, so the three SPEF files are identical. The constraints
``rsmp_func.sdc`` and ``rsmp_shift.sdc`` are the modes' constraints as the
timer read them on the routed block, with each port budget counted from the
clock pin of the register that stands for the mean arrival.

======  =================  ================
Corner  Model              Conditions
======  =================  ================
SS      ``rsmp_SS.lib``    0.63 V, 100 C
TT      ``rsmp_TT.lib``    0.70 V, 25 C
FF      ``rsmp_FF.lib``    0.77 V, 0 C
======  =================  ================

Every arc counts from the macro's clock pin and contains the block's clock
tree, so time the top with propagated clocks. To read the models as the
block was signed off, the top must add what the tables leave out:

================================  ===============================================
Item                              Block's value
================================  ===============================================
On-chip variation                 5% early and late on cells. Apply it to the
                                  macro instances, because the clock-to-output
                                  tables hold none
SRAM derate                       10% on its cells, inside the block. No port arc
                                  passes through an SRAM
Clock uncertainty                 As in the clock table. The models hold none
Port drivers and loads            None in the models. The top supplies its own
================================  ===============================================

The models cover the functional mode. Shift has no views. ``srst_n`` is
bounded with ``set_max_delay -ignore_clock_latency``, which a model cannot
express, so the model reads it about one insertion delay too optimistic.
Leave it untimed at the top, because the block's sign-off judges it.

How the models were built and how closely they follow the routed block is
in *Galop-RSMP block views*, sections Using the models and Checks.

Reset and start-up
------------------

1. Hold ``srst_n`` and ``hresetn`` low for at least eight ``hclk`` cycles,
   with both clocks running.
2. Release ``hresetn`` on an ``hclk`` edge and ``srst_n`` at any time. The
   last ``sclk`` edge in reset is the second that samples ``srst_n`` high.
   Start the first access at least five ``hclk`` cycles after the rise of
   ``srst_n``, because earlier accesses get an ERROR response.
3. Write ``CTRL.SYNC_DELAY`` in every copy as the Column section gives it.
   If several copies must change together, set ``CTRL.ARM_TIME_EN``.
4. Write ``RATE_PENDING[c]`` and ``ENABLE_PENDING`` for the channels. With
   ``ARM_TIME_EN`` set, write the same ``ARM_TIME`` in every copy, a count
   that the timing bus reaches after your last ``ARM`` write and less than
   2^47 counts before the strobe that is to apply the change.
5. Write ``ARM`` in every copy, then let the timing generator send a
   strobe. ``ARM`` reads 0 for each channel that the event loaded, and
   ``ENABLE_ACTIVE`` and ``RATE_ACTIVE[c]`` show the new values.
   ``EVENT_COUNT`` counts every event, also one whose strobe did not
   qualify.

A later rate or enable change repeats steps 4 and 5. Slots that were in the
pipeline at the event finish normally, and the bins still open in the banks
are dropped. A change of ``SYNC_DELAY`` while a strobe is in flight can drop
or repeat that strobe's event, which changes only ``EVENT_COUNT`` when no
channel is armed, so write ``CTRL`` before you arm, or while no strobe is in
flight.

Every access needs ``sclk`` running. An access to a copy whose ``sclk`` is
stopped waits with ``ahb_hreadyout`` low until ``sclk`` runs again or
``hresetn`` is asserted, and ``srst_n`` does not end it, so address a copy
only while its ``sclk`` runs. ``hclk`` may stop while no access is in
flight.

The SRAMs need no clearing after power-up. The first slot of a channel
after an event reads zero in place of the SRAM word, so their contents never
reach an output.

A copy in reset still forwards the timing bus, so you can reset one copy
without disturbing those above it. A strobe that a copy samples while its
sample domain is in reset makes no event there, except one sampled on the
last edge in reset. ``hresetn`` alone may be as short as one ``hclk`` cycle,
and the sample domain keeps running through it. The full behaviour of each
reset is in *Galop-RSMP specification*, section Resets.

Scan
----

Every flip-flop is a scan flip-flop of the kit (``SDFH``, 11,839 in
release 1.1) on one of 16 chains, and no chain mixes clocks. Chains 0 to 14 hold
the ``sclk`` flip-flops and chain 15 the ``hclk`` flip-flops. ``scan_en``
selects the scan input of every flip-flop and is the test enable of every
clock gate, so all gated clocks run while it is high.

=====  ==================  ===================  =====  ======  ===================
Chain  Input               Output               Clock  Length  ``scan_out`` shows
=====  ==================  ===================  =====  ======  ===================
0      ``scan_in[0]``      ``scan_out[0]``      sclk   784     True
1      ``scan_in[1]``      ``scan_out[1]``      sclk   784     True
2      ``scan_in[2]``      ``scan_out[2]``      sclk   784     True
3      ``scan_in[3]``      ``scan_out[3]``      sclk   784     True
4      ``scan_in[4]``      ``scan_out[4]``      sclk   784     True
5      ``scan_in[5]``      ``scan_out[5]``      sclk   784     True
6      ``scan_in[6]``      ``scan_out[6]``      sclk   784     True
7      ``scan_in[7]``      ``scan_out[7]``      sclk   784     True
8      ``scan_in[8]``      ``scan_out[8]``      sclk   784     True
9      ``scan_in[9]``      ``scan_out[9]``      sclk   783     Inverted
10     ``scan_in[10]``     ``scan_out[10]``     sclk   783     Inverted
11     ``scan_in[11]``     ``scan_out[11]``     sclk   783     Inverted
12     ``scan_in[12]``     ``scan_out[12]``     sclk   783     Inverted
13     ``scan_in[13]``     ``scan_out[13]``     sclk   783     Inverted
14     ``scan_in[14]``     ``scan_out[14]``     sclk   783     Inverted
15     ``scan_in[15]``     ``scan_out[15]``     hclk   85      Inverted
=====  ==================  ===================  =====  ======  ===================

The lengths are those of release 1.1 (run 011) and add up to 11,839. The
ECO of release 1.1 stitched its 34 new flip-flops into the shortest sample
chains, so every sample chain is one or two flip-flops longer than in
release 1.0. The flip-flops have
only a QN output, and each stage drives the next stage's scan input from
QN, so every stage inverts. A bit shifted in on ``scan_in`` leaves
``scan_out`` after as many cycles as the chain is long, inverted when the
length is odd. The scan shift check found no inverter between the stages
and confirmed the length, order and polarity of every chain on the routed
netlist of run 009.

While it shifts, the tester must hold:

- ``scan_en`` at 1,
- ``srst_n`` at 1,
- both ``sclk`` and ``hclk`` running at 200 MHz (5.0 ns).

The phase between the two clocks is free in shift, because no chain passes
from one clock to the other. Neither sign-off mode times a change of
``scan_en``, because each holds it constant, so switch it only while both
clocks are stopped. In shift the scan ports kept at least 2.5 ns of setup
margin at SS and 15.3 ps of hold margin at FF against their 2.0 ns budgets
(run 009). Outside shift each
``scan_out`` pin shows the last flip-flop of its chain and has no defined
value, so the chip must not use it.

The chain view ``build/rsmp/final/rsmp.scan`` is the hand-off list of the
chains for the chip's test tools. It is written with the routed block. Each
line that does not start with ``#`` holds one chain: its index, its
``scan_in`` port, its clock port, its length ``L``, the ``L`` flip-flop
instances in shift order from ``scan_in``, and its ``scan_out`` port.
Instance names are those of the routed netlist (``build/rsmp/final/rsmp.v``)
without the Verilog escape, and buffers on the scan nets are not listed.
The format is described fully in *Reset and scan checks*, section Scan
chain view.

Estimates
---------

The SRAM's Liberty view is typical only. The block times the SRAM at every
corner with a 10% derate and counts its power at the typical figures. The
SRAM rows and the total of the power table, both IR-drop figures, and every
slack of a path through an SRAM are therefore estimates. The worst of those
slacks in run 009 are:

========================================  ==========================================
Path                                      Slack
========================================  ==========================================
From an SRAM's read data, setup at SS     53.7 ps (bank 0 into its accumulator)
Into an SRAM's write data, hold at FF     24.2 ps (bank 8)
========================================  ==========================================

The Liberty view gives each SRAM 6.1 mW on the workload of run 009. The
block's worst setup path at SS (34.5 ps in run 009) does not touch an SRAM.

What is not checked
-------------------

- A pair of copies was assembled and checked (run 013), not a column of
  eight. The pair shows the seam, the bus and the straps joined. It does
  not show the drop along the straps of a column fed only at its ends, or
  the skew that the chip's clock trees leave between copies.
- The deck checks a fifth of the pair's windows in a run. Run 013 lists the
  seam windows that no run checked.
- No top has been routed to the pins through the blocked layers.
- The chip's supply network up to the M9 straps is not modelled, and the
  drop along the straps of a column is not known.
- Capture cycles (``scan_en`` at 0 between shifts) were neither timed as a
  mode of their own nor simulated. They fall under the functional
  constraints, whose ``sclk`` to ``hclk`` crossings have no hold check, so
  pulse only one of the two clocks in a capture cycle.
