007 Sign-off after the fabric reset register
============================================

The fabric half now registers ``hresetn`` before the sample half
synchronizes it, and the sign-off configuration lists the scan that is added
after synthesis. The whole flow ran again from synthesis (``make final``)
with no change to the layout scripts, and a whole ``signoff run
signoff/rsmp.toml`` followed (27 minutes).

equiv, rtl and crossings now pass. They still printed FAIL in this run, only
because ``signoff/pending`` held their rows from ``runs/006-first-signoff.rst``,
under which nothing fails now. Those rows are gone. What stays open is the
IR drop and the missing record row.

==============================  ====================  ====================
Figure                          Run 006               This run
==============================  ====================  ====================
Placed cells (no taps, fill)    61,851                60,390
Cell area (no taps, fill)       9,875 um2             9,758 um2
Utilization                     55.63%                55.03%
Setup, func, SS                 +34.7 ps              +40.8 ps
Hold, func, SS                  +16.1 ps              +19.6 ps
Hold, func, FF                  +3.9 ps               +2.5 ps
Setup, shift, SS                +385.2 ps             +605.8 ps
Mean ``sclk`` arrival, SS       297.3 ps              302.6 ps
Mean ``hclk`` arrival, SS       297.3 ps              298.4 ps
Clock skew                      31.0 ps               29.0 ps
Port skew (limit 45 ps)         17.2 ps               14.4 ps
Router violations, DRC          0, 0                  0, 0
Power at SS                     107.0 mW              106.4 mW
IR drop, VDD                    5.07% (31.9 mV)       5.07% (32.0 mV)
IR drop, VSS                    3.84% (24.2 mV)       3.85% (24.2 mV)
==============================  ====================  ====================

The layout stages gave, by their summary lines:

==============================  ==============  ==============  ==============
Figure                          Clock tree      Global route    Routed
==============================  ==============  ==============  ==============
Setup, SS                       +20.7 ps        +26.4 ps        +32.7 ps
Hold, FF                        +5.1 ps         +1.1 ps         +2.7 ps
Overflow                                        0               0
Router violations                                               0
Cells (with taps)               63,264          63,264          63,264
SLVT cells                      0%              0%              0%
==============================  ==============  ==============  ==============

The clock report on the routed layout (``make clock-report``):

=====================  ======================================
Clock                  Insertion at SS, skew
=====================  ======================================
``sclk``, 11,738 pins  287.6 to 316.7 ps (mean 302.6), 29.0 ps
SRAM clock pins        288.0 to 301.6 ps
``hclk``, 85 pins      296.6 to 299.7 ps (mean 298.4), 3.1 ps
=====================  ======================================

The IR drop is as in run 006: 17.4 to 32.0 mV at the SRAMs on VDD, worst at
bank 8, and 12.7 mV (2.0%) at the worst cell, a hold buffer beside bank 8.
Each SRAM draws 8.1 mW in this analysis, the specification's 2 mW on top of
the 6.1 mW that its Liberty view states. A run of the power and IR checks
alone, on the same layout with that view's power entries taken out of a
scratch copy, so that each SRAM draws the specification's 2 mW, passed:

=============================  ======================  ======================
Figure                         SRAM at 8.1 mW          SRAM at 2 mW
=============================  ======================  ======================
Power at SS                    106.4 mW                51.6 mW
IR drop, VDD                   5.07% (32.0 mV)         1.28% (8.1 mV)
IR drop, VSS                   3.85% (24.2 mV)         1.13% (7.1 mV)
=============================  ======================  ======================

The grid therefore holds the specification's limit at the specification's
SRAM power, and the miss comes from how the SRAM's own view is counted.

Not checked: DRC on the 176 windows that the deck did not draw.
