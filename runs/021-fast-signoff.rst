021 Sign-off of the 1.2288 GHz grade
====================================

The whole ``signoff run signoff/rsmp_fast.toml --record`` on the routed
layout of run 020, on commit ``2ca612e``, took 26 minutes and ended in
``SIGNOFF PASS``. A first whole run on commit ``91e479c`` had passed every
check but two planted faults: the floorplan and scan check failed without
its fault, because the grade's six spare flip-flops stand on no chain
(``every flip-flop is a scan flip-flop (6 plain)``). The check now leaves
out the flip-flops that ``CHECK_SPARES`` names while their clock pin is tied
low, and fails again on a spare with a live clock. The layout did not
change between the two runs, and both gave the same figures::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       11 of 11 items passed
    SIGNOFF PASS rsmp_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check finds ports, pins, pin order and outline as in release
1.0's routed layout, so the grade drops into the column and the pair.

=========================================  ============  ============
Figure at SS unless named                  Release 1.3   Grade
=========================================  ============  ============
Period of ``sclk``                         904.22 ps     813.80 ps
Setup, func                                +34.3 ps      +25.1 ps
Hold at FF / SS                            +7.0 / +20.2  +6.1 / +15.4
Setup, shift                               +487.1 ps     +495.6 ps
``sclk`` insertion, mean                   294.6 ps      308.8 ps
Skew / port register skew                  38.1 / 15.9   27.5 / 13.2
Clock slew at TT                           57.4 ps       26.5 ps
Logic cells                                51,402        51,676
Cell area                                  10,083.6 um2  9,916.7 um2
Power (leakage)                            106.7 mW      118.1 mW (2.7)
IR drop VDD / VSS                          1.37 / 1.55%  1.48 / 1.67%
Throughput                                 2.2119 GS/s   2.4576 GS/s
=========================================  ============  ============

The grade closed at 813.80 ps with the first of the plan's means. Threshold
swaps in the repairs of placement, clock trees and routing left 20.9% of
the routed cells in SLVT, under the 28% limit, and neither retiming nor an
RTL patch was needed. The cell area is 167 um2 below that of release 1.3,
since synthesis at the grade's period and repair with SLVT built smaller
logic than release 1.0's flow did. The worst path of the grade runs from
``u_slot_table.st_mu[21]`` to ``u_offset_powers.op_mu2[64]``.

Own checks on the same layout
-----------------------------

==================================================  ===========================================
Check                                               Result
==================================================  ===========================================
Clock report (``make fast-clock-report-only``)      ``sclk`` 294.4 to 321.9 ps, mean 308.8,
                                                    skew 27.5 ps; most sinks on a tree leaf 16;
                                                    heaviest leaf 17.26 fF (a clock gate's net
                                                    of 30 sinks)
Size (``make fast-check-size-only``)                52.18% at placement (52.0 to 54.0%); SLVT
                                                    7.96% placed, 20.92% routed
Views (``make fast-check-views-only``)              worst 0.66 / 0.73 / 0.57 ps at SS / TT / FF
Scan (``make fast-scan-only``)                      69 passed on the grade's chain view, 6 spare
                                                    flip-flops off the chains
Reset check (``make fast-xprop-only``)              60 and 60 passed at 0.8138 ns
Two-copy testbench (``make fast-pair-test``)        37 passed at 0.8138 ns
Floorplan and scan (``make fast-check-floorplan``)  74 checks passed
==================================================  ===========================================

Each planted fault of ``signoff/rsmp_fast.toml`` makes its check fail, among
them two new ones: ``crowded_clock_leaf`` moves the sinks of the three most
loaded leaves onto one (48 sinks, 22.28 fF) and ``utilization_over_window``
copies 8% of the logic cells into the placed DEF (55.95%).

Worst paths by class
--------------------

On the routed layout with the sign-off extraction at SS and the built trees
(``make fast-path-classes-only``), against the placement of run 019:

=========================  ==========  ==========
Class                      Placement   Sign-off
=========================  ==========  ==========
Output scaling             +50.1 ps    +41.3 ps
Bank accumulate loop       +185.6 ps   +163.8 ps
Slot table loop            +197.9 ps   +163.2 ps
Multipliers                +47.8 ps    +30.4 ps
SRAM reads                 +49.6 ps    +27.2 ps
SRAM writes                +549.6 ps   +430.2 ps
Input ports                +251.3 ps   +82.7 ps
Output ports               +79.5 ps    +87.9 ps
=========================  ==========  ==========

The views error of releases 1.1 and 1.3
---------------------------------------

The views check of the grade reads 0.66 ps at worst, against 4.47 ps in
release 1.3 and 4.45 ps in 1.1, which came on every ``dout_tag`` bit at the
hold arc. Its cause lies in the view model. Since release 1.1 each tag port
net also drives the status decode (seven gate inputs on ``dout_tag1[1]``
beside its output buffer), so the views give those ten port pins a
capacitance range, 4.445 to 6.066 fF on ``dout_tag1[1]``. The early arc's
load axis starts at the nominal 6.066 fF, while the timer reads it at the
10 fF load plus the range's low end, 14.445 fF. At about 2.6 ps a fF that is
about 4.1 ps, 90% of each error seen, at every corner: -4.06 ps predicted
against -4.47 ps at SS, -2.95 against -3.20 at TT and -2.31 against -2.53 at
FF. Release 1.3's spares took the decode off the flip-flops' output nets,
not off the port nets, which is why its repair gave nothing back. The
grade's tag port nets carry only their output buffers, so no pin has a
range. The error lies on the pessimistic side, and release 1.3 keeps it.

Lock trial of DR-24
-------------------

On two copies of the project beside copies of the locked files, ``signoff
lock`` passed with the locked pending row ``*`` and the row
``rsmp_fast:timing:setup/func/SS`` in ``signoff/pending``, and failed with
``1 pending rows are not on the locked list`` when the copy's locked list was
empty. The grade needed no pending row.

Not checked here: the deck ran on 44 of the die's 220 windows, and 1,301 of
the rtl check's 36,630 compare points rest on random cycles, as for the
base grade.
