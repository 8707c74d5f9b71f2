008 SRAM power grid and the first passing sign-off
==================================================

Runs 006 and 007 failed only the static IR drop: 5.07% on ``VDD`` and
3.85% on ``VSS``, against the specification's 2%. The worst node was the
point where the sign-off solver feeds each SRAM's current, on one of its
M4 rails, and the drop grew from bank 0 to bank 8. The grid nodes around
the SRAMs sat at about 1.3%, so most of the drop lay between the M8 mesh
and the SRAM's rails. Over each SRAM the grid had only M5 straps of
0.12 um every 1.52 um, and the current then had to travel along thin M6
straps to the nearest M7 joint, one for each supply every 10.8 um.

The sign-off command counts each SRAM at 8.1 mW: the 6.1 mW of its Liberty
view and the specification's 2 mW on top. With the SRAMs at 2 mW alone, a
scratch run of the power and IR checks on the run 007 layout read 1.28% and
1.13%, so the grid met the specification's figure. The grid was
strengthened for the command's figure all the same, because it is the one
that sign-off judges.

Cause and fix
-------------

The grid of run 007 was ripped up and rebuilt on its routed layout in a
scratch OpenROAD session, and each variant was solved with
``analyze_power_grid`` at the same layer resistances and instance powers
as the sign-off run. The base case read 5.07%, as sign-off did.

=============================================================  ===========  ===========
SRAM grid variant                                              VDD          VSS
=============================================================  ===========  ===========
M5 0.12 um every 1.52 um (run 007)                             5.07%        3.85%
M5 at half the pitch                                           4.25%        not run
M6 0.288 um every 1.08 um and M7 0.544 um every 2.16 um        2.30%        not run
M5 0.216 um every 0.76 um, M6 0.576/1.62, M7 0.544/1.52        1.25%        1.49%
M5 0.216 um every 0.76 um, M6 0.288/2.16, M7 0.544/1.52        1.37%        1.58%
M5 0.216 um every 0.76 um, M6 0.288/3.24, M7 0.544/1.52        1.49%        1.74%
=============================================================  ===========  ===========

The SRAM grid now has its own M5, M6 and M7 straps and joins the M8 mesh
directly above each SRAM (``flow/pdn.tcl``, ``flow/settings.tcl``). The
first flow run with the denser M6 (0.576 um every 1.62 um) stopped before
detailed routing: the global route overflowed on five edges along the north
edge above bank 1, where horizontal nets that had crossed the SRAM on M6
were pushed into the core margin. M6 then went to 0.288 um every 2.16 um,
which the table shows costs 0.1 point of drop.

Results
-------

``make final`` from the changed grid routed with no overflow and no router
violation. The whole ``signoff run signoff/rsmp.toml --record`` on commit
``fbfd1cf`` took 24 minutes and ended in ``SIGNOFF PASS``::

    PASS  slack        36 of 36 items passed, 483 s
    PASS  lvs          7 of 7 items passed, 549 s
    PASS  power        4 of 4 items passed, 970 s
    PASS  ir           drop/VDD 1.3746 % (at most 2), 8.66 mV at gen_bank[4].u_bank.u_sram.u_macro
                       drop/VSS 1.5833 % (at most 2), 9.97 mV at gen_bank[8].u_bank.u_sram.u_macro
    SIGNOFF PASS rsmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ====================  ====================
Figure                          Run 007               Run 008
==============================  ====================  ====================
IR drop, VDD                    5.07% (32.0 mV)       1.37% (8.7 mV)
IR drop, VSS                    3.85% (24.2 mV)       1.58% (10.0 mV)
Setup, func, SS                 +40.8 ps              +34.4 ps
Hold, func, FF                  +2.5 ps               +3.4 ps
Hold, func, SS                  +19.6 ps              +17.7 ps
Setup, shift, SS                +605.8 ps             +618.1 ps
Mean ``sclk`` arrival, SS       302.6 ps              287.1 ps
Clock skew, port skew           29.0 ps, 14.4 ps      27.4 ps, 13.0 ps
Placed cells (no taps, fill)    60,390                61,061
Utilization                     55.03%                55.23%
M7 signal wire                  18,831 um             17,957 um
Power at SS                     106.4 mW              106.8 mW
DRC, LVS, router violations     0, pass, 0            0, pass, 0
==============================  ====================  ====================

The record check wrote its figures to ``runs/signoff.csv``. The IR drop
rests on the SRAM's typical-only Liberty view for its power, as the
command notes. The DRC deck ran on 44 of the die's 220 windows.
