024 First synthesis and placement of the eight-tap derivative
=============================================================

The derivative ``rsmp8`` is synthesized from the sources of release 1.1
with ``rsmp8/taps8.patch`` (``TAPS = 8``) and placed with scan, clock
gates, OCV and uncertainty at 904.22 ps. The trial ran the flow of commit
``848724e`` with ``fixed_die_width`` and ``fixed_die_height`` empty in
``flow/rsmp8/settings.tcl``, so that the floorplan sized the die. That
commit holds the outline fixed from this trial. The constraints are
release 1.1's.

Synthesis
---------

=========================  ==================  ==================
Synthesis at 904.22 ps     Release 1.1         ``rsmp8``
=========================  ==================  ==================
``TAPS``, bank SRAMs       9, 9                8, 8
Cells (registers)          51,880 (11,839)     47,757 (11,129)
Area                       8,826.7 um2         8,176.9 um2
Estimated worst slack [1]  -60.3 ps            +1 ps
=========================  ==================  ==================

[1] The synthesis tool's own estimate, with ideal clocks and wires by
fan-out.

One tap fewer takes 4,123 cells, 710 registers and 650 um2. The cell
ceiling of the limits is 100,000.

Trial placement
---------------

The floorplan sized the die for 53% at 2.2:1 from the netlist::

    floorplan: no fixed outline, the die is sized for a trial
    floorplan: die 204.930 x 93.150 um (ratio 2.200, 19089.2 um2), core 202.770 x 90.990 um, 337 rows of 3755 sites
    macros: 8 banks in 4 columns, pitch 19.602 um, east band 78.408 um

=============================  ================  ================
Placement                      Release 1.0 [2]   ``rsmp8`` trial
=============================  ================  ================
Worst slack before repair      -10.5 ps          -23.3 ps
After repair, LVT              +44.9 ps          +44.1 ps
Hold (ideal clocks)            +12.2 ps          +12.4 ps
SLVT share                     0%                0%
Cells with taps                59,103            54,374
Logic cells                    not counted       51,727
Cell area                      9,420.0 um2       8,743.5 um2
Utilization                    52.88%            51.82%
=============================  ================  ================

[2] Release 1.1 keeps release 1.0's placement (it is an ECO on the routed
layout), so its placement figures are those of release 1.0.

The trial closes on LVT as the plan expected (run 003 had +58.4 ps at
``TAPS = 8`` on ideal clocks before the status registers and spares of
release 1.1). It placed at 51.82%, 1.2 points under the target, because
placement repair added less area than the base's 6% share. The outline was
fixed from this area (``runs/025-rsmp8-outline.rst``).

Worst paths by class
--------------------

``make rsmp8-path-classes-only`` on the trial's placed DEF, wires estimated
from placement, ideal clocks:

=========================  =========  ==============================================================
Class                      Slack      Worst path
=========================  =========  ==============================================================
Output scaling             +51.9 ps   ``u_output.select_rate[9]`` to ``product_high[27]`` of lane 0
Bank accumulate loop       +212.7 ps  ``accumulator[0]`` to ``accumulator[22]`` of bank 6
Slot table loop            +258.0 ps  ``phase_word[5]`` of channel 5 to ``pointer_word[1]`` of channel 26
Multipliers                +49.9 ps   ``u_offset_powers.op_mu[46]`` to ``partial_offset_high[23]``
SRAM reads                 +58.8 ps   read data of bank 4 to ``accumulator[44]``
SRAM writes                +633.4 ps  ``accumulator[13]`` to the write data of bank 0
Input ports                +346.2 ps  ``tbus_s_time[17]`` to the bus register
Output ports               +122.7 ps  ``u_output.dout_tag0[0]`` to ``dout_tag0[0]``
All paths                  +44.7 ps   a subfilter's ``held_sum[11]`` to ``direct_tap[22]``
=========================  =========  ==============================================================

Not run on the trial: clock trees, routing and sign-off.
