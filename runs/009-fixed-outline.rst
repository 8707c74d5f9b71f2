009 Fixed outline, SRAMs on the track grid and hold margin
==========================================================

The limits gained two goals at RTL freeze: a die area of 20,200 to
20,212 um2 and a ratio of width to height of 2.19 to 2.21. The layout was
rebuilt from the floorplan with the outline fixed, the SRAMs on the row and
M4 track grids, ``scan_en`` timed against both clocks, and more hold margin.
The whole ``signoff run signoff/rsmp.toml --record`` on commit ``efd3e82``
took 27 minutes and ended in ``SIGNOFF PASS``.

Outline
-------

``flow/floorplan.tcl`` had sized the die from the cell area of each new
netlist. It now takes the die of the freeze, 210.870 x 95.850 um with a
core of 208.710 x 93.690 um, from ``flow/settings.tcl``, and the floorplan
check fails on any other die. On a DEF with the die moved by 0.54 um it
printed::

    check: FAIL  die is the fixed outline 0 0 210.870 95.850 um
    check: FAIL  outline ratio 2.2181 is 2.2:1, within 2.19 to 2.21

The die reads 20,211.9 um2 at a ratio of 2.200 in sign-off, and both goals
pass.

SRAM rows
---------

The SRAMs stood flush with the core edges, half an M4 track off the kit's
grid, and the route stage added M4 tracks through their pins. Rows
(0.27 um) and the tracks that the SRAM's pins need (0.048 um, offset
0.012 um) meet every 2.16 um, so each SRAM now stands on the nearest row to
its edge at which both hold. The first try used the orientations that allow
a flush SRAM (south MX on row 0, north R0 on row 284). It turned the read
data pins towards the middle of the die, and the global route stopped on
four edges in the east band, one track over the adjusted capacity::

    violation type: Horizontal congestion
        comment: capacity:11 usage:12 congestion:1
        bbox = (137.9400, 41.0400) - (138.5100, 41.6100) on Layer -

With the orientations of the earlier runs (south R0 on row 4 at
y = 2.160 um, north MX on row 280 at y = 76.680 um), the global route had
no overflow (tightest gcell 109% at bank 4's pins) and the added M4 tracks
were dropped. The rows between each SRAM and the core edge fall inside its
keep-out, so no cell stands there. The floorplan check now fails on an
SRAM pin off a track or an SRAM origin off the site grid.

``scan_en`` and hold
--------------------

The layout constraints give ``scan_en`` an input delay of 181 ps against
each clock, and the setup false path from ``scan_en`` into ``hclk`` is gone
from the clock tree, route and final stages.

A first sign-off of this layout, with hold repaired to 2 ps as before, gave
+33.5 ps of setup and +4.1 ps of hold at FF. The worst hold paths were
scan hops (QN to SI of the next flip-flop) and slot-table registers, each
launched behind a clock gate and caught by a register that the tree clocks
about 32 ps later. The clock tree stage now repairs hold to 6 ps, and the
route stage repairs again where the global routes leave an end below 6 ps
(1,143 delay cells). Sign-off then read::

    Startpoint: u_slot_table.g_channel[24].pending_word[20]$_SDFF_PP0_
    Endpoint: u_input.in_samples[45]$_DFF_P_
      0.1615 ^ u_slot_table.g_channel[24].pending_word[20]$_SDFF_PP0_/CLK
      0.1954 v u_input.in_samples[45]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
      0.1937 ^ u_input.in_samples[45]$_DFF_P_/CLK
               0.0067   slack (MET)

The SRAM inputs keep their 15 ps of extra hold margin in the flow. Their
worst hold at FF is +24.2 ps (write data of bank 8), 17.5 ps above the
block's worst, so the margin still serves and does not set the figure.

Worst paths
-----------

=====================  =========  ======================================================================
Check                  Slack      Path
=====================  =========  ======================================================================
Setup, func, SS        +34.5 ps   ``u_output.select_rate[10]`` to ``u_output...product_high[29]``
Hold, func, FF         +6.7 ps    ``u_slot_table.g_channel[24].pending_word[20]`` to
                                  ``u_input.in_samples[45]/SI``
Hold, func, SS         +21.5 ps   ``u_slot_table.g_channel[8].pending_word[2]`` to
                                  ``u_slot_table.g_channel[3].pending_word[2]``
Setup, shift, SS       +503.3 ps  ``u_srst_sync.sync_out`` to ``u_ahb_slave.u_sample_reset_sync.first_stage``
                                  (the crossing bound of 904.22 ps, which holds in every mode)
=====================  =========  ======================================================================

Results
-------

::

    PASS  slack        36 of 36 items passed, 485 s
    PASS  drc          3 of 3 items passed, 1148 s
            note: the deck ran on 44 of the die's 220 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1586 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS rsmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ====================  ====================
Figure                          Run 008               Run 009
==============================  ====================  ====================
Setup, func, SS                 +34.4 ps              +34.5 ps
Hold, func, FF                  +3.4 ps               +6.7 ps
Hold, func, SS                  +17.7 ps              +21.5 ps
Setup, shift, SS                +618.1 ps             +503.3 ps
Mean ``sclk`` arrival, SS       287.1 ps              293.1 ps
Clock skew, port skew           27.4 ps, 13.0 ps      29.2 ps, 15.4 ps
Utilization at placement        52.30%                52.88%
Placed cells (no taps, fill)    61,061                64,453
Utilization after routing       55.23%                56.43%
Wire length                     378,092 um            370,809 um
IR drop, VDD / VSS              1.37% / 1.58%         1.37% / 1.55%
Power at SS                     106.8 mW              106.6 mW
DRC, LVS, router violations     0, pass, 0            0, pass, 0
==============================  ====================  ====================

The own checks on the same layout all passed: floorplan and scan targets
(74 checks), clock report (``sclk`` mean 293.1 ps, skew 29.2 ps, SRAM clock
pins 284.2 to 295.6 ps; ``hclk`` mean 296.4 ps), size (SLVT 0%, 52.88% at
placement), views within 0.71 ps of the extracted block at SS, TT and FF,
two-copy timing, the four-state reset check (80 passed) and the scan check
with the chain order (53 passed). The setup figure of shift mode fell
because the synchronizer path from ``u_srst_sync`` to the fabric half now
runs across the die with more buffers. It is bounded by the crossing
constraint, not by the 5.0 ns shift clock.

Views and two copies
--------------------

``make views`` wrote the Liberty models from the sign-off extraction of this
layout, and ``make check-views`` timed each against the extracted block, at
every port and for rising and falling data. The table gives the worst
difference (view minus block) by corner and kind of arc.

======  ==========  ==========  ================
Corner  Setup       Hold        Clock to output
======  ==========  ==========  ================
SS      -0.50 ps    +0.47 ps    -0.57 ps
TT      -0.48 ps    +0.39 ps    -0.71 ps
FF      -0.41 ps    +0.38 ps    -0.37 ps
======  ==========  ==========  ================

The ``srst_n`` bound, which ignores clock latency, is left out of the
comparison (the view reads it 261.1 ps apart at SS). ``make pair-timing``
timed the timing bus between two abutted copies, with the models and flat
with both routed netlists and their parasitics:

======  ============  ===========  ===========  ==========
Corner  Setup, views  Setup, flat  Hold, views  Hold, flat
======  ============  ===========  ===========  ==========
SS      +421.1 ps     +422.4 ps    +194.4 ps    +194.0 ps
FF      +642.6 ps     +643.5 ps    +95.4 ps     +94.9 ps
======  ============  ===========  ===========  ==========

What was not run
----------------

The DRC deck ran on 44 of the die's 220 windows, as in every ordinary run.
The faults check had no entry when this run started; the release run
covers it. The SRAM figures rest on its typical-only Liberty view and are
estimates.
