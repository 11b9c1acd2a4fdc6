The pilot SNR floor is **20 dB** on each branch. The residual-step
requirement (1/32 sample and 1 degree on 99% of switch events) applies while
both branches of a lane are at or above the floor. The tracking loop is tuned
after the floor, and it must meet the averaging given in `Loop averaging`_.

Definition
----------

Pilot SNR is the pilot symbol energy over the noise density, Es/N0, at the
output of the front end's matched filter. With the overall raised-cosine
pulse normalized to unity at its peak, it equals the pilot symbol power
divided by the noise variance of one complex sample. Pilot and data symbols
have the same mean power, so the figure also holds for the data. The model
sets it per branch, and a fade lowers it by its depth.

Estimator
---------

The floor is derived for the lane's own pilot measurement. It correlates the
128 rotated samples of the pilot window with the ternary reference at lags
-1, 0 and +1 and over the two 64-sample halves of the prompt lag. The timing
discriminator is (\|late\| - \|early\|) / (\|late\| + \|early\|), the phase is the
angle of the prompt correlation, and the half-to-half angle gives the coarse
frequency. Near alignment the discriminator moves by 0.906 per sample of
pilot delay. The tracking loop acts on the difference between the standby's
and the active's measurements, so the noise of both branches enters.

Per-pilot errors
----------------

For 64 pilot symbols the Cramér-Rao bounds of one branch are

    var(phase) = 1 / (2 N Es/N0)
    var(delay) = T^2 / (8 pi^2 B^2 N Es/N0),  B^2 T^2 = 1/12 + a^2 (1/4 - 2/pi^2) = 0.0863

with N = 64, T the symbol period (2 samples) and a = 0.25. The relative
error of two branches at the same SNR is larger by the square root of two.

The Monte Carlo runs both the lane's fixed-point measurement and a
floating-point correlator with the same lags on 12-bit windows from the
channel model (raised-cosine pulse, random 64-QAM data on both sides of the
pilot, matched-filtered noise, fraction of a sample uniform over one sample).
Both branches carry the same data, as on one carrier, with independent
noise. The table below gives the standard deviation of the relative error
per pilot from 8,000 pilots a point, with no common frequency offset and with
100 kHz on both branches. The two correlators agree within the Monte Carlo
spread, and the lane's figures are shown.

======= =========== =========== =========== =========== =========== ===========
SNR     Bound       Timing      Bound       Phase       Timing      Phase
(dB)    timing      0 kHz       phase       0 kHz       100 kHz     100 kHz
        (sample)    (sample)    (degree)    (degree)    (sample)    (degree)
======= =========== =========== =========== =========== =========== ===========
10      0.0428      0.0496      2.265       2.404       0.0586      2.812
14      0.0270      0.0311      1.429       1.550       0.0372      1.781
17      0.0191      0.0222      1.012       1.080       0.0264      1.252
18      0.0171      0.0194      0.902       0.967       0.0232      1.098
20      0.0135      0.0155      0.716       0.764       0.0183      0.889
22      0.0108      0.0124      0.569       0.611       0.0149      0.706
25      0.0076      0.0088      0.403       0.431       0.0105      0.503
======= =========== =========== =========== =========== =========== ===========

The phase error is about 0.5 dB above its bound. The timing error is about
1.2 dB above its bound, because early and late lags one sample apart do not
form the optimum delay estimator. A common offset of 100 kHz turns the pilot
by 0.28 of a cycle across the window and costs about 1.3 dB.

Loop averaging
--------------

A second-order loop that updates once per pilot passes the measurement noise
to the standby's position and phase with variance reduced by the effective
number of averaged pilots, N_eff = 1 / sum(h_k^2), where h_k is the loop's
impulse response from one measurement to the setting. Half of each bar is
given to this noise. The other half is left for the interpolator's
1/64-sample phases, the rotator's 12-bit angle, the frequency error between
pilots and clock drift, which the switch statistic measures together. The
99% bound of the filtered relative error is 2.576 sigma / sqrt(N_eff).

The table below gives that bound at the floor, with the 100 kHz figures.

========= ================== ================== ==================
N_eff     Timing (sample)    Phase (degree)     Phase, share of bar
========= ================== ================== ==================
6         0.0192             0.935              94%
16        0.0118             0.572              57%
24        0.0096             0.467              47%
========= ================== ================== ==================

The tracking loop must therefore average at least 24 pilots in the state
in which a branch is READY. A loop with proportional gain 2^-4 and integral
gain 2^-10 per pilot reaches N_eff = 25, and one with 2^-2 and 2^-6 only 6.
Acquisition may use wider gains.

Choice of the floor
-------------------

At 18 dB the phase bound with N_eff = 24 is already 0.58 degree, above half
the bar, and holding it would need N_eff = 32, a memory of 1.5 ms at the
shipping frame. At 20 dB both bounds are within half of their bars with a
memory of about 1.1 ms. 20 dB is also near the point at which a 64-QAM
carrier stops being usable, since its symbol error rate there is about 5%,
so a branch below the floor is no longer a useful path for a hitless switch.
It remains a path for an unaligned switch after a hard failure.

The figures are reproduced by ``python3 -m model.stats --floor`` and, for
the 100 kHz column, with ``--cfo 100000``.

Quality averaging
-----------------

The quality switch compares the averaged pilot SNR of the two branches
(see the lane control, Averaged pilot SNR) against MARGIN (12, 3 dB) at
HOLD boundaries in a row (4). The averaging must keep two aligned branches
of equal SNR apart by less than MARGIN at every boundary, and it must
follow a fade.

At the floor the per-pilot estimate of one branch has a standard deviation
of 1.6 to 2.0 dB, and two aligned branches with the same data and
independent noise read 3 dB or more apart on 14% to 22% of pilot pairs
(lane control, Pilot measurement). HOLD alone is not enough, since two
such branches compared pilot by pilot switched 3 times in the 10,000
frames of the study below. An exponential average of weight 2^-k passes
the fraction 1/(2^(k+1) - 1) of the variance, so k = 3 averages 15 pilots
and k = 4 averages 31. A median of the last three pilots in front of it
takes out the single pilots that read far off, which the per-pilot figure
has at every SNR.

The table below gives the largest difference between the averaged figures
of two equal branches over 10,000 frames, with the pilot position swept
over +-0.8 sample and the offset in five steps over +-100 kHz
(``python3 -m model.snr --study``, k = 4 on commit 6ac4a62 and k = 3 with
``--equal-only --shift 3`` on 9283d82). No quality switch happened in
either run.

===== ============ ============ ============ =========================
k     20 dB        25 dB        30 dB        Left of MARGIN at 20 dB
===== ============ ============ ============ =========================
3     2.50 dB      1.50 dB      1.00 dB      0.50 dB
4     1.75 dB      1.00 dB      0.50 dB      1.25 dB
===== ============ ============ ============ =========================

k = 4 is used. Its figure lags a ramp by 15 frames, and the median adds
one, so the figure follows a fade 16 frames late, 0.73 ms at the shipping
frame, and HOLD adds four frames more. A fade is therefore followed to
within 1 dB while it moves by less than about 1.4 dB/ms. The statistic's
fade (3 ms, up to 22 dB deep) falls by up to 23 dB/ms, so its quality
switches come near its bottom.

The limit of the estimate sets where a quality switch can happen at all.
The estimate stops at 20 dB, so with MARGIN at 3 dB the active must read
17 dB or less, while a branch at the floor reads 18.4 to 18.7 dB on
average. A quality switch therefore comes below the floor. One above it
would need an estimate that resolves SNR above 23 dB, which the window
sums do not give.

Channel model accuracy
----------------------

The channel model evaluates the raised-cosine signal at every branch
sample instant from the transmitted symbols, with the pulse cut at 48
symbols either side and read from a table of 2,048 points per symbol. The
cut leaves an RMS error of -91.6 dB of the signal, and the table adds less
than -140 dB. Against the signal's slope this is a timing error of
3.0e-5 sample and a phase error of 0.0015 degree, three orders of magnitude
below the bars. The truth that the steps are measured against (the sample
instant, transmit position and carrier phase of any branch index) comes
from the clock's piecewise-linear phase in closed form and is exact to
about 1e-12 sample.
