003 First placement with scan
=============================

``make place`` at ``TAPS = 8`` placed 54,956 cells and the eight SRAMs at
52.90% utilization, stitched 16 scan chains and repaired slew, load and setup
with LVT cells alone. At SS with OCV, uncertainty and ideal clocks the worst
setup slack is +58.4 ps, against the target of no worse than -45 ps, so no
SLVT cell was needed. Two runs from the same inputs gave the same DEF and
netlist, byte for byte, at 8 threads.

=================================  ==========  ===============
Figure                             Value       Report
=================================  ==========  ===============
Setup worst slack before repair    +13.9 ps    ``place.log``
Setup worst slack                  +58.4 ps    ``summary.rpt``
Setup total negative slack         0 ps        ``summary.rpt``
Hold worst slack (ideal clocks)    +13.3 ps    ``summary.rpt``
Cells                              54,956      ``summary.rpt``
SLVT cells                         0%          ``summary.rpt``
=================================  ==========  ===============

The worst path of each unit, from ``reports/units.rpt`` (units with more
than 100 ps to spare are not listed):

=================  ========  ===================================================
Unit               Slack     Worst path
=================  ========  ===================================================
u_tv_mult          58.4 ps   ``op_mu[19]`` to ``partial_offset_low[15]``
u_branch_sum       60.0 ps   ``held_carry[18]`` to ``direct_tap[22]``
u_output           62.3 ps   ``select_rate[2]`` to ``product_low[29]``
u_offset_powers    64.3 ps   ``st_mu[19]`` to ``op_mu2[52]``
gen_bank[5]        65.4 ps   SRAM ``rdata_out[3]`` to ``accumulator[21]``
u_scatter          68.8 ps   ``bs_pointer[3]`` to ``add_register[19]``
u_slot_table       72.0 ps   ``in_tag[2]`` to ``st_mu[24]``
u_bridge_sample    88.8 ps   ``access_address[3]`` to ``bridge_read_data[30]``
=================  ========  ===================================================

The bank loop (SRAM read data through the forward select and the 23-bit add
to the accumulator) has 65 to 84 ps in the eight banks. Its SRAM clock to
output carries the 10% derate of the typical-only view, so these slacks are
estimates. The clock tree will take skew and insertion out of all of them.

The reset simulation of the placed netlist (``tests/xprop``) first found
``scan_out[14]`` and ``scan_out[15]`` unknown after reset, because those
chains ended on flip-flops without a reset value. The stitch now ends every
chain on a flip-flop whose data gate reads the domain reset and which is no
synchronizer's first stage. A strip without one takes the nearest one from
another strip of its clock, which left chains 0 to 14 at 733 to 735
flip-flops. A first form of the rule went by register names and still left
``scan_out[14]`` unknown, since a register without a reset can carry the same
name.

``scripts/check_floorplan.tcl`` first found 387 SE pins out of reach of
``scan_en``. Repair had put clock inverters in the ``scan_en`` tree, which
the check did not follow. The check and the stitch now follow every buffer
and inverter of the kit.

==================================  ==============  ==============
Check                               First           Now
==================================  ==============  ==============
Reset simulation, placed netlist    38 passed,      40 passed,
                                    2 failed        0 failed
Scan shift simulation               34 passed       34 passed
Floorplan and scan check            39 of 40        43 of 43
Early sign-off on the placed DEF    PASS            PASS (5 min)
Equivalence, placed netlist to RTL  PASS            PASS (1.6 min)
==================================  ==============  ==============

The early sign-off run passed lock, placement (taps), exceptions,
constrained and sdc in both modes and all three corners, with 45,081 timed
endpoints and 11 exceptions. Its note on ``srst_n`` (timed by a maximum delay
alone, with no port budget) is as intended. The equivalence check proved the
placed, stitched netlist with ``scan_en`` held at 0 and the scan outputs
removed, registers not paired one to one.

A placement at ``TAPS = 9`` from the same scripts had a worst setup slack of
+44.1 ps at 52.72% utilization.

Not checked here: clock trees, hold with real clocks, routing, parasitics,
IR drop and DRC. The check scripts were each seen to fail on a bad input: the
floorplan check on a DEF with one ``tbus_n`` pin moved by a track and one
north SRAM turned to R0, on the unplaced floorplan, and on settings that aim
at 60% utilization and route signals up to M8; the placement's own fault
check on its database with the input delay of ``srst_n`` removed, one SRAM
moved 2 um out of the core and one cell's VDD pin cut, where it named all
three; the stage log check
on a log of constraints naming a port that does not exist; the equivalence
check on the placed netlist with one gate input rewired, where it ended
without an answer after 13 minutes, also with the resets named, and so
failed.

A clean ``make ci-flow`` (synthesis, floorplan, placement, equivalence, early
sign-off and the floorplan check) took 7 min 34 s on 8 threads and gave the
same DEF, byte for byte.
