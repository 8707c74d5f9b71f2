026 First full pass of the eight-tap derivative
===============================================

The derivative was taken from its placement on the fixed outline (run 025)
through clock trees, routing and GDS (``make rsmp8-final``), and the whole
``signoff run signoff/rsmp8.toml --record`` ran on it, on commit
``9ef3809``, in 13 minutes. The own checks ran on the same layout.

Clock trees and routing
-----------------------

The trees use LVT buffers with leaf clusters of 16. The most loaded tree
leaf has 16 sinks, under the cap of 20. The first route stopped before
detailed routing::

    route: 1 congested edges in the first global route
    route: 2 congested edges after repair
    Error: route.tcl, 84 route: the global route still overflows on 2 edges

Both edges lie at x = 141 um, y = 43 to 45 um, above the first SRAM column,
where the bank traffic leaves the scatter hub for the columns further east.
Each went over the adjusted capacity by one to two tracks (16 of 15, 17 of
16), with physical tracks still free. Placement density there is 65 to 79%
in 5 um bins, no higher than release 1.0's busiest bins. The derivative's
router now keeps a fifth of each layer for detailed routing in place of a
quarter (``route_layer_adjustment`` 0.20 in ``flow/rsmp8/settings.tcl``):

=============================  ==================  ==================
Stage                          Adjustment 0.25     Adjustment 0.20
=============================  ==================  ==================
Clock trees, setup / hold FF   +31.2 / +6.1 ps     +31.2 / +6.1 ps
Global route, congested edges  1, then 2           0, then 0
Global route, setup            +28.1 ps            +27.0 ps
Detailed route                 not run             0 violations
Final, setup / hold SS / FF    not run             +32.8 / +19.3 / +6.6 ps
Cell area (flow)               not run             9,402.0 um2
SLVT                           0%                  0%
=============================  ==================  ==================

Neither the clock stage nor the route stage needed SLVT.

Sign-off
--------

The whole run ended in ``SIGNOFF FAIL``, with 25 checks passed::

    FAIL  bench        15 of 16 items passed
            fail run/test=status: BENCH FAIL: status with 1 errors, after: ERROR [status] edge 5493, 4966.880 ns: no burst of kind 2 found for channel 31
    ERROR coverage     1 of 2 items passed
    FAIL  gatesim      22 of 24 items passed
    ERROR mutants      0 of 1 items passed
    ERROR faults       12 of 13 items passed
            error caps_reads_other_taps: rsmp8/faults/caps_taps_off.patch must say in its first lines that it is a deliberate test bug
    SIGNOFF FAIL rsmp8 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, faults; not applicable: antenna, rebuilt, levels, record

Bench, gatesim, coverage and mutants fail on one cause. The status run of
the testbench of release 1.1 stops its search for a burst in which both
lanes of one slot clip on channel 31 after 400 tries, and reports the miss
as an error. At ``TAPS`` = 8 a try finds such a burst 0.81% of the time
(2.08% at ``TAPS`` = 9, seeds 1 to 100), so 400 tries all miss on 3.9% of
seeds, seed 1 among them. The RTL and the model agree on every output that
the run checks, on the RTL and on both netlists, and on seeds 1 to 500. The
cause is in ``doc/plan.rst``, section Eight-tap derivative. Coverage and
mutants need every run to pass, so they were not measured. The fault
``caps_reads_other_taps`` was not planted, because its patch did not open
with the statement that it is a deliberate test bug; the other 12 faults
were caught.

Every layout check passed:

=========================================  ============  ============
Figure at SS unless named                  Release 1.1   ``rsmp8``
=========================================  ============  ============
Setup, func                                +34.3 ps      +35.5 ps
Hold at FF / SS                            +7.0 / +20.2  +6.3 / +19.6
Setup, shift                               +487.1 ps     +601.0 ps
``sclk`` insertion, mean                   294.6 ps      302.8 ps
Skew / port register skew                  38.1 / 15.9   24.0 / 14.8
Clock slew at TT                           57.4 ps       27.4 ps
Logic cells                                51,402        47,607
Cell area                                  10,083.6 um2  9,325.4 um2
Die area                                   20,211.9 um2  18,649.1 um2
Power (leakage, clock)                     106.7 mW      96.3 mW (1.7, 4.9)
IR drop VDD / VSS                          1.37 / 1.55%  1.45 / 1.55%
Throughput, latency                        2.2119 GS/s   2.2119 GS/s, 12
=========================================  ============  ============

The figures of release 1.1 are those of its signed-off layout (runs 011
and 016). The frozen check finds every port and the pin order as in release
1.0's routed layout. DRC ran on 42 of the die's 210 windows with no marker
outside the rules that stock blocks break. The worst setup path runs from
the read data of bank 4 to ``accumulator[22]`` and rests on the SRAM's
typical-only view.

Own checks on the same layout
-----------------------------

=====================================================  ==============================================
Check                                                  Result
=====================================================  ==============================================
Floorplan and scan (``make rsmp8-check-floorplan``)    69 checks passed on the placed DEF
Clock report (``make rsmp8-clock-report-only``)        ``sclk`` 288.0 to 312.0 ps, mean 302.8, skew
                                                       24.0 ps; ``hclk`` mean 298.0; most sinks on a
                                                       tree leaf 16; heaviest leaf 17.87 fF (a clock
                                                       gate's net of 30 sinks)
Size (``make rsmp8-check-size-only``)                  53.09% at placement (52.0 to 54.0%); SLVT 0%
                                                       placed and routed; die 202.554 x 92.070 um
Views (``make rsmp8-check-views-only``)                worst 0.75 / 0.69 / 0.48 ps at SS / TT / FF
Two-copy timing (``make rsmp8-pair-timing-only``)      setup SS +443.4 / +443.9 ps, hold SS +175.1 /
                                                       +175.1 ps, setup FF +655.1 / +655.2 ps, hold FF
                                                       +85.7 / +85.6 ps (views / flat)
Reset check (``make rsmp8-xprop-only``)                61 and 61 passed (RTL and netlist), ``CAPS``
                                                       read back as 0x0000_2008
Scan (``make rsmp8-scan-only``)                        69 passed, 16 chains of the derivative's own
                                                       chain view
Two-copy testbench (``make rsmp8-pair-test``)          37 passed, ``CAPS`` 0x0000_2008 in both copies
=====================================================  ==============================================

The two-copy timing ran on a top written by the script, since the
derivative's pair is assembled in the next step.

Worst setup paths by class (``make rsmp8-path-classes-only``):

=========================  =========  ==========
Class                      Placement  Sign-off
=========================  =========  ==========
Output scaling             +62.8 ps   +43.3 ps
Bank accumulate loop       +211.5 ps  +190.7 ps
Slot table loop            +230.5 ps  +239.1 ps
Multipliers                +51.8 ps   +40.2 ps
SRAM reads                 +60.7 ps   +35.5 ps
SRAM writes                +639.9 ps  +507.6 ps
Input ports                +346.2 ps  +155.8 ps
Output ports               +94.6 ps   +159.2 ps
All paths                  +44.5 ps   +35.5 ps
=========================  =========  ==========

Placement times estimated wires on ideal clocks; sign-off reads the
sign-off extraction at SS with the built trees.

What followed
-------------

The fault's patch now opens with the statement. The derivative's patch
gives the testbench's planner 1,200 tries in place of 400 in the
derivative's copy, which brings the chance that all tries miss at
``TAPS`` = 8 to about 0.006%, under the 0.02% of ``TAPS`` = 9. The locked
testbench and the benches of releases 1.1 to 2.0 are unchanged. Run 027
repeats the whole run after both changes.
