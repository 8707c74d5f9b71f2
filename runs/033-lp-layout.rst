033 Layout of the low-power mask set
====================================

``make lp-final`` on commits ``7135328`` to ``201ac86`` built ``rsmp_lp`` from
the sources of release 1.1 with ``lp/sram_clock_gates.patch`` after it, on
release 1.0's floorplan by query, on 8 threads. The locked testbench passed
its 12 runs on the new sources first (``make lp-function-checks``: bench 16
of 16, coverage and mutants passing, 6 minutes on 4 threads).

Placement and routing
---------------------

The floorplan put all 367 pins and 9 SRAMs at release 1.0's positions, and
placement stood the 18 SRAM clock gates beside their SRAM pins::

    floorplan: 367 pins and 9 SRAMs at release 1.0's positions (0 pins and 0 SRAMs had been put elsewhere)
    place: 18 SRAM clock gates beside their SRAM clock pins
    place: worst slack after repair 35.6 ps, SLVT share 0.0%
    place: utilization % 52.68

The first global route left one gcell edge in the bank logic between the
SRAM columns of banks 4 and 5 one track over (usage 15 of 14, at x = 167.6
um, y = 45.6 um), and the stage stopped before detailed routing. The global
router now keeps a fifth of each layer, as the derivative's does, and the
route then had no overflow and no router violation.

SRAM clock arrivals
-------------------

Each SRAM clock pin must keep release 1.1's arrival within 10 ps at SS
(``make lp-sram-clocks-only`` on the sign-off extraction). Release 1.1's pins
arrive at 285.1 to 296.8 ps. Three layouts were needed:

=====================================  ==============  ===================  ==============
Clock stage                            Pins in 10 ps   Gap to release 1.1   Worst slew, TT
=====================================  ==============  ===================  ==============
One pass, no offset                    6 of 18         -15.2 to +2.7 ps     not measured
One pass, aim 10 ps late               16 of 18        -5.1 to +25.1 ps     not measured
Three passes, one bank a net, +10 ps   18 of 18        -9.7 to +5.6 ps      56.5 ps
=====================================  ==============  ===================  ==============

The first layout's pins came out 9.5 ps earlier on average than the clock
stage's estimate, so the stage now aims 10 ps late. On the second, bank 4's
pins were 17 and 25 ps late: its gates hung on a weak leaf net
(``clknet_leaf_53_sclk``, a BUFx4f) that bank 8's two gates joined after bank
4's were fitted, which raised the slew at bank 4's gate inputs to 58 ps. The
stage now lets a tree net take the gates of one bank only and fits every
gate three times, with all others in place. The third layout passes::

    sram_clocks: 18 pins, worst slew 85.0 ps, worst gap to release 1.1 -9.7 ps (tolerance 10.0 ps)
    sram_clocks: PASS
    sram_clocks: 18 pins, worst slew 56.5 ps
    sram_clocks: PASS

The first line is at SS and the second at TT. Bank 5's write pin, at -9.7
ps, holds the least margin. Its gate is an ICGx5, and the stage's estimate
left it 7.5 ps early because the one-bank rule barred the nearer nets.

Paths by class
--------------

``make lp-path-classes-only`` gives the worst setup path of each class at SS
and the worst hold path at FF, at placement (ideal clocks) and after the
clock trees (built trees, estimated wires); run 034 gives sign-off's. The
SRAM read into the accumulator at SS and the SRAM input hold at FF:

==========================  =========  ===============
Stage                       SRAM read  SRAM input hold
==========================  =========  ===============
Placement, ideal clocks     +51.3 ps   -9.3 ps [1]
Clock trees                 +46.8 ps   +30.4 ps
==========================  =========  ===============

[1] Before any hold repair, on ideal clocks: placement repairs setup only.

The layout of this run (final DEF sha256 ``4f2036fe...``) is the one that
runs 034 and 035 sign off and measure.
