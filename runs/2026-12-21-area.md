# Area reduction of the lanes to fit the device

## 1 Cause

At commit e78a901 the pack step reported 96,877 of 83,640 combinational
cells (115.8%), and the four lanes held about 91,000 of them. One lane
packed alone to 22,759 TRELLIS_COMB, of which the lane control took
15,125. Every lane unit was therefore reworked for area, one at a time,
with its results and command ticks kept exactly as they were.

## 2 Changes

The changes below keep every output value. The checks named in section 4
ran after each one.

- Pilot search. The detector's stores moved from LUT RAM into block RAM,
  and the older terms and magnitudes are formed again from the stored
  samples. The refinement adds the two pilot halves, which differ only at
  tap 55, and correlates the sum in 80 steps with one correction per lag.
  Its accumulators and the detector's sums are carry chains whose cells
  also hold the sign, weight or gate of the operand. A pilot is found 37
  to 72 cycles later than before.
- Correlator. One instance works both branches, branch 0 in the step's
  cycle and branch 1 in the next, with one reference lookup and two
  multipliers for the energy.
- Measurement. The CORDIC loads and steps through one adder per register,
  the divider is non-restoring, and the quality's scale and gain are
  serial and run beside the CORDIC.
- Lane control. The per-frame loop is a sequence over one 34-bit shift
  register and one adder instead of eleven parallel candidates, and the
  tick events and the set check compare offsets with constants.
- Datapath. The pacer runs its frame-rate sums on one adder with a LUT RAM
  register file, the aligner keeps its step as one 40-bit fraction and
  three whole copies, and the writer counts the words left in a hole's
  row.

## 3 Results

Each unit was synthesized alone (`synth_ecp5 -nowidelut`, Yosys 0.69) and
packed by nextpnr-ecp5 0.11.1. The figures are per lane.

| Unit | TRELLIS_COMB before | TRELLIS_COMB after | Fmax before, seeds 1 / 2 (MHz) | Fmax after, seeds 1 / 2 (MHz) |
|---|---:|---:|---|---|
| lane_search | 5,292 | 3,254 | 119.2 / 124.9 | 154.5 / 140.1 |
| lane_corr, both branches | 1,906 | 623 | 264.0 / 257.5 | 185.9 / 184.4 |
| lane_measure with lane_cordic | 2,506 | 1,324 | 124.5 / 128.7 | 144.2 / 146.9 |
| lane_control, own logic | 5,702 | 3,794 | | |
| lane_control, whole | 15,125 | 8,963 | 120.9 / 115.8 | 118.4 / 117.2 |
| lane_pacer | 1,724 | 835 | 166.4 / 161.9 | 122.7 / 123.8 |
| lane_aligner, each | 1,982 | 1,581 | 148.3 / 164.1 | 141.5 / 139.2 |
| lane_writer, each | 793 | 463 | 146.5 / 150.0 | 163.6 / 162.5 |
| lane datapath, control black-boxed | 8,433 | 6,236 | | |

The old correlator's figure is flattered, because its multipliers were fed
straight from its ports, which an out-of-context run does not time. The
measurement's figure after the change includes the quality's gain table,
which came in the same afternoon.

The whole design was packed after each step.

| Commit | Content | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---:|---:|---:|---:|
| e78a901 | before | 96,877 (115.8%) | 53,800 | 140 | 100 |
| 14d1212 | search and correlator | 88,203 (105.5%) | 55,140 | 132 | 92 |
| 7d235b1 | and measurement and lane control | 75,646 (90.4%) | 53,252 | 132 | 96 |
| f858748 | and the quality's gain table | 75,760 (90.6%) | 53,304 | 136 | 96 |
| c8bd69a | and the lane datapath | 66,681 (79.7%) | 52,212 | 136 | 96 |

```
| TRELLIS_FF       |   52,212 |    83,640 |  62.4% |
| TRELLIS_COMB     |   66,681 |    83,640 |  79.7% |
check_utilization: PASS
```

The design now fits with 20% of the combinational cells free.

## 4 Checks

After every change the lane control check (`tb/lane_control/run.sh`, 7
recorded cases and the measurement vectors), the lane co-simulation
(`tb/lane/run.sh`, 11 cases), the pacer testbench (6 cases), the model
tests of the lanes and the lint gave 0 mismatches and no failure. At
c8bd69a all 12 top-level cases pass (`top-level cases: 13 passed, 0
failed`, the self-test counting as one). Each reworked unit was also run
against its old RTL in a side-by-side testbench with random inputs, which
is not committed (search: the 7 recorded cases' samples; correlator: about
145,000 checks on three seeds; measurement: 200,000 trials; writer and
aligner: 3 million cycles each), and each such bench failed on a planted
fault.

Two simulation checks were added. The lane control stops if a frame
decision comes before the loop sequence has ended, and the pacer stops if a
header arrives while the last one of its branch still waits. Each fired on
a planted fault.

## 5 Not checked

The search's carry chains are instantiated cells. They were proved equal to
the plain sums with a Yosys SAT miter against the tool's own model of the
carry cell, and the simulations run the plain sums, so no simulation
exercises the synthesized chains. The pacer meets 122 MHz out of context
by 0.6% and 1.5% only. The whole lane control, timed out of context at
f858748, reaches 118.39 and 117.16 MHz on seeds 1 and 2 (hold 0.639 ns on
both), short of 122 MHz. The pacer now updates its step 15 to 40 cycles after a header
instead of 2, which changes the cycle of some ticks but none of the tick
domain's results. At 2.7 times the real write rate the old and new search
differ in two cases (a pilot lost near an epoch start, one index after
a store overwrite). The real rate is covered, this extreme is not.
