Design review findings
======================

The plan was reviewed against the requirements before design work, by
working concrete cases through it, and again for the cases below marked
R2, and the routed layout was read again for the cases marked R3. Each row
gives the failing case that was found, its severity, the fix
that the specification now carries or the reason for none, and the test or
run that covers it. Runs named ``test=...`` are runs of the top-level
testbench ``tb/rsmp_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - A channel at R = 0.75 that holds every slot is re-armed to R = 0.6.
       Clearing the phase, pointer and open flags in one cycle left up to
       seven older slots in flight, so the first new bin held an old partial
       sum.
     - High
     - The event acts only in the slot table and marks the channel's next
       slot as a restart. Every bank takes zero as the old entry for a
       restart slot. Older slots finish and output the bins they close.
     - ``test=rearm``
   * - DR-2
     - Eight copies, SYNC_DELAY = 7 - k and two strobes four cycles apart.
       A restartable counter fired copies 4 to 7 at cycle 7 and copies 0 to
       2 at cycle 11.
     - High
     - The registered strobe feeds a 16-stage shift register tapped by
       SYNC_DELAY, so every strobe makes one event SYNC_DELAY + 2 edges
       after it is sampled.
     - ``test=strobes``
   * - DR-3
     - A write in the first ``hclk`` cycle after ``hresetn`` rises completed
       OKAY while a synchronizer still held the slave in reset.
     - High
     - ``hresetn`` is timed as an ``hclk`` input and used without a
       synchronizer in the fabric domain.
     - ``test=hreset`` and ``test=sreset``
   * - DR-4
     - Channel enables behind a clock gate kept their value through
       ``srst_n`` because the gate's enable did not include the reset.
     - Medium
     - A clock gate's enable includes the domain's reset wherever the
       registers behind it have a reset value.
     - ``test=sreset`` and the four-state reset check (``tests/xprop``)
   * - DR-5
     - 32 channels in round robin at R = 0.99. A bin closed by a slot's
       second sample waited for the channel's next slot, 44 to 76 cycles
       later.
     - High
     - The slot table computes the carry of the next sample (``p0 + 2R``),
       so a bin closes in the slot of its last contribution. The latency is
       12 edges for every bin.
     - ``FIGURE latency_cycles`` in every run, ``test=schedules``
   * - DR-6
     - A full-scale tone saturated at R = 0.5 or left the top output bit
       unused at R = 0.99, because a bin sum grows as 1/R.
     - Medium
     - The output stage multiplies each closed sum by the top 18 bits of
       the rate word before rounding.
     - ``test=tone``, ``test=saturate``
   * - DR-7
     - TAPS = 8 and pointers 6, 7, 0, 1. A rule that compares pointers never
       closed bin 7.
     - Medium
     - A bin closes on the carry of the sample that follows its last
       contributor. No pointers are compared.
     - ``test=workload``
   * - DR-8
     - Each bank's registers, forwarding and hold buffers need about
       185 um2 at a routable density, more than a 7 x 16.8 um channel.
     - Medium
     - Each bank cluster gets about 190 um2 beside its SRAM's pin edge, and
       the band widths come from the synthesized unit areas.
     - ``doc/floorplan.rst`` and the first placement's run record
   * - DR-9
     - With the drop measured from the block's M9 pins, a chip grid above
       the column adds its own drop.
     - Medium
     - No change. The 2% is the block's own requirement, measured from the
       M9 pins. The integration notes state that the chip must deliver the
       supply there.
     - The sign-off IR check at SS with 2 mW for each SRAM
   * - DR-10
     - The cell limit of 100,000 lets a netlist of 150,000 cells pass.
     - Medium
     - No change. The limit is a ceiling. TAPS is set at the first
       synthesis so that the count comes nearest the 50,000-cell estimate,
       and the README reports the count.
     - Cell count of every synthesis in ``runs/``
   * - R2-1
     - Channel 3 at R = 0.5 is armed with R = 0.75. A bin that its last slot
       before the event closes reached the output multiplier after the event
       and was scaled by the new rate, 1.5 times too large.
     - High
     - The top 18 bits of the rate that the slot table used travel with
       each slot, and the output scales by that value.
     - ``test=rearm``
   * - R2-2
     - Software arms copies 0 to 3 before a strobe and copies 4 to 7 after
       it. The two groups restart on different strobes and stay misaligned.
     - High
     - An ``ARM_TIME`` register, set alike in every copy, qualifies each
       strobe by its time count. Armed channels load only on a strobe at or
       after ``ARM_TIME``.
     - ``test=strobes``
   * - R2-3
     - The outcome of a slot, an arm write or a pending write that meets the
       sync event on one edge was not defined, and a model could restart two
       samples off.
     - Medium
     - The slot in the event cycle uses the old state, the event's clear
       overrides its write-back, and a register write on the event edge is
       applied after the event.
     - ``test=meet``
   * - R2-4
     - The 48-bit ``SYNC_TIME`` read as two words could mix the halves of two
       strobes across a low-word wrap.
     - Medium
     - A read of ``SYNC_TIME_LO`` copies the upper bits into a holding
       register in the same cycle, and ``SYNC_TIME_HI`` returns it.
     - ``test=errors``
   * - R3-1
     - A new netlist gave a new die. ``flow/floorplan.tcl`` sized the outline
       from the cell area of every run, so the frozen outline and its
       utilization target moved with the RTL.
     - High
     - The die (210.870 x 95.850 um) and core are fixed values in
       ``flow/settings.tcl``, and the derivation stays in the floorplan page.
       The floorplan prints the utilization that it expects and builds. The
       floorplan check fails on another die, on a ratio outside 2.19 to 2.21
       and on long edges that do not face north and south.
     - ``make check-floorplan`` with the fault ``moved_outline``, the goals
       ``die_area_um2`` and ``die_aspect_ratio`` in run 009
   * - R3-2
     - The SRAMs stood half an M4 track off the kit's grid, and the route
       stage added M4 tracks of its own through their pins.
     - Medium
     - Each SRAM stands on the nearest row to its edge at which its origin is
       on the row and site grid and every signal pin on an M4 track (south
       R0 on row 4, north MX on row 280). The added tracks are gone, and the
       floorplan check fails on a pin off a track.
     - ``make check-floorplan`` with the fault ``sram_off_m4_tracks``, run
       009 routed with no overflow and no router violation
   * - R3-3
     - The layout constraints timed ``scan_en`` from ``sclk`` alone, so its
       paths into the ``hclk`` registers lost the ``sclk`` insertion and the
       clock tree, route and final stages carried a setup false path.
     - Medium
     - ``scan_en`` has an input delay of 20% of the sample period against
       each clock (the second with ``-add_delay``). Repair sees every path,
       and no exception remains.
     - Run 009, clock tree and route stages
   * - R3-4
     - Each own check had been seen to fail once on a bad input, but nothing
       repeated it.
     - Medium
     - Every own check has a ``[[fault]]`` entry in ``signoff/rsmp.toml``,
       with its planter in ``tests/faults/``. The slow two run only in a
       release run.
     - The faults check of the sign-off command
   * - R3-5
     - The README gave DRC as clean without saying that the deck ran on 44
       of the die's 220 windows.
     - Low
     - The README and the run records name the windows wherever the DRC
       figure is quoted.
     - Run 009
   * - R3-6
     - The scan check proved the chains' lengths and data, not the order of
       their flip-flops.
     - Medium
     - ``scripts/scan_chains.tcl`` writes the chain view (one chain a line,
       with clock and length) from the placed and the routed database. The
       scan check marks each position with a code and reads every listed
       flip-flop in turn.
     - ``make scan`` with the fault ``swapped_scan_flops``, 53 passed on the
       routed netlist of run 009
   * - R3-7
     - Hold at FF held at +3.4 ps with the 8 ps uncertainty in.
     - Low
     - Hold is repaired to 6 ps after the clock tree and again after global
       routing. The worst path at FF (+6.7 ps) is a scan hop from a gated
       register. The SRAM inputs keep their extra 15 ps in the flow and read
       +24.2 ps at FF, so they do not set the figure.
     - Run 009

Change request of release 1.1
-----------------------------

Release 1.0 was signed off and handed over with the RTL frozen. The change
below is the one reason for which the RTL of release 1.1 differs from it.
It is made as a patch (``eco/sat_status.patch``) to a copy of the frozen
sources and as a functional ECO of the routed layout of 1.0, so the sources
and scripts of 1.0 still rebuild its database.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Request
     - Severity
     - Change
     - Covered by
   * - CR-1
     - The baseband software sets each channel's gain ahead of the
       resampler and cannot see that a channel's output clipped, because
       the output rounding saturates silently.
     - Medium
     - ``SAT_STATUS`` at ``0x030``, RW1C, one sticky bit for each channel,
       set from a flag rank beside the ``dout`` port registers one edge
       after the clipped sample leaves. A set wins over a clear of the same
       edge. ``0x030`` no longer gives an ERROR response. Nothing else in
       the function changes.
     - ``test=status``, ``test=errors``, the four-state reset check, the
       equivalence of the patched layout with the resynthesized RTL

Review of the two-copy assembly (release 1.2)
---------------------------------------------

Release 1.2 assembles two copies of the release 1.1 block at the seam
(``rsmp_pair``, ``doc/floorplan.rst``). The plan for the assembly was
reviewed by working the sign-off command's rules through it before it was
built. The block itself does not change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-11
     - The command restates a port delay against the mean clock arrival at
       the level's own registers, and the pair has none. With the block's
       budgets on the pair's ports, ``copy1_tbus_n_*`` would miss setup at
       SS by about 133 ps and ``copy*_din_*`` hold at FF by about 163 ps,
       while input setup and output hold would read too kind by the same
       amounts.
     - High
     - The pair is run whole as a timed level (``make pair-signoff``). The
       views stage records each copy's mean clock arrival at its registers
       for every corner (``clock_arrival_CORNER.tcl``), and
       ``constraints/pair/`` adds it to the block's budgets on every port,
       so the ports are timed as at the block. The command's ``sdc`` items
       for port delays still read them against the pair's own registers and
       stay pending with a ``tool:`` reason, and ``make pair-budgets-only``
       compares each port's delays, less the copies' arrival, with the
       block's limits in every mode and corner.
     - ``make pair-signoff``, ``make pair-budgets-only``,
       ``make pair-timing`` (run 038)
   * - DR-12
     - The command wants a buffer at each port that switches. The pair's
       ports meet the copies' pins directly, and the buffers lie inside the
       block, so ``electrical:port_buffers`` fails on every one.
       A ring of buffers would change the abutment, and listing the ports
       as analog would misstate them.
     - High
     - Not fixed. The item stays in ``signoff/pending`` as a miss with its
       count of ports, so no pair is signed off while it stands. Each copy's
       own whole run passes the item on the same pins.
     - ``make pair-signoff`` (run 038)
   * - DR-13
     - The pair has 22 x 20 windows of 9.585 um and the deck runs on 88 of
       them. With no wire of the pair's own the draw is uniform, and both
       windows at the bus crossing are left out with a probability of about
       0.64.
     - Medium
     - The pair lays its own M5 wire over each pair of bus pins, so the
       draw takes the window just below the seam at the crossing first. ``make pair-drc-seeds`` draws four
       more sets of windows, and ``make pair-seam-only`` lists the seam
       windows that each run checked and those never checked.
     - Run 013, ``build/rsmp_pair/seam_windows.txt``
   * - DR-14
     - Copy 0 is reset alone in mid-traffic, so its ``CTRL.SYNC_DELAY``
       returns to 0 while copy 1 also has 0. The next strobe makes copy 0's
       event one edge before copy 1's, and copy 0 leaves reset with every
       channel disabled, so the outputs differ.
     - Medium
     - After a reset of either copy the two-copy testbench programs
       ``SYNC_DELAY`` again and arms both copies on one strobe, and
       compares outputs and event edges only for strobes that both copies
       accept.
     - ``make pair-test`` (``tests/pair/rsmp_pair_tb.sv``), in CI
   * - DR-15
     - The pair's supply pins would be the same full-height M9 straps that
       the copies draw from, so every load node would sit at the ideal
       supply and the pair would read about 0% of drop, while the block
       would give up 0.3% of its 2% for it.
     - Medium
     - No share is taken. The pair is not a level, so the block keeps its
       2% (DR-9), and the chip must deliver the supply along the whole
       length of the straps (``doc/integration.rst``).
     - Run 011 (the block's IR drop), ``doc/integration.rst``

Change request of release 1.3
-----------------------------

Release 1.3 changes the metal layers of the release 1.1 block and nothing
below them. The request below is the one reason for which its RTL differs
from 1.1. It is made as a second patch (``eco/metal_rev.patch``) to the copy
of the frozen sources, after ``eco/sat_status.patch``, and on the routed
database of 1.1 by joining spare cells (``eco/metal_rev.map``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Request
     - Severity
     - Change
     - Covered by
   * - CR-2
     - Software and production test cannot tell a block with a metal
       change from one without, since the two behave alike at every
       register.
     - Medium
     - ``CAPS[23:16]`` is ``METAL_REV``. It reads 0 in releases 1.0 to 1.2
       and 1 in release 1.3, so ``CAPS`` reads 0x0001_2009. Only bit 16 of
       the read data changes, by a NAND2 and an INVx2 of ``spare_regs``.
     - The testbench's start-up check, the reset check (CAPS reads back),
       the two-copy testbench, the mapping proof (``make metal-proof-only``),
       the equivalence of the metal layout with the resynthesized RTL
       (run 016)

Review of the metal-only change (release 1.3)
---------------------------------------------

The plan for release 1.3 was reviewed against the register block, the spare
cells and the ECO stage of release 1.1 and the sign-off command's rules
before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-16
     - The two-copy testbench accepts only ``CAPS[31:16]`` = 0, so on the
       sources of 1.3 (``CAPS`` 0x0001_2009) it fails, and left on the
       sources of 1.1 it tests a block that is not the one shipped.
     - High
     - The patch of 1.3 changes the two-copy testbench too
       (``[23:16]`` = 1, ``[31:24]`` = 0), and ``make metal-pair-test``
       runs it on the sources of 1.3.
     - ``make metal-pair-test``, in CI and in ``make signoff``
   * - DR-17
     - The 27 flip-flops of 1.1 on ``clknet_leaf_76_sclk`` stand together,
       so a nearest-leaf rule moves the pile-up to one other leaf, and a
       hold miss cannot be mended without a new cell.
     - High
     - Candidate leaves take at most two moved sinks each, and a timed
       trial at SS and FF with the derates of on-chip variation keeps only
       the moves that leave hold at or above 0. No move qualified (every
       candidate took hold below 0), so the repair is dropped and the skew
       stays at its figure of 1.1.
     - ``make metal-clock-trial`` (run 016), ``eco/clock_moves.map``
   * - DR-18
     - The view error of 4.45 ps (run 014) stands at both ``dout_tag0[1]`` and
       ``dout_tag1[1]``, and ``spare_output`` has one BUFx2, so repairing
       lane 0 alone leaves the figure where it is.
     - Medium
     - Lane 0's decode moves behind the BUFx2 and lane 1's behind the two
       INVx2 as a pair. The figure quoted is the views check on the layout
       of 1.3, whichever arc sets it.
     - ``make metal-check-views-only`` (run 016)
   * - DR-19
     - The router of the flow moves neighbouring nets and clock trunks
       whatever their wire type, so an incremental reroute changes layers
       that the change does not need.
     - Medium
     - The changed nets are routed in a scratch session from the DEF with
       every other net held as special wiring, and their routes are
       spliced into the patched DEF (``flow/metal_route.tcl``,
       ``scripts/splice_def.py``). The frozen layers follow from a diff
       against 1.1.
     - ``frozen`` in the sign-off run (run 016), ``make metal-windows-only``
   * - DR-20
     - The deck checks 44 of the block's 220 windows, and the new metal
       lies in a few of them, so a draw misses all of it with a probability
       of about a third.
     - Medium
     - ``scripts/metal_windows.py`` lists the windows that hold changed
       shapes from a GDS diff against 1.1, further draws run with
       ``--seed``, and any window left unchecked is listed.
     - ``make metal-drc-seeds-only metal-windows-only`` (run 016)

Review of the faster speed grade (release 2.0)
----------------------------------------------

Release 2.0 is the speed grade ``rsmp_fast``, a new mask set of the block
closed at an ``sclk`` period of 813.80 ps (``doc/plan.rst``, section Faster
speed grade). The plan for the grade was reviewed against the requirements,
the locked limits and testbench files, the run records of releases 1.0 and
1.1 and the sign-off command's rules before work on the grade started. Four
faults and three lesser points were found, and one claimed fault did not
stand when it was tried.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-21
     - The draft took 24.4 ps of setup uncertainty (3% of 813.80 ps) and
       built its budget on it, while the locked limits hold 24.5 ps as the
       least. An SDC with 24.4 ps fails the sdc check of the early run in CI
       and of the whole run.
     - High
     - 24.5 ps, rounded up as the base grade's 27.2 ps is. The budget is
       789.3 ps, the worst path must lose 53.4 ps, and the inner port
       budgets are 427.3 ps (``din_*``) and 337.3 ps (``dout_*`` and the
       bus).
     - ``constraints/fast/func.sdc`` (24.5 ps), the sdc check of
       ``make fast-early`` in CI and of the whole run of
       ``signoff/rsmp_fast.toml`` (run 021)
   * - DR-22
     - The utilization budget counted the synthesized netlist. The size
       check reads the placed DEF after port buffering and repair, which
       grew release 1.0's cells by 4.7%. In the core of 19,554 um2, 54%
       leaves 219 um2 over release 1.0, release 1.1's content takes about
       50 um2, and 2% growth at synthesis becomes 187 um2 once placed, which
       ends above 54% before the faster clock makes repair grow more.
     - Medium
     - About 165 um2 is budgeted for synthesis and placement repair
       together, that repair swaps threshold before it sizes, and every run
       of the grade records its utilization at placement.
     - Utilization at placement in every run record of the grade (52.18%,
       runs 019 and 021), and the size check (``make fast-check-size-only``)
       on the grade's placed DEF, 52.0 to 54.0%, with its planted fault
       (run 021)
   * - DR-23
     - The draft said the chains stay, but they are stitched by location
       after the first placement, and the grade is a new placement. Chip
       test that reused the chain view of release 1.3 would unload every
       fast die in the wrong order and with the wrong lengths.
     - Medium
     - The number of chains and their ports stay. Their order and lengths
       are the grade's, and its hand-off carries the grade's chain view
       (``build/rsmp_fast/final/rsmp.scan``).
     - ``rsmp.scan`` in ``make fast-handoff``, the scan check
       (``make fast-scan-only``) on the grade's final netlist and chain
       view, with its planted faults (run 021)
   * - DR-24
     - Claimed: with the pending list locked, only rows starting with
       ``tool:`` may be added beside what a locked row covers, so a setup
       miss of the grade could not be listed and the verdict would be FAIL
       rather than OPEN.
     - None
     - Not a fault, no change. Tried on two copies of the project, the
       lock comparison passes with the locked row ``*`` and the row
       ``rsmp_fast:timing:setup/func/SS`` added to ``signoff/pending``, and
       fails on the same row with an empty locked list.
     - The trial of run 021. The grade needed no pending row
   * - DR-25
     - Lesser points:

       - No fallback was stated if SLVT and retiming fall short, while the
         locked model fixes the latency at 12.
       - The slot table's read, add and write-back is a second one-cycle
         loop (61.6 ps of slack at placement in run 004, about 26 ps short
         at 813.80 ps).
       - A copy draws about 12% more current, and the integration notes
         gave no figure for the grade.
     - Low
     - - A miss that three well-founded attempts leave is listed with its
         best figure and cause, and a deeper pipeline would be a new plan
         with a new lock (``doc/plan.rst``, section Timing budget).
       - The slot table loop takes SLVT first, with the bank accumulate
         loop.
       - ``doc/integration.rst`` (section Supply current) gives the
         current per copy and for a column of eight from the grade's
         sign-off.
     - The fallback in ``doc/plan.rst``, the slot table's worst path by
       class at placement and sign-off (``make fast-path-classes-only``,
       runs 019 and 021), the current in ``doc/integration.rst`` (run 021)

Review of the eight-tap derivative (release 3.0)
------------------------------------------------

Release 3.0 is the derivative ``rsmp8``, a new mask set of the block at
``TAPS = 8`` with eight bank SRAMs on an outline of its own
(``doc/plan.rst``, section Eight-tap derivative). The plan for the
derivative was reviewed against the requirements, the locked limits, the
Makefile, the patches of releases 1.1 and 1.3, the testbenches and the run
records at ``TAPS = 8`` (runs 003 and 004) before work on it started. Two
faults and three lesser points were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-26
     - The draft made the testbench, the reset check and the two-copy
       testbench take ``TAPS`` from a define and check ``CAPS.TAPS`` in
       ``tb/`` and ``tests/`` themselves. The sources of release 1.3 are
       made by patching copies of those files, and ``eco/metal_rev.patch``
       rewrites the same lines (the two-copy testbench's ``CAPS`` check,
       the reset check's ``TAPS`` and ``CAPS`` declarations), so its hunks
       fail or the reset check declares ``TAPS`` twice. The planted fault
       ``pair_same_sync_delay.patch`` rests on the same lines.
     - High
     - ``tb/``, ``tests/``, ``model/`` and the released patches stay as
       they are. ``rsmp8/taps8.patch``, applied after the patch of release
       1.1 to a copy, sets ``TAPS`` to 8 in the RTL, the testbench, the
       reset check (which reads ``CAPS`` as 0x0000_2008) and the two-copy
       testbench (which expects 0x0000_2008 in both copies).
     - ``make rsmp8-sources`` and ``make metal-sources`` in the sources
       lane of CI; ``make rsmp8-xprop-only`` (``CAPS`` read back, with the
       planted fault ``caps_reads_other_taps``), ``make rsmp8-pair-test``;
       the lock check of every run (run 026)
   * - DR-27
     - Since run 009 the base flow takes its die from fixed settings
       (210.870 x 95.850 um) and its floorplan check fails on any other die.
       The content at ``TAPS = 8`` over the base core comes to about 49.6%,
       outside 53% within one point, and a change of the base settings
       would change the flows of releases 1.0 to 2.0.
     - Medium
     - ``flow/rsmp8/`` is the derivative's own settings overlay. It sized
       the die for the first trial and now holds the outline fixed from the
       trial's area (202.554 x 92.070 um). The floorplan and size checks
       take the derivative's outline and SRAM count from the Makefile.
     - Runs 024 and 025, ``make rsmp8-check-floorplan`` in CI,
       ``make rsmp8-check-size-only`` (53.09% at placement), the base
       stage keys unchanged
   * - DR-28
     - Lesser points:

       - The frozen keep of ports and pin order proves each pin's edge and
         order, not its layer.
       - The draft let the latency be whatever the derivative gives, while
         the model fixes it at 12 cycles.
       - The draft counted the DC gain check as independent of the model,
         but it measures a model instance that reads the same coefficient
         package as the RTL.
     - Low
     - - The project's floorplan check holds each pin's layer
         (``every pin on its side and layer``).
       - The derivative keeps the latency of 12, since no pipeline stage
         depends on ``TAPS``.
       - Only the tone test's gain window (0.97 to 1.03) judges the
         ``TAPS = 8`` coefficients apart from the model, and the
         coefficient design gives the derivative's stopband figure
         (``doc/coefficients.rst``).
     - ``make rsmp8-check-floorplan`` in CI; the bench's latency figure
       (12 in every run that prints it); the tone run of the bench (run 026)

Findings at the closure of the derivative (release 3.0)
-------------------------------------------------------

The rows below were found while the derivative was closed under its full
limits, its pair was assembled and the released layouts were read again
for the clock gate nets (runs 029 to 032).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-29
     - The deck's draw of windows is not uniform. Windows that hold few
       cells (the SRAM band's corners, the core margin at the west edge,
       the top rows above the sample path) came up in fewer than one draw
       in a hundred, so a fixed number of seeds leaves some windows of a
       die unchecked however many are run.
     - Medium
     - Seeds are chosen from the window clips of started draws, each
       stopped once its clips stand, and named in the Makefile with the
       windows they take in. ``scripts/drc_windows.py`` lists the windows
       of every draw and fails while a window of interest stays unchecked
       or a draw leaves a judged marker.
     - ``make rsmp8-die-windows-only`` (run 029), ``make
       rsmp8-pair-seam-only`` (run 030), ``make pair-seam-only`` (run 031)
   * - DR-30
     - ``make signoff`` ran the five levels one after another and repeated
       18 further deck draws of the pairs and the metal change, which the
       derivative's pair and die would raise to about 50. From the runs'
       times a clean clone would take over four hours. Three whole runs
       side by side at the command's default thread count oversubscribed
       the cores threefold.
     - Medium
     - Release 1.0's layout is built first and the three lines of levels
       then run side by side with 5 threads each. The further draws run in
       ``make drc-coverage`` on the built layouts, and the fresh clone
       compares every final DEF byte for byte, since a draw depends on the
       GDS and the seed alone.
     - Run 032 (fresh clone)
   * - DR-31
     - The released layouts count clock sinks on tree-buffer leaves only.
       Three clock gates of releases 1.0, 1.1 and 1.3 and two of 2.0
       drive 30 flip-flops each straight from their outputs, over the
       derivative's leaf cap of 20.
     - Low
     - The released layouts stay as released. Each such net stays under
       the 20 fF load cap and the 60 ps clock slew at TT (18.74 fF and
       24.4 ps at most), and ``make released-gate-leaves`` lists them. The
       derivative's clock stage splits such nets (run 028).
     - ``make released-gate-leaves`` (run 031)
   * - DR-32
     - CI placed on 7 threads and the release on 8, and placement differs
       with the thread count, so CI never built the placement that a
       release ships.
     - Low
     - CI's layout lane runs on 8 threads, and its second testbench lane
       on 3 to stay at 15.
     - CI on a clean clone (run 032)

Review of the low-power mask set (release 4.0)
----------------------------------------------

Release 4.0 is the low-power mask set ``rsmp_lp`` of the base grade, whose
bank SRAM clocks are gated by need (``doc/plan.rst``, section Low-power mask
set). The plan was reviewed by reading, against the RTL of the banks, the
locked testbench's workload, the SRAM's Liberty view and the sign-off
command's power check, before work on it started. Two faults and three
lesser points were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-33
     - The saving depends on the schedule. Channels taken in turn at full
       rate repeat no tag within two slots, so nothing is saved and a copy
       still draws what release 1.1 draws. The draft set the target on the
       testbench's mixed traffic alone, so a column's supply sized from its
       figure would be about 0.3 A short.
     - High
     - The release lowers the typical draw, not the worst case. The power
       table gives both releases over four windows, the integration notes
       name release 1.1's current as the sizing figure, and on the tone and
       the round robin ``rsmp_lp`` may cost at most 1% more than release
       1.1.
     - ``make lp-power-table-only`` (run 035: +0.21% on the tone, -6.13% on
       the round robin), *Galop-RSMP integration notes*, section Release 4.0
   * - DR-34
     - The power check averages the whole run unless told otherwise. The
       SRAM clocks of ``rsmp_lp`` stop during start-up and drain, and release
       1.1's never do, so a comparison over whole runs reads about 79 mW
       where full-rate traffic of the same mix draws about 84 mW.
     - Medium
     - The locked limits judge power over the workload's throughput window
       (1216 to 8448 ns). Release 1.1 is measured over the same window, and
       each window of the power table is a configuration of its own with its
       run as the workload.
     - Run 034 (87.66 mW against the goal of 90.0 mW), run 035
   * - DR-35
     - The tag registers hold their last value through idle cycles, so a
       write gate that closes when "the slot behind holds the same tag"
       drops the last write before a gap, and the channel's next slot reads
       an older word.
     - Medium
     - Each compare includes its slot's valid bit, on the read side as on
       the write side.
     - Planted faults ``write_gate_without_valid`` and
       ``read_gate_without_valid`` (caught by the locked testbench's
       schedules run) and ``write_gate_without_second_valid`` (caught by
       the gate monitor), run 034
   * - DR-36
     - A gate hung below the SRAM's present leaf buffer adds 70 to 80 ps at
       SS and puts the SRAM clock pins at about 340 to 370 ps. SRAM read data
       into the accumulator would then miss setup at SS and the SRAM inputs
       would miss hold at FF, while the insertion window alone still passes.
     - High
     - Each gate stands beside its SRAM pin and is fed from the tree one
       gate delay earlier, so each pin keeps release 1.1's arrival within 10
       ps at SS, and its size keeps the clock slew under 60 ps at TT. The
       SRAM read into the accumulator at SS and the SRAM input hold at FF
       are reported at placement, after the clock trees and at sign-off.
     - ``make lp-sram-clocks-only`` and ``make lp-path-classes-only`` (runs
       033 and 034)
   * - DR-37
     - Lesser points:

       - The draft kept the scan chains of release 1.1, but they are
         stitched again in ``rsmp_lp``'s own placement.
       - Every SRAM figure, the saving among them, rests on the kit's
         placeholder view of the SRAM.
     - Low
     - - The mask set has its own chain order and chain view, in its
         hand-off set.
       - The plan and the integration notes call the saving an estimate.
     - ``make lp-scan-only`` (run 034), ``make lp-handoff``

Findings at the closure of the low-power mask set (release 4.0)
---------------------------------------------------------------

The rows below were found while the mask set was laid out, signed off and
measured (runs 033 to 035).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-38
     - The clock stage fitted each SRAM gate on its own, so a gate hung
       later on the same tree net slowed the gates fitted before it, and the
       routed pins came out about 10 ps earlier than the stage's estimate. On
       the first layouts bank 4's pins arrived 17 to 25 ps after release
       1.1's, and twelve pins 10 to 15 ps before.
     - Medium
     - Each net takes the gates of one bank at most, every gate is fitted
       three times, and the stage aims 10 ps late. Every pin then lands
       within 9.7 ps of release 1.1's arrival at SS.
     - ``make lp-sram-clocks-only`` (run 033)
   * - DR-39
     - The locked testbench can't see a gate that opens when its bank needs
       no access, since the outputs stay bit-exact. The sign-off mutant draw
       kept "``!restart`` stuck at 1" in the read gate as a survivor, and the
       sign-off command builds its mutants on a flattened copy in which the
       bank's inputs have no names, so a monitor bench does not build there.
     - Medium
     - ``lp/sram_gate_monitor.sv`` runs the locked testbench unchanged and
       checks each SRAM clock pin against its bank's inputs in every cycle,
       as the project's own check. The survivor stays in the sign-off draw
       and is caught by the planted fault ``read_gate_on_restart``.
     - ``make lp-gate-bench-only`` (run 034)
   * - DR-40
     - The plan counted the round robin of the schedules run as a schedule
       with no unused access, but the run enables channels 0 to 27 of the
       32 slots, so four slots in 32 carry no access and ``rsmp_lp`` saves
       6.1% there. The tone is the only window that holds the mask set to
       release 1.1's power.
     - Low
     - The power table names the round robin as it runs, and the 1% limit
       holds on both windows.
     - Run 035
