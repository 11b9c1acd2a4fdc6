The lane control finds the pilot block in each branch, sets the standby's
aligner to the active's pilot, and then steers the standby so that its
rotated output matches the active's at every pilot. It also keeps the
output carrier frame boundary on the active's pilot, decides when the
standby is READY, returns the active's rate and frequency slowly to zero
and reports a pilot SNR per branch. The search works on the written
samples in the branch index domain. Everything else works on the
datapath's tick values, so every command, boundary and status change falls
on a tick that the model and the RTL compute alike.

The model is ``model/lane_control.py`` and the RTL is ``lane_control``
with its parts (see `Implementation`_). The carrier frame length *F* (``CARRIER_FRAME``) must be
a power of two of at least 512.

Tick schedule
~~~~~~~~~~~~~

The datapath shows the control the values of tick *k* at the strobe of
tick *k* + 8 (the tick lag). A value that the control derives from tick
*k* therefore acts at tick *k* + 9 at the earliest, and the control leaves
four more ticks for its own arithmetic. For an output carrier frame that
starts at boundary tick *b*, the ticks below are fixed.

============================= ===================== ==========================================
Event                         Tick                  Uses the values of
============================= ===================== ==========================================
set check                     *b* - 15              tick *b* - 15
set command (integer step)    *b* - 2               acts in the advance to *b* - 1
pilot window                  *b* - 1 to *b* + 128
frame decision                *b* + 371             ticks *b* - 1 to *b* + 371
loop and return commands      *b* + 384             acts in the advance to *b* + 385
status change                 *b* + 385
============================= ===================== ==========================================

Boundaries are announced at the frame decision, and at a start. The first
is tick 0 and each next one is *b* + *F*, moved by one tick to follow the
active's pilot (see `Frame boundary`_), placed on a pilot after a
resynchronization, or one frame after a start. ``frame_next`` is high
between the strobes of tick *n* - 1 and *n* when *n* is an announced
boundary. The tick at which a start is taken is a boundary for the
datapath only.

Pilot reference
~~~~~~~~~~~~~~~

The reference is the ternary quantization of the noiseless sampled pilot
waveform, component by component, at the threshold that maximizes its
correlation with the waveform. It is stored as 128 hexadecimal digits in
``rtl/lane/pilot_ref.hex``, which ``model/pilot_rom.py`` writes. Bits 3:2
of digit *n* hold the I code and bits 1:0 the Q code, each 01 for +1, 11
for -1 and 00 for 0. A correlation of samples *x* with the reference is

    C = sum over n of x[n] * (cI[n] - j cQ[n])

formed with adders only. Both halves of the reference are the same in Q
but differ in I, because the pulse tails of the first half reach into the
data before it.

Pilot search
~~~~~~~~~~~~

Each branch has its own search over its written samples. An epoch begins
at the first sample after reset and at every sample written with
``wr_restart`` or ``wr_hole``. Positions *u* count samples from the start
of the epoch. No trigger is taken below *u* = 256, the search's own fill
time, so nothing from before the epoch is ever used.

The search works on the top 9 bits of each component, x = sample >>> 3.
The detector correlates each sample with the sign of the sample 64 earlier
and sums over 64 samples, and it sums the sample magnitudes over 128::

    s[u]  = sign of x[u - 64] per component, +1 for zero
    t[u]  = x[u] * conj(s[u])                          (11 bits signed per part)
    D[u]  = t[u - 63] + ... + t[u]                     (17 bits signed)
    A[u]  = sum of |xI| + |xQ| over u - 127 to u       (17 bits)
    M[u]  = max(|DI|, |DQ|) + min(|DI|, |DQ|) / 2     (floor)

A trigger is taken at the first *u* at which ``16 M >= 6 A``. The peak is
the first largest *M* from the trigger to 63 samples after it, and the
coarse pilot start is 127 samples before the peak. When the sample 72
after the trigger has been written, the search correlates the stored
samples with the reference at the 17 starts from the coarse start - 8 to
+8. The start with the first largest max + min/2 magnitude (18-bit sums)
is the pilot index, and the pilot is found only when that magnitude is at
least the peak *M*. No new trigger is taken until *F*/2 samples after the
last trigger, found or not. The RTL finishes the refinement about 205
cycles after the deciding sample, or about 420 when it waits for the other
branch's, and the model at once.

The peak of *M* is broad, because the data next to the pilot adds to it,
and about one pilot in 400 has its peak more than 8 samples from the
pilot's, even at 30 dB. The best start is then noise, and a boundary or a
start placed on it would keep the active's pilot out of every window. Over
3,132 pilots of modelled branches at 10 to 30 dB and offsets up to 100 kHz
(model of c0f39de), the largest magnitude was at least 0.83 *M* for the
3,118 pilot indices within one sample of the pilot (1.30 *M* for 99% of
them, two below *M*) and at most 0.71 *M* for the other 14.

Pilot list and pairing
~~~~~~~~~~~~~~~~~~~~~~

Each branch keeps its last eight pilots in arrival order, and an epoch
start clears the list. Every entry holds the pilot index *p* and, if the
other branch had written since reset, the other branch's index that
arrived with the pilot::

    q = p + (lim_other - n_d)  modulo 79,872

where *n_d* is the deciding sample's index and ``lim_other`` the last index
the other branch had written when the deciding sample was written. The
refinement's duration therefore does not enter *q*. The model takes
``lim_other`` at the write block of the deciding sample and the RTL about
eight cycles after its write, which differ by at most one link frame of the
other branch (20 samples). The two branches' pilots arrive within a few
tens of samples of each other, while the pairing below allows *F*/4, so
this never changes a result.

A pilot enters the list when it is found, which in the RTL is up to two
refinements (about 420 cycles) after the deciding sample. The set check
needs the standby's pilot that was written with the active's pilot, about
DELAY ticks before the check, and the resynchronization's two rules give
the same boundary for the same pilot train, so with DELAY of at least 512
neither depends on when the pilot was found.

Start of output
~~~~~~~~~~~~~~~

After reset, and from the first boundary at which the lane has no valid
branch (LOST), the control waits for a pilot. Every decision of the search
is open from its deciding sample *n_d* to its start event, the write of
sample *n_d* + 256 of the same branch (``START_LEAD``), so the start is
decided in the branch's index domain and not by when the refinement ends.
The refinement must have ended by then, and the RTL simulation stops if it
has not. A start event with a found pilot offers that pilot to the start,
and one whose refinement was rejected only closes the decision. Start
events up to 8 ticks after the arming boundary are not taken.

Only a branch that the loaded set allows can start the lane. The control
takes the datapath's ``allowed`` bits of each boundary tick (the inverse of
the loaded LOCKOUT) and applies them to start events more than 8 ticks
after that boundary, as it does the arming. A start event of a branch that
they lock out counts as one that brings no pilot. A lockout loaded between
two boundaries therefore reaches the start at the second one.

A pilot of branch 0 is issued as the start at its event. A pilot of branch
1 is issued at its event unless a decision of branch 0 is open then, in
which case it waits for that decision's event and is issued only if that
event brings no pilot, so that branches that come up together start on
branch 0. An epoch start, or a tick at which the branch's window is
closed, closes the branch's open decision. The start
index is the pilot index, and an epoch start of the start's branch
withdraws it. The event comes at most 455 samples after the pilot's first
sample (*n_d* is at most 199 after it), so a start on it is issued before
its fill reaches the smallest DELAY of 512. A branch 1 pilot that waits for
a rejected decision of branch 0 can be issued later, and is then taken at
once with a fill above DELAY.

A request that is still not taken when its branch writes the sample at
index + 3,072 (``BUFFER_LEN``) can never be taken, and that write withdraws
it. The next allowed pilot is then issued. A LOST lane with an allowed branch
up therefore waits at most for one boundary, the end of a request that was
issued before it, the search's first 256 samples when the branch's window
has just opened, one frame to the branch's next pilot and the pilot's fill
to DELAY, unless an allowed branch that holds its alignment becomes
selectable first (lane switch, Start).

When the lane leaves LOST on the start's branch, that branch becomes TRACK
with R and OMEGA zero, the other branch goes to SEARCH and the next
boundary follows the start (see `Frame boundary`_). A lane that leaves LOST
without a start keeps its state.

Integer alignment
~~~~~~~~~~~~~~~~~

At the set check of boundary *b* the standby *s* is set if the lane is not
LOST, no resynchronization is pending, *s* is in SEARCH and its window is
open. The check expects the active's pilot at read index *e* = r_a + 15,
where r_a is the active's read index at the check. It walks the standby's
list from the oldest entry: an entry without *q*, or with *q* - *e* below
-*F*/4 (modulo 79,872 and signed), is dropped. The first other entry is
used and dropped if *q* - *e* is within +-*F*/4, and the walk stops there
in any case. The set command loads

    P = (p - 1) * 2^40 - R_a   (modulo 79,872 * 2^40),  R = R_a,  THETA = 0,  OMEGA = OMEGA_a

so that the standby reads its pilot at *b* exactly when the active reads
its own. The standby enters LOCK at acquisition stage 0.

Pilot measurement
~~~~~~~~~~~~~~~~~

For every boundary the correlator sums the top 12 bits of the rotated
samples, y = z >>> 4, the precision of the output samples, over window
position *w* = 0 to 129, which is tick *b* - 1 + *w*:

========= ===================================== =================== =========
Sum       Terms                                 Positions           Width
========= ===================================== =================== =========
early     y * conj(c[w])                        0 to 127            21 signed
half 1    y * conj(c[w - 1])                    1 to 64             21 signed
half 2    y * conj(c[w - 1])                    65 to 128           21 signed
late      y * conj(c[w - 2])                    2 to 129            21 signed
energy    yI^2 + yQ^2                           5 to 124            32
========= ===================================== =================== =========

The prompt is half 1 + half 2. A branch is measured when it is valid at
all 130 ticks. The vectoring CORDIC (16 steps) gives each of early, late,
prompt, half 1 and half 2 a magnitude with gain 1.6468 and an angle in
units of 2^-32 turn. Its input is turned by half a turn first when its real
part is negative. Step *i* subtracts (adds) ``y >>> i`` to *x* and adds
(subtracts) ``x >>> i`` to *y* when *y* is negative (not negative), and
adds (subtracts) round(atan(2^-i) * 2^32 / 2 pi). The results are these.

============ ============================================================== ===========
Result       Definition                                                     Format
============ ============================================================== ===========
timing       ``(|late| - |early|) * 2^15 / (|late| + |early|)``, truncated, Q15 signed
             within +-32767, 0 when both are 0
phase        angle of the prompt                                            2^-32 turn
step         angle of half 2 - angle of half 1, wrapped                     2^-32 turn
quality      pilot SNR, see below                                           0.25 dB
found        quality >= 8 (2 dB)                                            flag
============ ============================================================== ===========

Timing is positive when the pilot lies late in the window and moves by
about 0.92 per sample near zero.

The quality scales a weighted sum of the three magnitudes by a gain *G*
that depends on the step and on the timing result. With *m* the largest
magnitude, the magnitudes are shifted right by ``sh = max(0, bits(m) - 17)``,
then

    S = (p^2 + 3 (e^2 + l^2)) * G >> 24
    N = max((energy >> 2 sh) - S, 1),  S = max(S, 1)
    quality = min(80, max(0, ((L(S) - L(N)) * 771) >> 12))

where *L(v)* = 64 * floor(log2 v) plus round(64 log2(1 + m/64)) of the six
bits *m* below the leading one.

The window keeps the active's own carrier offset, and the standby is turned
to the same frequency. At 100 kHz the pilot turns by 0.28 of a cycle across
the window, and the coherent sums lose 1.2 dB against the window energy.
The weighted sum also moves with the pilot's fraction of a sample, by up to
9% of the signal at one sample from the centre. The lane keeps the pilot
where the timing result lies within about +-0.83, because the boundary
slips at +-0.75 (`Frame boundary`_) and a pilot moves by at most 0.08
sample in a frame. That is +-0.8 sample without offset, and at 100 kHz
0.6 sample on one side and one sample on the other, since the timing
result moves with the offset. A signal that is counted 1% short reads as
noise at 20 dB, so *G* must follow both the offset and the position.

*G* is interpolated between nodes of a table that is indexed by the step
and the timing result. A row holds a step node, 2^-6 turn apart, and a
column a timing node, 1/8 apart. With the step taken relative to 2^23,
wrapped to 32 bits, and the timing in Q15,

    u = min(767, max(-768, (step - 2^23) >>> 20)) + 768,   r = u >> 6,  a = u & 63
    v = (timing >>> 6) + 512,                                c = v >> 6,  b = v & 63
    near = G[r][c]     + (((G[r][c + 1]     - G[r][c])     * b) >>> 6)
    far  = G[r + 1][c] + (((G[r + 1][c + 1] - G[r + 1][c]) * b) >>> 6)
    G    = near + (((far - near) * a) >>> 6)

The table has 25 rows (steps of -0.1875 to +0.1875 turn from 2^23, beyond
which the row is clamped, 132 kHz) and 17 columns (timing -1 to +1). Node
(*r*, *c*) is the noiseless pilot's window energy per weighted square,
times 2^24, at the step (*r* - 12) 2^-6 turn above 2^23 and the timing
(*c* - 8)/8. It is derived for each row by solving the carrier offset that
gives the row's step at every delay of a grid 0.01 sample apart over
+-1.25 samples, following the timing result outwards from zero delay while
it still rises, and interpolating the ratio at the column's timing. A
column beyond the timing that the row's pilot reaches continues the last
slope, so that the interpolation stays smooth at the edge of the range.
Nodes are kept to 15 bits. 2^23 is close to the step of a pilot without
carrier offset, which is not zero because the two halves of the reference
differ in I.

``model/snr.py`` derives the table and writes it to
``rtl/lane/quality_gain.hex``, 32 words a row with the unused words zero,
and the RTL loads the file into one DP16KD. The nodes that verification
relies on are listed below.

=================== =========== =========== =========== =========== ===========
Step node           Timing      Timing      Timing      Timing      Timing
(carrier offset)    -0.75       -0.5        0           +0.5        +0.75
=================== =========== =========== =========== =========== ===========
row 3 (-98.9 kHz)   13,768      13,213      13,445      13,591      13,702
row 12 (0)          10,663      10,465      10,495      10,445      10,660
row 21 (+98.9 kHz)  13,948      13,859      13,673      13,322      13,789
=================== =========== =========== =========== =========== ===========

Over the lane's range and offsets up to 100 kHz the interpolated gain
stays within 0.44% of the noiseless pilot's own ratio, where the gain of
the step alone, averaged over positions within half a sample, was up to
3.7% off. A clean pilot therefore reads the limit of 80 anywhere in the
range.

The spread that remains comes from the data next to the pilot, whose
pulse tails reach into the window and its sums, and from the noise, whose
products with the part of the pilot that the ternary reference misses do
not cancel between the energy and the sums. Both grow with the SNR in
relation to the noise they are measured against, so the estimate is
limited to 80 (20 dB, the pilot SNR floor). The table below gives the
per-pilot estimate of model windows (``python3 -m model.snr --study``, 1,000
pilot pairs a point, the position uniform over +-0.8 sample, run of
commit c5780bd): the mean and standard deviation in dB, the lowest
reading, and the share of pairs, with the same data, position and offset
and independent noise, that read 12 (3 dB) or more apart.

======= ======== ================ ========= ================
SNR     Offset   Mean / std       Lowest    Pairs 3 dB
(dB)    (kHz)    (dB)             (dB)      apart
======= ======== ================ ========= ================
15      -100     15.52 / 2.81     9.25      40.5%
15      0        15.37 / 2.32     10.25     32.7%
15      +100     15.42 / 2.72     9.00      39.9%
20      -100     18.56 / 1.97     12.50     17.9%
20      0        18.73 / 1.64     13.25     14.2%
20      +100     18.44 / 1.97     12.25     22.1%
25      -100     19.40 / 1.18     14.25     4.1%
25      0        19.58 / 0.90     15.25     0.7%
25      +100     19.45 / 1.13     13.25     4.4%
30      -100     19.63 / 0.94     14.75     0.9%
30      0        19.82 / 0.55     16.50     0.1%
30      +100     19.72 / 0.78     15.00     0.4%
======= ======== ================ ========= ================

A single pilot above the floor can thus still read 5 dB low, and two
aligned branches at 20 dB read 3 dB apart on one pilot pair in five. The
switch therefore compares the averaged SNR of `Averaged pilot SNR`_, not
the per-pilot quality.

Averaged pilot SNR
~~~~~~~~~~~~~~~~~~

``lane_snr`` keeps one figure per branch (``snr``, 8 bits in 0.25 dB),
which the switch compares against MARGIN and HOLD and which the lane
brings out for the branch quality monitor. It takes the quality of both
branches at the tick 386 ticks after every announced boundary, one tick
after the frame's status tick, whether or not the lane was LOST at the
decision, and then works each branch alike.

    median = the middle of the taken quality and the two taken before it
    total  = total + (((median << 8) - total) >>> 4)
    snr    = (total + 128) >> 8

The two earlier values and *total* reset to 0. The new figure shows from
the tick after the take. The RTL keeps *total* + 128 in 16 bits, so that
``snr`` is its top byte. The median takes out a single pilot that reads
far off, such as the 0 of a branch that was not measured once, and the
average of 2^-4 per pilot reduces the variance of the figure by 31 (see
the pilot SNR floor, Quality averaging). Boundaries are always more than
387 ticks apart, and simulation stops if one comes before the last
quality has been taken.


Tracking loop
~~~~~~~~~~~~~

The roles of a frame are those at tick *b* - 1. The frame is steady when
the lane is not LOST and the active does not change from *b* - 1 to the
decision. In a steady frame the active always gets the return command,
and a standby in LOCK or TRACK gets a relative command as well. Its loop
terms are zero unless both branches were measured and found, so in a frame
without a measurement the standby still takes the return. The relative
errors are

    tau   = T_s - T_a,   tau = tau + (tau >>> 4) + (tau >>> 5)    (18 bits signed, Q15)
    phi   = phase_s - phase_a                                      (32 bits, wrapped)
    delta = step_s - step_a                                        (32 bits, wrapped)

A relative command adds *p* to P and *theta* to THETA and loads
R = sat(R_s + dR - r) and OMEGA = sat(OMEGA_s + dW - w), where *r* and *w*
are the return terms of `Common-mode return`_ and sat clamps to 32 bits
signed. THETA arithmetic wraps. The acquisition stages come first.

===== ======================= ========================= ======== ==================
Stage p                       theta                     dR       dW
===== ======================= ========================= ======== ==================
0     0                       -(phi + 5 delta)          0        -(delta >>> 6)
1     tau << 25               -(phi + 320 (phi >>> f))  0        -(phi >>> f)
===== ======================= ========================= ======== ==================

Here *f* = log2 *F*. Stage 0 takes the coarse frequency from the pilot
halves and leaves timing alone, because the pilot's timing estimate moves
with a frequency offset until both branches run at the same frequency.
Stage 1 takes timing and the fine frequency from the phase advance over one
frame, which is unambiguous within +-1/(2*F*) turn per tick (11 kHz at
*F* = 2048). Both include the phase advance over the 320 ticks from the
window centre to the command. Then the loop runs in gears at stage 2, the
loop stage::

    p = tau << (25 - Gp),  dR = tau << (25 - Gr - f),  theta = -(phi >>> Gp),  dW = -(phi >>> (Gr + f))

==== ==== ==== ========= ============ =========================================
Gear Gp   Gr   State     Frames       Leaves when
==== ==== ==== ========= ============ =========================================
0    0    2    LOCK      8            8 frames measured
1    1    4    LOCK      8            8 frames measured and the last 4 within the lock bounds
2    2    6    TRACK     8            8 frames measured
3    3    8    TRACK     12           12 frames measured, then READY
4    4    10   TRACK     -            gear 4 is the READY gear
==== ==== ==== ========= ============ =========================================

Gear 4 averages 25 pilots (the effective number of the specification's
loop averaging). The lock bounds are \|tau\| <= 1024 (1/32 sample), \|phi\|
<= 2^25 (2.8 degrees) and \|A\| < 2^(36 - f). The hold bounds are \|tau\| <=
4096 and \|phi\| <= 2^26. *A* is the alias average, updated in every gear as
``A = A + ((delta - A) >>> 3)``. When \|A\| reaches 2^(37 - f), half the
pilot spacing in frequency, the loop has locked one spacing off: dW also
subtracts ``A >>> 6``, *A* returns to zero and the standby goes back to
LOCK at stage 1.

A standby not found in 4 measured frames in a row returns to SEARCH. In
TRACK, two frames in a row outside the hold bounds return it to LOCK gear
0 at stage 3, the relock stage, and so does a tested frame that finds a
step (below). A first measurement after a hole returns it there when it
lies outside the hold bounds or, tested, finds a step (see `READY and
acquisition state`_).

The first measured frame at stage 3 is a gear 0 frame without rate and
frequency terms, and the loop stage follows::

    p = tau << 25,  dR = 0,  theta = -phi,  dW = 0

Such a return follows a step of the standby's path delay or a hole, while
the rate between the branches is still known from the gears before it.
Gear 0's rate term would take a whole-sample step as a rate of a quarter
sample per frame, and gear 1's as a sixteenth, which the later gears do
not remove in full before READY, so the step is taken into P alone. The
alias term still applies in that frame, and the frame counts as the first
of gear 0's eight.

A step can also come while the standby is still in LOCK, at its first
lock or after a relock. A frame in gear 0 or 1 with \|tau\| > 8192 (1/4
sample) or \|phi\| > 2^27 (11.25 degrees) is taken the same way, with the
terms above, and its gear goes on. No rate within the assumptions gives
such an error, because the rate between the branches is at most 0.08
sample and the frequency error after stage 1 a few degrees per frame at
*F* = 2048. In TRACK, a frame outside the hold bounds and a frame that
finds a step keep their P and THETA terms (the gear's own, or the pull's
below) but have dR = dW = 0, so a step reaches neither R nor OMEGA in any
gear. The alias limit is the one exception, given below.

The step test works on the sum of the relative errors of the last four
loop frames, against bounds that follow the pilots' noise. In every frame
at the loop stage in which both branches are found, including the relock
stage's frame and a frame that meets the alias limit, the lane forms
(all values signed unless marked, shifts arithmetic)::

    e       = |wrap32(delta - A)|,  A before this frame's update        (unsigned)
    S       = S + ((e - S) >>> 2)  when e > S,  else  S + ((e - S) >>> 4)
    T4      = tau + tau[-1] + tau[-2] + tau[-3] - 4 Lt                   (21 bits)
    P4      = phi + phi[-1] + phi[-2] + phi[-3] - 4 Lp                   (35 bits)
    W       = min(q, q[-1], q[-2], q[-3])                                (unsigned)
    S'      = max(S, the least spread of W below)
    Bt      = max(768, (S' >> 14) + (S' >> 16) + (S' >> 17))
    Bp      = max(17 * 2^19, S' + (S' >> 2) + (S' >> 3))
    Lt      = Lt + ((tau[-3] - Lt) >>> 4),  unless |T4| > 3 Bt          (18 bits)
    Lp      = Lp + ((phi[-3] - Lp) >>> 4),  unless |P4| > 3 Bp          (32 bits)

where *q* is the lower of the two pilot qualities of the frame, tau[-1]
to tau[-3], phi[-1] to phi[-3] and q[-1] to q[-3] are the values of the
three frames before it at which the same update was made, and *Lt* and
*Lp* are averages of the frames before those, the baselines, updated after
the sums are formed. The baselines are updated only in frames of a standby
that was in TRACK before the frame, so the values of a step that returns
the standby to the relock stage leave the sums without entering them. A
baseline also holds, in every loop frame in TRACK, tested or not, while
its sum lies beyond three times its bound, the pull level below, so that
it does not take in a step that the loop is still taking out. The least
spread follows the lowest quality *W* of the four frames.

=============== ===================== ===============
*W* below       Least spread *S'*     Degrees
=============== ===================== ===============
76 (19 dB)      2^23                  0.70
68 (17 dB)      2^24                  1.41
56 (14 dB)      3 * 2^23              2.11
=============== ===================== ===============

*S*, the spread, the baselines and the three earlier values belong to the
lane, not to a branch. They are zero after reset. At a hitless switch the
earlier values of tau and phi and the baselines change sign, kept to 18
and 32 bits, because the relative errors change sign with the roles. The
earlier qualities and *S* are kept across every event.

The half-to-half residual *e* follows the noise of both pilots, but a
step of timing or phase leaves it unchanged, so the bounds do not grow with
the step they must find. The baselines take out the standing offset that
the loop holds in gear 4, which four frames would otherwise add to a step.
In the switch statistic it reached about 0.03 sample in timing, where the
front-end clocks drift apart, and about 0.7 degree in phase. *S* rises at
a quarter and falls at a sixteenth of the difference per frame, so it
follows a slow fade within a few frames, and the least spread of *W*
follows a fall from its first frame. Per degree of *S'*, *Bt* is 1,001
(0.98 times 1/32 sample) and *Bp* 1.375 degrees, and they are never below
3/128 sample and 0.75 degree.

In every frame in which both branches are measured, the lane also keeps an
average *Q* of the lower of the two pilot qualities, with two fraction
bits::

    Q = Q + (((min(q_a, q_s) << 2) - Q) >>> 2),   Q = 320 after reset

*Q* takes every such frame of a standby in LOCK or TRACK, found or not.
A frame is tested when *Q*, with that frame's pilots in it, is at least
256 (16 dB) and *W* is at least 52 (13 dB). The frame finds a step when it
is tested and \|T4\| > 4 Bt or \|P4\| > 4 Bp. The earlier values, the
baselines and *S* are updated in untested frames as well.

A tested frame in TRACK that finds no step pulls the standby in when a sum
lies beyond 3/4 of its limit. With \|T4\| > 3 Bt its P term is
``tau << 23``, and with \|P4\| > 3 Bp its THETA term is
``-(phi >>> 2)``, a quarter of the error as in gear 2, in place of the
gear's own term where that is smaller. The rate and frequency terms are the
gear's own, or zero outside the hold bounds. A frame that meets the alias
limit takes its gear's terms with the alias term and returns to stage 1,
whatever the step test finds.

Frame boundary
~~~~~~~~~~~~~~

In a steady frame in which the active was found, the next boundary moves
one tick later when its timing is at least 24576 (0.75 sample) and one tick
earlier when it is at most -24576.

The start tick reads the start's pilot, so the next boundary is placed
one frame after it, in place of a boundary announced before, and a set
check or decision of the frame under way that has not been taken is
dropped. The start tick is set by the start's fill in the index domain, so
the boundaries do not depend on where it falls against the earlier ones. A
rule that took the next pilot only when it lay at least 17 ticks ahead at
the next decision would move them by a whole frame when the start tick
came a few ticks apart.

After a switch to a standby that was not READY, the boundaries are
resynchronized at the next decision that is not LOST. The first entry of
the active's pilot list whose index *p* lies 17 to *F* + 16 indices ahead
of the active's read index *r* at the decision is placed on a boundary, at
tick *k* + (*p* - *r*). If no entry lies there, the newest entry is carried
forward by whole frames. The boundary is then placed at tick *k* + *d*,
where *d* is the value from 17 to *F* + 16 that equals *p* - *r* modulo *F*
(*F* divides 79,872). A pilot is found about 262 samples after it is
written, which is DELAY - 262 ticks before it is read, so with DELAY below
*F* + 279 the next pilot is often not listed yet at the decision. Both rules give the same tick for the same
pilot train, so the result does not depend on when that pilot arrives.
Only a decision with an empty list keeps the period *F*, and the next
decision tries again.

Common-mode return
~~~~~~~~~~~~~~~~~~

In every steady frame the active's R and OMEGA move toward zero by
``r = R_a >>> 8`` and ``w = OMEGA_a >>> 8``, a time constant of 256
frames. The standby's command subtracts the same *r* and *w* in the same
tick, so the relative alignment does not move. The output rate and carrier
frequency then return to the board reference after a switch, and the pacer
follows the rate.

READY and acquisition state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

READY is one flag for the lane, shown on both ``ready`` bits: the two
branches are aligned, so either may be switched to hitlessly. The
acquisition state of each branch is 0 DOWN, 1 SEARCH, 2 LOCK or 3 TRACK.
The active is always TRACK. LANE_STATE shows a change of the acquisition
states from the next status tick, so after a start the start branch reads
SEARCH until then. The transitions are listed below.

================================================ ===============================================
Event                                            Effect
================================================ ===============================================
window closed at a decision                      DOWN, READY cleared if it is the standby
window opened or closed since the last decision  SEARCH
set command                                      LOCK, gear 0, stage 0, READY cleared
standby enters gear 4                            READY
hole: the standby was invalid since the last     READY cleared, recovery pending
decision, or after the tick of its set command
first measurement whose window follows the hole  READY again if within the hold bounds
                                                 and, when tested, no step is found,
                                                 else LOCK gear 0 at the relock stage
two frames in a row outside the hold bounds, or  LOCK gear 0 at the relock stage, READY
a tested frame that finds a step, in TRACK       cleared
hitless switch                                   the old active becomes the standby in gear 4,
                                                 the step test's earlier values change sign
switch to a standby that was not READY           the old active goes to SEARCH, boundaries
                                                 resynchronized
================================================ ===============================================

A standby that had a hole is therefore not acquired again. It comes back
as soon as one pilot after the hole agrees with the active. A standby reads
no valid samples before its set command acts, so its invalid ticks up to the
set command's tick (*b* - 2) are not a hole. The
acquisition state and READY change at the status tick of the decision or
the set, and quality changes at the status tick when the lane was not
LOST at the decision (0 for a branch that was not measured).

READY follows from the frame count alone, with no bound on the measured
timing at the end of gear 3. A bound at the bar would not catch a standby
that a rate error holds just inside it, and a tighter one would hold back
aligned standbys at the SNR floor, where the relative timing of one pilot
pair spreads by 0.016 to 0.018 sample (pilot SNR floor, Per-pilot errors).

A step of the standby's timing or phase is therefore taken out by the
relock stage once the step test finds it, and READY returns through the
gears as after a larger step. With clean pilots the test finds every step
that would leave the standby beyond the bar after the third measured frame.
A quarter of the sum is 0.70 of the step in the third frame and 0.91 in
the fourth, while gear 4 has taken 18% of it out by the third, so a step
of 1.22 times the bar or more meets the least bounds by the third frame,
and a step of 0.82 times the bar or less never meets them. This holds
where the discriminator reads a step in full. Its slope after the 1 + 1/16
+ 1/32 scaling is 0.99 to 1.04 over +-0.8 sample without offset, and 0.89
to 1.28 over -0.8 to +0.6 sample at 100 kHz, where a step can be found
one frame later.

In noise the bounds follow *S*, and the test trades its reach against
returns on noise. The figures below come from ``python3
tb/lane_control/step_noise.py`` (run record Steps at the SNR floor), which
runs the READY gear, the pull and the step test in the lane's integers on
pilot pairs measured with the lane's fixed-point measurement at five
positions over +-0.6 sample, drawn independently for every frame, at 0
and 100 kHz. The discriminator is taken as exact, so a step reads in full.

============================================== ================= =================
Figure                                         20 dB (floor)     25 dB
============================================== ================= =================
returns on noise, per frame                    up to 7.6e-6      up to 1.5e-5
READY beyond the bar after the 5th frame,      up to 52%         up to 2%
timing steps of 0.035 to 0.12 sample
the same after the 8th frame                   up to 28%         0
READY beyond the bar after the 5th frame,      up to 75%         up to 29%
phase steps of 1.25 to 5 degrees
the same after the 8th frame                   up to 59%         up to 6%
============================================== ================= =================

Returns on noise were at most 1.5e-5 a frame at any SNR from 15 to 30 dB.
Of the fades of the active from 30 to 10 dB at 0.5 or 1 dB a frame, up to
0.25% returned the standby, and after a fall of the active at once from 30
dB to any level from 9 to 20 dB, up to 0.5% within 30 frames. At the floor
the relative timing and phase of one pilot pair spread by 0.017 to 0.021
sample and 0.8 to 0.9 degree, as much as the bar, so a step of up to twice
the bar cannot be told from noise within eight frames without more returns
on noise. The pull takes such a step out at a quarter a frame once its sum
passes three times the bound, and gear 4 at a sixteenth before that. A
lower pull level takes more of these steps out but moves the standby on
noise, which raised the switch statistic's p99 (run record Steps at the
SNR floor).

A switch decides on the READY of its boundary, which reflects the pilots
measured before it. READY therefore still shows from the step's arrival at
the read point until the status tick of the frame whose test finds the
step, with clean pilots the third measured frame after the step or an
earlier one, and at the floor often not at all, as the table gives. A
switch in that time has the step, less what the loop has taken out, as its
residual.

Rejoin time
~~~~~~~~~~~

The rejoin time runs from the first frame that a returning branch writes
to READY. The branch is set once its window has been seen open at a
decision and a pilot has been found and listed. Two frames at stages 0 and
1 and 36 frames through the gears follow, so READY shows at the status tick
of the 37th frame after the set boundary, unless gear 1 runs longer because
its last four frames were not all within the lock bounds. The gears are
long because the rate between the branches (up to 40 ppm, 0.08 sample per
frame) must be known to within about 0.001 sample per frame before the
READY gear, which averages 25 pilots, can hold the timing bar.

A standby that returns to the relock stage from TRACK skips the set and
stages 0 and 1. After a step of its path delay outside the hold bounds it
is READY again at the status tick of the 38th frame measured after the
step (two frames outside the hold bounds and 36 through the gears), or of
the 37th when a hole comes with the step. After a step inside the hold
bounds that the step test finds it is READY again at the status tick of
the 36th frame measured after the relock, with clean pilots the 37th to
39th after the step. Gear 1 can run longer in each case.

The rejoin times below were measured on the model of commit 45a5411, and
again with the same figures on the model of 18df931, over 36 returns at
*F* = 2048, each after a 200 us clock stop of the standby, with branches
at 20 to 35 dB, each branch's offset within 100 kHz and its clock within
20 ppm.

============= =============== ============= =============== ========
Returns       Return to set   Set to READY  Return to READY  ms
============= =============== ============= =============== ========
31            2.06 to 2.08    37.19         39.25 to 39.27  1.79
3             2.06 to 2.07    39.19         41.25 to 41.26  1.88
2             2.07            41.19         43.26           1.97
============= =============== ============= =============== ========

The rejoin time is therefore 39.3 frames (1.79 ms) at the shipping frame,
and up to 43.3 frames (1.97 ms) in these returns, against the 16 frames
first planned for acquisition. Frames in the table are carrier frames of
2,048 ticks.

Implementation
~~~~~~~~~~~~~~

The RTL is split into the modules below.

================= =====================================================================
Module            Content
================= =====================================================================
``lane_control``  tick schedule, pilot lists, start, set check, decision, loop, status
``lane_search``   two detectors and one refinement engine shared by the branches
``lane_ring``     512 x 36-bit store of x[u] and x[u - 64] (one DP16KD, two per branch)
``lane_corr``     window sums and energy of both branches, one per cycle
``lane_measure``  CORDIC, divider, gain interpolation and quality, one branch after the other
``lane_cordic``   16-step vectoring CORDIC
``lane_snr``      median and average of both branches' quality (in ``lane``, beside the control)
================= =====================================================================

The control counts strobes modulo 2^16 and compares tick numbers for
equality only. The values of tick *t* are taken at strobe *t* + 8, which
also picks the operands of the list scan, and worked on in the two cycles
after it. The first cycle handles role changes, the boundary, the window,
the list offsets and the events of the next tick. The second runs the set
check or the frame decision. The set check's result is applied in a third
cycle, which may be the next tick's first, and the first cycle then starts
from the set's state. Pilot, start and epoch events wait while a
set check is announced or worked on, up to the cycle of its pops (at most
five cycles), so a list never changes between that scan and its pops. They
cannot wait for a cycle without tick work, because strobes two cycles apart
leave none. A scan takes the
first entry in list order by searching the slots at or above the list's
head first and the others after them, so the flags are never rotated.

The search reports each decision as its deciding sample is judged, about
eight cycles after its write, and the control then takes ``lim_other`` for the
pairing and the index of the start event. Each branch has one open decision
at most, because the next deciding sample comes at least *F*/2 samples
later. The start event is an equality of the written index with the stored
one.

The detector works each sample two cycles after its write and forms the
terms and magnitudes of the sample 64 and 128 earlier again from the
stores, so it keeps no LUT RAM. The refinement takes branch 0 first when
both branches ask, about 205 cycles each. The two halves of the reference
differ only at tap 55, so the refinement correlates the sum of the halves'
samples in 80 steps and corrects tap 55 in one step per lag, with I and Q
codes in alternate cycles. Its accumulators and the detector's sums are
carry chains whose cells also hold the sign, weight or gate of the
operand, so that none of it takes a LUT.

The correlator works branch 0 in the step's cycle and branch 1 in the
next. The measurement runs the CORDIC on the early, late, prompt and half
sums of one branch after the other, and the divider and the quality run
beside it. The gain is interpolated in the 13 cycles after a branch's
second half leaves the CORDIC, reading the four nodes through the ROM's
two registers and using one multiplier three times, and is ready at least
14 cycles before the quality needs it (simulation stops otherwise). After the measurement a loop sequence over one 34-bit shift
register and one adder forms only the values that the frame's outcome can
use, in at most 146 cycles (gear 4 with the alias term and a falling
spread). Each pass of the step test forms its bound *B* first and keeps
it, and then tests -\|sum\| against it at half scale, so that both the
step and the pull are decided exactly within 34 bits. The least spread of
*W* is applied as a least bound, which gives the same result because
every bound term grows with the spread. P is shifted only after the test,
because a pull changes its shift. At the relock stage, and in a frame
whose rate and frequency terms are zero by the step rules, those terms are
loaded into the shift register as zero, so the sequence keeps its length.
The measurement and the sequence together take at most 405 of the at
least 486 cycles between the window's end and the decision, and
simulation stops if a decision ever comes before the sequence has ended. The outcome's
state and counter changes are formed in three variants (no hole, hole
with a clean window, hole in or after the window) and its command values
once, because a hole changes only the former. The decision only selects
among them. Comparisons with constants are written bit by bit, so that
they map to LUTs instead of carry chains, and a list offset is tested on
the raw difference and its borrow rather than on the offset reduced
modulo 79,872.

Resources
~~~~~~~~~

The correlators use adders only. The window energy takes two MULT18X18D
shared by the branches, and the measurement takes three more (the
quality's squares, the gain interpolation and its factor 771), five in all.
The measurement sequence for both branches takes at most 259 cycles, and
the loop sequence at most 146, of the 243 ticks (at least 486 cycles)
between the window's end and the decision.

Synthesized alone (``synth_ecp5 -nowidelut``, Yosys 0.69) and packed by
nextpnr-ecp5, one lane's control takes the figures below, at commit
f858748.

================ ========
Cell             Count
================ ========
LUT4             5,171
CCU2C            1,507
TRELLIS_COMB     8,963
TRELLIS_FF       6,573
DP16KD           5
TRELLIS_DPR16X4  10
MULT18X18D       4
================ ========

At commit 31d0043, with the start events, the pairing at the decision and
the boundary after a start, the same flow gives 9,469 TRELLIS_COMB and
6,881 TRELLIS_FF, with the block RAMs and multipliers unchanged, and the
control meets 122 MHz out of context at 139.3 MHz (seed 1).

The table's figures are about 2.2 times a lane's share of the pilot
cross-correlator in the requirements' unit estimates (16,000 LUTs for four
lanes). The detector
stores (four DP16KD) and the quality's gain table (one) take the block
RAMs.

The interpolated gain of commit c33a659 adds one MULT18X18D to that
figure. Out of context at 122 MHz, ``lane_measure`` alone packs into 1,621
TRELLIS_COMB, 1,361 TRELLIS_FF, one DP16KD and three MULT18X18D and
reaches 155.1 and 146.5 MHz on seeds 1 and 2 (c5780bd). ``lane_snr`` packs
into 264 TRELLIS_COMB and 90 TRELLIS_FF and reaches 172.1 and 169.9 MHz.

