The switch decides, once per tick, which aligned branch feeds the output
sample. Both aligners deliver their rotated samples for the same tick in the
same ``dp_clk`` cycle, so the decision sees VALID0, VALID1 and both samples
together. The model is ``model/lane.py`` and the RTL is ``lane`` with its
parts ``lane_writer``, ``lane_buffer``, ``lane_aligner``, ``lane_switch``
and ``lane_pacer``.

Selection
~~~~~~~~~

A branch is selectable at a tick when it is VALID and the loaded set does
not lock it out. The decision for tick *k* takes the first rule of the
table below that applies. *a* is the active branch before the decision
and *s* the other one. READY of a branch and the frame boundary flag are
the control's values at the strobe of tick *k*.

========= ============= ================================ ==============================
Priority  Rule          Condition                        Result
========= ============= ================================ ==============================
1         start         a start is taken at tick *k*     active := start branch
2         hard failure  *a* not selectable, *s*          switch, HIT unless *s* is
                        selectable                       READY
3         forced        boundary, *a* selectable,        switch if the forced branch
          branch        FORCE 1 or 2                     is *s*, selectable and READY
4         quality       boundary, *a* selectable, no     switch when the quality count
                        force                            reaches HOLD
5         manual        boundary, *a* selectable, no     switch if *s* is selectable
          request       force                            and READY
========= ============= ================================ ==============================

The quality count is kept at frame boundaries. It grows by one at each
boundary at which quality switching is enabled and *s* is selectable, READY
and better than *a* by at least MARGIN (averaged SNR of *s* >= averaged
SNR of *a* + MARGIN, in 0.25 dB, see Averaged pilot SNR). Any other
boundary clears it, and so does a boundary with a force in effect. The
switch happens at the boundary that brings the count to HOLD, and HOLD 0
acts as 1. A force value of 3 acts as no force.

A manual request is a one-shot. The load of a set whose manual bit is set
arms it, and it stays armed until a switch of any kind happens. The load of
a later set with the bit clear leaves it armed. The register file clears the
bit in the shadow at every Go, so every set after the request has it clear,
and an unrelated update would otherwise cancel a request that is still
waiting for a READY standby. A second request loaded while one is armed
adds nothing, and the lane makes one switch for both.

When neither branch is selectable the tick is LOST. The sample is zero and
the active branch is kept, so the output resumes on it without a switch
when it becomes selectable again. A standby that becomes selectable first
takes over through rule 2. The lane has no active branch when neither
aligner holds an alignment (see the delay buffer rules). Only a start then
ends the LOST run.

State word
~~~~~~~~~~

The state word of tick *k* describes the sample of tick *k*.

====== ======================================================================
Bit    Value at tick *k*
====== ======================================================================
ACTIVE active branch after the decision, also during LOST
VALID  VALID0 and VALID1 of the tick, whatever the selection
READY  READY of the branch that is not active after the decision
HIT    set on the single tick of a switch by rule 2 to a branch not READY
SWITCH set on the single tick at which the active branch changed
LOST   no selectable branch, the sample is zero
HOST   the loaded set forces a branch (1 or 2) or locks one out
====== ======================================================================

A start is not a switch and sets neither SWITCH nor HIT. SWITCHES and HITS
count the ticks with SWITCH and with HIT set.

Register loading
~~~~~~~~~~~~~~~~

A Go commit arms the lane with the committed set. The set is loaded at the
decision of the first tick that is a frame boundary, or of the first tick
at all when the lane has no active branch or the loaded set disables it.
The loaded set governs that tick's decision. ``loaded`` falls with the
commit and rises with the load. A second commit before the load replaces
the first. A commit that reaches the lane in the cycle before a decision is
taken after that decision, because the decision's set is prepared one cycle
ahead. The model places a commit at the first tick whose estimated time is
at or after the commit time, so a commit must reach the lane at least 256
ticks away from the boundary that loads it, as the Tick domain section
requires.

A disabled lane loads a commit at once, as required for an update that
enables it. The first sample that the lane sends after it is enabled again
therefore depends on the tick at which the Go reaches the lane, and not on
a boundary. This is the only output that depends on the ``dp_clk`` cycle
of an arrival, so test scenarios must not enable a disabled lane while it
has an active branch and its output is compared.

Start
~~~~~

A start request names a branch and a branch index. The datapath takes it
only while the loaded set allows the start branch, the start branch's
aligner holds no alignment and the other aligner holds none or belongs to a
branch that the loaded set locks out, the branch's window is open, and its
fill lim - index lies between DELAY and the number of samples written in
the window. The request is tested in two registered steps and taken in a
cycle without a strobe, so the next strobe is the first tick of the new
timebase. That tick reads P = index with a zero fraction, zero R, THETA and
OMEGA, is an output frame boundary, and drops the alignment of the other
branch.

A request that fails the test is not dropped. It is tested again in every
cycle for as long as the control holds ``start_valid``, so a fill below
DELAY is taken in the cycle after it reaches DELAY. The control withdraws a
request when the LOST run ends without it, when the start branch comes up
again, and when the start branch writes the sample at index + 3,072. From
that write on the fill exceeds the samples that the buffer holds, so the
request can never pass, and the control takes the next pilot instead. The
model drops a request at the same points.

The lane can be LOST while an aligner still holds its alignment. When a
hole or the wait for an underrun makes an allowed branch unselectable, a
start issued meanwhile waits, because that branch may become selectable
again. If it does, the LOST run ends on it without a start and the request
is withdrawn. Otherwise the request is taken once the alignment is cleared
by the underrun. A branch that the loaded set locks out can hold its
alignment for as long as the lockout lasts, so it never holds a start back,
and the start drops its alignment. Note that an index from before the
window base can never pass the test, because its fill then exceeds the
count of written samples by a constant amount.

Control timing
~~~~~~~~~~~~~~

The aligner pipeline takes 13 cycles from the strobe of a tick to its
decision, more than the two cycles between ticks. The values of tick *k*
(both rotated samples, VALID, the windows' state, the active branch, LOST
and the read indices) are therefore shown to the control at the strobe of
tick *k* + 8 and held until the next strobe. The lag is counted in ticks,
not cycles, so the control sees the same tick numbers as the model. The
rotated sample of an invalid branch is shown as zero.

A command raised after the strobe of tick *n* - 1 and held until its
acknowledge acts in the advance from tick *n* to *n* + 1. ``frame_next``,
READY and the quality values are sampled at the strobe of the tick they
belong to and travel with it to the decision.

The decision of a tick takes effect 13 cycles after its strobe, but the
switch works it out in the cycle before, from registers of its own, and the
decision cycle only selects the branch of the two rotated samples. The table
below gives the stage, in cycles after the strobe, at which each input is
taken. The margin and HOLD tests are registered at stage 11 from the values
that the pending set, the loaded set and the quality count will hold at
stage 12, so a commit or a decision at stage 11 is included. Every output of
the switch changes in the same cycle as if the decision were made at stage
13, and the decision of the tick before is always written by stage 12
because ticks are at least two cycles apart. Simulation stops if two
decisions overlap.

========================================= ===== =====================================
Input                                     Stage Use
========================================= ===== =====================================
quality values                            10    difference of the two branches
VALID of both aligners                    11    registered beside the switch
sets and quality count (as at stage 12)   11    margin and HOLD tests, registered
READY, boundary, start and idle flags     12    decision and set to load
rotated samples of both aligners          13    branch of the output sample
========================================= ===== =====================================

Pacer
~~~~~

The pacer is a 32-bit phase accumulator in ``dp_clk`` that issues a tick on
each carry. Its step after reset is the output sample rate over the clock
rate, round(2^32 x 45/92) = 2,100,799,221, and it is clamped to that value
+-1,048,576 (+-499 ppm). The upper limit is below half a turn, so ticks are
never closer than two cycles.

The steering works on the fill of the active branch, measured each time
that branch writes a frame header. In units of 1/256 sample the fill is
S(f) - P - phase, less 128 when the count *f* is odd. S(f) = 19.5 f + 0.5
(f mod 2) runs half a sample ahead of the frame's arrival at odd counts, and
the correction puts every measurement on the 19.5 f line. The phase term is
the top byte of the accumulator, which is the part of a tick that has
already elapsed. It is taken two cycles late because the aligner moves P
two cycles after the strobe. Without it a fill carries the tick phase at
the header, anywhere from 0 to 1 sample, and in lock that phase settles at
a value of its own for each branch. What remains is the arrival of the
header on the ``dp_clk`` grid, at most one cycle (0.49 sample), plus the
crossing jitter.

The loop is of type 2 (proportional and integral) and is updated at each
header of the active branch, every T = 19.5 / 45 MHz = 433 ns. With the
error *e* against the target, in 1/256 sample, the pacer sets

    step = base + 2^11 e
    base = base + 2^2 e

once the header's turn in the pacer's sequence comes, 15 to 40 cycles
after the header, both clamped, and the base holds while
the step is clamped, so a large error does not wind it up. One step LSB is
1 / 2,100,799,221 of the rate, so one sample of error moves the step by
2^19 LSB (250 ppm) at once and the base by 2^10 LSB (0.49 ppm) per header.
The proportional term reaches the clamp at two samples of error. While the
lane is LOST or has no active branch the step and base are held, so the
output keeps its last rate.

Per header, a fill error *x* (in samples) changes by -19.5 x times the
relative step change. The loop coefficients are therefore
a = 19.5 x 2^19 / 2,100,799,221 = 4.87e-3 and b = 19.5 x 2^10 /
2,100,799,221 = 9.51e-6, which give the figures below with
wn = sqrt(b) / T and zeta = a / (2 sqrt(b)).

======================================= ============== ==============
Figure                                  Loop           Former loop
======================================= ============== ==============
Proportional gain, per 1/256 sample     2^11           2^8
Integral gain, per 1/256 sample         2^2            2^-4
Natural frequency                       1.13 kHz       142 Hz
Damping                                 0.79           0.79
Settling to 2 % of a rate step          0.67 ms        5.3 ms
Peak error for a 20 ppm rate step       0.054 sample   0.43 sample
Error for a 50 ppm/s rate drift         4e-5 sample    3e-3 sample
Noise bandwidth                         3.9 kHz        0.49 kHz
Header noise passed to the fill         0.058          0.021
======================================= ============== ==============

The last row is sqrt(2 B T) for the noise bandwidth B. At 0.3 sample rms
of arrival noise per header the fill moves by about 0.02 sample rms.

The targets hold the latency, and the target of branch 0 is the reference.
The start branch takes as its target the mean of its first 16 header fills
after the start, and the step is held until then (7 us). DELAY cannot be
used as the target directly. A start is taken once lim - index reaches
DELAY, at any point of a frame, but a header measures the fill before the
samples of its own frame are written. The first header fill therefore lies
up to one frame (19.5 samples) below DELAY, and a target of DELAY would
pull the latency up by that amount over the first 0.5 ms while the step is
clamped. The mean of 16 fills holds the latency that the start set, as the
ideal pacer of the model does. A switch away from the start branch before
the 16th header ends the opening without a target. The target of branch 1
is that of branch 0 plus the offset average. While both
branches are VALID and the standby is READY, each fill is smoothed over 16
headers of its own branch, and at every header of branch 1 the difference
of the two smoothed fills is added to a block of 256. The first block after
a start or after any break in that condition sets the average, and every
further block moves it by a quarter of its difference. The smoothing is
needed because the headers of the two branches reach the lane with a few
cycles of crossing jitter. While they coincide, the last raw fill of branch
0 before a header of branch 1 is mostly an early one, which biases the
pairs. Both fills are smoothed alike, so that a fill which still moves
after a start is delayed equally in both. A break restarts the average
because a branch that was down or not aligned comes back with a new fill
offset, and blending that in by quarters would let the latency of an active
branch 1 creep by most of the change over about twelve blocks (1.3 ms).

Every update of the average moves the target of branch 1 only, also while
branch 1 is active, so the latency seen from branch 0 stays at the
reference and the pacer absorbs the update as a small error of the active
fill. A lane that starts on branch 1 takes its opening mean for branch 1
and sets branch 0 once from the first offset average. From then on branch 0 holds
and branch 1 follows the average. A branch that becomes active before it
has a target takes its fill at its next header. A new DELAY moves both
targets by the change, also when it is loaded during the opening.

The pacer decides only when ticks happen. No sample value depends on it, so
the model replaces it by an ideal pacer that holds the fill exactly, and
the FILL register and the tick times are not part of the bit-exact output.
FILL is the active fill rounded to whole samples.

The pacer has a unit testbench of its own. Behavioral writers deliver frame
headers at each branch's rate, with 0 to 2 cycles of crossing jitter, and
both read positions advance at the ticks, the standby by the rate ratio of
the branches. The start places the read point of branch 0 exactly DELAY
behind the written position. The error is the true fill of branch 0 at
each of its headers (written position less the read point between ticks)
less DELAY, so it stays the latency reference whichever branch is active.
The check fails when any error from 0.3 ms after the start lies more than
0.5 sample from the mean of the last 0.5 ms window, when the 0.5 ms window
means from 3 ms on spread by more than 1/8 sample, when the final mean lies
more than 1/4 sample from the mean error of the first 16 headers after the
start, or when two ticks are less than two cycles apart. The cases and
results are listed below (errors relative to the final mean, means
relative to DELAY, in samples).

========= ========================================== ============== ======= ============== ==============
Case      Content                                    Error          Spread  Final mean     Opening mean
========= ========================================== ============== ======= ============== ==============
fast      both branches +20 ppm                      -0.05 to 0.11  0.052   -0.800         -0.725
slow      both branches -20 ppm                      -0.05 to 0.11  0.052   -0.276         -0.220
drift     -20 ppm drifting at 50 ppm/s               -0.09 to 0.08  0.052   -0.245         -0.220
switch    +20 and -20 ppm, fill offset 37.4, switch  -0.09 to 0.07  0.056   -0.767         -0.725
rejoin    as switch, branch 1 realigned 6 later      -0.10 to 0.07  0.059   -0.765         -0.725
coincide  equal rates, 4 cycles of jitter, switch    -0.11 to 0.15  0.083   -0.897         -0.727
========= ========================================== ============== ======= ============== ==============

The opening mean lies below zero because the start does not fall on a
tick, so the read point between ticks is up to one sample past P, and
because a header reaches the pacer after 0 to 4 cycles of jitter. A pacer
that takes DELAY as the target of the start branch fails the opening check
in the fast, switch, rejoin and coincide cases (final means 0.43 to 0.92
sample from the opening mean).

Every frame-rate sum of the pacer (fill, smoothing, pair average, targets
and steering) runs on one 36-bit adder with a 16-word register file in LUT
RAM, by a short sequence per header. Headers are taken oldest first, and
each branch holds one waiting header. Simulation stops if a header arrives
while the last one of its branch still waits. Timed alone at 122 MHz
(seeds 1 and 2) the pacer reaches 122.7 and 123.8 MHz with 643 LUT4, 56
CCU2C, 500 flip-flops and 9 TRELLIS_DPR16X4.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The figures below are from out-of-context runs of ``lane`` at 122 MHz
(``synth_ecp5 -nowidelut``, nextpnr static placer) with the lane control
replaced by a register stand-in. They cover the datapath alone.

============================= ==========
Resource per lane             Count
============================= ==========
LUT4                          3,859
CCU2C                         1,644
flip-flops                    5,920
DP16KD                        26
MULT18X18D                    20
distributed RAM (DPR16X4)     26
============================= ==========

Each branch uses 8 DP16KD for its buffer, 4 for the interpolator table and
1 for the sine table, and 10 multipliers (8 for the interpolator, 2 for
the rotator, each used for I and then Q).

The maximum frequency over four placement seeds is listed below.

===== =============
Seed  Fmax (MHz)
===== =============
1     135.5
2     134.5
3     137.7
4     130.8
===== =============

The units of the datapath were also timed alone at 122 MHz (seed 1, same
flow). Their results are listed below.

============== ====== ===== ====== ========== ============
Unit           LUT4   FF    DP16KD MULT18X18D Fmax (MHz)
============== ====== ===== ====== ========== ============
lane_aligner   1,856  1,887 5      10         148.3
lane_writer    635    202   0      0          146.5
lane_switch    319    259   0      0          166.6
lane_pacer     1,163  425   0      0          185.3
============== ====== ===== ====== ========== ============

Co-simulation
~~~~~~~~~~~~~

The lane RTL is checked in Verilator against the model on every output
word, from the first sample that is not LOST. The branch streams enter the
crossing FIFO inputs at the cycles at which the model publishes their
frames. Eight cases run with a control that replays the model's commands,
boundaries and status at the same ticks, on synthetic band-limited streams
with known offsets (carrier frame 512, DELAY 1,024). That control also
compares, at every strobe, the values shown to it with the model's values
of the tick 8 before. Two cases run the lane control itself on modelled
branches (carrier frame 2,048, DELAY 1,024).

The parity case also checks the pacer. Branch 1 arrives 5.3 frames after
branch 0, so every header pair joins an even and an odd count. At the end
the offset average must be within 32/256 sample of the value given by the
arrival times and the aligned positions (-26,842/256 sample), and the
header pair differences must span at most 384/256 sample. The manual case
loads a manual request while the standby is down and then a set without
it, and the switch must still happen once the standby is READY again.

The results are listed below.

============== =================================================================== ======= ========
Case           Content                                                             Words   Result
============== =================================================================== ======= ========
clean          quality switch, forced branch, no offset                            12,279  pass
fraction       offset 3.37 samples and 67.5 degrees, 15 ppm apart, quality switch  12,279  pass
hole           three frames lost on the active, hitless switch                     12,279  pass
loss           active front end down for 150 frames, hitless switch, rejoin        12,279  pass
unaligned      active lost before the standby is READY, switch with HIT            12,279  pass
host           lockout, manual request, margin and HOLD 0, disable                 10,752  pass
parity         odd count difference, offset average -26,846 and spread 257         12,279  pass
manual         manual request kept across a later set, switch when READY           12,279  pass
channel_forced forced switches back and forth with the lane control                0       fail
channel_loss   clock loss on the active with the lane control                      0       fail
============== =================================================================== ======= ========

The two cases with the lane control time out without a single word that is
not LOST, because the RTL lane never starts. They fail in the same way with
the previous datapath sources, so the cause lies in the lane control and
they are open until that is resolved.

The check was seen to fail on a corrupted expected word (one mismatch
reported), without the tick file (no control values checked), and with the
output rounding constant changed from 8 to 7 in the RTL (1,453
mismatches). The parity check fails without the odd-count correction
(spread 513) and with the correction on branch 1 only (average -26,909).
It also fails when the offset file is missing or cannot be parsed. The
manual case fails with the former rule that a load clears the request
(4,599 mismatches, no switch). Carrier frames of 512 are not run with the
lane control, because its pilot pairing tolerance of a quarter frame is
then smaller than the lag of its RTL search.
