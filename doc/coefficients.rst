Subfilter coefficients
======================

The three subfilters of the resampler sample one continuous impulse response
``h(t)``, defined for ``t`` in (0, ``TAPS``] output periods. On each output
period ``j`` the response is a quadratic in the offset ``mu``::

    h(j + 1/2 - mu) = (C[0][j] + C[1][j]*mu + C[2][j]*mu^2) / 2^14,   -1/2 <= mu < 1/2

so ``C[k][j]`` is the coefficient of tap ``j`` in subfilter ``k``. The
response is symmetric about ``TAPS/2``, which makes subfilters 0 and 2
symmetric and subfilter 1 antisymmetric, as in a linear-phase Farrow filter
(*Adjustable Fractional-Delay FIR Filters Using the Farrow Structure and
Multirate Techniques*, Section II.A). Only ``ceil(TAPS/2)`` coefficients of
each subfilter are designed, and for an odd ``TAPS`` the middle coefficient of
subfilter 1 is zero. The integral of ``h`` is 1, so a bin collects a DC gain
of ``1/R`` and the output scaling by the rate word brings it back to 1.

``scripts/design_coefficients.py`` designs the sets for ``TAPS`` 6 to 10 and
writes ``rtl/rsmp_coeff_pkg.sv``. It needs Python 3 with NumPy, takes a few
seconds and gives the same package on every run::

    python3 scripts/design_coefficients.py

Design method
-------------

Frequencies below are in cycles per output period. The bins are sampled once
per output period, so a component at ``f`` lands on ``f mod 1``, and only the
alias bands ``m - 0.2`` to ``m + 0.2`` (``m`` = 1, 2, ...) fold onto the
passband of 0 to 0.2. The images of the input sampling lie at multiples of
``1/R`` and move anywhere above 1 as the rate changes, so they can fall
between the alias bands and fold onto the transition band. Without any
weight there, a constant input at ``R = 0.75`` gives outputs that vary by
about 8%.

The script therefore fits the zero-phase response ``A(f)`` of ``h`` in least
squares, with these weights on a grid step of 1/512:

=============================  ======  ======
Band                           Target  Weight
=============================  ======  ======
Passband, 0 to 0.2             1       1
Alias bands, up to ``m`` = 32  0       10
Stopband, 0.8 to 32.2          0       0.3
=============================  ======  ======

The alias bands are inside the stopband, so they carry both weights.
``A(0) = 1`` is held by a penalty weight of 10^4. ``A(f)`` is computed in
closed form from the quadratic pieces, so no sampling of ``h`` is involved.

The passband edge is set to 0.2 because quadratic pieces, not ``TAPS``,
limit the attenuation near the first alias band. At 0.2 the alias bands of
``TAPS`` 7 to 10 reach 47 to 49 dB. The same fit at ``TAPS = 8`` reaches only
43 dB at an edge of 0.25 and 39 dB at 0.3.

Quantization
------------

Each coefficient is an integer scaled by 2^14 with at most three nonzero
signed digits in non-adjacent form. The digits are the terms of the
shift-add network, as in the multiplier block of a transposed Farrow filter
(*Adjustable Fractional-Delay FIR Filters Using the Farrow Structure and
Multirate Techniques*, Section IV). The mirrored taps share one product, the
transposed counterpart of the pre-adder in *The Single Rate even-symmetric
FIR*. The script fixes the coefficients one at a time, largest first, at the
nearest value with three digits or fewer, and refits the rest after each
step. It then moves single coefficients to neighbouring three-digit values
while the weighted error falls. Three digits keep every attenuation figure
within 0.6 dB of the unquantized fit. A fourth digit would win back at most
that, for about a fifth more cells in the subfilters (8,008 against 6,611 at
``TAPS = 8`` in synthesis of the unit alone).

The package gives the digits of ``C[k][j]`` for ``j`` below ``ceil(TAPS/2)``
as two masks. Bit ``p`` of ``coeff_plus`` stands for +2^p and bit ``p`` of
``coeff_minus`` for -2^p. ``coeff_value`` returns ``C[k][j]`` for every ``j``
with the symmetry applied.

Bin range
---------

Bins are summed modulo 2^23, so the script proves that no bin sum reaches
2^22 in magnitude at ``R = 0x8000_0000``, where a bin collects the most
contributions. At that rate a bin takes, for each tap ``j``, one sample with
``mu = m - 2^17`` and one with ``mu = m``. The phase starts at zero after a
restart, so ``m`` is 0 in operation, but the script covers every ``m`` from 0
to 2^17 - 1. It computes every ``d[j]`` with the quantized coefficients and
the datapath's truncations (``mu2``, ``v0``, ``v1``, ``v2`` and the final
shift by 2^12), at full scale (-32768 and 32767) with the sign of each sample
chosen for the largest sum. It also bounds the sum for every 16-bit input
value, using the fact that the sum before the floors is linear in ``x`` and
that each floor moves its term by less than its coefficient. A third figure
bounds the sum at any rate, as two samples for each tap at their worst
offsets. The script exits with status 1, and writes no package, when the
bound for 16-bit inputs at ``R = 0x8000_0000`` reaches 2^22 (4,194,304).

You can see the check fail by scaling the quantized set up by 3, which
fails it for ``TAPS`` 8 to 10::

    python3 scripts/design_coefficients.py --scale 3 --output /tmp/rsmp_coeff_pkg.sv

Results
-------

The run above gives the following figures. Ripple is
``20 log10(1 + max |A(f) - 1|)`` over the passband. Attenuation is the smallest
over the alias bands up to ``m`` = 64, and over the whole stopband from 0.8 to
64.2. Each figure is taken on a grid of 1/2048 that starts at its band's lower
edge. The DC error is ``A(0) - 1``. Bin sums are magnitudes in units of the
bank's least significant bit.

======  =======  ===========  ===========  ===========  =========  ==========  ==========  ==========
TAPS    Ripple   Alias bands  Alias bands  Stopband     DC error   Bin sum,    Bin sum     Bin sum
        (dB)     unquantized  (dB)         (dB)                    full scale  bound, any  bound, any
                 (dB)                                                          input       rate
======  =======  ===========  ===========  ===========  =========  ==========  ==========  ==========
6       0.2194   43.2         43.6         40.0         -4.1e-05   1,378,616   1,378,627   2,138,510
7       0.0840   47.5         48.3         41.1         0          1,307,144   1,307,165   2,462,612
8       0.0223   49.2         49.2         44.9         0          1,518,723   1,518,745   2,325,526
9       0.0818   48.7         48.3         48.3         1.0e-05    1,499,167   1,499,183   2,355,212
10      0.0535   48.5         48.1         45.3         0          1,460,486   1,460,502   2,255,490
======  =======  ===========  ===========  ===========  =========  ==========  ==========  ==========

The same run prints the coefficients ``C[k][j]`` for ``j`` below
``ceil(TAPS/2)``, as the package holds them (the table below is a copy of that
output). ``coeff_value`` gives the rest by the symmetry above:
``C[k][TAPS - 1 - j]`` is ``C[k][j]`` for subfilters 0 and 2 and
``-C[k][j]`` for subfilter 1.

====  =  ======  ======  ======  ======  ======
TAPS  k  j = 0   j = 1   j = 2   j = 3   j = 4
====  =  ======  ======  ======  ======  ======
6     0  33      -1296   9472
6     1  1408    -4864   -8416
6     2  -2544   9984    -7648
7     0  17      -238    672     15488
7     1  -14     1600    -11264  0
7     2  176     -2068   14272   -24832
8     0  15      236     -1790   9728
8     1  -464    2432    -5632   -8384
8     2  888     -3972   11264   -8144
9     0  -16     492     -2018   4097    11264
9     1  -505    1776    -1344   -8832   0
9     2  1004    -3552   6145    1568    -10208
10    0  -52     304     -432    -976    9344
10    1  -176    44      1936    -5888   -7232
10    2  432     -560    -1600   8960    -7184
====  =  ======  ======  ======  ======  ======

Every bin sum stays below 2^22 with a margin of more than a factor of 2.7 at
``R = 0x8000_0000``, and below it at any rate. Note that aliasing into the
passband stays about 48 dB below a full-scale component at ``TAPS`` 8 to 10,
well above the quantization floor of the 16-bit output.
