# Switch statistic, 2026-12-21

## 1 Run

The statistic was run four times on the shipping carrier frame (2,048
samples), 1,000 scenarios each, with the same seed, so every run saw the same
channels:

    python3 -m model.stats --events 1000 --jobs 15 --out build/channel/stats/runN.json

The channel, statistic and lane control models were not yet committed when
the runs were made, so each run is identified by the SHA-256 of the model
files, kept beside its output in `build/channel/stats/`. Runs 3 and 4 used
the lane datapath model of commit 5c9f7c4 and were made from frozen copies
of `model/`, because the lane models changed while the first two were
running. A run takes 37 to 60 minutes on 15 cores
(about 36 s a scenario, most of it in the lane model), depending on the
machine's other load.

The scenarios are drawn as follows. Branch offsets are uniform over 0 to 16
samples, the carrier offset between the branches is uniform over +-100 kHz
with each branch within 100 kHz, the sampling clocks are up to 20 ppm in
opposite directions and drift at up to 50 ppm/s, and each branch is between
the 20 dB floor and 15 dB above it, both exactly at the floor in 30% of the
scenarios. The first event falls at a uniformly random point of a carrier
frame 4 ms after the links start.

| Kind | Share | Events |
|---|---|---|
| hard | 40% | clock stop on the active branch |
| quality | 20% | fade of the active branch to 8 dB below the floor, standby 5 to 15 dB above it |
| forced+hard 1ms | 20% | host forces branch 1, which loses its clock 1 ms after the switch |
| forced+hard 5ms | 20% | as above, 5 ms after the switch |

Every switch is measured against the channel's truth at the switch tick,
from both aligners' registers, with the interpolator's 1/64-sample phase and
the rotator's 12-bit angle as the datapath uses them. The bar counts the
switches at which both branches are at or above the floor. An unaligned
switch (HIT) counts as a miss whatever its step.

## 2 Results

The table below compares the runs. They differ only in the lane models,
identified by the first digits of their SHA-256.

| Figure | Run 1 | Run 2 | Run 3 | Run 4 |
|---|---|---|---|---|
| lane control | 9416e657 | f9141ad5 | ef37e2b6 | 0fb277e0 |
| lane datapath | a6ef4c36 | a6ef4c36 | facd98d1 | facd98d1 |
| switches at or above the floor | 1,244 | 1,242 | 1,242 | 1,242 |
| unaligned (HIT) | 216 | 1 | 1 | 1 |
| aligned switches inside the bar | 1,027 of 1,028 | 1,240 of 1,241 | 1,240 of 1,241 | 1,240 of 1,241 |
| all switches inside the bar | 82.56% | 99.84% | 99.84% | 99.84% |
| timing step p99, aligned | 0.0199 sample | 0.0207 sample | 0.0207 sample | 0.0207 sample |
| phase step p99, aligned | 0.656 degree | 0.640 degree | 0.640 degree | 0.640 degree |
| phase step p99, both at the floor | 0.718 degree | 0.711 degree | 0.711 degree | 0.711 degree |
| latency change, aligned switches | 0.052 sample | 0.049 sample | 0.049 sample | 0.049 sample |
| latency to the output tick, largest | 58.26 us | 58.27 us | 58.27 us | 58.27 us |
| quality scenarios without a switch | 76 of 189 | 76 of 189 | 76 of 189 | 76 of 189 |
| result | FAIL | FAIL | FAIL | FAIL |

Run 1 missed the bar because a branch that had just handed over lost READY
about ten frames later and did not regain it within 1 ms. 215 of the 216
second failures 1 ms after a forced switch were therefore unaligned, although
213 of them would have been inside the bar. The READY rule was changed in the
lane control before run 2, after which every second failure, at 1 ms and at
5 ms, was hitless. The two misses left in run 2 are scenarios 678 and 480
below.

Runs 2 to 4 meet the residual-step bar, with 99.84% of 1,242 switches
inside it. All three still fail as a whole, because 76 quality scenarios never
switched (section 3). The lines below are from the report of run 4.

    unaligned (HIT)    1 at or above the floor, 0 of them with steps inside the bar
    aligned switches   1240 of 1241 inside the bar (99.92%)
    misses             2 at or above the floor, 0 below
    within bar         99.84% of 1242 (bar 99%)
    RESULT FAIL: 76 scenarios without their planned switches

The latency to the output tick stays under 58.3 us. The transmitter adds at
most 0.87 us, so the total is within the 80 us limit. The largest latency
change at an aligned switch is 0.049 sample, against the one-sample limit.

Run 4 differs from run 3 only in a comment of the lane control and gives
the same figures. In both, the standby's READY gear has a proportional gain
of 2^-4 and an integral gain of 2^-10 per pilot, an effective averaging of
25 pilots, which meets the 24 that the pilot SNR floor asks for. The phase
step at the floor then takes 0.711 degree at the 99th percentile, 71% of
the bar.

The error rates and EVM come from the model alone. They are taken over 4,096
ticks around every aligned switch at or above the floor in run 3, with an
ideal modem whose timing and phase follow the branch that was active before
the switch, so any step would show up as error. The table below groups the
windows by the lower SNR of the two branches.

| SNR | Windows | EVM median | EVM worst | SER | BER |
|---|---|---|---|---|---|
| 20 dB (floor) | 386 | -20.0 dB | -19.5 dB | 5.09e-2 | 8.59e-3 |
| 20 to 25 dB | 539 | -23.4 dB | -20.1 dB | 9.77e-3 | 1.64e-3 |
| 25 to 30 dB | 209 | -28.2 dB | -25.1 dB | 1.77e-5 | 2.96e-6 |
| 30 to 35 dB | 107 | -32.1 dB | -28.0 dB | 0 | 0 |

The symbol error rate at the floor matches 64-QAM theory at 20 dB (5.0%), so
the switches add no measurable error.

## 3 Failures and misses

These misses and failures are common to the runs unless stated.

- Scenario 678 (hard, branch 1 at 21.5 dB, 39.7 kHz between the branches):
  the standby stays in lock without tracking, goes back to search at 2.9 ms
  and is never READY. The hard failure at 4.1 ms is unaligned with a step of
  5.72 samples and 125.5 degrees. The standby is thus several samples off,
  outside the one-sample range of the timing discriminator.
- Scenario 480 (forced, both at the floor): timing step 0.0326 sample at a
  frame boundary, just outside 1/32.
- Quality switching: with the active branch faded 8 dB below the floor and
  the standby at least 5 dB above it, 76 of the 189 quality scenarios did
  not switch. In the lane control of run 3 the quality estimate of both branches reads
  4.5 to 7 dB during the whole fade of scenario 13 (true 30 dB down to 12 dB),
  while the same pilot measurement run alone on model windows reads 19.4 dB
  median at a true 20 dB. The estimate inside the lane is therefore wrong,
  not the estimator.
- Scenario 724 started on branch 1, so forcing branch 1 changed nothing. It
  is listed as a scenario whose plan did not apply, not as a failure.

## 4 Run 5: quality gain by frequency offset

A pilot window keeps the active branch's own carrier offset, up to 100 kHz,
and the standby is turned to the same frequency. At 100 kHz the pilot
turns by 0.28 of a cycle across the window, so the three 128-sample
coherent sums lose about 1.2 dB against the window energy. The quality
used one fixed signal gain (10466), so the lost signal was counted as
noise and both branches read about 5 dB at any SNR. The gain is now taken
from a 256-entry table indexed by the half-to-half phase step that the
measurement already forms (13,766 at +100 kHz and 13,513 at -100 kHz,
10,466 at zero), in the model and in the RTL alike. Scenario 13 (-94 kHz)
now reads 20 dB where it read 5.5 to 7 dB.

Run 5 used the same command, seed and 1,000 scenarios as run 4, with the
model files of SHA-256 `b3dea97d` (the lane control model with the gain
table). It took 1,598 s. All 189 quality scenarios switched and the run
passes.

    switch events      1431, 1242 with both branches at or above the 20 dB floor
    quality              189 switches, 0 misses
    aligned switches   1240 of 1241 inside the bar (99.92%)
    misses             2 at or above the floor, 0 below
    within bar         99.84% of 1242 (bar 99%)
    RESULT PASS

| Figure | Run 4 | Run 5 |
|---|---|---|
| quality scenarios without a switch | 76 of 189 | 0 of 189 |
| all switches inside the bar | 99.84% | 99.84% |
| timing step p99, at or above the floor | 0.0207 sample | 0.0211 sample |
| phase step p99, at or above the floor | 0.640 degree | 0.641 degree |
| latency change, aligned switches | 0.049 sample | 0.049 sample |
| result | FAIL | PASS |

The misses are scenarios 480 and 678 as before. The quality switches come
near the bottom of the fade (median true SNR 12.5 dB, highest 16.1 dB),
because a single pilot's estimate scatters by 1.5 to 2.9 dB at 10 to 15 dB
and HOLD asks for four frames in a row. The table is derived for pilot
positions within half a sample, and the lane allows about 0.8 sample, so a
single 30 dB pilot at 100 kHz can still read as low as 12 dB. With both
aligned branches at 25 dB the standby read 12 dB (the reset MARGIN) or more
above the active on 3.3% of 1,000 pilot pairs. No spurious switch appeared
in the 1,000 scenarios, but long runs with both branches above the floor
were not drawn.

## 5 Not checked

The statistic runs the lane model, not the RTL, and only carrier 0. The
front end is modelled at frame level (a frame is published 60 ns after its
CRC word, the branch goes down 1 us after a clock stop), so restart and
rejoin timing is not exercised. Quality switches with both branches above
the floor are not drawn. The statistic has not been run on the short carrier frame
of the testbench cases.
