# Steps at the SNR floor

## 1 Cause

Three faults of the tracking loop and its step test showed on the model of
67fbb22, and the RTL with it.

1. A whole-sample step of the standby's path delay in LOCK gear 0 or 1 was
   taken as a rate of 1/4 or 1/16 sample a frame. The relock stage takes
   such a step into P alone, but only on a return from TRACK. Gears 1 to 3
   did not remove the rate before READY, and gear 4 then held the standby
   1/32 to 3/64 sample off.
2. The step test returned standbys that had not moved. Q moves a quarter
   of the way a frame and *S* a quarter of the rise, so the first frame of
   an abrupt fall of either branch's SNR was tested against bounds set for
   clean pilots. At a hitless switch the earlier values were cleared, and
   the baselines then took in the zeros, so with switches every 4 to 5
   frames the standing offset reached the sums four times over.
3. At the floor the bounds follow *S* to 0.04 to 0.08 sample a frame, so
   four frames found a step only from about 0.10 sample and 4 degrees,
   while gear 4 takes 1/16 of an error a frame. READY showed with the
   standby beyond the bar for 15 to 21 frames.

## 2 Fix

The rules are in the specification, lane control, Tracking loop.

- In LOCK a frame with |tau| above 1/4 sample or |phi| above 11.25 degrees
  takes P and THETA in full and leaves R and OMEGA, as the relock stage's
  frame does. In TRACK a frame outside the hold bounds or that finds a step
  leaves R and OMEGA.
- At a hitless switch the earlier values change sign with the baselines
  instead of returning to zero.
- The test keeps the frames' lower pilot qualities. A sum with a frame
  below 13 dB is not tested, and below 19, 17 and 14 dB the spread is
  taken as at least 0.70, 1.41 and 2.11 degrees, so the bounds follow a
  fall of SNR from its first frame.
- In TRACK a tested sum beyond three times its bound pulls P or THETA in
  at a quarter of the error, and the baseline holds while the sum lies
  there, so it does not take in the step.

Four forms of the pull were run through the switch statistic (section 4).
Without the baseline hold the baseline took in 0.02 sample of a 0.06-sample
step within six frames, and the pull stopped with the step half taken out.
At 5/2 and 2 times the bound the pull moved standbys on noise and raised
the statistic's p99, so the level is three times the bound.

## 3 Steps and noise

`python3 tb/lane_control/step_study.py --kind timing --snr 20 --steps=...
--seeds 2 --first 5` drives the lane control model with both branches at
20 dB, F = 1024 and 2048, four channels and two noise seeds, a step one to
two frames after READY. A run counts when READY shows with the standby
beyond the bar at any tick from 5 frames after the step's first read.

| Steps at 20 dB | Runs | 67fbb22: beyond the bar / beyond 0.05 sample or 1.5 degrees / largest | this commit |
|---|---|---|---|
| timing +-0.06, +-0.07, +-0.08 sample | 96 | 41 / 30 / 0.0814 | 43 / 11 / 0.0590 |
| phase +-1.5, +-2.0, +-2.5 degrees | 96 | 69 / 37 / 2.31 | 64 / 25 / 2.26 |

The timing runs with the lower pull levels that the statistic rejected
gave 38 / 0 / 0.0477 at 2 times the bound and 47 / 1 / 0.0522 at 5/2.

`python3 tb/lane_control/step_noise.py` (independent draws, exact
discriminator, READY gear only), 67fbb22 against this commit:

| Figure | 67fbb22 | this commit |
|---|---|---|
| returns on noise a frame, 20 dB, 0 / 100 kHz | 3.1e-6 / 1.9e-5 | 1.7e-6 / 7.6e-6 |
| the same at 25 dB | 4.1e-6 / 2.3e-5 | 2.4e-6 / 1.5e-5 |
| fades of the active 30 to 10 dB at 1 dB a frame, 100 kHz | 1.1% | 0.1% |
| abrupt fall of the active from 30 dB to 9 to 20 dB, returns in 30 frames, 100 kHz | 1.0% to 5.9% | 0 to 0.5% |
| READY beyond the bar after the 5th frame, 0.06 sample at 20 dB, 100 kHz | 0.60 | 0.46 |
| the same, 2 degrees | 0.84 | 0.75 |
| the same after the 8th frame, 0.06 sample / 2 degrees | 0.53 / 0.74 | 0.28 / 0.58 |

The 67fbb22 figures of the last four rows come from the same loop with the
old rule, run in a scratch copy of the script.

## 4 Switch statistic and rejoin time

`python3 -m model.stats --events 1000 --jobs N --out ...`, the command and
seed of runs 8 and 9. Runs 10c to 10e set the pull level in a scratch
driver that changes the model's constant before the run.

| Run | Model | inside the bar | timing p99 | phase p99 | HIT | quality switches |
|---|---|---|---|---|---|---|
| 9, again | 67fbb22 | 99.84% of 1,241 | 0.0215 | 0.593 | 0 | 188, 0 misses |
| 10a | pull at 5/2 B, no baseline hold | 99.84% | 0.0217 | 0.593 | 0 | 188, 0 misses |
| 10b | pull at 5/2 B, baseline hold | 99.84% | 0.0217 | 0.593 | 0 | 188, 0 misses |
| 10c | no pull, baseline hold | 99.84% | 0.0215 | 0.593 | 0 | 188, 0 misses |
| 10d | pull at 2 B, baseline hold | 99.84% | 0.0217 | 0.633 | 0 | 188, 0 misses |
| 10e | pull at 3 B, baseline hold | 99.84% | 0.0215 | 0.593 | 0 | 188, 0 misses |
| 10 | d908b0c | 99.84% | 0.0215 | 0.593 | 0 | 188, 0 misses |

Runs 10e and 10 are the same rule, the first set by the driver and the
second on the committed model (1,314 s). Against run 10c, the pull of run
10b changed the timing residual of 12 of the 1,241 switches by about one
interpolator step (1/64 sample), 8 of them upward. One of them, scenario
962, went from 0.0074 to 0.0230 sample and into the top 1%. The rejoin
script of the lane control record of 2026-12-22, run on this model, gives
its 36 returns unchanged: 31 at 39.25 to 39.27 frames, 3 at 41.25 to 41.26
and 2 at 43.26.

## 5 Checks

New top-level cases, on the model of 67fbb22 and on this commit (the RTL
matches the model on every one of them):

| Case | 67fbb22 | this commit |
|---|---|---|
| `lock_step_gear0` | lane 2 switches +0.0377 sample off at READY; the lanes were READY with the standby up to 0.039 sample off | PASS, +0.0221 sample |
| `lock_step_gear1` | lane 1 switches +0.0358 sample off | PASS, -0.0110 to +0.0046 sample |
| `ready_active_fade` | lane 2's standby returned on its first noisy frame (1,009.6 us); `POLL 0034 at 1267.50 us never reads 0c01` | PASS, every lane switches to branch 1 |
| `switch_series_floor` | after lane 0's fourth switch four frames of the standing offset reach 1.05 times the bound, the standby returns at 1,453.9 us; `POLL 0014 at 1828.88 us never reads 0f08` | PASS, all eight requests switch at their boundaries |
| `ready_floor_small_step` | four lanes 0.0316 to 0.0469 sample off | PASS |
| `ready_floor_phase_step` | four lanes 1.16 to 1.77 degrees off | FAIL, lanes 0, 2 and 3 at +1.150, +1.191 and +1.163 degrees; listed miss |

```
ready_floor_phase_step: ERROR 3 aligned switches beyond 0.03125 sample or 1 degree: carrier 0 switch to branch 1 at tick 49046 (1092.0 us): residual -0.0161 sample, +1.150 degree, pilot SNR 20/20 dB; ...
```

`switch_series_floor` shows its fault only for the draw it was made with:
on 67fbb22 about one run in 450 of its channel returned a standby, and the
chosen one crosses the bound by 1.05 times. In it, lane 0's fourth switch
on this commit is -0.0314 sample off, just beyond the bar; the case asks no
residual check.

| Check | Result |
|---|---|
| model tests | 498 passed, 1 expected failure; 17 new test functions in `tests/test_lane_step_rules.py`, each seen to fail on a broken model copy, and 11 earlier tests rewritten for the changed rules, two more on the baseline hold |
| `tb/lane_control/run.sh` | 23 recorded cases, 0 mismatches; 26 broken copies caught (13 new). The copies `baseline_hold`, `step_gate`, `switch_base` and `floor_level` are caught by one to a few mismatches in a single draw |
| `tb/top/run.sh all` | 31 passed with the self-test, `steady_drift` a known miss, `ready_floor_phase_step` a new known miss; `second_failure` passes and left the list |
| `make ooc UNIT=lane_control CLK=122` | 123.55 and 126.53 MHz on seeds 1 and 2, no hold violation (127.63 and 129.13 on 9413490); 11,281 TRELLIS_COMB and 7,475 TRELLIS_FF against 10,476 and 7,411. Its worst path runs from the boundary register through the decision state, not through the step test |
| `tb/top/run.sh shipping_frame` | PASS on 94a9b06 |
| `make pack` | 81,628 TRELLIS_COMB (97.6%) and 60,475 TRELLIS_FF against 78,306 and 60,222 on 9413490 |

The first CI run on a clean clone of 94a9b06 failed in its coverage run
only (789 s, 32 passed, 1 failed):

```
coverage_report: no coverage file build/tb_coverage/coverage/ready_floor_phase_step.dat
coverage_report: FAIL
```

The vector writer stopped the listed miss on its residual before the
testbench ran. It now exits with code 3 after writing every file, and
`tb/top/run.sh` runs the case against the RTL (PASS) before it reports the
residual (1810877).
CI on a clean clone of 1810877 with an empty HOME: 33 passed, 0 failed,
1 known miss (`room`), 837 s of checks and 14 minutes in all; line
coverage 95.3% of 4,234 lines.

## 6 Not met and not checked

At the floor the target is missed for the third rule in a row. After a
step of up to twice the bar, about half of the study's runs still show
READY beyond the bar from the 5th frame, and a pull strong enough to take
more of them out raised the statistic's p99. The noise figures come from
independent draws with an exact discriminator. The lane control now takes
about 800 more cells a lane, and the pack stands at 97.6%. The lane
control's out-of-context margin stays below the third. Cases
`lock_step_gear0` and `lock_step_gear1` place their Go writes after a
poll at fixed times, so a change that moves READY can move them against
the boundaries. The full-size flow was not run.
