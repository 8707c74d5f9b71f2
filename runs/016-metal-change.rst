016 Release 1.3 by metal-only change
====================================

Release 1.3 sets ``CAPS.METAL_REV`` to 1 (change request CR-2) and takes
the status decode off the port paths of ``dout_tag0[1]`` and
``dout_tag1[1]`` (DR-18), on the spare cells of release 1.1 and the metal
layers alone. ``make metal`` starts from the routed database of 1.1
(``build/rsmp_eco/final/``), which the tree rebuilds from the sources of
1.0 and the ECO of 1.1. The whole
``signoff run signoff/rsmp_metal.toml --record`` on the metal layout, on
commit ``3bba125``, took 21 minutes and ended in ``SIGNOFF PASS``.

Mapping and its proof
---------------------

``eco/metal_rev.map`` lists each pin that the change joins. Before the
layout is touched, ``scripts/eco_patch.py --map`` applies it to the netlist
of 1.1, checks that each spare input leaves a tie and each new net gets one
driver, simulates the result and the synthesized sources of 1.3 on 65,536
random vectors, and proves every endpoint that the joined pins reach by SAT
(``z3 -dimacs``)::

    eco_patch: mapping: 18 pins joined, 5 new nets, 11 nets changed, 64923 cells before and after
    eco_patch: 2 pins reached are no functional endpoint (scan data and enables), first u_output.dout_tag0[4]$_SDFF_PP0_/SI
    eco_patch: endpoints: 13113 equal in simulation, 45 reached by the change proved equal
    eco_patch: PASS mapping of eco/metal_rev.map equals build/rsmp_metal/synth/rsmp.v

The planted fault ``wrong_spare_mapping`` joins the spare NAND's second
input to the read-data term itself, and the proof fails with
``eco_patch: FAIL mapping: 1 endpoints of the mapped base differ from the
new netlist in simulation, first u_bridge_sample.bridge_read_data[16]$_DFF_P_/D``.

The read data of bit 16 is ``NAND2(net14743, eco_cell_86_y)`` in 1.1, and
the ``CAPS`` select exists inverted as ``_032999_``. The first mapping ORed
the select after that NAND (an ``INVx2`` and a ``NAND2x1`` in series before
the register). The spares stand about 40 um west of the register, and the
flow's extraction then gave setup -4.5 ps at SS on
``u_bridge_sample.access_address[0]`` to
``u_bridge_sample.bridge_read_data[16]``: the path through the detour
arrived at 1139.9 ps against 1135.3 ps required. The mapping now gates the
term of bit 16 with the most slack, ``remap16244/A`` (357 ps at SS, timed
in the flow on the routed database of 1.1 with its extraction),
with the ``NAND2x1`` and the ``INVx2``, so the detour stays off the critical
input. That term's driver stands 2 um from the spares, so its detour is a
few um. The flow's report of the metal layout then equals that of 1.1:

==================================  ============  ============  ============
Flow figure, metal stage            1.1           First map     Final map
==================================  ============  ============  ============
Setup at SS                         +28.6 ps      -4.5 ps       +28.6 ps
Hold at SS / FF                     +21.1 / +7.1  +21.1 / +7.1  +21.1 / +7.1
==================================  ============  ============  ============

Routing with the other nets held
--------------------------------

``flow/metal_edit.tcl`` joins the pins on the database of 1.1, checks that
every one of the 352,320 instances (fill included) keeps its master, place
and orientation, and takes the wires off the 11 changed nets.
``flow/metal_route.tcl`` reads the patched DEF in a scratch session, makes
every other net with a wire special (70,728 nets, 1,205,788 shapes), and
routes the changed nets alone: 262 um of global route, no violation in
detailed routing. ``scripts/splice_def.py`` puts their 11 entries into the
patched DEF, with no new via definition, and ``flow/metal_finish.tcl``
reads the result::

    metal: 0 router violations, 0 antenna violations
    metal: 0 nets with pins and no wire

The last check fails on the patched DEF before the splice
(``metal: 11 nets with pins and no wire``, then ``metal: the spliced layout
is not clean``). The stage takes about half a minute on 8 threads.

Frozen check and masks
----------------------

``[frozen]`` starts from the DEF of 1.1 and keeps ports, pins, pin order,
outline, placement, base layers and the layers V7, M8, V8 and M9:

======================  ======
Figure                  Value
======================  ======
``cells_added``         0
``cells_removed``       0
``cells_moved``         0
``cells_resized``       0
``nets_rerouted``       11
======================  ======

``make metal-windows-only`` compares the GDS of 1.3 with that of 1.1 layer
by layer. Shapes differ on M1 to M7 and V1 to V6 and on no other layer, so
these 13 masks are cut again. M1 changes by one patch of 0.0002 um2 that the
router left at a pin in window c3r5. Pins, labels, V7 to M9 and every base
layer are identical.

======  ===========  ========
Layer   XOR (um2)    Polygons
======  ===========  ========
M1      0.0002       1
V1      0.0081       25
M2      0.2798       148
V2      0.0292       90
M3      0.7553       200
V3      0.0168       39
M4      2.3554       131
V4      0.0225       39
M5      0.7486       96
V5      0.0115       15
M6      1.3532       29
V6      0.0041       4
M7      0.0342       6
======  ===========  ========

The changed shapes lie in 10 of the block's 220 windows, and the deck of
the whole run checked three of them (c3r5, c4r5 and c20r5). Further draws
(``make metal-drc-seeds-only``, ``--only drc --seed N`` with its own
``--out``) found no marker. Seeds 2 to 5 left c2r5 and c20r6 unchecked.
The deck writes its window clips within two minutes of the start, so seeds
6 to 23 were started only until their clips stood and then stopped, and
seed 12 is the first that draws both. The draws that ``make signoff`` runs
are seeds 2 to 5 and 12::

    metal_windows: build/signoff/rsmp_metal: 44 windows checked, 3 of them changed: c3r5, c4r5, c20r5
    metal_windows: build/signoff/rsmp_metal-drc-2: 44 windows checked, 4 of them changed: c3r5, c4r5, c5r5, c19r6
    metal_windows: build/signoff/rsmp_metal-drc-3: 44 windows checked, 1 of them changed: c21r5
    metal_windows: build/signoff/rsmp_metal-drc-4: 44 windows checked, 3 of them changed: c3r4, c4r5, c20r5
    metal_windows: build/signoff/rsmp_metal-drc-5: 44 windows checked, 4 of them changed: c3r4, c3r5, c19r6, c21r6
    metal_windows: build/signoff/rsmp_metal-drc-12: 44 windows checked, 4 of them changed: c2r5, c3r5, c4r5, c20r6
    metal_windows: 10 of 10 changed windows checked in 6 runs
    metal_windows: never checked: none

Every window with changed shapes has been checked by the deck.

Clock moves
-----------

``make metal-clock-trial`` gives each flip-flop of 1.1 on
``clknet_leaf_76_sclk`` the ungated ``sclk`` leaf whose driver is nearest,
at most two moved sinks a leaf and only where that driver is nearer than
the flip-flop's own. Four of the 27 qualify as candidates. The trial routes
them as the metal change routes its nets, extracts the layout and times
every path through each moved flip-flop at SS and FF with the constraints'
derates, and compares with the same flip-flops on the metal layout without
the moves:

=====================  ====================  ==============  ==============
Flip-flop              Candidate leaf        Hold SS / FF    Hold SS / FF
                                             on its leaf     after the move
=====================  ====================  ==============  ==============
``sat_status[9]``      ``clknet_leaf_26``    +49.1 / +17.4   -6.7 / -11.1
``sat_status[12]``     ``clknet_leaf_26``    +52.8 / +18.8   -8.6 / -11.5
``sat_status[28]``     ``clknet_leaf_1``     +53.3 / +19.6   -31.5 / -26.5
``sat_status[24]``     ``clknet_leaf_1``     +54.2 / +22.7   +10.2 / -4.7
=====================  ====================  ==============  ==============

Every move takes hold below 0, on the scan hop from the moved flip-flop to
its chain neighbour that stays on the crowded leaf. The worst, from
``sat_status[28]`` into ``u_slot_table.g_channel[14].pending_word[12]/SI``
at FF, launches at 120.5 ps and captures at 195.8 ps: the new leaf is about
75 ps earlier, and a hop from ``QN`` to ``SI`` has no logic to take it up.
No cell may be added, so no move is kept, ``eco/clock_moves.map`` holds
none, and the skew repair is dropped (DR-17). The clock report of the metal
layout gives ``sclk`` skew 38.1 ps (1.1: 37.9 ps at the same leaves), the new
flip-flops of 1.1 at 291.5 to 315.9 ps, and ``clknet_leaf_76_sclk`` with 34
sinks, 15.71 fF of pins and 7.42 fF of wire, the most loaded leaf of the
block.

Views
-----

The decode of each lane's tag bit 1 now hangs on a spare, but the error of
the views is where it was. Every tag bit shows about 3.6 ps at the
clock-to-output hold arc, bit 1 of both lanes 4.3 to 4.5 ps and bit 4 about
1.3 ps, before and after, so the decode's load is not its cause. Moving the
decode behind the spares raised the ports' own hold slack by about 20 ps
(``dout_tag0[1]`` from 390.9 to 412.4 ps at SS, block side).

=======  ==============================  ==============================
Corner   1.1 (run 014)                   1.3
=======  ==============================  ==============================
SS       4.45 ps at ``dout_tag0[1]``     4.47 ps at ``dout_tag1[1]``
TT       3.07 ps                         3.20 ps at ``dout_tag0[1]``
FF       2.52 ps                         2.53 ps at ``dout_tag0[1]``
=======  ==============================  ==============================

The views check passes at every corner, under its 5 ps bar. At these ports
the view's hold slack is the lower one (404.57 against 409.04 ps at
``dout_tag1[1]``), so the error is pessimistic for a top that times hold on
the views.

Sign-off
--------

The whole run on commit ``3bba125`` (the figures are in
``runs/signoff.csv`` under ``rsmp_metal``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 71 s
    PASS  placement    4 of 4 items passed, 88 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  design       14 of 14 items passed, 125 s
    PASS  grid         7 of 7 items passed, 127 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  macros       7 of 7 items passed, 146 s
    PASS  crossings    5 of 5 items passed, 265 s
    PASS  coverage     3 of 3 items passed, 292 s
    PASS  electrical   13 of 13 items passed, 332 s
    PASS  parasitics   3 of 3 items passed, 332 s
    PASS  equiv        6 of 6 items passed, 333 s
    PASS  corners      11 of 11 items passed, 339 s
    PASS  mutants      2 of 2 items passed, 340 s
    PASS  slack        36 of 36 items passed, 347 s
    PASS  frozen       10 of 10 items passed, 394 s
    PASS  lvs          7 of 7 items passed, 515 s
    PASS  routing      6 of 6 items passed, 599 s
    PASS  rtl          7 of 7 items passed, 715 s
    PASS  gatesim      24 of 24 items passed, 720 s
    PASS  drc          3 of 3 items passed, 796 s
    PASS  power        4 of 4 items passed, 854 s
    PASS  exceptions   3 of 3 items passed, 1022 s
    PASS  clocks       16 of 16 items passed, 1023 s
    PASS  constrained  19 of 19 items passed, 1023 s
    PASS  sdc          21 of 21 items passed, 1025 s
    PASS  ir           2 of 2 items passed, 1200 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       11 of 11 items passed, 50 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsmp_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

=======================================  ======================  ======================
Figure                                   1.1 (run 014)           1.3 (run 016)
=======================================  ======================  ======================
Setup at SS, func                        +34.3 ps                +34.3 ps
Hold at FF / SS, func                    +7.0 / +20.2 ps         +7.0 / +20.2 ps
Clock skew, port register skew           37.9 / 15.9 ps          38.1 / 15.9 ps
IR drop VDD / VSS                        1.37% / 1.55%           1.37% / 1.55%
Power at SS (workload)                   106.7 mW                106.7 mW
Logic cells of ``files.synth``           51,642                  51,402
Wire length                              387,015 um              387,132 um
=======================================  ======================  ======================

The logic cells count the synthesized netlist of each release's sources
(``files.synth``), which is synthesized afresh from the sources of 1.3, not
the layout, whose cells are those of 1.1. The planted faults of the own
checks all failed as they must (11 run, 2 more only at a release), among
them ``wrong_spare_mapping`` and ``metal_rev_of_release_1_1``, which runs
the reset check of 1.3 on the synthesized netlist of 1.1::

    xprop: FAIL CAPS reads back at 142.940 ns, response 0, data 00002009, expected 00012009

The testbench of 1.3 also fails on the RTL and model of 1.1 (``CAPS reads
00002009, error 0, expected 00012009``), which the comparison with the model
alone would not see, since the model builds ``CAPS`` the same way as the
RTL. That run was made on a scratch copy of the sources and is not a planted
fault.
