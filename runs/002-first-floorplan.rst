002 First floorplan and power grid
==================================

The floorplan scripts were first run while the units were still being
written, on a netlist that is not part of the project. The power grid came
out in two parts. The M9 straps with the block pins and the M8 straps formed
one, and the rails, M5 and M6 straps and all eight SRAMs formed the other,
so no cell was fed from the pins. M6 and M8 both run horizontally, and a
connection between them finds no crossing to put a via on. The grid now has
vertical M7 joints, 0.544 um wide every 10.8 um, joined to M6 below and M8
above. Both supplies have been connected in every floorplan since.

The M8 straps also reached the die edge and became small supply pins on the
west and east edges, which ``scripts/check_floorplan.tcl`` reported as
supply pins off M9. The M8 straps now stop at the core, and only the M9
straps reach the die edge, over the full height.

On the full RTL (``runs/001-first-synthesis.rst``, ``TAPS = 8``) the first
placement put the AHB-Lite slave's registers at x = 56 to 120 um, near the
sample half of the bridge, instead of against the east edge beside its pins
and ``hclk``. A placement region 10 um wide at the east edge between the SRAM
rows now holds them. The first try of the region held only the slave's clock
gate, because the scan swap made new flip-flops outside the region. The swap
now keeps each flip-flop's region.

The floorplan had allowed 3% for what placement adds to the synthesized area,
and placement added 6%. The allowance is now 6%.

==============================  ==================  ==================
Quantity                        First placement     Now
==============================  ==================  ==================
Die                             201.366 x 91.530    203.742 x 92.610
Utilization at placement        54.17%              52.90%
AHB-Lite slave registers, x     56 to 120 um        193 to 197 um
Setup worst slack (SS, ideal)   +56.4 ps            +58.4 ps
Supply pins                     M9, and M8 at edge  M9 only
==============================  ==================  ==================

``tools/logs/002-first-floorplan.txt`` holds the layout tool's lines on the
cut grid. Not checked yet: the vias of the grid have not been through a DRC
deck, and IR drop has not been analysed.
