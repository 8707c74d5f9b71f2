020 Clock trees and routing of the 1.2288 GHz grade
===================================================

The placement of run 019 goes through the clock trees, routing and the
final stage (``make fast-final``, flow of commit ``6419115``, GDS merged with
the SRAM drawn by its LEF pins from commit ``91e479c`` on). The trees are
built from LVT buffers with leaf clusters of at most 16 sinks, and every
repair after the trees swaps threshold before it sizes.

Clock trees
-----------

``sclk`` needed 3 delay buffers at its root and ``hclk`` 11 to reach the
aim of 305 ps. Once the trees stand, the ports are timed against them and
the setup slack falls to -157.0 ps (release 1.0: -111.2 ps at 904.22 ps).
Threshold swaps took it to -114.1 ps and the repair that follows to
+26.6 ps, with 23.1% of the cells in SLVT. Hold repair left +6.0 ps at FF.
The most loaded leaf of a tree buffer has 16 sinks, under the stage's stop
at 20::

    cts: worst slack before repair: setup -157.0 ps, hold slow -43.1 ps, hold fast -34.5 ps
    cts: worst slack after threshold swaps -114.1 ps
    cts: most loaded leaf clknet_leaf_0__012333_ with 16 sinks (cap 20)

Routing
-------

The first route stopped after detailed routing with no violation, at fill:
the fill step found no filler for the SLVT rows (``DPL-0050 No fillers found
for SLVTN``), because SLVT cells need fill of their own threshold beside
them. ``flow/fast/route.tcl`` now gives the fill step the SLVT fillers too,
and the stage ran through:

==============================  ==============  ==============  ==============
Stage (flow extraction)         Setup at SS     Hold at FF      SLVT share
==============================  ==============  ==============  ==============
Clock trees, after repair       +26.6 ps        +6.0 ps         23.1%
Global route                    -5.0 ps         +2.8 ps
Global route, after repair      +11.4 ps        +6.2 ps
Detailed route and fill         +20.6 ps        +5.9 ps         20.0%
==============================  ==============  ==============  ==============

The global route had no congested edge before or after its repair, and the
detailed router and the antenna check found nothing. The routed block has
67,860 cells with taps and 10,001.9 um2 of cells (release 1.0: 10,029.3 um2
at sign-off, run 009).
