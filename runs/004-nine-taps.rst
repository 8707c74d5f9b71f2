004 Flow at nine taps
=====================

``TAPS`` became 9, the value whose synthesized cell count (51,683) comes
nearest the 50,000-cell estimate (``runs/001-first-synthesis.rst``). The
flow took the new RTL with no edit. It found nine SRAMs, put them in five
columns with bank 8 alone on the south edge of the last one, and sized the
die for the larger area.

===============================  ===========================  ===========================
Figure                           ``TAPS = 8`` (run 003)       ``TAPS = 9``
===============================  ===========================  ===========================
Synthesized cells                47,820                       51,683
Die                              203.742 x 92.610 um          210.870 x 95.850 um
SRAM columns, east band          4, 78.4 um                   5, 98.0 um
Placed cells                     54,956                       58,794
Utilization                      52.90%                       52.81%
Setup worst slack (SS, ideal)    +58.4 ps                     +38.6 ps
Setup total negative slack       0 ps                         0 ps
Hold worst slack (ideal clocks)  +13.3 ps                     +13.1 ps
SLVT cells                       0%                           0%
Scan chains                      15 of 733 to 735, one of 84  15 of 780 to 783, one of 84
===============================  ===========================  ===========================

The worst path of each unit, from ``reports/units.rpt`` (units with more
than 100 ps to spare are not listed):

=================  ========  ===================================================
Unit               Slack     Worst path
=================  ========  ===================================================
u_branch_sum       38.6 ps   ``held_sum[11]`` to ``mirror_tap[22]``
u_output           40.7 ps   ``select_rate[1]`` to ``product_low[29]``
u_tv_mult          44.7 ps   ``op_mu[48]`` to ``partial_offset_high[24]``
gen_bank[3]        48.9 ps   SRAM ``rdata_out[23]`` to ``accumulator[44]``
u_offset_powers    49.2 ps   ``st_mu[3]`` to ``op_mu2[16]``
u_slot_table       61.6 ps   ``in_tag[3]`` to ``pointer_word[3]``
u_scatter          71.5 ps   ``bs_pointer[2]`` to ``add_register[19]``
u_bridge_sample    75.0 ps   ``access_address[0]`` to ``bridge_read_data[25]``
=================  ========  ===================================================

The slack fell by 20 ps against ``TAPS = 8``. The fifth SRAM column leaves
the middle band about 12 um narrower than its area asks, so the subfilters
and the cross-branch sum spread over 80 to 147 um, and the path from the
subfilters into the cross-branch sum is now the worst. Its two registers
stand 54 um apart in x and 9 um in y. The bank loops keep 49 to 86 ps, on
the typical-only SRAM view. No path needs an RTL change at this stage.

==================================  =====================================
Check                               Result
==================================  =====================================
Early sign-off on the placed DEF    PASS, 48,047 timed endpoints, 11
                                    exceptions (4 min 45 s)
Equivalence, placed netlist to RTL  PASS
Floorplan and scan check            46 of 46
Scan shift simulation               34 passed, 0 failed
Reset simulation, RTL and placed    80 passed, 0 failed
netlist
``make ci-flow`` from the RTL       7 min 17 s on 8 threads
==================================  =====================================

Not checked here: clock trees, hold with real clocks, routing, parasitics,
IR drop and DRC.
