028 Clock gate leaves of the eight-tap derivative
=================================================

The layout of runs 026 and 027 left three clock gates driving 30 flip-flops
each straight from their outputs (``u_subfilter.u_side_gate`` and the side
gates ``u_final_side_gate`` and ``u_partial_side_gate`` of ``u_tv_mult``),
over the cap of 20 sinks a leaf. The tree builder does not cluster the
sinks of a gate's net, and the derivative's clock stage and clock report
counted only the leaves of tree buffers, so neither failed on them::

    leaf _011504_ sinks 30 pins 13.86 fF wire 3.79 fF
    leaf _011505_ sinks 30 pins 13.86 fF wire 4.01 fF
    leaf _011506_ sinks 30 pins 13.86 fF wire 3.62 fF

On commit ``0b0e6e0`` the derivative's clock stage splits every gate net
over the cap into groups of at most 16 sinks by x, each behind a
``BUFx4f`` at the centre of its sinks, before the trees are delayed to
their insertion target, and it stops on a gate net over the cap. The
clock report of the derivative counts gate nets as leaves
(``CLOCK_GATE_LEAVES``), and the planted fault ``crowded_gate_leaf`` joins
a gate's leaves back onto its net::

    cts: u_subfilter.u_side_gate.u_icg drove 30 sinks, now 2 leaves
    cts: u_tv_mult.u_final_side_gate.u_icg drove 30 sinks, now 2 leaves
    cts: u_tv_mult.u_partial_side_gate.u_icg drove 30 sinks, now 2 leaves
    clock_report: FAIL leaf _011500_ has 29 sinks, over the cap of 20

The stages from the clock trees on were run again, and the whole
``signoff run signoff/rsmp8.toml --record`` and the own checks ran on the
new layout::

    PASS  faults       14 of 14 items passed
    SIGNOFF PASS rsmp8: 30 passed; not applicable: antenna, rebuilt, levels, record

======================================  ===================  ===================
Figure at SS unless named               Run 027              Run 028
======================================  ===================  ===================
Setup, func                             +35.5 ps             +35.6 ps
Hold at FF / SS                         +6.3 / +19.6 ps      +6.0 / +20.5 ps
Setup, shift                            +601.0 ps            +616.8 ps
``sclk`` insertion, min / mean / max    288.0 / 302.8 /      288.3 / 302.1 /
                                        312.0 ps             317.9 ps
Skew / port register skew               24.0 / 14.8 ps       29.6 / 13.8 ps
Clock slew at TT                        27.4 ps              25.5 ps
Most sinks on a leaf (tree or gate)     30                   16
Heaviest leaf                           17.87 fF             12.48 fF
Router violations                       0                    0
Cell area                               9,325.4 um2          9,357.9 um2
Power (leakage, clock)                  96.3 mW (1.7, 4.9)   96.3 mW (1.7, 4.9)
IR drop VDD / VSS                       1.45 / 1.55%         1.45 / 1.51%
Faults caught                           13 of 13             14 of 14
======================================  ===================  ===================

The six new buffers add to the insertion of the flip-flops behind them. The
latest ``sclk`` pin is now ``u_subfilter.sf_rate[5]`` at 317.9 ps (312.0 ps
in run 027), and the skew of 29.6 ps stays well inside the 80 ps bound. The worst setup path now runs from
``u_output.select_rate[1]`` to a product of the output scaling.

Own checks on the new layout:

=====================================================  ==============================================
Check                                                  Result
=====================================================  ==============================================
Clock report (``make rsmp8-clock-report-only``)        Both clocks within limits; heaviest leaf 12.48
                                                       fF with 16 sinks
Size (``make rsmp8-check-size-only``)                  53.09% at placement; SLVT 0% placed and routed
Views (``make rsmp8-check-views-only``)                worst 0.72 / 0.65 / 0.47 ps at SS / TT / FF
Two-copy timing (``make rsmp8-pair-timing-only``)      setup SS +437.7 / +438.2 ps, hold SS +177.2 /
                                                       +177.2 ps, setup FF +651.0 / +651.2 ps, hold FF
                                                       +86.5 / +86.5 ps (views / flat)
Reset check (``make rsmp8-xprop-only``)                61 and 61 passed
Scan (``make rsmp8-scan-only``)                        69 passed, 16 chains
Two-copy testbench (``make rsmp8-pair-test``)          37 passed
=====================================================  ==============================================

Worst setup paths by class on the routed layout (sign-off extraction at SS,
built trees): output scaling +46.7 ps, bank accumulate loop +193.0 ps, slot
table loop +241.9 ps, multipliers +37.6 ps, SRAM reads +38.9 ps, SRAM
writes +508.7 ps, input ports +156.2 ps, output ports +142.4 ps, all paths
+35.6 ps. The placement is that of run 025, and so are its classes.

A fresh clone of ``c653870`` with an empty ``build/`` rebuilt the derivative
(``make rsmp8-final``, 8 threads) to the same final DEF byte for byte. Its
sign-off and own checks were not run again in that clone.
