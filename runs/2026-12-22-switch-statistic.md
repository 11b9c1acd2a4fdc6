# Switch statistic on the complete design's model

## 1 Run

The statistic was run once more on the model as it stands after the lane
control's fixes (READY on its tick, weak pilots not listed, pilot
decisions at the deciding sample) and the averaged SNR figure, at commit
802e7d5, on the shipping carrier frame, with the seed and the scenario
draw of the runs of 2026-12-21:

    python3 -m model.stats --events 1000 --jobs 10 --out <folder>/run6.json

It took 2,310 s on 10 of 15 cores, beside other runs.

## 2 Results

Run 5 is the last run of 2026-12-21 (`runs/2026-12-21-switch-statistic.md`),
on the model of f858748.

| Figure | Run 5 | Run 6 (802e7d5) |
|---|---|---|
| switch events | 1,431 | 1,429 |
| switches at or above the floor | 1,242 | 1,241 |
| unaligned (HIT) | 1 | 0 |
| aligned switches inside the bar | 1,240 of 1,241 | 1,239 of 1,241 |
| all switches inside the bar | 99.84% | 99.84% |
| timing step p99, at or above the floor | 0.0211 sample | 0.0215 sample (largest 0.0332) |
| phase step p99, at or above the floor | 0.641 degree | 0.593 degree (largest 0.803) |
| latency change at an aligned switch, largest | 0.049 sample | 0.0487 sample |
| latency to the output tick, largest | 58.27 us | 58.27 us |
| quality switches (fades below the floor) | 189 switches, 0 misses | 188 switches, 0 misses |
| result | PASS | PASS |

```
aligned switches   1239 of 1241 inside the bar (99.84%)
misses             2 at or above the floor, 0 below
  MISS scenario  480 forced+hard 1ms   tick  182836 to branch 1 hit 0 timing +0.0326 phase -0.131 frame position     0 snr 20.0/20.0 dB
  MISS scenario  493 hard              tick  184299 to branch 1 hit 0 timing -0.0332 phase +0.098 frame position  1474 snr 20.0/20.0 dB
within bar         99.84% of 1241 (bar 99%)
RESULT PASS
```

Both misses are timing steps just over 1/32 sample (0.03125) with both
branches exactly at the floor. Scenario 678, which switched unaligned with a
5.72-sample step in run 5, now switches aligned, because a pilot whose
refinement is weaker than the detector's peak is no longer listed. Three
scenarios (316, 528 and 748) started on branch 1, where the scenario's plan
does not apply, and made no switch. Scenario 748 is a quality scenario,
and run 6 counts one quality switch fewer than run 5. Which scenarios
started on branch 1 in run 5 was not kept, so this was not compared.

The model also printed the figures below, which come from the model alone.

```
EVM across switch  median -23.1 dB, worst -19.5 dB over 1241 windows
error rates        SER median 7.98e-03, worst 6.86e-02; BER median 1.33e-03, worst 1.18e-02
latency            2586.9 to 2622.4 samples, 58.27 us at most to the output tick
```

## 3 Not checked

The run's JSON output stays in the build folder. The true SNR of both
branches at each quality switch is in `runs/2026-12-22-snr.md`, from the
SNR study's fade scenarios, and was not repeated here.
