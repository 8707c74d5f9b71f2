034 Sign-off of the low-power mask set
======================================

``signoff run signoff/rsmp_lp.toml --record`` on the layout of run 033, on 6
threads.

First run
---------

The first whole run, on ``201ac86``, passed 29 checks and failed the planted
faults, 11 of 16::

    error read_gate_without_valid: lp/faults/read_gate_without_valid.patch must say in its first lines that it is a deliberate test bug
    error write_gate_without_valid: ...
    error read_gate_on_restart: ...
    error write_gate_without_second_valid: ...
    fail crowded_gate_leaf: the command exited with 0 and did not print 'sinks, over the cap of 20'

Each fault patch now opens with a line that names it a deliberate test bug.
The crowded gate net fault took the derivative's script, which joins the
leaves of the first gate that drives two buffers, and on ``rsmp_lp`` that
gate had 11 flip-flops behind its buffers, under the cap. No gate net of
``rsmp_lp`` drives flip-flops directly, since the clock stage buffered every
one, so ``lp/faults/crowd_gate_net.py`` joins the leaves of the gate with the
most flip-flops behind its buffers (101 onto ``gen_bank[1]``'s stage gate),
which the clock report fails::

    clock_report: FAIL leaf _012349_ has 101 sinks, over the cap of 20
    clock_report: FAIL leaf _012349_ carries 56.39 fF of pins and wire, over the cap of 20.0 fF

``--only faults`` then passed 16 of 16 (186 s).

Second run
----------

The whole run on ``259c754``, 24 minutes::

    PASS  frozen       4 of 4 items passed, 174 s
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
        note: activity is counted from 1216 to 8448 ns of the run's 8467.12
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       16 of 16 items passed
    figures: ... power_mw=87.665 period_ns=0.90422 setup_slack_ns=0.041336 hold_slack_ns=0.006376 ...
    SIGNOFF PASS rsmp_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

=========================================  ====================  ==========================
Figure                                     Limit                 Run 034
=========================================  ====================  ==========================
Setup at SS, func / shift                  >= 0                  +41.3 ps / +544.0 ps
Hold at FF / SS                            >= 0                  +6.4 ps / +19.0 ps
Power over 1216 to 8448 ns at SS           <= 90.0 mW            87.66 mW
IR drop, VDD / VSS                         <= 2%                 0.92% / 1.04%
Clock slew at TT, port register skew       60 ps, 45.2 ps        25.3 ps, 20.7 ps
Cells                                      100,000               51,324
Coverage, lines / branches                 90%                   99.5% / 98.6%
Mutants, all / control                     26 of 30, 14 of 20    29 of 30, 19 of 20
=========================================  ====================  ==========================

The mutant that survives in the control draw is "``!restart`` stuck at 1"
in ``gen_bank[0].u_bank.sram_read_needed``: the read gate opens on restarts
too, the outputs stay exact, and only the SRAM's clock sees it. The sign-off
command builds its mutants on a flattened copy in which the bank's inputs
have no names, so the gate monitor does not build there (``Can't find
definition of 'gen_bank' in dotted scope``). The monitor runs as the
project's own check instead, and the planted fault ``read_gate_on_restart``
is that mutant. The other survivor, in the all draw, is the clock gate's
test enable stuck at 1, as on every earlier level.

Own checks on the same layout
-----------------------------

``make lp-clock-report-only``, ``lp-check-size-only``, ``lp-check-views-only``,
``lp-pair-timing-only``, ``lp-xprop-only``, ``lp-scan-only``,
``lp-pair-test``, ``lp-path-classes-only``, ``lp-sram-clocks-only`` and
``lp-gate-bench-only`` passed::

    clock_report: sclk insertion min 275.4 ps, mean 296.1 ps, max 318.5 ps, skew 43.1 ps
    clock_report: sclk SRAM pins 280.4 to 299.8 ps
    check_size: pass  utilization 52.68% of a 19554.0 um2 core lies in 52.0 to 54.0%
    check_views: PASS, SS view within 5.0 ps of the block at every port
    pair_timing: PASS, FF timing bus with flat copies meets setup and hold on all 49 bits
    classes: SRAM reads                 54.7 ps  gen_bank[2].u_bank.u_sram.u_macro/rdata_out[0] -> gen_bank[2].u_bank.accumulator[22]/D
    classes: SRAM writes                29.0 ps  gen_bank[6].u_bank.accumulator[9] -> gen_bank[6].u_bank.u_sram.u_macro/wdata_in[9]
    gate bench: PASS

The SRAM read into the accumulator holds +54.7 ps of setup at SS and the
SRAM inputs +29.0 ps of hold at FF, against +53.7 and +24.2 ps on release
1.0 in run 009.

Memory
------

The process tree of the whole run held at most 16.3 GB (resident sets summed
every 10 s), while the machine's memory in use, with the other runs of the
session, peaked at 35.0 GB of 47.2 GB during the first whole run.
