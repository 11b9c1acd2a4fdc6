# Pilot SNR figure and its average, 2026-12-22

## 1 Cause

The lane's per-pilot quality divides the window energy into signal and
noise, and the signal is a weighted sum of the early, prompt and late
magnitudes times a gain. The gain depended on the half-to-half step only
and was averaged over pilot positions within half a sample. The weighted
sum moves with the pilot's fraction of a sample as well, by up to 9% of the
signal one sample from the centre, and the lane keeps the pilot anywhere
its timing result lies within about +-0.83 (the slip at 0.75 and one frame
of drift). Over that range and offsets up to 100 kHz the gain was up to
3.7% off the noiseless pilot's own ratio, so a clean pilot could read
14 dB, and with data and noise a 30 dB pilot read as low as 11.75 dB. The
3.7% comes from a comparison of the old table with `model/snr.py`'s
noiseless pilot over the same range, made outside the repository and not
committed. The quality switch compared the raw per-pilot figures of the
two branches.

## 2 Fix

The gain is now interpolated between nodes of a 25 by 17 table indexed by
the step (2^-6 turn apart) and the timing result (1/8 apart), both of
which the measurement already forms. `model/snr.py` derives the nodes from
the noiseless pilot along its monotonic timing curve and writes
`rtl/lane/quality_gain.hex`. `lane_measure` reads four nodes and
interpolates with one multiplier in the 13 cycles after a branch's second
half leaves the CORDIC (c33a659).

`lane_snr` keeps, per branch, the median of the last three per-pilot
qualities and averages it with 2^-4 per pilot. It takes the quality 386
ticks after every boundary, and the switch compares its figures, which the
lane brings out as `snr`, against MARGIN and HOLD (c5780bd). The averaging
length is derived in the specification's pilot SNR floor, Quality
averaging.

## 3 Runs

The study figures below were made with `python3 -m model.snr` of 6ac4a62
and the fade scenarios with the lane models of c5780bd, which 6ac4a62
leaves unchanged. The figures marked "before" used the lane control and
lane models of c0f39de with the same `model/snr.py`. The study draws 1,000
pilot pairs a point (same data, position and offset, independent noise),
with the position uniform over +-0.8 sample, and then runs two equal
branches for 10,000 carrier frames with the position swept over +-0.8
sample and the offset in five steps over +-100 kHz.

    python3 -m model.snr --study --jobs 2
    python3 -m model.snr --fades 200 --jobs 2
    python3 -m model.stats --events 100 --jobs 2

Lines of the report of 6ac4a62:

    gain error in the lane's range, offsets to 100 kHz: 0.44% at most
    equal branches, MARGIN 12, HOLD 4, average 2^-4 after a median of three
       20 dB  10000 frames  0 switches  largest difference 1.75 dB  ...
       25 dB  10000 frames  0 switches  largest difference 1.00 dB  ...
       30 dB  10000 frames  0 switches  largest difference 0.50 dB  ...

The per-pilot figures at +-100 kHz, where the spread was worst, moved as
below (mean / largest standard deviation / lowest reading, and pairs 3 dB
apart, over -100 and +100 kHz).

| SNR | Before | After |
|---|---|---|
| 20 dB | 17.80 to 17.85 / 2.67 / 10.25 dB, 15.9% to 18.7% | 18.44 to 18.56 / 1.97 / 12.25 dB, 17.9% to 22.1% |
| 25 dB | 18.40 to 18.58 / 2.22 / 11.00 dB, 3.6% to 5.9% | 19.40 to 19.45 / 1.18 / 13.25 dB, 4.1% to 4.4% |
| 30 dB | 18.76 to 18.80 / 2.01 / 11.75 dB, 1.2% to 1.3% | 19.63 to 19.72 / 0.94 / 14.75 dB, 0.4% to 0.9% |

The gain no longer scatters the figure, but the per-pilot spread at the
floor is set by the data next to the pilot and the noise, and did not
shrink. The pair test of the lane control (30 dB, no offset, 100 pilots)
still reads 67 at worst where it asks for more than 68, so it stays an
expected failure.

The switch figures are compared below. The fade scenarios are the 39
quality scenarios among the first 200 draws of the statistic (seed 2026):
the active fades to 8 dB below the floor over 3 ms, and the standby stays
5 to 15 dB above it.

| Figure | Before | After |
|---|---|---|
| gain error against the noiseless pilot, lane's range, to 100 kHz | 3.7% | 0.44% |
| quality switches between equal branches, 10,000 frames at 20 / 25 / 30 dB | 2 / 0 / 0 (per-pilot quality) | 0 / 0 / 0 (averaged; 3 / 0 / 0 on the new per-pilot quality) |
| boundaries with the switch's figures 3 dB or more apart, equal branches at 20 dB | 1,465 of 10,000 | 0 (largest 1.75 dB; 1,671 on the new per-pilot quality) |
| fade scenarios that switched | 39 of 39 | 39 of 39 |
| active's true SNR at the switch, median (range) | 12.3 dB (12.0 to 14.6) | 12.8 dB (12.0 to 14.4) |
| standby's true SNR at the switch, median (lowest) | 27.2 dB (25.0) | 27.2 dB (25.0) |
| switches with the active at or above the 20 dB floor | 0 of 39 | 0 of 39 |
| residual-step misses in the fade scenarios | 0 | 0 |

Every quality switch still comes near the bottom of the fade, with the
active below the floor. The estimate stops at 20 dB and MARGIN is 3 dB, so
the active must read 17 dB or less, which a branch at the floor (18.4 to
18.7 dB on average per pilot) does not, and the average then lags the
statistic's fade (up to 23 dB/ms) by 0.7 ms. A raised limit was tried in
a scratch variant of the study (not committed): with the
limit at 23 dB the averaged figure of a 25 dB branch read 21.9 dB and two
equal branches at 20 dB came 2.3 dB apart within 1,500 frames, and with no
limit and a linear average they came 4.4 dB apart. Neither keeps equal
branches within MARGIN, so the limit stays.

The statistic was run on 300 scenarios in two parts, the first 100 draws
of seed 2026 (model of c5780bd) and the first 200 of seed 2027 (model of
9283d82, the same lane models), and both parts pass. Lines of the second:

    python3 -m model.stats --events 200 --seed 2027 --jobs 3
    switch events      289, 254 with both branches at or above the 20 dB floor
      timing step      max 0.0258  p99 0.0237  rms 0.0087 sample
      phase step       max 0.735  p99 0.668  rms 0.229 degree
      quality               35 switches, 0 misses
    aligned switches   254 of 254 inside the bar (100.00%)
    RESULT PASS

The first part gave 128 switches at or above the floor, all inside the bar
(p99 0.0223 sample and 0.576 degree), and 15 quality switches below it.
Over both parts, 382 of 382 switches at or above the floor are inside the
bar, and every one of the 50 quality switches came below the floor.

The averaging weight was chosen from the equal-branch runs below (largest
difference of the averaged figures over 10,000 frames, no switch in any
run), k = 4 on 6ac4a62 and k = 3 with `--equal-only --shift 3` on 9283d82.

| k | 20 dB | 25 dB | 30 dB |
|---|---|---|---|
| 3 | 2.50 dB | 1.50 dB | 1.00 dB |
| 4 | 1.75 dB | 1.00 dB | 0.50 dB |

## 4 RTL

The RTL has not changed since c5780bd. The checks below ran on commits
a056f1e (`tb/top`), db7deaf (`tb/lane_control`) and 4b4a519 (`tb/lane`,
`make lint`), and the out-of-context runs on c5780bd.

| Check | Result |
|---|---|
| `tb/lane_control/run.sh` | 743 measurement vectors, 0 mismatches, 0 gain mismatches, at most 259 cycles; 8 recorded cases, 0 mismatches |
| `tb/lane/run.sh` | 10 cases, every word and every averaged SNR value equal to the model; in the 8 replayed cases the figure also at every strobe (24,572 a case, 21,518 in `host`), 0 mismatches |
| `make ooc UNIT=lane_measure CLK=122` | 155.09 MHz (seed 1), 146.46 MHz (seed 2), hold 0.639 ns, PASS |
| `make ooc UNIT=lane_snr CLK=122` | 172.09 MHz (seed 1), 169.89 MHz (seed 2), PASS |
| `make ooc UNIT=lane CLK=122` (9283d82) | 123.92 MHz (seed 1), hold 0.413 ns, PASS; worst path in the control's frame_next comparison; 25 MULT18X18D, 31 DP16KD, 15,328 TRELLIS_COMB |
| `bash tb/top/run.sh all` | `top-level cases: 13 passed, 0 failed` |
| `make lint` | 39 units and the read_slang elaboration clean |
| `python3 -m pytest -q -p no:cacheprovider tests` (9283d82) | 227 passed, 2 xfailed (the pair test above and the READY tick) |

`lane_measure` packs into 1,621 TRELLIS_COMB, 1,361 TRELLIS_FF, one DP16KD
and three MULT18X18D (one more than before), and `lane_snr` into 264
TRELLIS_COMB and 90 TRELLIS_FF.

The new checks were seen to fail on planted faults in a copy of the
design. `lane_snr` with an average of 2^-3 gave `snr changes 18 and 22 of
21 and 23, 40 mismatches: FAIL` in the `clean` case. A median that took the
lower input where the higher was due passed every case, because no case
varied the quality enough. The `hole` case now varies both branches'
quality every frame and gives `29 mismatches: FAIL` on that fault.
`lane_measure` with the step's fraction used in place of the timing's gave
`GAIN branch 0: 16375, model 16393` and exit status 1. A model gain that
ignored the timing failed the five noiseless-pilot tests and the gain error
test, and an average of 2^-1 failed the equal-branch test
(`assert 19 < 12`). A take one tick late (387 ticks after the boundary)
left every word and the order of the values intact but gave `snr at 24572
strobes, 44 mismatches` and FAIL in the `clean` case.

## 5 Not checked

The full statistic (1,000 scenarios of one seed) was not run, only the
300 scenarios and the 39 fade scenarios above. The fade scenarios are those of the
statistic, whose fade is far faster than the averaging can follow, and no
slower fade was drawn. The equal-branch runs are at the measurement level
(pilot windows and the averaging), not through the lane model. In the two
cases with the lane control the co-simulation checks the order of the
averaged values, not the tick at which each appears. No top-level case
drives a quality switch.
