Galop-RSMP interface
====================

This page gives what you see at the ports and registers of ``rsmp``, of its
speed grade ``rsmp_fast`` and of its eight-tap derivative ``rsmp8``. The
arithmetic, the closing rule and the pipeline are in the specification
(``plan.rst``).

Ports
-----

Every data port is sampled or launched on the rising edge of its clock.
Input budgets are input delays and output budgets are output delays, counted
from the mean clock arrival at the block's registers.

=====  ====================  ====  =====  ======  =============================================
Edge   Port                  Bits  Dir    Clock   Meaning
=====  ====================  ====  =====  ======  =============================================
West   ``sclk``              1     in             Sample clock, 1.10592 or 1.2288 GHz by grade
West   ``srst_n``            1     in             Sample domain reset, active low, asynchronous
West   ``din_valid``         1     in     sclk    A slot is present
West   ``din_tag``           5     in     sclk    Channel of the slot
West   ``din_i0``            16    in     sclk    Sample 0, in-phase
West   ``din_q0``            16    in     sclk    Sample 0, quadrature
West   ``din_i1``            16    in     sclk    Sample 1 (later in time), in-phase
West   ``din_q1``            16    in     sclk    Sample 1, quadrature
West   ``scan_en``           1     in             Scan shift enable, 0 in functional mode
West   ``scan_in``           16    in             Scan chain inputs
West   ``scan_out``          16    out            Scan chain outputs
East   ``dout_valid``        2     out    sclk    Lane 0 and lane 1 valid
East   ``dout_tag0``         5     out    sclk    Channel of lane 0
East   ``dout_tag1``         5     out    sclk    Channel of lane 1
East   ``dout_i0``           16    out    sclk    Lane 0, in-phase
East   ``dout_q0``           16    out    sclk    Lane 0, quadrature
East   ``dout_i1``           16    out    sclk    Lane 1, in-phase
East   ``dout_q1``           16    out    sclk    Lane 1, quadrature
East   ``hclk``              1     in             Fabric clock, 250 MHz
East   ``hresetn``           1     in     hclk    Fabric domain reset, active low
East   ``ahb_hsel``          1     in     hclk    AHB-Lite slave select
East   ``ahb_haddr``         12    in     hclk    Byte address
East   ``ahb_htrans``        2     in     hclk    Transfer type
East   ``ahb_hwrite``        1     in     hclk    Write
East   ``ahb_hsize``         3     in     hclk    Transfer size, only 3'b010 is accepted
East   ``ahb_hwdata``        32    in     hclk    Write data
East   ``ahb_hready``        1     in     hclk    Previous transfer complete
East   ``ahb_hrdata``        32    out    hclk    Read data
East   ``ahb_hreadyout``     1     out    hclk    Transfer complete
East   ``ahb_hresp``         1     out    hclk    ERROR response
South  ``tbus_s_sync``       1     in     sclk    Sync strobe from the copy below
South  ``tbus_s_time``       48    in     sclk    Sample-time count from the copy below
North  ``tbus_n_sync``       1     out    sclk    Sync strobe to the copy above
North  ``tbus_n_time``       48    out    sclk    Sample-time count to the copy above
=====  ====================  ====  =====  ======  =============================================

Timing budgets
--------------

=====================================  ==================  ===================
Ports                                  Input delay         Output delay
=====================================  ==================  ===================
``din_*``                              362 ps
``dout_*``                                                 452 ps
``tbus_s_*``                           452 ps
``tbus_n_*``                                               452 ps
``ahb_*``, ``hresetn``                 1.8 ns              1.8 ns
Every port in shift mode               2.0 ns              2.0 ns
=====================================  ==================  ===================

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.
The clock insertion delay at the registers is 250 to 350 ps with a skew
within 80 ps, so that the budgets above hold against the neighbours, whose
trees sit in the same window.

The north pins ``tbus_n_*`` have the same order, layer and x position as the
south pins ``tbus_s_*``, so that two copies abut with zero offset and the
bus passes from copy to copy without wiring.

Speed grades
------------

The block comes in two speed grades with the same ports, pins, registers,
function and port budgets:

=============  ===========  ==========  ===============  ===================
Grade          ``sclk``     Period      Sustained input  Latency
=============  ===========  ==========  ===============  ===================
``rsmp``       1.10592 GHz  904.22 ps   2.21184 GS/s     12 edges, 10.85 ns
``rsmp_fast``  1.2288 GHz   813.80 ps   2.4576 GS/s      12 edges, 9.77 ns
=============  ===========  ==========  ===============  ===================

``rsmp_fast`` is release 2.0, a new mask set with the function and
registers of release 1.1. Software programs both grades alike, and no
register tells them apart. ``ID`` reads 0x5253_4D50 in both, ``CAPS`` gives
the same ``TAPS`` and channel count, and ``CAPS.METAL_REV`` counts the metal
changes of each mask set on its own (see Registers). The chip's own
identification names the grade. All copies of a column run on one
``sclk``, so a column holds copies of one grade.

Eight-tap derivative
--------------------

``rsmp8`` is release 3.0, a new mask set of the block at ``TAPS`` = 8 with
eight bank SRAMs, at the base grade's ``sclk``. It has the ports, registers,
function, clocks and port budgets of release 1.1, and every port keeps its
edge, layer and order:

=============  ========  ===========  ===============  ===================  ===========
Block          ``TAPS``  ``sclk``     Sustained input  Latency              ``CAPS``
=============  ========  ===========  ===============  ===================  ===========
``rsmp``       9         1.10592 GHz  2.21184 GS/s     12 edges, 10.85 ns   0x0000_2009
``rsmp8``      8         1.10592 GHz  2.21184 GS/s     12 edges, 10.85 ns   0x0000_2008
=============  ========  ===========  ===============  ===================  ===========

You program the derivative as release 1.1, and ``ID`` reads 0x5253_4D50 in
both. ``CAPS.TAPS`` tells them apart. The filter differs, so the two give
different outputs for the same input, and its stopband figures are in the
specification (``plan.rst``, section Eight-tap derivative).

The outline differs, so the pin positions along the edges differ too
(*Galop-RSMP floorplan and clocking*, section Eight-tap derivative
(release 3.0)). A column holds eight copies of one kind. ``rsmp8`` stacks
with ``rsmp8`` and never with ``rsmp``, whose width differs. Use the
derivative's own GDS, LEF and Liberty views, since the base's views do not
describe it.

Low-power mask set
------------------

``rsmp_lp`` is release 4.0, a mask set of the base grade whose bank SRAMs
take a clock edge only for an access that a slot needs. Its ports, pins,
registers, function, clocks, port budgets and latency are those of release
1.1, and no register tells the two apart: ``ID`` reads 0x5253_4D50 and
``CAPS`` 0x0000_2009 in both. The chip's own identification names the mask
set. ``rsmp_lp`` takes the place of release 1.1 in a column, since both
have the same outline, pins and straps, and its power depends on the
schedule (*Galop-RSMP integration notes*, section Release 4.0). Use its own
Liberty views and chain view.

Sample input and output
-----------------------

A slot is taken on every edge where ``din_valid`` is high and the tagged
channel is enabled. There is no backpressure. ``din_*`` is ignored while the
sample domain is in reset.

Each ``dout`` lane carries one closed bin, with ``dout_tag0`` or
``dout_tag1`` naming its channel. ``dout_valid`` is ``2'b00``, ``2'b01`` or
``2'b11``. Lane 0 holds the earlier bin when both are valid. A lane that is
not valid shows zero on its tag and data. A bin leaves on the twelfth edge
after the edge that sampled its closing slot.

For one channel, outputs leave in bin order. Outputs of different channels
leave in the order of their closing slots.

Timing bus
----------

``tbus_n_sync`` and ``tbus_n_time`` are ``tbus_s_sync`` and ``tbus_s_time``
delayed by one ``sclk`` edge, in functional mode and in reset. In scan shift
the bus registers are on the scan chains, so ``tbus_n_*`` carries chain
data. In a column of ``N`` copies, program copy ``k`` (0 at the bottom) with
``CTRL.SYNC_DELAY = N - 1 - k``, and the sync event of one strobe falls on
the same edge in every copy.

Registers
---------

Every register is 32 bits wide and word aligned. Only 32-bit transfers
(``ahb_hsize = 3'b010``) are accepted. Fields not listed read as zero and
ignore writes.

==========  ======================  ======  ===========  ===============================================
Address     Name                    Access  Reset        Fields
==========  ======================  ======  ===========  ===============================================
``0x000``   ``ID``                  RO      0x5253_4D50  Block identifier
``0x004``   ``CAPS``                RO      see fields   [7:0] ``TAPS``, [15:8] channels (32),
                                                         [23:16] ``METAL_REV``
``0x008``   ``CTRL``                RW      0            [3:0] ``SYNC_DELAY``, [8] ``ARM_TIME_EN``
``0x00C``   ``ARM``                 RW1S    0            Bit c: channel c is armed. Writing 1 arms, 0 has no effect
``0x010``   ``DISARM``              WO      0            Writing 1 to bit c disarms channel c. Reads zero
``0x014``   ``ENABLE_PENDING``      RW      0            Bit c: ``enable_pending`` of channel c
``0x018``   ``ENABLE_ACTIVE``       RO      0            Bit c: ``enable_active`` of channel c
``0x01C``   ``EVENT_COUNT``         RO      0            [15:0] Sync events since reset, wrapping
``0x020``   ``SYNC_TIME_LO``        RO      0            Bits 31:0 of the newest strobe's time count
``0x024``   ``SYNC_TIME_HI``        RO      0            [15:0] Bits 47:32, as held at the last ``SYNC_TIME_LO`` read
``0x028``   ``ARM_TIME_LO``         RW      0            Bits 31:0 of ``ARM_TIME``
``0x02C``   ``ARM_TIME_HI``         RW      0            [15:0] Bits 47:32 of ``ARM_TIME``
``0x030``   ``SAT_STATUS``          RW1C    0            Bit c: an output sample of channel c saturated.
                                                         Writing 1 clears, 0 has no effect
``0x100``   ``RATE_PENDING[c]``     RW      0x8000_0000  ``rate_pending`` of channel c at ``0x100 + 4c``
``0x200``   ``RATE_ACTIVE[c]``      RO      0x8000_0000  ``rate_active`` of channel c at ``0x200 + 4c``
==========  ======================  ======  ===========  ===============================================

``SAT_STATUS`` was added in release 1.1. In release 1.0 its address is not
in the table and gives an ERROR response.

``CAPS.METAL_REV`` is the metal revision of the block. It reads 0 in
releases 1.0 to 1.2 and 1 in release 1.3, which changes the metal layers
only. Software and production test read it to tell the two apart, since
every other register behaves alike in both. With ``TAPS`` = 9, ``CAPS``
reads 0x0000_2009 in releases 1.0 to 1.2 and 0x0001_2009 in release 1.3.
Release 3.0 (``rsmp8``) is built at ``TAPS`` = 8 on a new mask set, so
``CAPS`` reads 0x0000_2008 on its first metal. Bits 31:24 read as zero.

``METAL_REV`` counts the metal changes of one mask set. Release 2.0
(``rsmp_fast``) is a new mask set, so the field reads 0 on the grade's
first metal and ``CAPS`` reads 0x0000_2009, as in release 1.1. A later
metal change of the grade sets 1. Read the field together with the grade
that the chip's identification gives.

Read ``SYNC_TIME_LO`` first. The read copies bits 47:32 of the same capture
into a holding register in the same ``sclk`` cycle, and ``SYNC_TIME_HI``
returns that register, so the two halves always belong to one strobe.

Saturation status
~~~~~~~~~~~~~~~~~

Bit c of ``SAT_STATUS`` is set when a sample of channel c leaves on either
``dout`` lane with its I or Q value clipped by the output rounding
(``plan.rst``, "Saturation status"). It is set on the ``sclk`` edge after
the edge that launches the sample on ``dout_*``, and it stays set until
software writes 1 to it or the sample domain is reset. A sample that lands
exactly on -32768 or 32767 without clipping does not set it.

A typical handler reads ``SAT_STATUS``, lowers the gain ahead of each channel
whose bit is set, and writes the value it read back to ``SAT_STATUS``. Only
the bits that read as 1 are cleared, so a channel whose bit read 0 keeps a
saturation that comes after the read.

Error responses
~~~~~~~~~~~~~~~

The slave gives the two-cycle ERROR response, and changes nothing, for:

- an address that is not in the table above, or not word aligned;
- a transfer with ``ahb_hsize`` other than ``3'b010``;
- a write to a read-only register;
- a write to ``RATE_PENDING[c]`` whose bit 31 is 0 (a rate below 0.5);
- every access while the sample domain is in reset and ``sclk`` runs
  (``plan.rst``, section Resets). An access while ``sclk`` is stopped gets
  no response until ``sclk`` runs again or ``hresetn`` is asserted
  (``plan.rst``, section Configuration bridge).

IDLE and BUSY transfers get a zero-wait OKAY response. Read data is zero
with an ERROR response.

Requests that meet
------------------

==============================================  ====================================================
Case                                            Outcome
==============================================  ====================================================
An AHB write and a sync event on the same       The event acts first with the values held before
channel, on the same ``sclk`` edge              the edge. The write is applied after it: an arm
                                                stays set for the next event, and a pending rate or
                                                enable is not loaded by this event
A ``DISARM`` write on the event edge            The channel is loaded by the event (it was armed
                                                before the edge) and ends disarmed
A slot of an armed channel in the event cycle   Computed with the old state. The event's clear
(sampled at ``t + SYNC_DELAY + 1``)             overrides its write-back, and the next slot is the
                                                restart slot
Two strobes closer than ``SYNC_DELAY``          Two events, each ``SYNC_DELAY + 2`` edges after
                                                its own strobe. The second event finds the channels
                                                that the first disarmed unarmed
A strobe around a reset of the sample domain    Forwarded on ``tbus_n_*``. Sampled at edge ``t``, it
                                                makes its event only when no edge from ``t + 1`` to
                                                its event edge is in reset: one sampled on the last
                                                edge in reset makes its event, one sampled on an
                                                earlier edge in reset none
A strobe that does not qualify (``ARM_TIME``)   Makes an event and counts in ``EVENT_COUNT``, and
                                                loads no channel
A slot sampled on or before the last edge in    Ignored, and every channel is disabled after reset
reset (the second ``sclk`` edge that samples
``srst_n`` high)
An access in the first ``hclk`` cycle after     ERROR response
``srst_n`` rises
An access in the first ``hclk`` cycle after     Served normally
``hresetn`` rises
A ``SAT_STATUS`` write of 1 to bit c on the     The bit ends set, so the new saturation is not
edge where a saturation sets bit c              lost. A later write of 1 clears it
Both lanes carry a saturated sample of          The bit is set once, as for one lane. Both
channel c on the same edge                      lanes of an edge carry one channel
A ``SAT_STATUS`` read on the edge where a       The read returns the value held before the edge,
saturation sets bit c                           so bit c reads as it was. The next read shows it
                                                set
A write and a read of one register in           Served in AHB order. The bridge carries one access
consecutive transfers                           at a time, so the read returns the written value
==============================================  ====================================================
