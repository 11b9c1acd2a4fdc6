# READY after small steps of the path delay

## 1 Cause

A READY standby returned from TRACK to the relock stage only after two
frames outside the hold bounds, 1/8 sample, four times the timing bar, and
READY follows from the frame count. A step of the standby's path delay
inside the hold bounds therefore left READY up while gear 4 took the step
out over about 20 frames, and a switch in that time carried the step. The
same held after a hole, whose first measurement restored READY anywhere
inside the hold bounds.

The top-level case `ready_small_step` steps front end 1 by 0.1 sample one
frame after READY and writes a manual switch six frames later. On the
model of e16024d, with the fractional step loaded, READY stayed up and every
lane switched at once:

```
carrier 0 switch to branch 1 at tick 49046 (1091.9 us): residual -0.0589 sample, -0.006 degree, pilot SNR 90/90 dB, beyond the bar
carrier 1 switch to branch 1 at tick 49563 (1103.4 us): residual -0.0678 sample, +0.043 degree, pilot SNR 90/90 dB, beyond the bar
```

The case format took whole-sample steps only. It now takes any step within
0 to 16 samples.

## 2 Fix

In TRACK, three counted frames in a row outside the step bounds (\|tau\| <=
1280, 5/128 sample, and \|phi\| <= 2^25) return the standby to the relock
stage, as two frames outside the hold bounds do, and a first measurement
after a hole that is counted and outside the step bounds does the same. The
relock stage takes the step into P and THETA at once and READY returns
through the gears. A frame is counted when *Q*, an average over frames of
the lower pilot quality of the pair (`Q += ((min << 2) - Q) >> 2`, Q = 320
after reset), reads at least 304 (19 dB) with that frame in it.

Three other forms were tried on the model and dropped:

1. READY held back after two frames outside 3/64 sample, gear 4 left to
   take the step out and READY released after four frames inside the lock
   bounds. The output was up to 0.0335 sample off after the release, from
   gear 4's tail and the interpolator's 1/64 steps.
2. A count of single pilots whose quality reads 80. Clean pilots read 75
   to 80 with the data next to them, so frames went uncounted at 90 dB and
   READY fell a frame or two late. At the floor, pilot pairs with quality
   80 lie outside 5/128 sample on 2.4% to 5.6% of frames, and with the
   active at 17 dB a quarter of the pilots still read 80.
3. The lane's averaged SNR at 19 dB. It starts from zero and reads 72 to
   75 at the first READY after reset at 90 dB, so a step then was not
   counted, and it lags a fade by 16 frames.

The step case of the lane control testbench caught an RTL fault of the
first build: the negative timing bound compared a sign-extended value, so
every negative step read as inside the bounds (0 mismatches after the fix).

## 3 Steps

`python3 tb/lane_control/step_study.py` drives the lane control model
through the testbench harness at 80 dB, *F* = 1024 and 2048, DELAY 512,
four channels (branch 1 at 16.0, 6.3, 12.7 and 9.55 samples, clocks and
offsets within 20 ppm and 90 kHz) and steps of the standby's delay one to
two frames after READY. Frames are counted from the step's first read.

| Steps | *F* | Runs | READY dropped, e16024d | READY dropped, d4520b8 | Frames to the drop | Frames to READY | Largest error at READY after the drop |
|---|---|---|---|---|---|---|---|
| +-0.06 to +-0.12 | 1024 | 32 | 0 | 32 | 3.26 to 3.28 | 39.26 to 39.28 | 0.0178 sample |
| +-0.06 to +-0.12 | 2048 | 32 | 1 (hold bounds) | 32 | 1.46 to 2.47 | 37.46 to 38.47 | 0.0139 sample |
| +-0.04, +-0.05 | 1024 | 16 | not run | 7 | 3.26 to 3.28 | 39.26 to 39.28 | 0.0164 sample |
| +-0.04, +-0.05 | 2048 | 16 | not run | 8 | 2.46 to 2.47 | 38.46 to 38.47 | 0.0129 sample |

On e16024d the output stayed 0.06 to 0.14 sample off with READY shown (the
step and the channel's own offset), until gear 4 had taken it out. The
steps of 0.04 and 0.05 sample that keep READY left the output up to 0.059
sample off at READY, because the discriminator's slope falls toward the
window's edges and such a step then reads inside 5/128 sample.

## 4 Noise

`python3 tb/lane_control/step_noise.py` measures 400 pilot pairs a point
with the lane's measurement at five positions from -0.75 to +0.75 sample
and 0 and 100 kHz, and runs the rule over 200,000 frames drawn from them
independently:

```
SNR (dB)   offset   counted   relocks a frame
 90/ 90       0 kHz    0.998    0.0e+00
 90/ 90     100 kHz    0.927    0.0e+00
 25/ 25     100 kHz    0.641    0.0e+00
 22/ 22       0 kHz    0.473    4.0e-06
 20/ 20       0 kHz    0.128    1.1e-05
 20/ 20     100 kHz    0.058    6.0e-06
 17/ 30       0 kHz    0.008    3.0e-06
 15/ 30       0 kHz    0.000    0.0e+00
```

With a bound of 1024 instead, the floor gave 1.8e-4 relocks a frame, and
with two frames instead of three, 2.6e-4. Pilot pairs of one frame and the
next are independent in this model, while the position and offset of a
real pair move slowly, so the figures are per draw and not per channel.

## 5 Switch statistic and rejoin time

Run 8, on the model of d4520b8, with the command and seed of run 7:

    python3 -m model.stats --events 1000 --jobs 9 --out build/stats/run8.json

| Figure | Run 7 (18df931) | Run 8 (d4520b8) |
|---|---|---|
| switch events | 1,429 | 1,429 |
| switches at or above the floor | 1,241 | 1,241 |
| unaligned (HIT) | 0 | 0 |
| all switches inside the bar | 99.84% | 99.84% |
| timing step p99 | 0.0215 sample (largest 0.0332) | 0.0215 sample (largest 0.0332) |
| phase step p99 | 0.593 degree (largest 0.803) | 0.593 degree (largest 0.803) |
| quality switches | 188, 0 misses | 188, 0 misses |
| result | PASS | PASS |

It took 869 s on 9 of 15 cores beside other runs. The rejoin script of the
lane control record of 2026-12-22 gave its 36 returns unchanged: 31 at
39.25 to 39.27 frames, 3 at 41.25 to 41.26 and 2 at 43.26.

## 6 Checks

| Check | Result |
|---|---|
| top-level `ready_small_step` | FAIL on e16024d (above); PASS: READY falls after the step, the switches come at 1,842.9 to 1,854.8 us with -0.0035 to +0.0055 sample and at most 0.049 degree |
| `tests/test_lane_step.py`, 8 tests from the specification | 6 fail on e16024d (READY never falls), 8 pass |
| `tb/lane_control/run.sh` | 15 recorded cases (new: `step`, `refused`) with 0 mismatches, ten broken copies caught (new: `step_bound` by `step`, `quality_gate` by `bounds`, `request_end` by `refused`) |
| `tb/top/run.sh all` | 24 passed, 2 failed: `second_failure` and `steady_drift`, now listed misses (below) |
| `make ooc UNIT=lane_control CLK=122` | seed 1 138.91 MHz, seed 2 126.44 MHz, no hold violation; 9,928 TRELLIS_COMB and 7,112 TRELLIS_FF against 9,748 and 7,034 on 9f7e8e4 |
| `make pack`, with the start changes of the same commit | 76,117 TRELLIS_COMB (91.0%) and 59,022 TRELLIS_FF against 75,499 and 58,590 on 462cb4f; block RAMs and multipliers unchanged |

`second_failure` and `steady_drift` drift their front-end clocks apart by
4 and 8 ppm/ms, 40 and 80 times what two front ends within the assumed
50 ppm/s reach. The READY standby in gear 4 trails such a drift by about
0.04 sample, beyond the step bound, so it now returns to the relock stage.
In `second_failure` lane 2 does so before the clock loss and its switch
back is a hit, while lanes 0, 1 and 3 still switch back 0.0427 sample off.
In `steady_drift` a LANE_STATE read that expects READY fails. Both are
listed in `tests/known_failures.txt`.

## 7 Not checked

A switch between the step's arrival and the status tick of the third
counted frame after it still carries the step. Steps of 0.04 to 0.05
sample and phase steps below 2.8 degrees do not return the standby, and
below 19 dB on *Q* no step does. The noise figures of section 4 come from
independent draws, not from the loop running on noisy pilots. The long
case `shipping_frame` passes on d4520b8 (2 min 25 s), so the RTL and the
model agree at the shipping frame, but no top-level case steps a delay
there.
