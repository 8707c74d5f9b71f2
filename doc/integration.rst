Galop-RSMP integration notes
============================

Eight copies of ``rsmp`` stack in a column, one for each receive path. Each
copy takes its path's down-converted slots on the west edge, sends its
resampled samples to the baseband on the east edge, and passes the timing
bus from its south edge to its north edge. This page gives what the chip
must provide around each copy.

Column
------

The copies abut north to south with no offset. ``tbus_n_*`` of copy ``k``
lands on ``tbus_s_*`` of copy ``k + 1``, because both pin rows have the same
order, layer (M5) and x position. The bus is registered once in every copy,
so copy ``k`` (0 at the bottom) sees a strobe ``k`` cycles after copy 0.
Program ``CTRL.SYNC_DELAY = N - 1 - k`` in a column of ``N`` copies, and one
strobe makes its sync event on the same ``sclk`` edge in every copy.

The bottom copy's ``tbus_s_*`` is driven by the chip's timing generator and
the top copy's ``tbus_n_*`` may be left open.

The latency from a bin's closing slot to its output is 12 ``sclk`` cycles in
every copy, so the baseband can align the antennas with one fixed delay.

Clocks
------

``sclk`` (1.10592 GHz) and ``hclk`` (250 MHz) are asynchronous. The block's
clock insertion delay is 250 to 350 ps with a skew within 80 ps at the slow
corner. The port budgets count from the mean arrival at the block's
registers, so the chip's clock tree must put the neighbours' registers in
the same window. Both clocks run at 200 MHz in scan shift.

Power
-----

The supply pins ``VDD`` and ``VSS`` are M9 straps that run the full height of
the block, so the straps of stacked copies join. M8 and M9 carry only power.
The static IR drop inside the block stays within 2% of the supply at the
slow corner, taking 2 mW for each SRAM, measured from the M9 pins. The chip
must deliver the supply at those pins, because the block's figure leaves no
share of the 2% for the chip's own grid.

Reset and start-up
------------------

1. Hold ``srst_n`` and ``hresetn`` low for at least eight ``hclk`` cycles,
   with both clocks running.
2. Release ``hresetn`` on an ``hclk`` edge and ``srst_n`` at any time. Wait
   five ``hclk`` cycles after ``srst_n`` rises before the first access.
3. Write ``RATE_PENDING[c]`` and ``ENABLE_PENDING`` for the channels, and
   ``ARM_TIME`` with ``CTRL.ARM_TIME_EN`` if several copies must change
   together.
4. Write ``ARM`` in every copy, then let the timing generator send a strobe.
   ``EVENT_COUNT`` and ``RATE_ACTIVE[c]`` show that the event has acted.

A rate or enable change follows the same steps. Slots that were in the
pipeline at the event finish normally, and the bins still open in the banks
are dropped.
