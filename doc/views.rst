Galop-RSMP block views
======================

Chip integration receives ``rsmp`` as a LEF abstract, one Liberty timing model
for each of the SS, TT and FF corners, the routed netlist, its parasitics and
the constraints that the models were made from. A top places the macro by the
abstract and times it by the model of its corner. This page tells you what the
views hold, how you rebuild them, and how closely they follow the routed block.

Files
-----

``make views`` writes the views into ``build/rsmp/views/``.

=========================  ==========================================================
File                       Contents
=========================  ==========================================================
``rsmp.lef``               Abstract of the macro: outline 210.870 x 95.850 um, every
                           signal pin with its layer and shape, ``VDD`` and ``VSS`` as
                           M9 straps over the full height, and every layer that the
                           block uses blocked over the whole outline
``rsmp_SS.lib``            Cell ``rsmp`` in library ``rsmp_SS``, at 0.63 V and 100 C
``rsmp_TT.lib``            Cell ``rsmp`` in library ``rsmp_TT``
``rsmp_FF.lib``            Cell ``rsmp`` in library ``rsmp_FF``
``rsmp_<corner>.spef``     Parasitics that the model of the corner was made from
``rsmp_<corner>.sdc``      Functional constraints of the block without port drivers
=========================  ==========================================================

The routed netlist is ``build/rsmp/final/rsmp.v``.

Using the models
----------------

Every arc of a model counts from the macro's clock pin (``sclk`` or ``hclk``)
and contains the block's own clock tree. The clock pins also carry the tree's
insertion delay as minimum and maximum clock tree paths. With propagated
clocks the open timer uses the arcs as they stand. With ideal clocks it takes
the insertion delay off, so that the ports are timed from the registers' clock,
which is how the port budgets of the specification count.

Each clock-to-output arc has an early and a late table, and the table with an
``sdf_cond`` holds the early times. Hold is timed with it.

The clock-to-output tables leave out on-chip variation, while the setup and
hold tables contain it. Apply the block's derates (5% early and late on cells)
to the macro instances at the top, and the top reads the same figures as the
block. Clock uncertainty is in no table, so the top adds its own.

The models were written without port drivers. Your top supplies the drivers
and loads of its own nets.

``srst_n`` is bounded by ``set_max_delay -ignore_clock_latency``. A model
folds the clock latency into its arcs and cannot take it off again, so a top
that applies the same bound to the model reads this input about one
insertion delay too optimistic.
These paths are judged inside the block by the sign-off command.

Building the views
------------------

You build the views after the final stage and the sign-off extraction of the
routed block::

    make final
    make signoff             # sign-off extraction in build/signoff/rsmp/parasitics
    make views
    make check-views pair-timing check-size

``flow/views.tcl`` runs once for each corner, in a session of its own, because
with several corners loaded the fast model takes the slow clock-to-output
times. Each session does the following:

- It copies ``constraints/func.sdc`` and ``constraints/common.sdc`` into the
  views folder without ``set_driving_cell``. The driver on ``sclk`` would
  otherwise add its delay to every arc, and the top adds its own driver
  again.
- It reads the kit's libraries of the corner, the SRAM's typical view, and the
  final DEF, and stops if a cell has no timing view at that corner.
- It propagates the clocks and sources the timer hook from ``tools/``, which
  makes the layout tool time each input of a gate on its own, as the sign-off
  timer does.
- It reads the sign-off extraction of the corner and writes the model. The SS
  session also writes the abstract.

The models are made from the sign-off extraction and not from the flow's own
(``build/rsmp/final/rsmp.spef``). Views made from the flow's extraction agreed
with that extraction within 0.7 ps, but were up to 11.1 ps off the block timed
on the sign-off extraction at SS, at 57 slacks, mostly on ``din_q1`` (8.1 ps
at TT and 6.2 ps at FF). ``make views`` stops when the sign-off extraction is
not of the final DEF.

Checks
------

=====================  ===================================  =====================================
Make target            Script                               Passes when
=====================  ===================================  =====================================
``check-views``        ``scripts/check_views.tcl``          Every port slack of the model is within
                                                            5 ps of the block's, at every corner
``pair-timing``        ``scripts/pair_timing.tcl``          The timing bus between two abutted
                                                            copies meets setup and hold at SS and
                                                            FF, with models and flat
``check-size``         ``scripts/check_size.tcl``           SLVT share, utilization, outline and
                                                            die meet the specification
=====================  ===================================  =====================================

The figures below come from the signed-off layout of release 1.1,
``runs/011-eco-sat-status.rst`` (``TAPS = 9``, 64,914 cells), with the views
built from the sign-off extraction of that layout (``make eco-views``). Those
of release 1.0 (run 009) are in its run record.

Models against the block
~~~~~~~~~~~~~~~~~~~~~~~~

``check_views.tcl`` runs in the open timer, the one that the sign-off command
uses. It builds a wrapper around the model's cell, times it with the view
constraints, then times the routed netlist with the same constraints and
parasitics. For every port that is not a clock it compares the worst setup and
hold slack, rising and falling, once with ideal input edges and once with
``BUFx4_ASAP7_75t_R`` driving the data inputs. Outputs drive 10 fF. Because
both sides keep the same budgets, the difference of two slacks is the error of
the model's arc at that port.

======  ===============  ==============  ===========  ========================
Corner  Slacks compared  Worst error     Over 5 ps    Not judged (view high)
======  ===============  ==============  ===========  ========================
SS      2,896            4.45 ps         0            ``srst_n`` 263 ps
TT      2,896            3.07 ps         0            ``srst_n`` 200 ps
FF      2,896            2.52 ps         0            ``srst_n`` 164 ps
======  ===============  ==============  ===========  ========================

By kind of arc, the worst difference of view and block was:

======  ==========  ==========  ================
Corner  Setup       Hold        Clock to output
======  ==========  ==========  ================
SS      -0.50 ps    +0.46 ps    -4.45 ps
TT      -0.48 ps    +0.38 ps    -3.07 ps
FF      -0.42 ps    +0.38 ps    -2.52 ps
======  ==========  ==========  ================

The worst clock-to-output error lies at the hold arc of ``dout_tag0[1]`` and
``dout_tag1[1]``. In release 1.0 it was 0.57 ps. The tag registers of
release 1.1 also drive the decode of ``SAT_STATUS``, and the model takes
that internal load differently from the extracted block. The view's
clock-to-output is the shorter, which is the safe side for hold at the
neighbour, but the error is close to the 5 ps bar.

Twenty slacks at each corner are unconstrained on both sides: ``scan_en``
under case analysis, the unread ``ahb_htrans[0]``, and the hold of ``srst_n``.
The report of every slack is ``check_views_<corner>.rpt`` in the views folder.

Without the timer hook the layout tool times the inputs of a gate that share a
net as switching together. The SS model was then 15.2 ps slow at
``ahb_haddr[10]``, and 59 slacks of the AHB-Lite inputs were more than 5 ps
off.

Two abutted copies
~~~~~~~~~~~~~~~~~~

``pair_timing.tcl`` writes ``rsmp_pair``, two copies with the north pins of
copy 0 on the south pins of copy 1, and times the 49 bits of the timing bus
from copy 0's ``tbus_n`` registers to copy 1's ``tbus_s`` registers, once
with the models and once flat with both routed netlists and each copy's
parasitics read under its instance path. The abutted pins have no wire of
their own, so the script writes a small parasitics file that joins each top
net at the copies' pins with a 1 mOhm resistor and reads it ahead of the
copies. It fails when a load across the seam, or a copy's first ``sclk``
buffer, arrives with no wire delay, which is what the timer gave every seam
net before the join. ``sclk`` reaches both copies' pins at the same instant, as in the
column, where every copy's clock arrives within the neighbours' window. Each
copy's tree latency then comes from its netlist and parasitics when flat, and
from its model's arcs otherwise. The period, uncertainty and derates are the
block's.

======  =====  ===============  ==============  =====================
Corner  Check  Models           Flat            Models minus flat
======  =====  ===============  ==============  =====================
SS      Setup  420.5 ps         421.0 ps        worst bit -0.5 ps
SS      Hold   195.0 ps         195.0 ps        worst bit 0.0 ps
FF      Setup  642.4 ps         642.6 ps        worst bit -0.2 ps
FF      Hold   95.6 ps          95.7 ps         worst bit -0.1 ps
======  =====  ===============  ==============  =====================

The last column compares the worst bit of each. On the timing bus the
models are within 0.5 ps of the flat timing. Before the seam was joined, the
flat setup at SS was 1.3 ps better than the models, because the seam wires
were timed at 0 ps.

The pair is timed by the layout tool. On the placed design the open timer's
flat hold on the bus was 8.8 ps off the models. An unread input leaves a net that touches only
its port in the flow's extraction, which the layout tool refuses under an
instance path, so the script leaves such nets out.

Size and thresholds
~~~~~~~~~~~~~~~~~~~

=====================  ====================  ===================  ===================
Figure                 Specification         Placed               Routed
=====================  ====================  ===================  ===================
SLVT share of cells    At most 28%           0.00% of 56,181      0.00% of 64,453
Utilization            53%, within 1 point   52.88%               56.43%, not judged
Outline                2.2:1 within 1%       2.200                2.200
Long edges             North and south       Yes                  Yes
Die                    210.870 x 95.850 um   210.870 x 95.850 um  210.870 x 95.850 um
=====================  ====================  ===================  ===================

Utilization counts cells, taps and SRAMs without fill over the core, and is
judged on the placement. Cells exclude taps, fill and decaps. The die is the
outline fixed at RTL freeze, which the locked limits hold as goals.

Seen to fail
~~~~~~~~~~~~

Each check was run once on a doctored input. The models in these runs were
those of the clock tree stage. The planted faults of ``signoff/rsmp.toml``
repeat such a failure for every own check in each sign-off run
(*Reset and scan checks*, section Planted faults).

=====================================================  ===========================================
Bad input                                              Outcome
=====================================================  ===========================================
SS model, late ``tbus_n_time[3]`` table 10 ps slow     ``check_views`` fails there, 10.5 ps off
SS model, the same table 500 ps slow                   ``pair_timing`` misses setup by 25.0 ps
FF model, early ``tbus_n_time[3]`` table 300 ps fast   ``pair_timing`` misses hold by 186.0 ps
Placed DEF, a third of cells SLVT, die 5.4 um taller   ``check_size`` fails on SLVT share (30.25%),
                                                       ratio (2.083) and die
=====================================================  ===========================================

What is not checked
-------------------

- No top has been placed or routed against the abstract, so pin access
  through the blocked layers is untested, and the abstract has not been
  compared with the GDS.
- ``check_views`` compares the worst slack at each port and edge. An arc that
  is not the worst at its port is not compared on its own.
- Input edges other than ideal and ``BUFx4_ASAP7_75t_R``, and loads other than
  10 fF, are covered only by the pair, at about 1.5 fF.
- The models are of the functional mode. Shift mode has no views.
- TT has no pair timing.
- The SRAM has a typical view only. No port arc passes through an SRAM.
