Fine delay of the feedback, model study
=======================================

The feedback ADC samples the amplifier output at DAC position ``n + L + mu``, and the fitter's parabola through the
``|y|^2 |z|^2`` correlation and its linear interpolation of ``y`` lose 20 dB at mid phases in the top testbench's
``frac_delay`` loop (Erubescite-DPD specification, Fitter, step 4). We simulated that loop at the model level to
find out how much of the loss a fitter can recover, which estimator and interpolator recover it, and what they cost
in cycles. The figures below come from::

    python3 model/fine_delay_study.py

which runs in about 70 s on four processes (``--quick`` takes four phases and one seed).

The loop
--------

* The carrier is 16APSK from ``LaneModel`` with the top testbench's constellation and 4-tap shaper words. It is
  predistorted by ``lane.predistort`` through the two tables at INDEX_SHIFT 13, starting from unity tables.
* The amplifier is the top testbench's amplifier with the ``frac_delay`` settings (G = 0.85 at 20 degrees,
  a1 = -0.25+0.12j, a2 = -0.10, b = 0.05 at -29 degrees). It acts on the 16-tap band-limited DAC waveform, and its
  memory term takes the waveform one sample earlier. Its output is rounded to 12 bits.
* Feedback sample ``j`` is taken at DAC position ``j - 2 + mu``, so the true delay is ``2 - mu``.
* Two fits are made, on captures at samples 800 and 1,400 of a 3,600-sample stream, with lambda shift 8. Each fit
  goes through ``evaluate_tables`` into the tables, and the whole stream is predistorted again.
* The carrier error is the testbench's measure (the error against the best complex-gain copy of the shaper output),
  over samples 2,400 to 3,399. It is taken at the DAC instants, at the ADC instants (the testbench's figure), and
  in band. The in-band figure comes from the output at four points a sample, and is counted within the carrier's
  edge at 0.3375 of the sample rate.

The methods differ only in the fit:

======== =====================================================================================================
method   fit
======== =====================================================================================================
M0       ``FixedFitter`` unchanged
M1       exact delay, ``z`` moved onto the ADC grid by the DAC waveform itself, floating-point RLS
M1-fixed as M1, with ``FixedFitter``'s RLS
M1-8tap  exact delay, ``z`` interpolated by the 8-tap interpolator below, ``FixedFitter``
M2       delay at the peak of ``|C|``, with ``C(k) = sum y[n] conj(z[n-k])`` at nine whole lags and the 8-tap kernel
M3       delay at the smallest residual of ``y ~ a z(n-d) + b z(n-d-1)``, with the window's statistics made exactly
         from ten cross and ten auto lag sums and 90 edge terms
======== =====================================================================================================

M2 and M3 start from the present fitter's estimate and search in three rounds of three-point parabolas (steps 1/4,
1/16 and 1/64, with the result on a 1/256 grid). For M3 the parabolas land within 1/256 of an exhaustive search
of the same objective on the 1/256 grid (on it in 97 of 108 fits), and for M2 within 3/256. ``y`` is then read at
the whole lag, and ``z`` is interpolated onto the ADC grid, either by the 8-tap interpolator (``-sinc``) or
linearly (``-linear``).
The interpolated ``z`` is rounded to 12 bits and handed to ``FixedFitter`` with a fraction of zero. The estimator
and the interpolator are modelled in floating point, apart from the taps.

The model differs from the testbench in a few ways. It has no cycle timing, each table set is applied to a freshly
computed stream, and the seeds are the model's own. The testbench's whole lag is 1 at the whole-sample phase and 2
at the others, and the model's is 2 throughout. M0 agrees with the testbench where the testbench has figures:

=============================== =========== ===========================
figure                          testbench   model, M0 (mean and range)
=============================== =========== ===========================
before the fits, mu = 0         -26.1 dB    -26.0 to -26.2 dB
after two fits, mu = 0          -44.9 dB    -45.2 (-45.0 to -45.4) dB
after two fits, mu = 0.5        -25.7 dB    -21.3 (-19.2 to -25.2) dB
after two fits, mu = 0.7        -24.6 dB    -24.8 (-23.7 to -26.1) dB
=============================== =========== ===========================

At half a sample the second fit's fraction is -7 or -6 sixteenths from lag 2, or +7 from lag 1, depending on the
seed (-8 from lag 2 is exact), which gives the spread.

The floor between DAC samples
-----------------------------

The floor exists. A predistorter at two samples per symbol sets the amplifier output only at the DAC instants. In
between, the output follows the band-limited DAC waveform through the nonlinearity, and its regrowth beyond half
the sample rate cannot be controlled. We measured it in two ways. M1 uses a perfect delay estimate. The last three
rows use the exact sample-by-sample inverse of the amplifier (12-bit, overall gain 1, with no fit at all):

================================ ===== ===== ===== ===== ===== ===== ===== ===== =====
mu                               0     1/8   1/4   3/8   1/2   5/8   0.7   3/4   7/8
================================ ===== ===== ===== ===== ===== ===== ===== ===== =====
M1, DAC instants (dB)            -45.2 -45.2 -45.1 -45.1 -45.2 -45.3 -45.2 -45.3 -45.3
M1, ADC instants (dB)            -45.2 -37.8 -33.6 -31.7 -31.2 -32.1 -33.4 -34.7 -39.9
M1, in band (dB)                 -41.8 -41.8 -41.7 -41.7 -41.6 -41.6 -41.5 -41.7 -41.8
exact inverse, DAC instants (dB) -79.0 -79.0 -79.0 -79.0 -79.0 -79.0 -79.0 -79.0 -79.0
exact inverse, ADC instants (dB) -79.0 -39.6 -34.3 -32.0 -31.3 -32.0 -33.1 -34.3 -39.6
exact inverse, in band (dB)      -43.0 -43.0 -43.0 -43.0 -43.0 -43.0 -43.0 -43.0 -43.0
================================ ===== ===== ===== ===== ===== ===== ===== ===== =====

The floor at the ADC instants is -31.3 dB at half a sample, -33.1 dB at 0.7 and -39.6 dB at 1/8. With a good delay the fit is as good at every phase as at the whole-sample
phase, both at the DAC instants and in band. ``FixedFitter``'s RLS matches the floating-point RLS to 0.1 dB, so
the fixed-point RLS costs nothing here. The exact inverse leaves -43 dB in band at every phase. Its error is zero
at every DAC instant, so the error in band is the negative of the images of the regrowth between 0.66 and 1 of the
sample rate. It is a second limit of predistortion at two samples per symbol.

For the testbench this means that ``frac_delay``'s checks at the ADC instants (10 dB of improvement from about
-25.6 dB, and within 6 dB of the whole-sample phase) cannot pass between 1/4 and 3/4 of a sample with any fitter.
They should be made at the DAC instants, where the amplifier is applied to the DAC samples themselves. In the
testbench's scaling that is ``G z[n] (1 + a1 |z[n]|^2 + a2 |z[n]|^4) + b z[n-1]``.

Results
-------

After the second fit, over nine phases and three seeds (delay error in 1/256 sample, both fits):

========== ============== ============== ============== ===========
method     DAC instants   ADC instants   in band        delay error
           worst / mean   worst / mean   worst / mean   largest
========== ============== ============== ============== ===========
M0         -19.2 / -27.8  -19.2 / -27.4  -19.7 / -28.2  32
M1         -44.8 / -45.2  -30.8 / -35.5  -40.2 / -41.7  0
M1-fixed   -44.8 / -45.2  -30.8 / -35.5  -40.2 / -41.7  0
M1-8tap    -43.8 / -44.7  -30.9 / -35.6  -40.1 / -41.5  0
M2-sinc    -27.9 / -31.2  -27.1 / -29.4  -27.5 / -30.6  13
M2-linear  -21.2 / -26.0  -20.7 / -25.6  -21.3 / -25.7  13
M3-sinc    -39.4 / -43.1  -31.1 / -35.4  -39.6 / -41.2  3
M3-linear  -25.1 / -33.0  -24.3 / -31.7  -25.2 / -32.3  3
========== ============== ============== ============== ===========

M3 with the 8-tap interpolator, per phase (mean over the seeds, delay error of the second fit):

======= ============ ============ ======= ============== ===========
mu      DAC instants ADC instants in band floor at ADC   delay error
======= ============ ============ ======= ============== ===========
0       -44.8        -44.8        -41.3   -45.2          0 to +1
1/8     -44.3        -37.9        -41.7   -37.8          -1 to 0
1/4     -42.6        -33.8        -41.1   -33.6          -2 to -1
3/8     -42.2        -31.9        -41.0   -31.7          -2
1/2     -42.2        -31.3        -40.9   -31.2          -3 to -1
5/8     -41.9        -32.1        -40.7   -32.1          -3 to -1
0.7     -42.7        -33.2        -40.9   -33.4          -3 to -1
3/4     -43.1        -34.4        -41.3   -34.7          -2 to -1
7/8     -43.9        -39.3        -41.6   -39.9          -1
======= ============ ============ ======= ============== ===========

The delay must be right within about 1/256 sample (29 ps) to keep the loss under 1 dB. Forced errors on M1-fixed
at half a sample give:

======================== ===== ===== ===== ===== ===== ===== ===== ===== =====
delay error (1/256)      -16   -8    -4    -2    0     +2    +4    +8    +16
======================== ===== ===== ===== ===== ===== ===== ===== ===== =====
DAC instants (dB)        -26.0 -32.0 -37.5 -41.9 -45.2 -41.3 -37.0 -31.6 -25.8
in band (dB)             -26.2 -32.2 -37.5 -40.7 -41.6 -38.8 -35.6 -31.0 -25.5
======================== ===== ===== ===== ===== ===== ===== ===== ===== =====

What the results show:

* The peak of ``|C|`` (M2) is biased by +6/256 to +13/256 sample at every phase, the whole-sample one included,
  and at ``mu = 0`` it is worse than the present fitter (-28 dB against -45 dB). The amplifier's memory term
  ``b z(n-1)`` pulls the peak late.
* The second regressor in M3 takes up the memory term. Its remaining bias of -1/256 to -3/256 at mid phases comes
  from the compression and AM/PM. That bias costs up to 5 dB at the DAC instants (worst -39.4 dB, seed 2 at 5/8)
  and 1.6 dB on the mean against M1-8tap. A regressor for the cubic term might remove it, which we have not tried.
* Linear interpolation of ``z`` costs 12 to 17 dB between 1/4 and 5/8 of a sample even with M3's delay, so the
  band-limited interpolator matters as much as the estimator. The carrier has energy up to half the sample rate
  (the 4-tap shaper leaves -29.1 dB above 0.35 of it), where a two-tap average fails. The 8-tap interpolator costs
  0.5 dB on the mean and 0.9 dB at 3/8 and 1/2 (M1-8tap against M1-fixed).

The cause of each bias was found by removing one amplifier term at a time (phases 0, 1/2 and 5/8, three seeds,
both fits):

=================== ======= =============== =====================
amplifier           method  delay error     DAC instants, fit 2
                            (1/256 sample)  (dB)
=================== ======= =============== =====================
as set              M2      +6 to +13       -27.9 to -33.5
as set              M3      -3 to +1        -39.4 to -45.4
no memory term      M2      -5 to +6        -34.5 to -49.8
no memory term      M3      -3 to +1        -40.2 to -52.1
linear, with memory M2      +6 to +12       -28.5 to -33.9
linear, with memory M3      0 to +1         -45.4 to -51.7
=================== ======= =============== =====================

Interpolator
------------

The interpolator has 8 taps for the positions ``n - 3`` to ``n + 4`` and a Hann-windowed sinc of half-width 5,
truncated to the 8 taps. A half-width of 5 matched the DAC waveform best of 4, 4.5, 5 and 6. The taps are
computed once per fit from the fraction by a cubic Farrow structure with 16-bit constants (13 fraction bits) and
rounded to Q2.14. The cubic is the main approximation. The largest tap error against the exact windowed sinc is
4.6e-3, and the quantization adds 0.04e-3 to it. On the predistorted carrier the interpolation error against the
DAC waveform is:

====== ======= ======== ======= ======= ======= =======
mu     Hann 4  Hann 4.5 Hann 5  Hann 6  Farrow  linear
====== ======= ======== ======= ======= ======= =======
1/4    -39.8   -41.6    -42.2   -38.8   -42.3   -21.6
1/2    -36.7   -38.7    -39.8   -36.4   -39.7   -19.0
====== ======= ======== ======= ======= ======= =======

Cost
----

The counts are per fit, over the estimator window of 246 positions. Window sums run as in the present scan, one
lag sum per multiplier and pass of 260 cycles. The search cycles are estimates from the datapath.

======= ========= ========= =========== ========= ===== =========== =========== =========== ==========
method  sum MACs  edge      search      divisions words sum cycles  search      whole fit   per sample
        (complex) (complex) (real mult)                             cycles      (cycles)
======= ========= ========= =========== ========= ===== =========== =========== =========== ==========
M2      2,214     0         390         3         26    1,300       144         65,246      254.9
M3      4,920     90        2,118       12        138   2,645       1,017       67,464      263.5
======= ========= ========= =========== ========= ===== =========== =========== =========== ==========

The whole fit is the measured 64,298 cycles plus the sums and the search, less 496 cycles because FETCH no longer
interpolates ``y`` (steps 3 and 4 of FETCH, 2 cycles a sample). The measured figure is the top testbench's
``fit_cycles`` count, and the budget is 65,536. The ``|y|^2 |z|^2`` scan stays as the coarse lag search, because
the lag sums are taken around its result.

* M2 fits the budget with 290 cycles to spare, but it does not do the job.
* M3 is 1,928 cycles over. The 138 words (10 cross sums, the 55 entries of the auto matrix and 8 taps) fit in
  32 bits, because a part of a sum is at most 246 x 2 x 2048^2 < 2^31. They can be kept in the P macros, which are
  free until PMAT_INIT. The twelve divisions can use the reciprocal unit.
* The cycles can come from the table update, which takes 11,264 of them on the evaluator's single real multiplier
  while the fitter's two complex multipliers are idle. A Horner step for both tables is two complex-by-real
  products, so with the indexes interleaved to cover the multiplier latency an index needs about 4 to 6 cycles
  instead of 44. That would save at least 9,000 cycles. A second real multiplier in the evaluator would save up
  to about 5,600. Cutting the RLS from 248 to 238 samples saves 2,090 cycles, but it changes FIT_SAMPLES and the fit.

The interpolation of ``z`` in the per-sample pass needs 16 real products of 12 by 16 bits per sample. A unit beside
FETCH with one such multiplier and two accumulators does them in 16 cycles. The result is needed only at the error
subtraction, about 100 cycles after FETCH starts. The unit holds an 8-deep shift register of ``z`` (192 flops),
which takes one new ``u_pdcap`` read per sample as FETCH does now, 8 tap registers (128 flops), and the 32 Farrow
constants as logic. The same
multiplier computes the taps once per fit (24 products) and the taps of each search point. The multiplier is about
the size of one of the lane shaper's, which is split into two 12 by 8 halves to meet the period.

Recommendation
--------------

* Change ``frac_delay`` to judge the fractional phases at the DAC instants, or in band, and keep the ADC-instant
  figure as a report. At the ADC instants no fitter can reach the present limits between 1/4 and 3/4 of a sample.
* Take M3 with the 8-tap Farrow interpolator on ``z``, and free the cycles in the table update. It reaches a mean
  of -43.1 dB at the DAC instants, within 2.1 dB of the exact-delay bound, against -27.8 dB today.
* Do not take M2. Its bias from the amplifier's memory leaves it at -28 dB even at the whole-sample phase.

Fixed-point search
------------------

``FixedFitter`` with ``fine_search`` set holds the fixed-point form of M3 that the fitter is to build (``M3-fixed``
in the study). The window sums are exact and are normalized into 32 bits by a shift, the cross sums by their
largest part and the auto sums by ``S(0, 0)``. The objective runs through 32 by 24-bit products floored at bit 12
as on the fitter's multipliers, and its division through the fitter's reciprocal. The taps come from the Farrow
constants in Q2.13, with the f^0 row held at the unit pulse so that the taps pass ``z`` unchanged at f = 0 (largest
tap error 5.0e-3 against 4.6e-3 for the free fit). After the second fit, over three seeds:

====== ============== ============== ============== ================ ================ ================
mu     DAC before     DAC after      ADC after      3-tap DAC before 3-tap DAC after  3-tap ADC after
       worst / mean   worst / mean   worst / mean   worst / mean     worst / mean     worst / mean
====== ============== ============== ============== ================ ================ ================
0      -26.0 / -26.1  -45.0 / -45.2  -45.0 / -45.2  -35.1 / -35.2    -45.2 / -45.4    -45.2 / -45.4
0.25   -26.0 / -26.1  -41.9 / -42.6  -33.5 / -33.8  -35.1 / -35.2    -44.3 / -44.6    -33.7 / -34.0
0.5    -26.0 / -26.1  -39.7 / -42.2  -31.1 / -31.3  -35.1 / -35.2    -43.5 / -44.3    -31.6 / -31.8
0.7    -26.0 / -26.1  -39.7 / -42.2  -32.8 / -33.2  -35.1 / -35.2    -44.2 / -44.6    -33.6 / -33.9
====== ============== ============== ============== ================ ================ ================

The 3-tap columns are the error against the best three-tap linear filter (taps at ``n - 1``, ``n`` and ``n + 1``)
of the shaper output, which leaves out the linear memory that a wrong interpolator builds into the fit. Over all
nine phases ``M3-fixed`` reads -39.5 / -43.1 dB at the DAC instants, as ``M3-sinc`` does in floating point, with the
same delay errors of at most 3/256. Seed 2 leaves -39.7 dB at 0.5 and 0.7 of a sample, 13.7 dB below the error
before the fits, where its delay is 2/256 to 3/256 early.

Not modelled
------------

* The fixed-point word lengths of the lag sums, the search, the 2x2 solve and the interpolator's accumulators in the
  methods other than ``M3-fixed`` (floating point apart from the Q2.14 taps and the 12-bit rounding of the
  interpolated ``z``).
* The cycle counts of the search and of a faster table update, which are estimates and not RTL.
* The testbench's running stream and table writes in mid-stream, its own seeds and the capture synchronizer.
* Other carriers (QPSK, 8PSK), other amplifier settings, levels and shaper lengths. The 8-tap interpolator's
  -40 dB match at half a sample depends on the carrier's spectrum near half the sample rate.
* A coarse lag that is wrong by a whole sample. The search is limited to one sample on either side of it.
