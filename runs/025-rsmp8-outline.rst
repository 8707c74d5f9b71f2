025 Outline of the eight-tap derivative
=======================================

The outline was derived from the trial placement of run 024 and fixed in
``flow/rsmp8/settings.tcl`` on commit ``848724e``, which marks the
derivative's RTL freeze. Cells and SRAMs of the trial's placed DEF cover
8,743.5 + 817.2 = 9,560.7 um2, so 53% needs a core of 18,039.1 um2. Of the
cores at exactly 2.2:1 on the row and site grid, with four rows of margin,
333 rows of 3711 sites come nearest:

===========================  ======================  ======================
Outline                      Trial (run 024)         Fixed
===========================  ======================  ======================
Die                          204.930 x 93.150 um     202.554 x 92.070 um
Die area                     19,089.2 um2            18,649.1 um2
Core                         202.770 x 90.990 um     200.394 x 89.910 um
Rows x sites                 337 x 3755              333 x 3711
Ratio                        2.200                   2.200
Expected utilization         51.82% (measured)       53.06%
===========================  ======================  ======================

The derivative was then placed on the fixed outline (``make rsmp8-place``)
and checked (``make rsmp8-check-floorplan``, 69 checks, and
``make rsmp8-check-size-only``):

=============================  ================  ================
Placement                      Trial             Fixed outline
=============================  ================  ================
Worst slack before repair      -23.3 ps          +17.5 ps
After repair, LVT              +44.1 ps          +44.4 ps
Hold (ideal clocks)            +12.4 ps          +12.0 ps
SLVT share                     0%                0%
Logic cells                    51,727            51,725
Cell area                      8,743.5 um2       8,749.0 um2
Utilization                    51.82%            53.09%
=============================  ================  ================

::

    check_size: pass  utilization 53.09% of a 18017.4 um2 core lies in 52.0 to 54.0%
    check_size: pass  die 202.554 x 92.070 um is the specified 202.554 x 92.070 um
    check: pass  8 SRAMs in 4 columns (8 in 4)
    check: pass  tbus_n_* mirror tbus_s_* in order, layer and x with zero offset
    check: PASS, 69 checks on build/rsmp8/place/rsmp.def

The SRAMs stand on rows 4 and 264 (2.160 and 72.360 um) with every signal
pin on an M4 track, in columns at x = 136.566 to 195.372 um. The spare
clusters stand at 38.8, 45.0 um (``u_regs``), 27.7, 49.6 um
(``u_slot_table``) and 167.9, 55.0 um (``u_output``).

Worst paths by class on the fixed outline, at placement (wires estimated,
ideal clocks, ``make rsmp8-path-classes-only``):

=========================  =========  =========
Class                      Trial      Fixed
=========================  =========  =========
Output scaling             +51.9 ps   +62.8 ps
Bank accumulate loop       +212.7 ps  +211.5 ps
Slot table loop            +258.0 ps  +230.5 ps
Multipliers                +49.9 ps   +51.8 ps
SRAM reads                 +58.8 ps   +60.7 ps
SRAM writes                +633.4 ps  +639.9 ps
Input ports                +346.2 ps  +346.2 ps
Output ports               +122.7 ps  +94.6 ps
All paths                  +44.7 ps   +44.5 ps
=========================  =========  =========

The die area of 18,649.1 um2 is the figure that the derivative's locked
limits gain at its freeze. Until then ``scripts/check_floorplan.tcl`` and
``scripts/check_size.tcl`` hold the outline from ``RSMP8_DIE_WIDTH`` and
``RSMP8_DIE_HEIGHT`` in the Makefile.
