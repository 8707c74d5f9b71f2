Galop-RSMP floorplan and clocking
=================================

The ``rsmp`` macro is a rectangle 2.2 times as wide as it is tall, with its
long edges facing north and south so that eight copies stack in a column.
Samples enter on the west edge and leave on the east edge, and the logic is
laid out in three bands in pipeline order between them. The bank SRAMs, one
for each of the ``TAPS`` coefficients of a subfilter, stand in two rows in
the east band against the north and south edges, with their pins facing west
towards the logic that feeds them. The timing bus
crosses the west band from its south pins to its north pins.

``TAPS`` is 9, the value whose synthesized cell count comes nearest the
50,000-cell estimate. Every figure below comes from a run of ``make place``
at ``TAPS = 9``, and the run record that produced it is named beside it.
The outline was derived as shown below and fixed at RTL freeze, after which
it is a limit of the specification (210.870 x 95.850 um, a die area of
20,200 to 20,212 um2 at a ratio of 2.19 to 2.21).

Building the floorplan
----------------------

You build the floorplan and the placement from a clean checkout with::

    make floorplan      # synthesis, die, SRAMs, pins, power grid, scan flip-flops
    make place          # placement, scan chains, repair and reports
    make check-floorplan

``flow/floorplan.tcl`` takes the fixed die and core from
``flow/settings.tcl`` and prints the utilization that it expects at
placement and the one that it builds. Nothing in the flow names an SRAM
instance or a pin position. The SRAMs are found by their master and ordered
by the bank index in their instance name, and the pins are found by their bus
names. The floorplan check fails when the die differs from the fixed
outline, when the ratio leaves 2.19 to 2.21 or when the long edges do not
face north and south.

Unit areas
----------

The areas below are the synthesized cell areas of each unit, by the kit's
LEF sizes, from the synthesis that keeps every module as a group of cells
(``make unit-areas``, ``runs/004-nine-taps.rst``). That build has the same
51,683 cells as the flat one, the nine SRAMs among them. The scan column is the area that the swap
to scan flip-flops adds.

========================  ======  =====  ==========  ==========  ======
Unit                       Cells  Flops  Area (um2)  Scan (um2)  Band
========================  ======  =====  ==========  ==========  ======
``rsmp_input``                71     70        20.5         5.1  West
``rsmp_slot_table``         7837   3459      1477.0       252.2  West
``rsmp_regs``                101     69        24.2         5.0  West
``rsmp_bridge_sample``      1266     80       185.0         5.8  West
``rsmp_timing_bus``          412    145        67.5        10.6  West
``rsmp_sync`` (reset)          4      2         0.7         0.1  West
``rsmp_offset_powers``      1055    239       160.8        17.4  Middle
``rsmp_tv_mult``            6191    662       866.5        48.3  Middle
``rsmp_subfilter``          6386   2511      1224.8       183.1  Middle
``rsmp_branch_sum``         8259    859      1174.7        62.6  Middle
``rsmp_scatter``            7645    930      1034.7        67.8  East
``rsmp_bank`` (9)           6832   2214      1062.7       161.4  East
``rsmp_output``             5108    480       704.9        35.0  East
``rsmp_ahb_slave``           176     84        33.2         6.1  East
Top level                    331      0        22.0         0.0  East
**Total**                  51674  11804      8059.3       860.5
========================  ======  =====  ==========  ==========  ======

The nine SRAMs add 9 x 6.08 x 16.8 = 919.3 um2.

Die size
--------

Utilization is counted as the sign-off command counts it, as cells, taps and
SRAMs over the core area at placement. Placement adds port buffers and
repair, so the core was sized for the synthesized area grown by the share
that placement added in the runs before it. The die below was derived so and
is now fixed in ``flow/settings.tcl``:

=====================================  =====================  ===================================
Quantity                               Value                  Source
=====================================  =====================  ===================================
Synthesized cells                      8059.3 um2             ``runs/004-nine-taps.rst``
Scan swap                              860.5 um2              Swap of 11,804 flip-flops
SRAMs                                  919.3 um2              LEF
Growth in placement                    6%                     ``runs/003-first-placement.rst``
Taps                                   83.8 um2               2,874 taps, 0.108 x 0.27 um
Target utilization                     53%                    Specification
Core                                   208.710 x 93.690 um    347 rows of 3865 sites
Core margin                            1.08 um                ``flow/settings.tcl``
Die                                    210.870 x 95.850 um    Ratio 2.200
=====================================  =====================  ===================================

The core margin keeps the M5 and M6 straps clear of the pins, which lie on
the die edge. The die height was rounded to whole rows and the width to
whole sites, with the ratio of the die held at 2.2. The placement in
``runs/004-nine-taps.rst`` reached 52.81% utilization, and the one with the
SRAMs on the track grid in ``runs/009-fixed-outline.rst`` 52.88%.

Bands
-----

A band's width is its cells, grown by 6%, with their scan area and SRAMs,
spread at 53% over the core height of 93.69 um:

======  ================================================  ===========  ==========
Band    Units                                             Area (um2)   Width (um)
======  ================================================  ===========  ==========
West    Input, slot table, registers, sample half of the  2160         43.5
        bridge, timing bus, reset synchronizer
Middle  Offset powers, multipliers, subfilters,           3944         79.4
        cross-branch sum
East    Scatter, banks with SRAMs, output, AHB-Lite       4219         85.0
        slave
======  ================================================  ===========  ==========

The five SRAM columns take 98.0 um at the east end, 13 um more than the east
band's area asks, because bank 8 has its column to itself. The middle band
is left about 67 um for an area that asks 79 um, so the subfilters and the
cross-branch sum reach into the channels between the first SRAM columns. No
fence holds a band. The pins at both ends and the SRAMs pull each unit into
its place. In the placement of ``runs/004-nine-taps.rst`` the middle 80% of
each unit's flip-flops lay at these x positions:

=======================  ============  =============================
Unit                     x (um)        Band boundary (um)
=======================  ============  =============================
Slot table               7 to 48       West ends at 44.6
Offset powers            28 to 68
Multipliers              58 to 80
Subfilters               80 to 147
Cross-branch sum         95 to 140     SRAM columns begin at 111.8
Scatter                  129 to 175
Banks                    121 to 194
Output                   179 to 206
AHB-Lite slave           200 to 203    Placement region
=======================  ============  =============================

The AHB-Lite slave's registers are bound to a region 10 um wide against the
east edge beside its pins (``flow/regions.tcl``). Without it they followed
the bridge to x = 56 to 120, away from ``hclk`` and the AHB-Lite pins
(``runs/002-first-floorplan.rst``).

SRAM rows
---------

Bank ``k`` stands in column ``k / 2``, at the south edge for an even ``k``
(orientation R0) and at the north edge for an odd ``k`` (MX), so both rows
show their pins to the west and their pin order mirrors about the centre
line. The SRAM's signal pins are 0.096 um apart, at 0.108 um plus multiples
of 0.096 um from its base, and the kit's M4 tracks lie at 0.012 um plus
multiples of 0.048 um. Each SRAM therefore stands on the row nearest its
edge at which its origin is on the row and site grid and every signal pin is
on an M4 track. Rows and these tracks meet every 2.16 um (eight rows). The
south SRAMs stand on row 4 (y = 2.160 um, 1.08 um above the core) and the
north SRAMs on row 280 (y = 76.680 um, their top 1.29 um below the core
edge). The rows between an SRAM and the core edge are cut with the
SRAM's keep-out, so no cell is placed there. Placing the SRAMs flush and
flipped (south MX, north R0), which also meets both grids, turned the read
data pins towards the middle of the die and left four congested edges in
the east band (``runs/009-fixed-outline.rst``). Each bank's cluster of scatter registers, forward muxes, adder,
accumulator and hold buffers lies in the channel west of its SRAM. The
synthesized bank takes 118.1 um2 and its scan flip-flops 17.9 um2, which at
the band's density needs the 190 um2 that the plan allowed. The cluster is
therefore 190 / 16.8 = 11.31 um wide, and a column is

    6.08 + 11.31 + 2 x 1.08 = 19.55 um, rounded up to 19.602 um (363 sites)

The last column's SRAMs end within one site of the east edge of the core.
No row and no cell lies within 1.08 um (x) and 0.54 um (y) of an SRAM.

The sizes for every accepted ``TAPS`` come from the same scripts
(``runs/001-first-synthesis.rst``):

====  ======  =======  ==================  ===========  ==============
TAPS  Cells   Columns  Die (um)            East band    East share
====  ======  =======  ==================  ===========  ==============
6     41665   3        188.892 x 85.860    58.8 um      31% of core
7     43802   4        195.426 x 88.830    78.4 um      41% of core
8     47820   4        203.742 x 92.610    78.4 um      39% of core
9     51683   5        210.870 x 95.850    98.0 um      47% of core (built)
10    55367   5        219.186 x 99.630    98.0 um      45% of core
====  ======  =======  ==================  ===========  ==============

Every one of these floorplans was built, with its pins. With an odd
``TAPS`` the last column holds one SRAM on the south edge and leaves its
north corner to the logic. At 9 and 10 the fifth column leaves the middle
band narrower than its area asks, as shown above. The placement at
``TAPS = 8`` met timing with 58.4 ps to spare (``runs/003-first-placement.rst``)
and the one at 9 with 38.6 ps.

Pins
----

Every signal pin lies on the die edge, on a routing track of its layer.
Pins of a group are 0.144 um apart (three M4 tracks) and alternate between M4
and M6 on the west and east edges. The clock pins have about 1 um of free
edge on each side (0.972 um to ``din_i1[0]`` in the routed DEF of run 009, because ``sclk`` takes the
track nearest the centre line).

=====  ======  ==================================================================
Edge   Layers  Pins from south to north, or from west to east
=====  ======  ==================================================================
West   M4, M6  ``scan_in`` and ``scan_out`` of chains 0 to 7 at the south end,
               ``srst_n``, ``din_valid``, ``din_tag``, ``din_i0``, ``din_q0``,
               ``sclk`` (M6) at the centre line, ``din_i1``, ``din_q1``, then
               ``scan_en`` and chains 8 to 15 at the north end
East   M4, M6  Between the SRAM rows: ``hresetn``, ``ahb_*`` inputs and
               outputs, ``hclk`` (M6), then ``dout_valid``, ``dout_tag0``,
               ``dout_i0``, ``dout_q0``, ``dout_tag1``, ``dout_i1``,
               ``dout_q1``
South  M5      ``tbus_s_sync``, ``tbus_s_time[0]`` to ``[47]``, centred on the
               west band, 0.144 um apart
North  M5      ``tbus_n_*`` in the same order, layer and x positions as the
               south pins
Die    M9      ``VDD`` and ``VSS`` straps across the whole height
=====  ======  ==================================================================

The 163 east pins and ``hclk`` take 25.5 um between the SRAM rows, which
leave 59.0 um at ``TAPS = 9`` and 49.0 um at ``TAPS = 6``.

Power grid
----------

=======  ==========================  ========  =========  ========================
Layer    Shape                       Width     Pitch      Joined to
=======  ==========================  ========  =========  ========================
M1, M2   Rails along every row       0.018 um  0.54 um    Each other, M5
M5       Vertical straps             0.12 um   5.4 um     M2, M6
M6       Horizontal straps           0.288 um  5.4 um     M5, M7
M7       Vertical joints             0.544 um  10.8 um    M6, M8
M8       Horizontal mesh             1.6 um    10.8 um    M7, M9
M9       Vertical mesh, block pins   1.6 um    10.8 um    M8
M5       Straps over each SRAM       0.216 um  0.76 um    SRAM's M4 rails, M6
M6       Straps over each SRAM       0.288 um  2.16 um    M5, M7
M7       Straps over each SRAM       0.544 um  1.52 um    M6, M8
=======  ==========================  ========  =========  ========================

M6 and M8 run the same way, so the M7 joints carry the current between them.
With one joint of each supply every 10.8 um they cover about a tenth of M7.
The M9 straps run the full height of the die, so stacked copies join through
them and the chip feeds each copy there. The
vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and
M9 a cut pitch of 0.114 um, which the kit's spacing rules need.

Each SRAM takes its whole current through its eleven M4 rails of each
supply. With M5 straps alone over it (0.12 um every 1.52 um), the static
drop at the SRAMs reached 5.07% at the slow corner in the first sign-off
runs (``runs/007-reset-register-signoff.rst``). The SRAM grid therefore has
its own dense M5, M6 and M7 straps, which join the M8 mesh directly above
it. The SRAMs' pins lie on M4 at their west edge and no bank signal needs to
cross above an SRAM, so the straps take no routing that the banks use. ``runs/008-sram-power-grid.rst``
gives the figures.

Scan
----

Every flip-flop is the kit's scan flip-flop. Synthesis maps to plain
flip-flops of the same drive, because the kit's only Q-output flip-flop has
no scan twin, and ``flow/scan_swap.tcl`` swaps each of them after the
floorplan. The swap keeps the instance name, its nets and its placement
region.

``flow/scan_stitch.tcl`` stitches the chains after a first rough global
placement. Chains 0 to 14 hold the ``sclk`` flip-flops, cut into horizontal
strips of equal count from south to north. Within a strip a chain runs east
along the lower half and back west along the upper half, so both of its ends
lie near its pins on the west edge. Chain 15 holds the ``hclk``
flip-flops. Each chain ends on a flip-flop that the domain reset clears and
that is no synchronizer's first stage, so that ``scan_out`` is known after
reset. A strip without such a flip-flop takes the nearest one from another
strip of its clock.

The chain lengths below are those of the chain view of the layout in
``runs/009-fixed-outline.rst``.

=======  =====  ==========================
Chains   Clock  Flip-flops
=======  =====  ==========================
0 to 14  sclk   779 to 783, 11,720 in all
15       hclk   85
=======  =====  ==========================

Clocking
--------

=====  =======  =============  ==============  ==========  ===========  =======
Clock  Pin      Period (func)  Period (shift)  Setup unc.  Hold unc.    Source
=====  =======  =============  ==============  ==========  ===========  =======
sclk   West M6  904.22 ps      5.0 ns          27.2 ps     8 ps         Limits
hclk   East M6  4.0 ns         5.0 ns          120 ps      8 ps         Limits
=====  =======  =============  ==============  ==========  ===========  =======

In shift mode both clocks take 150 ps of setup uncertainty. The constraints
are ``constraints/func.sdc`` and ``constraints/shift.sdc``, which share
``constraints/common.sdc``, and the layout reads ``constraints/flow.sdc``.
That file is the functional mode with ``scan_en`` left free, so that repair
builds the ``scan_en`` tree and later pads the shift paths for hold.
``scan_en`` reaches the registers of both clocks, so it has an input delay
of 20% of the sample period (181 ps) against each clock. Its paths into the
other clock's registers fall under the crossing bound, which leaves the
``scan_en`` tree about 420 ps from the pin to every ``SE`` pin. No timing
exception covers ``scan_en`` in the layout.

Port delays count from the mean clock arrival at the registers. The two
clocks are asynchronous, and each crossing is bounded by one functional
``sclk`` period (904.22 ps) of data path delay with no hold check. One
input has a bound of its own: ``srst_n`` passes a two-flop synchronizer
and gets the same bound. ``hresetn`` is registered on ``hclk`` before the
sample domain's synchronizer, so that crossing starts at a flip-flop like
the others. In shift mode ``srst_n`` is
held high.

Cells and nets are derated by 5% early and late, and the SRAM, whose
Liberty view is typical only, by 10%. The clock trees are built in a later
stage. The placement is timed with ideal clocks.

Release 1.1 and spare cells
---------------------------

Release 1.1 keeps the floorplan, pins, placement and clock trees of release
1.0. ``flow/eco.tcl`` adds the cones of the saturation status to the routed
database of 1.0 in free sites near the logic that they join, with every
cell of 1.0 fixed, and removes the gates of 1.0 that no longer drive
anything. The 34 new flip-flops (``u_regs.sat_status`` and
``u_output.dout_saturated``) take ``sclk`` from the leaf net of the nearest
base flip-flop that ``sclk`` reaches without a clock gate, and each is
stitched into the shortest sample chain after the chain member nearest to
it. In run 011 the sample chains then hold 783 or 784 flip-flops (11,754 in all) and
chain 15 is unchanged.

The ECO also leaves three clusters of spare cells for a later metal-only
fix. The centres below are those of the layout of run 011. Each is placed at the mean position of the cells of its unit, after
the new cells, and legalized into free sites. The register block
(``u_regs``) stands inside the slot table's band, so its cluster and the
slot table's lie about 2.5 um apart.

================  ===============  ===========================================
Cluster           Centre (um)      Beside
================  ===============  ===========================================
``spare_regs``    30.3, 52.0       The register block (``u_regs``)
``spare_slots``   27.8, 52.1       The slot table (``u_slot_table``)
``spare_output``  188.4, 63.4      The output stage (``u_output``)
================  ===============  ===========================================

Every cluster holds the same mix, 13 cells and 1.62 um2 by the cells' LEF
sizes:

===================  =====  ============  =================================================
Cell                 Count  Area (um2)    Inputs
===================  =====  ============  =================================================
``INVx2``            2      0.117         Tied low
``NAND2x1``          2      0.175         Tied low
``NOR2x1``           2      0.175         Tied low
``AO22x1``           1      0.131         Tied low
``OA22x2``           1      0.146         Tied low
``XOR2x1``           1      0.175         Tied low
``BUFx2``            1      0.073         Tied low
``DFFHQNx1``         2      0.583         ``D`` and ``CLK`` tied low
``TIELOx1``          1      0.044         Drives the cluster's inputs
===================  =====  ============  =================================================

The gates are marked do-not-touch, so repair leaves them alone. The spare
flip-flops are not, because the tree builder refuses a do-not-touch
flip-flop, and the repair of the ECO gave each of their tied pins a tie cell
of its own (12 more ``TIELOx1``, 0.52 um2). The three clusters with those
ties take 5.38 um2. A metal fix reaches a spare by cutting its input from the
tie net and joining its pins on the routing layers. The spare flip-flops
are no scan flip-flops and stand on no chain, and the clock report leaves
them out only while their clock pin is tied low.

Metal change (release 1.3)
--------------------------

Release 1.3 changes the metal layers of the release 1.1 block and nothing
below them. Every cell stays where it is at the size it has, the base
layers and the fill are those of 1.1, and no tie is added. ``make metal``
starts from the routed database of 1.1 (``build/rsmp_eco/final/``):

- ``scripts/eco_patch.py --map`` applies ``eco/metal_rev.map`` to the
  netlist of 1.1 and proves the result equal to the synthesized sources of
  1.3 before the layout is touched.
- ``flow/metal_edit.tcl`` cuts the listed spare inputs from their tie
  nets, joins the pins as the map says, checks that every cell keeps its
  master, place and orientation, and takes the wires off the changed nets.
- ``flow/metal_route.tcl`` reads the patched DEF in a scratch session,
  holds every other net as special wiring and routes the changed nets
  alone. ``scripts/splice_def.py`` splices their routes into the patched
  DEF, and ``flow/metal_finish.tcl`` checks antennas and open nets.

The change joins five spares and reroutes 11 nets:

==========================  ==============  ==========================================================
Spare                       Cell            Use
==========================  ==============  ==========================================================
``spare_regs_2``            ``NAND2x1``     ``net14686`` NAND the ``CAPS`` select (``_032999_``, low)
``spare_regs_0``            ``INVx2``       Inverts it into ``remap16244/A``, so read data bit 16 is 1
                                            on a ``CAPS`` read (``METAL_REV`` = 1)
``spare_output_9``          ``BUFx2``       Drives the status decode of ``dout_tag0[1]``
                                            (``eco_cell_273``, ``eco_cell_303``, ``eco_cell_320``)
``spare_output_0``, ``_1``  ``INVx2`` pair  Drive the status decode of ``dout_tag1[1]``
                                            (``eco_cell_277``, ``eco_cell_302``, ``eco_cell_321``)
==========================  ==============  ==========================================================

Each pin below leaves the net on the left for the net on the right. The
spares' outputs had no net, and each drives a new one.

======================================  ====================  ==========================
Pin                                     Cut from              Joined to
======================================  ====================  ==========================
``spare_regs_2/A``                      ``spare_regs_low``    ``net14686``
``spare_regs_2/B``                      ``spare_regs_low``    ``_032999_``
``spare_regs_0/A``                      ``spare_regs_low``    ``metal_rev_term_n``
``remap16244/A``                        ``net14686``          ``metal_rev_term``
``spare_output_9/A``                    ``spare_output_low``  ``_000071_``
``eco_cell_273/A``, ``_303/A``,         ``_000071_``          ``metal_tag0_1_decode``
``_320/A``
``spare_output_0/A``                    ``spare_output_low``  ``_000002_``
``spare_output_1/A``                    ``spare_output_low``  ``metal_tag1_1_decode_n``
``eco_cell_277/A``, ``_302/A``,         ``_000002_``          ``metal_tag1_1_decode``
``_321/A``
======================================  ====================  ==========================

Bit 16 of the read data is the NAND of two terms. The ``CAPS`` select
gates the term with the most slack (357 ps at SS on the flow's extraction of
the 1.1 layout, run 016). Its driver
(``rebuffer16173``) stands 2 um from ``spare_regs``, so the detour adds only
a few um to a net that ran 17 um east to ``remap16244`` anyway. A first
mapping that ORed the select after the NAND, beside the read-data register
40 um east of the spares, missed setup by 4.5 ps at the flow's extraction
(``runs/016-metal-change.rst``).

The rerouted nets are ``_000002_``, ``_000071_``, ``_032999_``,
``net14686``, the five new nets and the tie nets ``spare_regs_low`` and
``spare_output_low``. A GDS diff against 1.1 (``make metal-windows-only``)
finds changed shapes on M1 to M7 and V1 to V6, and none on V7, M8, V8, M9,
the pin and label layers or any base layer. These are the masks that the
change cuts again. The changed shapes lie in 10 of the deck's 220 windows (run 016:
c2r5, c3r4, c3r5, c4r5, c5r5, c19r6, c20r5, c20r6, c21r5 and c21r6), and each was checked by a deck draw.

No clock pin moved. The timed trial (``make metal-clock-trial``) took hold
below 0 for every candidate move (``runs/016-metal-change.rst``), so the 27
flip-flops of 1.1 stay on ``clknet_leaf_76_sclk``.

Spares left after release 1.3:

================  =================================================================================
Cluster           Cells left
================  =================================================================================
``spare_regs``    ``INVx2``, ``NAND2x1``, two ``NOR2x1``, ``AO22x1``, ``OA22x2``, ``XOR2x1``,
                  ``BUFx2``, two ``DFFHQNx1``
``spare_slots``   All 12: two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, ``AO22x1``, ``OA22x2``,
                  ``XOR2x1``, ``BUFx2``, two ``DFFHQNx1``
``spare_output``  Two ``NAND2x1``, two ``NOR2x1``, ``AO22x1``, ``OA22x2``, ``XOR2x1``, two
                  ``DFFHQNx1``. No inverter or buffer is left.
================  =================================================================================

The next ``METAL_REV`` takes the same pair again. Value 2 moves
``remap16244/A`` back to ``net14686`` (wiring only) and gates a term of read
data bit 17 with a ``NAND2x1`` and an ``INVx2`` of ``spare_regs``. Value 3
keeps bit 16 and adds bit 17. After that, ``spare_slots``, about 2.5 um
away, holds two more such pairs. Each mapping must be proved again by
``make metal-proof-only``, and the term chosen must have the slack for the
detour.

Two-copy assembly (release 1.2)
-------------------------------

``rsmp_pair`` holds two copies of the block, as they stand in the column,
so that the seam can be taken through the sign-off command's layout and
deck checks. It is an assembly for qualification, not a level that is
signed off. Release 1.2 built it on the block of release 1.1, and it is now
built on the block of release 1.3, which the column takes. ``make pair``
builds it from the block's hand-off (``build/rsmp_metal/handoff/``):

- ``pair/rsmp_pair.sv`` is the pair's one module, synthesized into
  ``build/rsmp_pair/synth/rsmp_pair.v`` with the block as a cell of its
  slow view.
- ``flow/pair.tcl`` builds the floorplan, places both copies, draws the
  ports and supplies, joins the bus, extracts the pair's wires and writes
  the database, DEF, netlist and SPEF in ``build/rsmp_pair/layout/``.
- ``scripts/merge_pair_gds.py`` writes the GDS with the block's GDS as a
  cell that the top places twice, and ``scripts/pair_pictures.py`` draws
  the pictures below.

=============  =================  ==========  ===========
Instance       Origin (um)        Orient      Edge
=============  =================  ==========  ===========
``u_copy0``    0, 0               R0          South
``u_copy1``    0, 95.850          R0          North
=============  =================  ==========  ===========

The die is 210.870 x 191.700 um (40,423.8 um2, ratio 1.100), the two
outlines with no gap. It has no rows and no cell of its own, because the
block's abstract blocks M1 to M9 over its whole outline. A mirrored copy
would put its north bus pins on the south edge and its straps on other
tracks, so both copies stay in R0.

.. image:: pair.png
   :alt: The two copies of rsmp stacked with no gap

Tracks
~~~~~~

The block was routed on the kit's tracks from its own origin. Its height of
95.850 um is not a whole number of M4 pitches (0.048 um) or M6 pitches
(0.064 um), so copy 1's pins lie 42 nm above the tracks of a grid that runs
on from copy 0. The pair therefore repeats each horizontal layer's tracks
from each copy's origin, and the seam is the boundary between the two
grids. Every port is centred on a track of its layer, and the flow stops if
one is not. A chip that places copies of the column on a uniform grid must
reach the pins of every odd copy from off-grid tracks, or repeat its own
tracks in the same way (``doc/integration.rst``).

Ports and supplies
~~~~~~~~~~~~~~~~~~

Each west and east pin of a copy is a port of the pair, named ``copy0_`` or
``copy1_`` before the block's pin name (``copy0_din_i0[3]``,
``copy1_ahb_hwdata[31]``, ``copy0_sclk``). The flow finds each port's shape
from the abstract, as the pin shape that the port's net meets on the die's
edge, and draws the port with the same layer and rectangle. It stops when a
port meets no such pin, more than one, or the pin of another name. The bus
enters at ``copy0_tbus_s_*`` on the south edge and leaves at
``copy1_tbus_n_*`` on the north edge: 636 signal ports in all.

``VDD`` and ``VSS`` are ports over the 19 M9 straps of each supply. Each
strap of a copy runs the copy's full height, so the port over the strap of
both copies covers 0 to 191.700 um and the straps of the two copies touch
at the seam. The flow stops if a strap of one copy has no partner in the
other.

Bus across the seam
~~~~~~~~~~~~~~~~~~~

The 49 pins ``tbus_n_*`` of copy 0 and ``tbus_s_*`` of copy 1 lie on M5 at
the same x positions (20.016 to 26.952 um) and with the same width
(0.024 um), so each pair of pins touches at y = 95.850 um. The touch alone
would join them in the layout. The pair also lays one M5 wire over each
pair of pins, from the foot of copy 0's pin to the head of copy 1's
(95.766 to 95.934 um), within the pins' own shapes, for two reasons:

- The sign-off command's routing check traces routed nets and refuses a
  layout that has none. A join by touch alone is not a net to it.
- The deck draws its windows first where the level's own wires lie. The
  window just below the seam at the bus crossing is then taken in every
  run, while the one just above it is left to the draw.

The wire never leaves the pins, so it adds no spacing to the copies' own
wires, and its 0.144 um of M5 add less than a picosecond to the bus. The
flow stops if a pair of pins differs in layer, x position or width, or
fails to meet at the seam.

.. image:: seam.png
   :alt: M4 (orange), M5 (green) and M3 (blue) at the seam above the bus crossing

The picture shows the window x = 19.8 to 23.4 um and y = 95.25 to
96.45 um, with the seam as a black line. The M5 bus bits run through it,
and the nearest shapes of the two copies that do not join lie 0.104 um
apart on M3, 0.114 um on M4 and 0.067 um on M5 (``make pair-seam-only``,
which runs ``scripts/seam_spacing.py`` on the pair's GDS; figures of the
pair built in run 015).

SRAM in the GDS
~~~~~~~~~~~~~~~

The bank SRAM has no layout in the kit. In the GDS of release 1.0 its cell
is empty, and the sign-off command took it as its LEF pins. The block's
supply vias land on the SRAM's M4 supply pins, so a deck at any level above
the block sees those landings alone. The first run on the pair flagged each
of them as an M4 shape of even width (rule ``M4.W.3``, 1,350 markers, every
one inside an SRAM's outline, ``runs/013-pair-assembly.rst``). The GDS of
release 1.1 therefore carries the SRAM's LEF pins as metal in the SRAM's
cell (``scripts/merge_gds.py --black-box-pins`` in ``make eco-final``), and
the block was signed off again on it (``runs/014-sram-pins-in-gds.rst``).
The routed database and every other shape are as before. The pair's GDS
merge stops if the block's SRAM cell is empty.

Faster speed grade (release 2.0)
--------------------------------

``rsmp_fast`` is a second layout of the block, closed at an ``sclk`` period
of 813.80 ps (*Galop-RSMP specification*, section Faster speed grade). It is
synthesized, placed and routed again from the sources of release 1.1, with
the settings of ``flow/fast/`` in place of the base's where they differ. It
keeps what the column needs from a copy: the die and core of
``flow/settings.tcl``, every signal pin with its layer, shape and order, the
grid of ``flow/pdn.tcl`` with its M9 straps, and the SRAM positions. A copy
of the grade therefore drops into the column and the pair in place of a base
copy. What an integrator changes for the grade (clock, views, chain view and
supply current) is in *Galop-RSMP integration notes*, section Release 2.0.

You build the grade from a clean checkout with::

    make fast-floorplan     # synthesis at 813.80 ps, floorplan on release 1.0's pins and SRAMs
    make fast-place         # placement, scan chains, spare clusters and repair
    make fast-check-floorplan
    make fast-final         # clock trees, routing, final database and GDS
    make fast-handoff       # views and hand-off set in build/rsmp_fast/handoff/

Pins and SRAMs
~~~~~~~~~~~~~~

``make fast-floorplan`` builds the floorplan of release 1.0 first
(``build/rsmp/floorplan/floorplan.def``). ``scripts/floorplan_query.py``
reads that DEF and writes each signal pin's layer and rectangle and each
SRAM's position and orientation as a Tcl table. The grade's floorplan runs
the base's macro and pin scripts, and ``flow/fast/floorplan_query.tcl`` then
puts every SRAM and pin where the table has it and reports how many the
base scripts had put elsewhere. It stops when the die, the number of SRAMs
or the number of pins differs from release 1.0, or when a name is missing.
The grade's sign-off configuration also keeps ports, pins, pin order and
outline against the routed layout of release 1.0 in its frozen table.

Placement
~~~~~~~~~

The scan chains are stitched by ``flow/scan_stitch.tcl`` after the grade's
first rough placement, as in the base: chains 0 to 14 in strips of the
``sclk`` flip-flops and chain 15 for ``hclk``. The order and lengths come
from the grade's placement, so they differ from those of release 1.1, and
the grade writes its chain view to ``build/rsmp_fast/final/rsmp.scan``.

After port buffering and timing-driven placement, the stage adds the three
spare clusters of release 1.1 for the grade's metal changes. Each holds a
``TIELOx1`` and the twelve spares of the mix in section Release 1.1 and
spare cells, placed at the mean position of the cells of ``u_regs``,
``u_slot_table`` or ``u_output`` and legalized with the rest. Every input
is tied low, and the gates are marked do-not-touch. The spares are taken
out of the netlist that the equivalence check reads.

Repair on the placed design swaps threshold before it sizes. It first moves
cells on failing paths from LVT to SLVT, which has the same footprint and
costs no area, and only then sizes and buffers. The stage prints the SLVT
share after each step and stops above 28%. The size check
(``scripts/check_size.tcl``) judges the utilization on the placed DEF at
53% within one point (52.0 to 54.0%), the window of the area budget in
*Galop-RSMP specification*, section Faster speed grade.

Clock trees
~~~~~~~~~~~

The trees are built from the base's LVT buffers (``BUFx4f`` to ``BUFx12f``,
root ``BUFx16f``), with leaf clusters of at most 16 sinks within 16 um
(the base takes 24 within 20 um). After the trees stand, the stage reports
the most loaded leaf and stops on a leaf with more than 20 sinks, so that
no leaf carries the 34 sinks of ``clknet_leaf_76_sclk`` of release 1.3. The
SRAM clock pins, the insertion target and the hold margins are handled as
in the base. Setup repair in the clock stage also swaps threshold first.

The clock report of the grade (``make fast-clock-report-only``) caps each
register leaf at 20 fF of pins and wire, and each leaf of a tree buffer at
20 sinks. Release 1.3's leaf 76, a ``BUFx4f``, reached 57.4 ps of clock slew
at TT with 23.1 fF (run 016), about 2.5 ps a fF, so 20 fF keeps a leaf near 50 ps,
with 10 ps left for the difference between the flow's extraction and the
sign-off's. The nets behind the clock gates are driven by the gates
themselves and keep every register of their enable, so only their load is
capped: the two largest hold 30 sinks and 17.26 fF, with 22.9 ps of slew at
TT (run 021).

Routing
~~~~~~~

The grade routes as the base does. Its fill step also takes the SLVT
fillers (``FILLER_ASAP7_75t_SL``, ``FILLERxp5_ASAP7_75t_SL``), because the
SLVT rows need fill of their own threshold beside them, and it stops when
the detailed router leaves no report. The GDS draws each SRAM by its LEF
pins, as release 1.1's does, so that the pair's GDS merge finds them.

Eight-tap derivative (release 3.0)
----------------------------------

``rsmp8`` is the block at ``TAPS = 8``, with eight bank SRAMs in place of
nine, on an outline of its own at the base grade's clocks. It is built from
the sources of release 1.1 with ``rsmp8/taps8.patch`` after the patch of
release 1.1, and it takes the settings of ``flow/rsmp8/`` in place of the
base's where they differ. The bands, pin groups and grid are release 1.0's.
A column holds copies of one kind only, because the derivative is narrower
than the base.

You build the derivative from a clean checkout with::

    make rsmp8-floorplan    # synthesis at TAPS 8, die, SRAMs, pins, grid, scan flip-flops
    make rsmp8-place        # placement, scan chains, spare clusters and repair
    make rsmp8-check-floorplan
    make rsmp8-final        # clock trees, routing, final database and GDS

Outline
~~~~~~~

``flow/rsmp8/floorplan.tcl`` sizes the die from the netlist when
``flow/rsmp8/settings.tcl`` sets no outline. It takes the synthesized cell
area grown by the placement share of ``flow/settings.tcl``, the scan swap and
the SRAMs, divides by 53% and rounds up to whole rows at 2.2:1 on the site
grid. That trial placed at 51.82%, as placement repair added less than the
base's share. The fixed outline was then derived from the area measured on
the trial's placed DEF (``runs/025-rsmp8-outline.rst``):

=====================================  =====================  ==========================================
Quantity                               Value                  Source
=====================================  =====================  ==========================================
Trial die                              204.930 x 93.150 um    Sized by the floorplan, 337 rows of 3755 sites
Trial core                             18,450.0 um2           Four rows of margin on every side
Cells at placement (trial)             8,743.5 um2            ``build/rsmp8/place/place.log``
SRAMs                                  817.2 um2              8 x 6.08 x 16.8 um
Utilization at placement (trial)       51.82%                 Cells and SRAMs over the core, taps included
Core for 53%                           18,039.1 um2           9,560.7 um2 / 0.53
Fixed core                             200.394 x 89.910 um    333 rows of 3711 sites, 18,017.4 um2
Fixed die                              202.554 x 92.070 um    Ratio 2.2000, 18,649.1 um2
Utilization at placement (fixed)       53.09%                 ``runs/025-rsmp8-outline.rst``
=====================================  =====================  ==========================================

Of the core sizes at exactly 2.2:1, 333 rows of 3711 sites come nearest the
53% target. With the trial's area, a core a row taller comes to 52.8% and
one a row shorter to 53.4%. The fixed outline stands in ``flow/rsmp8/settings.tcl`` and marks the
derivative's RTL freeze. The floorplan check of the derivative
(``make rsmp8-check-floorplan``) holds that outline, the eight SRAMs in
four columns and every target of the base's check.

SRAMs and pins
~~~~~~~~~~~~~~

``flow/macros.tcl`` places the eight SRAMs from their bank index as in the
base, in four columns of two at a pitch of 19.602 um (an east band of
78.408 um against 98.010 um at ``TAPS = 9``). The south SRAMs stand on row
4 at 2.160 um (R0) and the north ones on row 264 at 72.360 um (MX), the rows
nearest the edges at which every SRAM signal pin lies on an M4 track (run
009). The columns start at x = 136.566, 156.168, 175.770 and 195.372 um.
The channel between the SRAM rows is 53.4 um high (57.7 um in the base).

``flow/pins.tcl`` places the pins as in the base, so every port keeps its
edge, layer and order. The sample input sits round the middle of the west
edge and the scan ports at its ends, the AHB-Lite port, ``hclk`` and the
output between the east SRAM rows, and the timing bus at the same x as in
release 1.0, because its start follows the west band's width. The north
timing-bus pins take the x and layer of the south ones. The sign-off
configuration keeps ports and pin order against release 1.0's routed DEF.
The grid of ``flow/pdn.tcl`` keeps its M9 straps of 1.6 um at a pitch of
10.8 um over the full height, so stacked copies of ``rsmp8`` join.

Placement, clock trees and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement is the base's with the three spare clusters of release 1.1, as in
the faster grade, at the mean position of the cells of ``u_regs``,
``u_slot_table`` and ``u_output`` (38.8, 45.0 um, 27.7, 49.6 um and 167.9,
55.0 um on the fixed outline). Repair runs on LVT alone, and the clock and
route stages free SLVT only if LVT leaves a setup miss. No stage of the
first full pass needed it.

The clock trees use the base's LVT buffers with the leaf clusters of
release 2.0 (at most 16 sinks within 16 um). The tree builder leaves a net
that a clock gate drives straight to its registers whole, and three gates
(``u_subfilter.u_side_gate`` and the two side gates of ``u_tv_mult``) drove
30 flip-flops each in run 026. The stage therefore splits every gate net
over the cap into groups of at most 16 sinks by x, each behind a
``BUFx4f`` at the centre of its sinks, before the trees are delayed to their
insertion target. It stops on a tree leaf or a gate net with more than 20
sinks. The derivative's clock report caps each leaf at 20 sinks and 20 fF,
and counts a gate's own net as a leaf (``CLOCK_GATE_LEAVES``), which the
grade's report does not.

The router keeps a fifth of each layer's tracks for detailed routing
(``route_layer_adjustment``) where the base keeps a quarter. At a quarter
the first global route overflowed two gcell edges above the west end of the
SRAM columns by one to two tracks, with physical tracks free, and the
stage stopped before detailed routing (``runs/026-rsmp8-first-pass.rst``).
The fill step takes the SLVT fillers and the stage stops when the detailed
router leaves no report, as for the grade.

Estimates
---------

Timing rests on the SRAM's typical-only Liberty view, so every slack
through an SRAM is an estimate. The clock tree, routing, DRC, LVS and IR
drop are checked by the later stages and the sign-off runs in ``runs/``.
