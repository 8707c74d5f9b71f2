Galop-RSMP specification
========================

Galop-RSMP converts up to 32 time-interleaved sub-band channels from the
converter-locked sample rate to their own baseband rates. It is hardened as
one ASAP7 macro, ``rsmp``, that runs on a 1.10592 GHz sample clock (``sclk``,
nine times the 122.88 MHz radio rate). The transceiver has eight receive
paths, and eight copies of the macro stack in a column, one for each path.

Every ``sclk`` cycle the block can take one slot, which is two consecutive
complex 16-bit samples of one channel with a 5-bit channel tag, and it
produces zero to two resampled complex 16-bit samples, each with its tag. The
input never stalls, so the sustained input rate is two samples a cycle, or
2.21184 GS/s. Configuration is an AHB-Lite slave on the fabric clock
(``hclk``, 250 MHz, asynchronous to ``sclk``).

Release 2.0 is a second speed grade of the block, ``rsmp_fast``, with the
same function and pins at a 1.2288 GHz sample clock (section Faster speed
grade). Release 3.0 is a derivative at eight taps, ``rsmp8``, with the
function, registers, ports and clocks of release 1.1 on a smaller outline
(section Eight-tap derivative).

The resampler is a transposed, decimating Farrow structure. Each input sample
is multiplied by powers of its fractional offset, filtered by three fixed
subfilters of ``TAPS`` coefficients, and scattered into ``TAPS`` open output
bins. The bins live in ``TAPS`` two-port SRAM banks of 32 words, one word for
each channel. ``TAPS`` is a parameter of the top level, and 6 to 10 are
supported. ``rsmp`` and ``rsmp_fast`` are built at ``TAPS`` = 9 and ``rsmp8``
at ``TAPS`` = 8.

Normal operation
----------------

You program each channel with a rate word and an enable, arm the channels
that should change, and let a strobe on the timing bus apply the change in
every copy on the same input sample. After that, every slot of an enabled
channel advances the channel's phase and scatters its contributions, and each
closed bin leaves the block on ``dout_*`` a fixed 12 cycles after the slot
that closed it.

Arithmetic
----------

All quantities are integers. ``floor`` below is division rounded towards
minus infinity, which is an arithmetic right shift for a power of two.

Rate and phase
~~~~~~~~~~~~~~

Each channel has a 32-bit rate word ``R``, the number of output samples for
each input sample as an unsigned fraction of 2^32. The accepted range is
``0x8000_0000 <= R <= 0xFFFF_FFFF`` (0.5 <= R < 1), so the block decimates
by a factor between 1 and 2. Each channel also has a 32-bit phase ``P`` and a
bin pointer ``B`` that counts output bins modulo ``TAPS``.

A slot of channel ``c`` holds samples ``s = 0`` and ``s = 1``, in time order.
With ``P`` and ``B`` the channel's state before the slot:

=============================  ================================================
Quantity                       Definition
=============================  ================================================
``p0``                         ``P``
``p1``, ``c0``                 ``p0 + R = c0 * 2^32 + p1``
``p2``, ``c1``                 ``p1 + R = c1 * 2^32 + p2``
``b0``                         ``B``
``b1``                         ``(b0 + c0) mod TAPS``
New state                      ``P = p2``, ``B = (b1 + c1) mod TAPS``
=============================  ================================================

``c0 + c1`` is 1 or 2 for every slot because ``R >= 2^31``. The slot table
computes ``p0 + R`` and ``p0 + 2R`` side by side, so ``c1`` is known in the
slot itself.

Offsets and products
~~~~~~~~~~~~~~~~~~~~

For each sample ``s`` with phase ``ps`` and each component (I and Q) with
value ``x`` (16-bit two's complement):

=============  ===========================================  ==========================
Quantity       Definition                                   Range
=============  ===========================================  ==========================
``mu``         ``floor(ps / 2^14) - 2^17``                  -2^17 to 2^17 - 1 (18 bits)
``mu2``        ``floor(mu * mu / 2^18)``                    0 to 2^16 (18 bits)
``v0``         ``4 * x``                                    18 bits
``v1``         ``floor(x * mu / 2^16)``                     -2^16 to 2^16 (18 bits)
``v2``         ``floor(x * mu2 / 2^16)``                    -2^15 to 2^15 - 1 (18 bits)
=============  ===========================================  ==========================

``mu`` is the sample's offset from the centre of its bin in units of 2^-18 of
an output period, so it stands for a value in [-1/2, 1/2). It is the top 18
bits of the phase with the top bit inverted. ``mu2`` reaches 2^16, which is
+1/4, when ``mu = -2^17``, which happens on every second sample at
``R = 0x8000_0000``.

Subfilters
~~~~~~~~~~

The coefficients ``C[k][j]`` (``k`` = 0, 1, 2 and ``j`` = 0 to ``TAPS-1``)
are integers scaled by 2^``COEFF_FRAC``, with ``COEFF_FRAC`` = 14. They come
from ``scripts/design_coefficients.py``, which writes the package
``rtl/rsmp_coeff_pkg.sv``. Branches 0 and 2 are symmetric and branch 1 is
antisymmetric::

    C[k][TAPS-1-j] = (-1)^k * C[k][j]

so each branch has ``ceil(TAPS/2)`` distinct constant products, and for an
odd ``TAPS`` the middle coefficient of branch 1 is zero. The contribution of
a sample to tap ``j`` is computed exactly and truncated once::

    d[j] = floor((C[0][j]*v0 + C[1][j]*v1 + C[2][j]*v2) / 2^12)

``d[j]`` is a 23-bit two's complement number with 4 fraction bits below the
input's least significant bit. I and Q are computed alike. Each constant
product is a shift-add network over the signed digits of the coefficient.

Bins
~~~~

Output bin ``n`` of a channel collects ``d[n - b]`` from every sample with
bin pointer ``b`` such that ``b <= n <= b + TAPS - 1``. Bin pointers are
counted without wrap in this definition and held modulo ``TAPS`` in the
hardware, and bank ``n mod TAPS`` holds bin ``n`` while it is open.

A bin is closed by the carry of the sample that follows its last
contributor. Bin ``b0`` closes in a slot with ``c0 = 1`` and bin ``b1``
closes in a slot with ``c1 = 1``, so the slot that holds a bin's last
contribution is always the slot that closes it. For bank ``k`` and a slot
with ``r0 = (k - b0) mod TAPS`` and ``r1 = (k - b1) mod TAPS``:

.. list-table::
   :header-rows: 1

   * - Case
     - Closed sum
     - Written back
     - Output lane
   * - ``c0 = 1`` and ``r0 = 0``
     - ``old + d_0[0]``
     - ``d_1[TAPS-1]``, the first contribution to the new bin
     - 0
   * - ``c0 = 0``, ``c1 = 1`` and ``r0 = 0``
     - ``old + d_0[0] + d_1[0]``
     - 0
     - 0
   * - ``c0 = 1``, ``c1 = 1`` and ``r0 = 1``
     - ``old + d_0[1] + d_1[0]``
     - 0
     - 1
   * - Every other bank
     - none
     - ``old + d_0[r0] + d_1[r1]``
     - none

``d_s[j]`` is ``d[j]`` of sample ``s`` and ``old`` is the bank's entry for
the channel.

Sums are kept for I in bits 22:0 and Q in bits 45:23 of the bank word, and
are added modulo 2^23. The coefficient script proves that no bin sum leaves
the 23-bit range at ``R = 0x8000_0000``, where a bin collects the most
contributions, so the modular sum equals the exact sum.

Output scaling and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bin sum grows as ``1/R``, so each closed sum ``S`` is multiplied by the top
18 bits of the rate word that its closing slot used, ``r = floor(R / 2^14)``.
That rate travels down the pipeline with the slot, so a sum closed before a
rate change is scaled by the old rate. The output is::

    y = saturate16(round(S * r / 2^22))

where ``round`` is to nearest with ties away from zero and ``saturate16``
clips to -32768 and 32767. In integers, with ``t = S * r``::

    y = floor((t + 2^21 - 1) / 2^22)   when t < 0
    y = floor((t + 2^21) / 2^22)       when t >= 0

Output lanes
~~~~~~~~~~~~

A slot that closes one bin puts it on lane 0 (``dout_valid = 2'b01``), and a
slot that closes two puts the lower bin on lane 0 and the higher on lane 1
(``2'b11``). Lane 0 always carries bank ``b0`` and lane 1 bank
``(b0 + 1) mod TAPS``. Both lanes carry the slot's tag. A lane that is not
valid drives zero on its tag and data.

Saturation status
~~~~~~~~~~~~~~~~~

A sample saturates when ``saturate16`` changes it, that is when
``round(S * r / 2^22)`` lies below -32768 or above 32767. Each lane flags a
valid sample whose I or Q value saturates, in a register beside the
``dout_*`` port registers (edge 12). On the next edge (13) the flags set the
bits of ``SAT_STATUS`` named by ``dout_tag0`` and ``dout_tag1``. A bit that a
flag sets on an edge ends set, whatever a write of that edge asks, and a
write of 1 clears it on any other edge. The flags, the status and the lanes
are cleared by the sample domain's reset. ``SAT_STATUS`` was added in
release 1.1 by a functional change of the routed layout of release 1.0.

Metal revision
~~~~~~~~~~~~~~

``CAPS`` bits 23:16 hold ``METAL_REV``, a constant that names the metal
revision. It is 0 in releases 1.0 to 1.2 and 1 in release 1.3, which makes
the change on the spare cells of release 1.1 and the metal layers alone. A
read of ``CAPS`` returns ``{8'd0, METAL_REV, 8'd32, TAPS}``. The next metal
change sets the next value.

Slot table and configuration state
----------------------------------

The slot table holds, for each channel, in flip-flops:

==================  ======  ===============  ==============================================
State               Bits    Reset value      Meaning
==================  ======  ===============  ==============================================
``rate_pending``    32      ``0x8000_0000``  Rate word that the next event loads
``enable_pending``  1       0                Enable that the next event loads
``rate_active``     32      ``0x8000_0000``  Rate word in use
``enable_active``   1       0                Slots of the channel are processed
``armed``           1       0                The next qualifying event loads the channel
``phase``           32      0                ``P``
``pointer``         4       0                ``B``
``restart``         1       0                The next slot is a restart slot
==================  ======  ===============  ==============================================

A slot is processed when ``din_valid`` is high and the tagged channel's
``enable_active`` is set, and it is dropped otherwise, with no change of
state. The read of the channel state, the phase and pointer update and the
write-back take one cycle, so a channel that holds consecutive slots sees its
own update.

Sync event
~~~~~~~~~~

The timing bus enters on ``tbus_s_*`` and leaves on ``tbus_n_*`` through one
register stage without reset, so a copy in reset still forwards the bus. The
registered strobe enters a 16-stage shift register, and the sync event is
the stage that ``CTRL.SYNC_DELAY`` (0 to 15) selects. Every strobe therefore
makes exactly one event, however close the strobes are. The tap is read in
the cycle of the event, so a change of ``SYNC_DELAY`` while a strobe is in
flight can drop or repeat that strobe's event, which changes only
``EVENT_COUNT`` when no channel is armed. Write ``CTRL`` before you arm, or
while no strobe is in flight. With the strobe sampled on ``tbus_s_sync`` at
``sclk`` edge ``t``, the event acts on edge ``t + SYNC_DELAY + 2``.

At the event, each channel that is armed, and for which the strobe
qualifies, loads ``rate_pending`` into ``rate_active`` and
``enable_pending`` into ``enable_active``, clears ``phase`` and ``pointer``,
sets ``restart`` and clears ``armed``. Other channels are not disturbed.

A strobe qualifies when ``CTRL.ARM_TIME_EN`` is 0, or when its time count
``T`` (``tbus_s_time`` in the strobe's cycle) is at or after ``ARM_TIME``,
that is ``(T - ARM_TIME) mod 2^48 < 2^47``. The comparison is made when the
strobe arrives, and the result travels with it through the shift register.
For each change, software sets the same ``ARM_TIME`` in every copy before
arming, at a count that the timing bus reaches after its last arm write and
less than 2^47 counts before the strobe that is to apply the change, so that
a strobe that falls between the arm writes of two copies changes none of
them.

When several things meet on the event edge:

- The slot sampled on ``din_*`` at edge ``t + SYNC_DELAY + 1`` is computed
  with the old state and leaves the slot table as an ordinary slot. The
  event's clear overrides its write-back.
- The first slot of the channel sampled at edge ``t + SYNC_DELAY + 2`` or
  later is the restart slot. It starts at ``P = 0`` and ``B = 0``.
- A register write that lands on the event edge is applied after the event.
  An arm write stays set for the next event, and a pending rate or enable
  write is not loaded by this event.
- ``SYNC_TIME`` captures the time count of every strobe when it arrives,
  so it holds the newest strobe's count, not necessarily the one whose event
  acted last.

Restart
~~~~~~~

Slots that passed the slot table before the event finish in the pipeline and
output the bins that they close. For a restart slot, every bank takes zero
as the old entry, in place of its SRAM word and both forwarding registers.
So the bins that were open before the event are dropped without output, no
bank entry needs a valid flag, and the SRAM contents after power-up never
reach an output.

Pipeline and latency
--------------------

The pipeline never stalls. Each row below is one register rank, and the edge
column counts ``sclk`` edges from the edge that samples the slot on
``din_*``.

====  ===========================  ========================================================
Edge  Module                       Registered at this edge
====  ===========================  ========================================================
0     ``rsmp_input``               ``din_*`` port registers
1     ``rsmp_slot_table``          ``mu`` bits, ``b0``, ``c0``, ``c1``, restart, rate, samples
2     ``rsmp_offset_powers``       ``mu`` and ``mu2`` of both samples, one copy per multiplier group
3     ``rsmp_tv_mult``             Partial products
4     ``rsmp_tv_mult``             ``v0``, ``v1``, ``v2`` of both samples, I and Q
5     ``rsmp_subfilter``           Constant products in carry-save form
6     ``rsmp_branch_sum``          ``d[j]`` of both samples, I and Q
7     ``rsmp_scatter``             Add value, new-bin value and close flag beside each bank
8     ``rsmp_bank``                SRAM read of the channel's word, bank stage registers
9     ``rsmp_bank``                Accumulator register and closed sum
10    ``rsmp_output``              Lane selection
11    ``rsmp_output``              Scaling products
12    ``rsmp_output``              Rounded, saturated ``dout_*`` port registers
13    ``rsmp_regs``                ``SAT_STATUS`` bits of the lanes that saturated on edge 12
====  ===========================  ========================================================

The latency is the number of ``sclk`` edges from the edge that samples, on
``din_*``, the slot that closes a bin to the edge that launches that bin on
``dout_*``. It is 12 for every bin, every slot mix and every copy. The limit
is 18.

Banks and the accumulate loop
-----------------------------

Each bank is a ``fakeregfile_32x46`` behind the wrapper ``rsmp_sram_2p``,
which ties the write mask high and drives both clock pins from ``sclk``. The
read is synchronous: the address is sampled on edge 8 and the word is valid
after it.

In the cycle after edge 8 the bank selects the old entry, adds the add value
and applies the new-bin value, and the result enters the accumulator register
on edge 9. The SRAM is written from the accumulator register on edge 10, and
the write register takes the same word on edge 10. A slot one cycle behind
on the same channel reads its word on edge 9, before the write, and a slot
two cycles behind reads on edge 10, the edge of the write. The bank
therefore forwards the old entry from the accumulator register when the
previous slot had the same tag, else from the write register when the slot
before that had the same tag, else it uses the SRAM word. A restart slot
uses zero.

The loop from the accumulator register through the forward select, the
23-bit add and the new-bin select back to the register closes in one cycle.

Configuration bridge
--------------------

The registers live in the sample domain. The AHB-Lite slave on ``hclk``
decides errors that the address phase or the write data show on its own,
and passes every other access to the sample domain through a request and
acknowledge bridge with a four-phase level handshake and two-flop
synchronizers (``rsmp_sync``) in both directions. The slave holds
``ahb_hreadyout`` low until the acknowledge returns. The address, write flag
and write data are held stable in the fabric domain while the request is
high, and the read data and error flag are held in the sample domain while
the acknowledge is high.

An access with an OKAY response takes four to eight ``hclk`` cycles of wait
state, and no access takes more than eight, while ``sclk`` runs at its rated
frequency. The bound is counted from the logic of both halves of the
bridge, with each crossing at its bound of one ``sclk`` period and one late
resolution in each synchronizer. No simulation measured it. The exact count
varies with the phase of the two clocks, and software and testbenches must
not rely on it.

Every access needs ``sclk`` running. An access to a copy whose ``sclk`` is
stopped waits with ``ahb_hreadyout`` low until ``sclk`` runs again or
``hresetn`` is asserted, and ``srst_n`` does not end it, so address a copy
only while its ``sclk`` runs. ``hclk`` may stop while no access is in
flight.

Resets
------

Every reset inside the block is synchronous, because the kit's scan
flip-flops have no asynchronous reset.

``srst_n`` resets the sample domain. It is asynchronous at its pin and
passes a two-flop synchronizer. With edge ``k`` the first ``sclk`` edge that
samples ``srst_n`` low, the domain takes its reset values on edge ``k + 2``,
so ``dout_*`` launched on edge ``k + 2`` is zero and ``dout_*`` launched on
edge ``k + 1`` is not forced to zero. With edge ``m`` the first edge that
samples it high, edge ``m + 1`` is the last in reset. ``srst_n`` must stay
low for at least eight ``hclk`` cycles. The bus register has no reset, so a
strobe sampled on ``tbus_s_sync`` at edge ``t`` makes its event only when no
edge from ``t + 1`` to its event edge is in reset: one sampled on edge
``m + 1`` makes its event, and one sampled on edge ``m`` makes none. During
``srst_n`` alone:

- ``din_*`` is ignored, a strobe makes an event only by the rule above,
  ``dout_valid`` is low and every ``dout_*`` bit is zero.
- Every channel returns to the reset values above (disabled and unarmed),
  and ``CTRL``, ``ARM_TIME``, ``SYNC_TIME`` and ``SAT_STATUS`` return to
  zero.
- ``tbus_n_*`` keeps forwarding ``tbus_s_*``.
- While ``sclk`` runs, the AHB slave answers every access with an ERROR
  response. An access that waits for the bridge when the fabric half sees
  the reset ends with ERROR, and whether its write took effect does not
  matter, because the reset clears every register. An access whose address
  phase is on one of the first two ``hclk`` edges after ``srst_n`` rises
  also ends with ERROR. Accesses whose address phase is five ``hclk`` cycles
  or more after the rise are served. The margin covers one late resolution
  in each of the two synchronizers on the way.

``hresetn`` resets the fabric domain. It is released on an ``hclk`` edge, as
AHB defines it, so it is timed as an ``hclk`` input and used without a
synchronizer, and the slave leaves reset on the same edge as the master. An
access whose address phase is on the first ``hclk`` edge after ``hresetn``
rises is served normally. The sample half of the bridge sees ``hresetn``
through a synchronizer. ``hresetn`` alone may be as short as one ``hclk``
cycle. During ``hresetn`` alone:

- The slave and the fabric half of the bridge return to idle, with
  ``ahb_hreadyout`` high and ``ahb_hresp`` low.
- The sample domain keeps running, and its registers keep their values.
- A write in flight when ``hresetn`` asserts either takes effect exactly as
  written or not at all, before the first access after ``hresetn`` is
  served. No response is given for it.

A clock gate never hides a reset: its enable includes the domain's reset
wherever the registers behind it have a reset value.

Clocks and modes
----------------

=======  ======  ================  ================  ========================================
Clock    Port    Period in func    Period in shift   Domain
=======  ======  ================  ================  ========================================
sclk     sclk    904.22 ps         5.0 ns            Datapath, slot table, banks, timing bus,
                                                     sample half of the bridge, registers
hclk     hclk    4.0 ns            5.0 ns            AHB-Lite slave, fabric half of the bridge
=======  ======  ================  ================  ========================================

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode ``scan_en`` is 1 and
both clocks run at 200 MHz. The clocks are asynchronous. Each crossing is
bounded by ``set_max_delay -ignore_clock_latency`` of one ``sclk`` period,
with ``set_false_path -hold``.

Every flip-flop is a scan flip-flop in one of 16 chains (``scan_in[15:0]``
to ``scan_out[15:0]``), stitched by location after the first global
placement. A chain never mixes clocks. Each ``scan_out`` pin shows the last
flip-flop of its chain in every mode, so it has no defined value outside
scan shift. Clock gates are instances of the
wrapper ``rsmp_clock_gate`` around the kit's integrated clock gate, whose
test enable is ``scan_en``. Synchronizers are instances of ``rsmp_sync``.

Two copies at the seam
----------------------

Release 1.2 adds no function. It assembles two copies of the release 1.1
block, ``rsmp_pair``, to qualify the seam that every pair of neighbours in
the column shares. ``u_copy0`` is the south copy at (0, 0) and ``u_copy1``
the north copy at (0, 95.850) um, both in R0, with no gap. Copy 0's
``tbus_n_*`` drives copy 1's ``tbus_s_*`` at the seam, and every other pin
of each copy is a port of the pair with the prefix ``copy0_`` or
``copy1_``. ``doc/floorplan.rst`` describes the layout. Since release 1.3
the pair is built on the block of release 1.3, which the column takes.

The pair is not a level that is signed off. It has no cell, register or
port buffer of its own, so the sign-off command runs on it only the checks
that judge the layout and the GDS: macros, placement, routing, grid, drc,
lvs and goals. Port budgets, IR drop and timing stay with the block, and
the bus between the copies is timed by ``make pair-timing``.

Programmed as the column asks, copy 0 with ``CTRL.SYNC_DELAY = 1`` and copy
1 with 0, one strobe that enters at copy 0 makes its sync event on the same
edge in both, three edges after copy 0 samples it. Given the same samples
and programming otherwise, the two copies then give the same outputs on
every edge. After a reset of one copy, ``CTRL`` is zero in that copy, so
software programs ``CTRL`` again and makes one change in both copies on one
strobe (section Sync event) before their outputs agree again. The two-copy
testbench (``tests/pair/rsmp_pair_tb.sv``) checks these rules.

Faster speed grade (release 2.0)
--------------------------------

Receive paths whose converters lock to ten times the radio rate need the
block at a 1.2288 GHz sample clock (10 x 122.88 MHz). Release 2.0 is that
second speed grade, ``rsmp_fast``. It is a new mask set of the block with
the function, registers, pins, outline and latency of release 1.1, closed at
an ``sclk`` period of 813.80 ps. ``CAPS.METAL_REV`` reads 0, as on the first
metal of any mask set, so ``CAPS`` reads 0x0000_2009. Software programs both
grades alike.

===============================  ==========================  ==========================
Item                             Release 1.1 (``rsmp``)      Release 2.0 (``rsmp_fast``)
===============================  ==========================  ==========================
``sclk``                         1.10592 GHz, 904.22 ps      1.2288 GHz, 813.80 ps
``sclk`` uncertainty, setup      27.2 ps                     24.5 ps
``sclk`` uncertainty, hold       8 ps                        8 ps
``hclk``, scan shift             4.0 ns, 5.0 ns              4.0 ns, 5.0 ns
Crossing bound                   904.22 ps                   813.80 ps
Sustained input rate             2.21184 GS/s                2.4576 GS/s
Latency                          12 edges (10.85 ns)         12 edges (9.77 ns)
``CAPS``                         0x0000_2009                 0x0000_2009
===============================  ==========================  ==========================

The setup uncertainty is 3% of the period rounded up, as the base grade's
27.2 ps is.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps every port with its pin's layer, position and order, the
outline of 210.870 x 95.850 um, the M9 supply straps, the SRAM positions,
``TAPS`` = 9, the latency of 12 edges, the modes, the 16 scan chains and
their ports, the clock gates, and the three spare clusters of release 1.1
(``spare_regs``, ``spare_slots`` and ``spare_output``). The grade's
placement puts the spares beside the units that they serve, for later
metal changes of the grade. A copy of the grade therefore drops into the
same column and the same pair. Its sign-off configuration keeps ports, pins, pin order
and outline against the layout of release 1.0 in its frozen table, and the
sign-off command checks that in every whole run.

The grade differs in its clock and timing views, in its scan chains and in
its supply current. The chains are stitched again by location in the
grade's placement, so their order and lengths are not those of release
1.1, and the hand-off of the grade carries its chain view. A copy draws
about 12% more current (see Power below).

The grade is built from the sources of release 1.1, which are the frozen
sources with ``eco/sat_status.patch`` applied to a copy, as the ECO stage
does. An RTL change that the grade needs is one more patch on that copy and
touches RTL files only. The grade has separate constraints
(``constraints/fast/``), layout settings (``flow/fast/``), design file
(``fast/rsmp_fast.json``) and sign-off configuration
(``signoff/rsmp_fast.toml``, built in ``build/rsmp_fast/``). ``rtl/``, the
patches of releases 1.1 and 1.3 and the settings of releases 1.0 to 1.3 stay
as released.

The testbench of release 1.1 judges the grade. Its files (``tb/rsmp_tb.sv``,
``model/rsmp_model.sv`` and ``eco/sat_status.patch``) are locked with the
grade's limits, and its twelve runs are run at ``period_ns`` 0.8138.

Port budgets
~~~~~~~~~~~~

The port budgets keep their absolute values, because the neighbours' delays
at the pins do not shrink with this block's clock. Less of the period is
left inside the block:

=================  ===============  =========================================================
Ports              Budget           Left at 813.80 ps, less 24.5 ps of uncertainty
=================  ===============  =========================================================
``din_*``          362 ps input     427.3 ps from the pin to the first register
``tbus_s_*``       452 ps input     337.3 ps from the pin to the bus register
``tbus_n_*``       452 ps output    337.3 ps from the bus register to the pin
``dout_*``         452 ps output    337.3 ps from the ``dout`` register to the pin
``ahb_*``          1.8 ns           Unchanged, because ``hclk`` stays at 4.0 ns
=================  ===============  =========================================================

The port registers stand against their edges to meet these budgets. The
two bus budgets add up to 904 ps, more than a period. Between
two abutted copies there is no wire and no neighbour's logic, so timing each
copy against both budgets is pessimistic. The flat timing of two copies
shows the real margin of the bus.

Timing budget
~~~~~~~~~~~~~

The worst setup path at SS of release 1.3 (run 016, the path named in run
011) runs from ``u_output.select_rate[10]`` to ``product_high[29]`` of lane
1. It has 34.3 ps of slack.

===============================  ===============  ===============
Quantity                         Release 1.3      Release 2.0
===============================  ===============  ===============
Period                           904.22 ps        813.80 ps
Setup uncertainty                27.2 ps          24.5 ps
Left for the path                877.0 ps         789.3 ps
Used by the worst path           842.7 ps         789.3 ps at most
===============================  ===============  ===============

That path, and every path within 53.4 ps of it, must therefore lose up to
53.4 ps, which is 6.3% of its delay. The means are used in this order:

1. SLVT cells. They have the LVT footprint, so they cost no area, and at
   most 28% of the cells may be SLVT. They go on the paths that placed
   timing shows, not on whole units.
2. Retiming inside the pipeline. Logic may move across the internal stage
   boundaries, but no stage is added and the port registers stay, because
   the locked testbench checks the latency of 12 edges.
3. Upsizing, last, within the area budget below.

Two loops are one cycle by function, and retiming cannot split them: the
bank accumulate loop (forward select, 23-bit add and new-bin clear back to
the accumulator register) and the slot table's read, add and write-back of
a channel's phase and pointer. The slot table had 61.6 ps of slack at
placement in run 004, which is about 26 ps short at 813.80 ps before any
change. Both loops take SLVT first wherever placed timing puts them within
53.4 ps of the period.

If three well-founded attempts leave setup short, the miss is listed in
``signoff/pending`` with its best figure and cause, and the rest of the
release goes on from the best routed database. A deeper pipeline would
change the latency that the locked model and testbench check, so it would
be a new plan with a new lock, not a change of the locked files.

Area budget
~~~~~~~~~~~

The outline stays, and the utilization at placement must stay at 53% within
one point, as for release 1.0. It is measured on the placed DEF after port
buffering and the placement stage's repair.

=========================================================  =============  ============================
Quantity                                                   Value          Source
=========================================================  =============  ============================
Core                                                       19,554 um2     208.710 x 93.690 um
Release 1.0 at placement                                   52.88%         Run 009
Growth of release 1.0's scanned cells in placement         4.7%           Run 009 against the unit
                                                                          areas of run 004
Room from 52.88% up to 54%                                 219 um2        1.12% of the core
Content of release 1.1 (status registers, spares)          about 50 um2
Left for growth at synthesis and at placement repair       about 165 um2  What remains, rounded down
=========================================================  =============  ============================

The placement stage's repair therefore swaps threshold before it sizes, and
every run of the grade records its utilization at placement.

Clock trees
~~~~~~~~~~~

The trees stay on LVT buffers, because an SLVT tree of this size would pull
insertion towards the 250 ps floor. The mean insertion at the registers
stays between 250 and 350 ps at SS with a skew within 80 ps. Each leaf's
load is capped, so that no leaf repeats ``clknet_leaf_76_sclk`` of release
1.3, which carries 34 sinks and sets the clock slew at TT at 57.4 ps against
60 ps (run 016). *Galop-RSMP floorplan and clocking*, section Faster
speed grade, gives the cap.

Hold at FF was +7.0 ps in release 1.1 (run 011), and SLVT on a data path
shortens its minimum delay too. Hold at FF and at the SRAM inputs, which
need 50 ps of hold, must therefore be watched at every stage of the flow.

Power
~~~~~

Dynamic power scales with the clock, by 1.2288 / 1.10592 = 1.111, and SLVT
adds leakage. The figures of the grade below are estimates from run 009.

==================================  =====================  =====================
Part                                Run 009, 1.10592 GHz   Grade, 1.2288 GHz
==================================  =====================  =====================
Dynamic                             86.7 mW                about 96 mW
Leakage                             1.9 mW                 higher, with SLVT
SRAMs, 2 mW each (nine)             18 mW                  18 mW
Total at SS                         106.6 mW               about 118 to 122 mW
Static IR drop, VSS                 1.55%                  about 1.75%
==================================  =====================  =====================

The drop is expected to stay inside 2% with the grid of release 1.0. The
M9 straps are the block's supply pins, so if the drop misses, the fix lies
in the grid below M9. A copy draws about 12% more current than the base
grade, and the integration notes give the grade's current for one copy and
for a column of eight.

Views and pair
~~~~~~~~~~~~~~

The grade's hand-off set holds GDS, LEF, Liberty at SS, TT and FF timed
at 813.80 ps, netlist, SPEF, SDC and chain view, and its views must
agree with the extracted block within 5 ps, as the base's do. The timing bus
of two copies is timed at SS and FF through the views and flat, and the
two-copy testbench runs at the grade's period. The pair is assembled again
on the grade as ``rsmp_fast_pair`` (``signoff/rsmp_fast_pair.toml``, built in
``build/rsmp_fast_pair/``) and takes the checks of ``rsmp_pair``, because
the grade's edges carry new wiring.

Eight-tap derivative (release 3.0)
----------------------------------

Receive paths whose channel plans accept eight taps per subfilter can take a
smaller copy. Release 3.0 is that derivative, ``rsmp8``. It is a new mask set
of the block at ``TAPS`` = 8, with eight bank SRAMs in place of nine, on an
outline of its own, at the base grade's 1.10592 GHz. ``CAPS`` reads
0x0000_2008 (``TAPS`` 8, 32 channels, ``METAL_REV`` 0), and software programs
it as it programs release 1.1.

================================  ==========================  ==========================
Item                              Release 1.1 (``rsmp``)      Release 3.0 (``rsmp8``)
================================  ==========================  ==========================
``TAPS`` and bank SRAMs           9                           8
Alias bands, passband edge 0.2    48.3 dB                     49.2 dB
Stopband, 0.8 to 64.2             48.3 dB                     44.9 dB
Passband ripple, 0 to 0.2         0.0818 dB                   0.0223 dB
``sclk``                          1.10592 GHz, 904.22 ps      1.10592 GHz, 904.22 ps
Sustained input rate              2.21184 GS/s                2.21184 GS/s
Latency                           12 edges (10.85 ns)         12 edges (10.85 ns)
``CAPS``                          0x0000_2009                 0x0000_2008
================================  ==========================  ==========================

Filter
~~~~~~

The coefficient package already holds the sets for ``TAPS`` 6 to 10, and the
derivative takes the set for 8. Each attenuation above is the smallest over
its band, with the alias bands counted up to ``m`` = 64, for the quantized
set as the coefficient script computes it (*Subfilter coefficients*, section
Results). The derivative therefore meets the passband of release 1.1 with
less aliasing into it. Its weakest point lies between the alias bands, where
it attenuates 3.4 dB less than release 1.1.

``TAPS`` = 8 is even, so every branch has four distinct constant products and
branch 1 has no zero middle coefficient. Each input still contributes to
``TAPS`` bins, one in each bank, so each of the eight banks takes one read and
one write a cycle, and the throughput stays at two samples a cycle. No
pipeline stage depends on ``TAPS``, so the latency stays at 12 edges.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the function and registers of release 1.1
(``SAT_STATUS`` included), every port with its edge, layer and order, the
clocks and modes, the port budgets and crossing bounds, the insertion window
of 250 to 350 ps with a skew within 80 ps, the 16 scan chains and their
ports, the clock gates and the three spare clusters. Its constraints are
those of release 1.1.

The outline is 2.2:1 with the long edges north and south at 53% utilization,
as for release 1.0. It is smaller, because the east band holds the SRAMs in
four columns of two. *Galop-RSMP floorplan and clocking*, section Eight-tap
derivative, derives it. Pin positions follow the shorter edges, and the north
timing-bus pins mirror the south ones in order and position with zero
offset. The M9 supply straps keep the width and 10.8 um pitch of release 1.0
over the full height, so stacked copies of ``rsmp8`` join.

A column holds eight copies of one kind. ``rsmp8`` stacks with ``rsmp8`` and
never with ``rsmp``, whose width differs. The derivative has its own GDS,
netlist and chain view (``make rsmp8-final``) and its own LEF and Liberty at
SS, TT and FF (``make rsmp8-views``), all in ``build/rsmp8/``, and no view
of the base stands in for them. ``make rsmp8-handoff`` collects them with
the SPEF, the constraints of both modes and a manifest in
``build/rsmp8/handoff/``, and ``make rsmp8-pair`` assembles two copies from
that set (*Galop-RSMP integration notes*, section Release 3.0).
The cell keeps the name ``rsmp``, so keep the two sets apart by folder.

Sources and testbench
~~~~~~~~~~~~~~~~~~~~~

``make rsmp8-sources`` builds the derivative's sources in
``build/rsmp8/src``. They are the sources of release 1.1 (the frozen sources
with ``eco/sat_status.patch`` applied to a copy) with ``rsmp8/taps8.patch``
applied after it. That patch sets the default of ``TAPS`` to 8 in the RTL,
because the sign-off bench instantiates the top without overriding
parameters, and in the copies of the testbench, the reset check and the
two-copy testbench, which check ``CAPS`` as 0x0000_2008. ``rtl/``, ``tb/``,
``tests/``, ``model/`` and the released patches stay as released, and the
testbench of release 1.1 stays locked. The derivative is configured in
``signoff/rsmp8.toml``, with its limits in ``signoff/rsmp8.limits.toml``.

The sign-off bench runs the twelve runs of release 1.1 at ``TAPS`` = 8, on
seed 1 at ``period_ns`` 0.90422, and all twelve pass in the whole runs 027
and 028 (commits ``127f1d0`` and ``0b0e6e0``):

==============  ======  ======================================================
Run             Result  Figures
==============  ======  ======================================================
``tone``        Pass    Tone gain 1.0001 at R = 0.5, 0.75 and 0.99, within
                        the window of 0.97 to 1.03
``workload``    Pass    2.2119 GS/s, latency 12 cycles
``status``      Pass    With 1,200 planner tries (see below)
Nine others     Pass    Latency 12 cycles in the eight that measure it
==============  ======  ======================================================

At ``TAPS`` = 9 the tone gain is 1.0002, 1.0001 and 1.0001 at the same rates.
The model and its DC gain check read the same coefficient package as the
RTL, so only the tone test's window judges the filter apart from the model.
The model's DC gain at ``TAPS`` = 8 has a mean of 1.0002, 1.0000 and 1.0000 at
the three rates (1.0003, 1.0001 and 1.0000 at ``TAPS`` = 9), within the
check's window.

With 400 tries the status run fails in its planner, not in the RTL. The RTL
and the model agree on every output that the run checks. The planner looks, with the
model, for a burst on channel 31 (rate 0xFFFF_FFFF) in which both lanes of
one slot clip and no other output does. Each of its 400 tries draws weights
of 1 or 2 halves of either sign for five slots, finds the smallest amplitude
at which an output clips, and then steps the amplitude up by 2 to at most 598
above that. At this rate the offset of channel 31 stays at ``mu`` = 2^17 - 1,
where the response at ``TAPS`` = 8 has one main tap (0.725 of a unit DC
gain), so the two lanes of a slot have their main taps on different samples.
At ``TAPS`` = 9 the response has two nearly equal main taps there (0.532 and
0.544), and the two lanes share one of them. The planner therefore finds the
burst in about 0.8% of its tries at ``TAPS`` = 8, against 2.1% at ``TAPS`` = 9:

================================================  ==========  ==========
Planner, kind 2, channel 31                       TAPS 8      TAPS 9
================================================  ==========  ==========
Tries that find the burst, seeds 1 to 100         0.81%       2.08%
Chance that 400 tries all miss                    3.9%        0.02%
Seeds of 1 to 500 that miss the burst             22          0
================================================  ==========  ==========

These counts come from simulations of the status run alone, with 400 tries,
on the sources of the derivative and of release 1.1, outside the sign-off
command and on commit ``848724e``. The tries were counted by a logging copy
of the testbench that draws the same random numbers, on seeds 1 to 100. The
scripts of that probe are not part of the project, and the probe was not
repeated with 1,200 tries beyond seed 1.

On seed 1, 340 of the 400 tries clip, each with one output first. The other
lane of that output's slot clips below full scale in 10 of them, nearest at
694 and 702 above the first clip, just outside the window. The case is
reachable at ``TAPS`` = 8, and the sign-off's seed misses it by chance. With
the 400 tries of the locked testbench, the derivative's status run failed
and coverage and mutants stopped with an error, because both need every run
to pass (``runs/026-rsmp8-first-pass.rst``). ``rsmp8/taps8.patch`` therefore
gives the planner 1,200 tries in the derivative's copy of the testbench.
That brings the chance that all tries miss to about 0.006%, under the 0.02%
of ``TAPS`` = 9, and leaves every check of the run as it was. The locked
testbench, and the benches of releases 1.1 to 2.0, keep 400 tries. On other
seeds the same run can also miss a burst of kind 0 on channel 19 (16 of
seeds 1 to 500 at ``TAPS`` = 8 and 23 at ``TAPS`` = 9, with 400 tries),
which seed 1 does not meet. That miss is a limit of the locked testbench in
every release.


Low-power mask set (release 4.0)
--------------------------------

Release 1.1 clocks both pins of every bank SRAM on every ``sclk`` edge, and
the SRAM's view charges each clock edge whatever its enables do. Release 4.0
is a low-power mask set of the base grade, ``rsmp_lp``, whose SRAM clocks
run only for the accesses that a slot needs. It has the function, registers,
``CAPS`` value (0x0000_2009), pins, outline, SRAM positions, latency and
modes of release 1.1 at 1.10592 GHz, and software can't tell the two apart.
It lowers the typical draw, not the worst case: a full-rate schedule that
repeats no tag within two slots costs what it costs on release 1.1.

Gating by need
~~~~~~~~~~~~~~

Each bank gains two clock gates of the block's own kind
(``rsmp_clock_gate``), one for each SRAM clock pin:

================  =================================================================
Gate              Opens in a cycle with
================  =================================================================
Read              A valid slot that does not restart and has no valid slot of its
                  tag one or two ahead (the stage and the accumulator)
Write             A valid accumulator whose tag no valid slot one or two behind
                  holds (the stage and the bank's input)
Both              ``scan_en`` high
================  =================================================================

A slot that shares its tag with a slot one or two ahead forwards from the
accumulator or the write register, and a restart needs no old word, so the
read is unused. A slot one or two behind with the same tag takes the word by
forwarding and writes the channel's word later, so the write is unused. The
tag registers hold their last value through idle cycles, so each compare
includes its slot's valid bit. Without it, the last slot before a gap would
lose its write. The forward selects, the accumulate loop and the latency of
12 stay as they are, and the outputs stay bit-exact to the model.
``lp/sram_clock_gates.patch`` holds the change, in ``rsmp_bank`` and in the
SRAM wrapper, which takes a read clock and a write clock.

Clock and timing
~~~~~~~~~~~~~~~~

A gate adds its own delay ahead of the SRAM's clock pin, and the paths that
the SRAM's arrival sets are thin (SRAM read data into the accumulator at SS,
SRAM inputs' hold at FF). Each gate therefore stands beside its SRAM pin and
is fed from the ``sclk`` tree one gate delay earlier than that pin's arrival
in release 1.1, and each SRAM clock pin keeps that arrival within 10 ps at SS.
The gate is sized for a clock slew under 60 ps at TT.
``lp/sram_clock_aims.tcl`` holds release 1.1's arrivals, measured by
``scripts/sram_clocks.tcl`` on its routed layout with its sign-off
extraction (``make lp-sram-aims``). The clock stage tries the nearest tree
nets with each of the sizes ICGx1 to ICGx5 and keeps the pair that brings the
pin nearest its aim, in three passes, with no net taking the gates of more
than one bank. It aims 10 ps late, because the routed pins came out that much
earlier than the stage's estimate. ``make lp-sram-clocks-only`` checks every
pin on the routed layout at SS and TT. The insertion window of 250 to 350 ps
and the skew of 80 ps hold for every sink, and the clock report counts the
SRAM clock pins with the registers.

Layout
~~~~~~

The floorplan, pins and supply straps are release 1.0's, by query, as the
speed grade's are, and the outline, pins and pin order are held against
release 1.0's routed layout. The scan chains keep their 16 ports and are
stitched again on the mask set's own placement, so ``rsmp_lp`` has its own
chain view. Utilization at placement stays at 53% within one point, and at
most 28% of the cells are SLVT. The layout settings are in ``flow/lp/``.

Power
~~~~~

Over the throughput window of the locked testbench's sustained workload
(edges 1344 to 9344), about 45% of the slots have an unused read and as many
an unused write, so gating saves about a fifth of the power of release 1.1,
which the limits bound at 90.0 mW. Outside the workload the saving follows
the schedule: none for channels taken in turn at full rate, most of the SRAM
power for one channel or two alternating, and three quarters of it when one
cycle in four carries a slot. The power table of ``make lp-power-table-only``
measures both releases over the same windows (*Galop-RSMP integration
notes*, section Release 4.0). Every SRAM figure rests on the kit's
placeholder view of the SRAM, so the saving is an estimate.

Sources and checks
~~~~~~~~~~~~~~~~~~

``make lp-sources`` builds ``build/rsmp_lp/src`` from the sources of
release 1.1 with ``lp/sram_clock_gates.patch`` after it, and touches RTL
files only. ``rtl/``, ``tb/``, ``tests/``, ``model/``, the released patches
and the flows of releases 1.0 to 3.0 stay as released. The testbench of
release 1.1 stays locked and judges ``rsmp_lp`` unchanged. It cannot see a
gate that opens too often, since the outputs stay exact, so
``lp/sram_gate_monitor.sv`` runs it unchanged and checks, in every cycle of
every bank, that each SRAM clock pin pulses exactly when the bank's inputs
need the access (``make lp-gate-bench-only``). The level is configured in
``signoff/rsmp_lp.toml``, with its limits in ``signoff/rsmp_lp.limits.toml``.
