# READY after steps in noise

## 1 Cause

A READY standby returned to the relock stage after a step only when three
counted frames in a row lay outside 5/128 sample or 2.8 degrees, and a
frame was counted only when the pair's pilot quality averaged 19 dB. At
the floor no frame was counted, the phase bound lay above the 1-degree
bar, and the timing bound above the 1/32-sample bar. Gear 4 takes 1/16 of
an error a frame, so such a step stayed beyond the bar for many frames
with READY shown, and a switch then carried it.

The two new top-level cases show it on the model of 8316f39. In
`ready_floor_step` both branches are at 20 dB and front end 1 steps by
-0.1 sample, and in `ready_phase_step` its carrier phase steps by 2 degrees
at 90 dB. The switches are written 5.1 to 6.5 frames after the step.

```
ready_floor_step: carrier 0 switch to branch 1 at tick 49046 (1091.9 us): residual +0.0805 sample, -0.123 degree, pilot SNR 20/20 dB, beyond the bar
ready_floor_step: ERROR 3 aligned switches beyond 0.03125 sample or 1 degree
ready_phase_step: carrier 1 switch to branch 1 at tick 49563 (1103.4 us): residual +0.0060 sample, +1.403 degree, pilot SNR 90/90 dB, beyond the bar
ready_phase_step: ERROR 4 aligned switches beyond 0.03125 sample or 1 degree
```

The channel model took no carrier phase steps. It now takes them, from the
first sample of the first link frame that starts at or after the step's
time, as delay steps do.

## 2 Fix

A single frame of noisy pilots cannot tell a step near the bar, so the
test now works on the sum of the last four frames' errors, against bounds
that follow the pilots' noise. The noise comes from the half-to-half
residual of the pair (`|delta - A|`), which a step of timing or phase
leaves unchanged, averaged with a fast rise and a slow fall so that a fade
is followed within a few frames. Baselines (averages of the frames before
the four) take out the offset that the loop holds in gear 4. A tested frame
that finds a step returns the standby to the relock stage. The quality gate
moved to 16 dB, so the floor is tested. The rule and its constants are in
the specification, lane control, Tracking loop.

The constants were chosen on `tb/lane_control/step_noise.py`, which runs
the READY gear and the test in the lane's integers on measured pilot pairs.
Four forms were dropped on the way:

1. A spread from the frame-to-frame difference of the errors. A step
   raised the bounds by 1/8 to 1/4 of itself, and the average lagged a
   fade of 1 dB a frame, which returned 7% to 17% of the standbys in a fade.
2. A symmetric average of the half-to-half residual. Its noise needed
   bounds 30% wider for the same returns on noise.
3. A quality gate at 17 dB. At the floor the average of the lower quality
   dips below it for several frames, and 6% to 12% of the runs kept READY
   after a step of 0.12 sample.
4. No baselines. Statistic run 9a (below) had 9 unaligned switches, from
   returns on a standing timing offset of 0.025 sample where the front-end
   clocks drift apart, and on a standing phase offset of about 0.7 degree.
   With a timing baseline that a hitless switch cleared, run 9b still had 3,
   because the offset comes back with the other sign after the switch.

## 3 Steps

`python3 tb/lane_control/step_study.py` drives the lane control model at
*F* = 1024 and 2048, DELAY 512, four channels (branch 1 at 6.3 to 16 samples,
clocks within 20 ppm, offsets within 90 kHz), a step one to two frames
after READY. A run counts when READY still shows, with the standby beyond
the bar, from 5 frames after the step's first read.

| Steps | SNR | Runs | READY beyond the bar, 8316f39 | the same, this commit |
|---|---|---|---|---|
| timing +-0.07 | 20 dB | 32 | 32 | 13 (largest 0.073 sample) |
| timing +0.08 | 20 dB | 16 | 16 | 3 (0.081) |
| timing -0.10 | 20 dB | 16 | 16 | 1 (0.064) |
| timing +0.11, -0.12 | 20 dB | 32 | 29 | 0 |
| phase +-1.5 to +-2.5 degrees | 80 dB | 48 | 44 | 0 |
| timing +-0.035 to +-0.05 | 80 dB | 48 | not run | 0 |

The floor runs take two noise seeds a channel (`--snr 20 --seeds 2`). The
phase runs on 8316f39 used its lane control with the channel's phase steps.
The largest error at READY after a return is 0.0320 sample at the floor
and 0.0160 sample at 80 dB.

## 4 Noise

`python3 tb/lane_control/step_noise.py`, pilot pairs at five positions
over +-0.6 sample, 0 and 100 kHz, frames drawn independently:

```
SNR (dB)    0 kHz     100 kHz
 25/ 25    4.1e-06   2.3e-05
 22/ 22    4.8e-06   2.2e-05
 20/ 20    3.1e-06   1.9e-05
 15/ 15    0.0e+00   3.4e-07
Returns in a fade of the active from 30 to 10 dB, standby at 25 dB
 100 kHz  1.0 dB a frame  0.0110
20/20 dB 100 kHz timing (sample)  0.070:0.76/0.45/0.42  0.100:0.27/0.04/0.03  0.120:0.09/0.01/0.00
20/20 dB 100 kHz phase (degree)  2.00:0.89/0.83/0.82  4.00:0.45/0.11/0.10  5.00:0.15/0.01/0.01
```

The old rule returned up to 1.1e-5 a frame in the same kind of draw. The
new one returns up to 2.3e-5 at 100 kHz and catches steps at the floor that
the old one never tested.

## 5 Switch statistic and rejoin time

`python3 -m model.stats --events 1000 --jobs 9 --out build/stats/run9.json`,
the command and seed of run 8:

| Figure | Run 8 (d4520b8) | Run 9a, no baselines | Run 9b, timing baseline cleared at a switch | Run 9, this commit |
|---|---|---|---|---|
| switches at or above the floor | 1,241 | 1,237 | 1,237 | 1,241 |
| unaligned (HIT) | 0 | 9 | 3 | 0 |
| inside the bar | 99.84% | 99.11% | 99.60% | 99.84% |
| timing step p99 | 0.0215 sample | 0.0208 | 0.0215 | 0.0215 |
| phase step p99 | 0.593 degree | 0.600 | 0.590 | 0.593 |
| quality switches | 188, 0 misses | 188, 0 misses | 188, 0 misses | 188, 0 misses |
| result | PASS | FAIL, 2 scenarios short | FAIL, 2 scenarios short | PASS |

Run 9 was made on this model, and once before the baselines were limited to TRACK frames, with the same figures (1,145 s and 688 s). The rejoin script of the lane control record of
2026-12-22, run again on this model, gives its 36 returns unchanged: 31 at
39.25 to 39.27 frames, 3 at 41.25 to 41.26 and 2 at 43.26.

## 6 Checks

| Check | Result |
|---|---|
| top-level `ready_floor_step`, `ready_phase_step` | FAIL on 8316f39 (above); model PASS, switches -0.0020 to +0.0020 sample at the floor and +0.014 to +0.040 degree after the phase step |
| model tests | 370 passed, 1 expected failure; the step tests were rewritten for the new rule and each new test failed on a broken model copy |
| `tb/lane_control/run.sh` | 17 recorded cases with 0 mismatches (new: `phase_step`, `untested`), 13 broken copies caught (new: `phase_bound` by `phase_step`, `spread_rise` and `baseline_shift` by `relock`, `quality_gate` by `untested`). A copy that keeps the baselines' sign at a hitless switch passed every case and was dropped; the model test `test_hitless_switch_negates_the_baseline` covers it |
| `tb/top/run.sh all` | 26 passed with the self-test, 2 known misses (`second_failure`, `steady_drift`). `ready_after_step` failed once, while the baselines still took the frames of a whole-sample step after the relock: READY came back and fell again. The baselines now take TRACK frames only |
| `make ooc UNIT=lane_control CLK=122` | seed 1 127.63 MHz, seed 2 129.13 MHz, no hold violation (d4520b8: 138.91 and 126.44); 10,476 TRELLIS_COMB and 7,411 TRELLIS_FF against 9,928 and 7,112. The margin is below the third asked for out of context |
| `make pack`, in CI on a clean clone of 9413490 | 78,306 TRELLIS_COMB (93.6%) and 60,222 TRELLIS_FF against 76,117 and 59,022 on d4520b8; CI 33 passed, 1 known miss (`room`), 887 s |
| `tb/top/run.sh shipping_frame` | PASS on 9413490 |

## 7 Not checked

At the floor a timing step of 0.07 sample is still switched to in 13 of 32
runs and a phase step of 2 to 3 degrees in most, because four frames of
pilots at 20 dB do not tell it from noise without more returns on noise.
The noise figures come from independent draws with an exact discriminator.
The phase sum of the step test is held to 34 bits by the model's check
only. The full-size flow was not run.
