006 First whole sign-off
========================

The routed layout of ``runs/005-clock-tree-and-routing.rst`` went through a
whole ``signoff run signoff/rsmp.toml``, which took 25 minutes. It ended in
``SIGNOFF FAIL``: 24 checks passed, and equiv, rtl, crossings, ir and record
failed. Every miss stands in ``signoff/pending``.

What passed
-----------

Timing, clocks and the layout checks passed in both modes at every corner,
on the command's own extraction:

=============================  ==================  ==================  ==================
Figure                         SS                  TT                  FF
=============================  ==================  ==================  ==================
Setup, func                    +34.7 ps            +227.2 ps           +302.0 ps
Hold, func                     +16.1 ps            +9.2 ps             +3.9 ps
Setup, shift                   +385.2 ps           +532.5 ps           +616.6 ps
Mean ``sclk`` arrival          297.3 ps            220.9 ps            177.8 ps
Mean ``hclk`` arrival          297.3 ps            216.9 ps            170.5 ps
=============================  ==================  ==================  ==================

=============================  ===================================================
Figure                         Result
=============================  ===================================================
Clock skew, port skew          31.0 ps, 17.2 ps (limit 45 ps at the port registers)
Clock slew at TT               27.2 ps (limit 60 ps)
Router violations, opens       0
DRC                            0 judged markers (44 of 220 windows), 33,838 in
                               rules that stock blocks break too
LVS                            7 of 7, the SRAMs as black boxes
Utilization                    55.63%, 61,851 cells of 9,875 um2 without
                               taps and fill
Power                          107.0 mW at SS, 72.8 mW of it in the SRAMs
=============================  ===================================================

The worst setup path runs from ``u_output.select_rate[1]`` to
``product_low[23]`` of lane 1 in the output scaling. The worst hold ends
are scan hops between neighbouring flip-flops, such as
``partial_square_low[0]`` into ``g_channel[25].active_word[20]`` (+3.9 ps at
FF).

What failed
-----------

The report's lines::

    FAIL  equiv        4 of 6 items passed, 421 s
            fail outputs: 16 of 175 outputs differ from the synthesised netlist: scan_out[0], ...
            fail registers: 11804 of 11804 registers' next states differ from the synthesised netlist: ...
    FAIL  rtl          4 of 6 items passed, 655 s
    FAIL  crossings    4 of 6 items passed, 216 s
            fail reset/srst_n#2: srst_n: matches no crossing that an earlier entry has not taken
            fail synchroniser/u_ahb_slave.bridge_request: hresetn to u_ahb_slave.ahb_hrdata[0]: stage 1 of 2 ...
    FAIL  ir           0 of 2 items passed, 1430 s
            fail drop/VDD: 5.0662 % (at most 2), 31.9 mV at gen_bank[8].u_bank.u_sram.u_macro (206.75, 9.624)
            fail drop/VSS: 3.8419 % (at most 2), 24.2 mV at gen_bank[8].u_bank.u_sram.u_macro (206.75, 8.856)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rsmp: run once with --record, and commit it

equiv and rtl compare the final netlist with functional mode held, and the
configuration names no ``[[inserted]]`` scan, so ``scan_en`` is free and
every next state differs. An entry that holds ``scan_en`` at 0 and lists
``scan_in*`` and ``scan_out*`` as added ports, at stage ``layout``, is what
the command asks for.

crossings fails on the configuration alone. The ``srst_n`` entry for shift
mode matches nothing, since shift mode is not searched, and the
synchronizer entry that names ``hresetn`` also takes the ``hclk`` registers
that ``hresetn`` resets as first stages.

The IR drop is worst at the SRAMs, growing from 17.7 mV at bank 0 to
31.9 mV at bank 8, and reaches 12.7 mV (2.0%) at the worst cell, a hold
buffer beside bank 8. The command adds the specification's 2 mW to what the
SRAM's Liberty view states (6.1 mW, nearly all of it clock-pin energy), so
each SRAM draws 8.1 mW here, four times the figure that the specification
takes. The current enters each SRAM through its M4 rails and the M5 straps
over it. The flow after placement does not touch the grid.

Not checked: the M6 to M7 and M8 to M9 via pitches passed DRC only on the
44 windows that the deck drew. No ECO stage was needed.
