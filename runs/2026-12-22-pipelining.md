# Pipelining of the worst full-size paths

## 1 Runs

The committed full-size run of e2af501 (`runs/2026-12-21-floorplan.md`)
reached 87.29 MHz on `dp_clk` against 92 MHz and 146.89 MHz on `tx_sclk`
against 150 MHz. Four units were changed where its worst paths and the
out-of-context runs pointed, and each was timed out of context before and
after with

    make ooc UNIT=<unit> CLK=<MHz> SEED=<1 or 2> BUILD=<folder of the seed>

with both seeds side by side. The `ooc` target keeps one folder per unit,
so each seed had its own build folder. `lane_switch`, `lane_aligner` and
`lane_pacer` ran at 122 MHz, `tx_framer` at 200 MHz and `tx_core` at 122
MHz with `CLOCKS="tx_sclk=200"`. The before figures are of c0f39de, the
after figures of the commit that last changed the unit. Tools: Yosys
0.69+post (v0.69), nextpnr-0.11.1, Verilator 5.046.

## 2 Cause and fix

**Switch (146ee22).** The worst `dp_clk` path of the full-size runs ran from
an aligner's VALID register, placed away from the switch, through seven LUT
levels of the decision to the chosen sample registers.

```
Info:   clk-to-q  0.40  0.40 Source g_lane[3].u_lane.branch[0].u_aligner.valid_TRELLIS_FF_Q.Q
Info:      setup  0.00 11.46 Source g_lane[3].u_lane.u_switch.chosen_q_TRELLIS_FF_Q_4.DI
Info: 2.02 ns logic, 9.44 ns routing
```

The switch now works the decision out one cycle early, at stage 12, from
registers of its own: VALID is taken from aligner stage 11, the band from
stage 12, and the margin and HOLD tests are registered at the end of stage
11 from the values that the pending set, the loaded set and the count will
hold at stage 12 (the quality difference comes from band stage 10). The
rules run on both sets that can load, and the set picks the result. At
stage 13 only the branch of the rotated samples is chosen, and every output
changes in the same cycle as before. Out of context the worst path is now
inside the stage 12 decision, from switch registers only.

```
Info:   clk-to-q  0.40  0.40 Source cfg_TRELLIS_FF_Q_6.Q
Info:      setup  0.00  5.77 Source decided_TRELLIS_FF_Q_9.DI
Info: 1.84 ns logic, 3.93 ns routing
```

**Framer (580977d).** The worst `tx_sclk` path of the full-size runs ran
from the group register through a staging memory's LUT RAM to a slot
register, with 4.5 to 5.1 ns of routing in the transmitter's corner. The
group counter now runs a cycle earlier, in one kept copy beside each
staging memory, and each memory is read into a register of its own before
its slot. The early read returns the same word because a staging word is
written long after its last read.

**Aligner (5953200).** The position advance was the aligner's worst path:
the 40-bit fraction sum, the 19-bit whole sums behind its carry and the
wrap choice, in one cycle.

```
Info:   clk-to-q  0.40  0.40 Source step_fraction_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  7.01 Source p_reg_TRELLIS_FF_Q_1.DI
Info: 3.54 ns logic, 3.47 ns routing
```

The whole sums and their wraps are now formed for both values of the carry
beside the fraction sum, and the carry picks one. Taking the advance over
two cycles was not done, because P feeds the pacer's fill measurement in
every cycle and must keep the cycle of its update. The phase accumulator
(one 32-bit sum) is not on the worst paths and was left as it was. The
worst path is now in the interpolator.

```
Info:   clk-to-q  0.40  0.40 Source total_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.18 Source turn_b_y_TRELLIS_FF_Q_10.M
```

**Pacer (bad6f09).** The choice of the next step and the decode of that
step's control word were chained, ten LUT levels from the step register
to the control register.

```
Info:   clk-to-q  0.40  0.40 Source state_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.15 Source control_TRELLIS_FF_Q_25.DI
Info: 2.19 ns logic, 5.96 ns routing
```

The control word of the step that follows each step is now formed for all
32 step codes at once and picked by the step register. The worst path has
seven LUT levels, from the step register to the abandon flag.

**Pair flag (fa6009b).** Timed as a whole lane at 122 MHz (seed 1, lane
control included), the design of 5953200 reached 127.24 MHz, and its worst
path ran from the switch's LOST register through the pair flag, which the
lane formed from LOST and three bits of the state word, into the pacer's
sequence decode.

```
Info:   clk-to-q  0.40  0.40 Source lost_TRELLIS_FF_Q.Q
Info:      setup  0.29  7.86 Source u_pacer.abandon_TRELLIS_FF_Q.LSR
Info: 2.12 ns logic, 5.74 ns routing
```

The switch now registers the pair flag beside the state word, from the same
decision, so the pacer sees it in the same cycle as before. The lane then
reached 123.98 MHz on seed 1, with its worst path from an intake through
the writer into the pilot search, outside the units of this record.

## 3 Checks of the changes

Each changed unit was proved equal to its version before the change with
Yosys (`read_slang` of both versions under different names, `proc`,
`async2sync` for the framer, `flatten`, `memory`, `equiv_make`,
`equiv_simple -seq 2`, `equiv_induct`, `equiv_status -assert`). The switch
was proved against the switch of c0f39de in an environment of two wrappers
that derive the strobes from one stage 11 strobe, never high in two
consecutive cycles, and feed VALID, the qualities and the band through
free-running shift registers, as the lane does. The old wrapper also forms
the pair flag as the lane did. Each proof was seen to fail on a planted
fault in a copy. The scripts are not committed.

| Unit and commit | equiv cells | Induction | Result | Planted fault | Result |
|---|---:|---|---|---|---|
| `lane_switch` 146ee22 | 556 | `-seq 4` | all proven | `>=` made `>` in the margin test of the loaded set | 82 unproven |
| | | | | commit landing predicted while a commit is held | 82 unproven |
| | | | | HOLD of the loaded set taken without the decision's load | 82 unproven |
| `lane_switch` fa6009b | 557 | `-seq 4` | all proven | pair flag from two bits of the state word | 1 unproven |
| `lane_pacer` bad6f09 | 1,811 | `-seq 2` | all proven | control word picked by the next step | 55 unproven |
| `lane_aligner` 5953200 | 2,734 | `-seq 2` | all proven | wrap test on the wrong copy | 6 unproven |
| `tx_framer` 580977d | 3,605 | `-seq 8` | 96 unproven | | |

The 96 unproven cells of the framer are the slot registers. Their equality
holds only because a staging word is written long after its last read, a
property of the frame sequence that a short induction does not reach.
Simulation stops instead if a word written in the cycle of its read is
loaded into a slot, which fired on a planted fault that starts the gather
30 words early. The switch likewise stops simulation if the decisions of
two ticks overlap, the assumption of its proof. That check fired in the
lane co-simulation (case `clean`) on a planted pacer step above half a
turn, which puts ticks in consecutive cycles.

On fa6009b, `make lint` found the 38 units and the `read_slang`
elaboration clean, `bash tb/lane/run.sh` passed its 10 cases and the offset
check of the parity case with 0 mismatches, `bash tb/top/run.sh all`
printed `top-level cases: 13 passed, 0 failed` (12 cases and the
self-test), and the model tests gave 212 passed and 2 expected failures.
`bash tb/lane_control/run.sh` (8 cases and 927 measurement vectors, 0
mismatches) ran on 5953200, `bash tb/pacer/run.sh` (all 6 cases pass) on
bad6f09 and `bash tb/tx/run.sh` (304 frames, 0 errors, PASS) on 580977d,
and none of their sources changed after those commits.

## 4 Before and after

Out-of-context Fmax in MHz, with hold met on every run.

| Unit | Clock, target | Seed | c0f39de | After | Commit |
|---|---|---:|---:|---:|---|
| `lane_switch` | `clk`, 122 | 1 | 166.56 | 173.43 | 146ee22 |
| `lane_switch` | `clk`, 122 | 2 | 178.86 | 180.38 | 146ee22 |
| `lane_switch` | `clk`, 122 | 1 | 166.56 | 168.18 | fa6009b |
| `lane_switch` | `clk`, 122 | 2 | 178.86 | 161.42 | fa6009b |
| `lane_aligner` | `clk`, 122 | 1 | 142.65 | 161.92 | 5953200 |
| `lane_aligner` | `clk`, 122 | 2 | 141.36 | 157.70 | 5953200 |
| `lane_pacer` | `clk`, 122 | 1 | 122.68 | 148.96 | bad6f09 |
| `lane_pacer` | `clk`, 122 | 2 | 123.79 | 151.35 | bad6f09 |
| `tx_framer` | `clk`, 200 | 1 | 271.15 | 257.93 | 580977d |
| `tx_framer` | `clk`, 200 | 2 | 276.09 | 245.88 | 580977d |
| `tx_core` | `tx_sclk`, 200 | 1 | 238.78 | 221.04 | 580977d |
| `tx_core` | `tx_sclk`, 200 | 2 | 225.02 | 242.01 | 580977d |
| `lane` | `clk`, 122 | 1 | 111.72 | 123.98 | fa6009b |
| `lane` | `clk`, 122 | 2 | 112.25 | 119.79 | fa6009b |

The switch's pair flag (fa6009b) cost it some of its own margin out of
context, while the lane as a whole gained. The whole lane, with its
control, misses 122 MHz on seed 2 and passed on seed 1. Its worst paths at
fa6009b run from an intake through the writer into the pilot search (seed
1) and inside the quality measurement (seed 2), and at c0f39de from the
intake into the search (seed 1) and from the control's strobes to the
enables of the aligner's command registers (seed 2). The framer and the
transmitter lose or gain a little out of context, where the staging
memories were never on the worst path. Their worst paths are
now the CRC step, the word multiplexer and the gather window. The aligner
grew by 115 combinational cells per instance (1,530 to 1,645 on seed 1),
the pacer by 21 and the transmitter by 43, with 113 more flip-flops.

## 5 Full-size run

`make full` (seed 1) was started on 5953200, with the switch, framer, pacer
and aligner changes but without the pair flag, which was committed while
the run was placing. Its netlist was synthesized from the sources of
5953200, and its summary names a48c5fe, the commit checked out when the
summary was written (input hash a55abd7404a9c6b4). Router2 converged in
1,833 s and ecppack packed a bitstream of 1,672,480 bytes, with no hold
violation.

| Clock | Target MHz | e2af501 | 5953200 | Margin | Result |
|---|---:|---:|---:|---:|---|
| dp_clk | 92.00 | 87.29 | 87.24 | -5.2% | FAIL |
| host_clk | 100.00 | 100.02 | 99.68 | -0.3% | FAIL |
| tx_sclk | 150.01 | 146.89 | 193.80 | 29.2% | PASS |
| fe0_sclk | 150.01 | 174.61 | 173.34 | 15.5% | PASS |
| fe1_sclk | 150.01 | 192.12 | 169.98 | 13.3% | PASS |

The pack step counted 66,844 of 83,640 combinational cells (79.9%, against
78.0% at e2af501) and 52,918 flip-flops. `tx_sclk` now passes by 29%, and
its worst path is the CRC step. The worst `dp_clk` path no longer passes
the switch. It runs from a lane intake's read pointer through its queue's
LUT RAM and the writer into the pilot search, outside the units of this
record.

```
Info:   clk-to-q  0.40  0.40 Source g_lane[1].u_lane.branch[0].u_intake.rd_ptr_TRELLIS_FF_Q_DI_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
Info:    routing  2.70  5.97 Net g_lane[1].u_lane.wr_valid[0] (38,60) -> (44,44)
Info:    routing  1.96  8.11 Net g_lane[1].u_lane.u_control.epoch_start[0] (44,44) -> (47,76)
Info:      setup  0.29 11.46 Source g_lane[1].u_lane.u_control.u_search.tag_word_TRELLIS_FF_Q_5.LSR
Info: 1.76 ns logic, 9.70 ns routing

Info:   clk-to-q  0.40  0.40 Source u_tx.u_core.u_framer.assembled_TRELLIS_FF_Q_22.Q
Info:      setup  0.00  5.16 Source u_tx.u_core.u_framer.crc_TRELLIS_FF_Q_DI_LUT4_Z_26_B_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_Q.DI
```

host_clk misses by 0.3% on the fabric-to-I/O paths that nextpnr times
against half a cycle (see the floorplan record).

## 6 Not checked

Only seed 1 of the full-size flow ran, and on 5953200 rather than on the
last commit, so the pair flag has no full-size figure. nextpnr reports one
path per clock, so every switch path of that run is shorter than 11.46 ns,
but how close the nearest one comes is not known. The margin tests now take
the margin and HOLD of a committed set straight from the register file in
the cycle of the commit, through a compare, where the old switch only
loaded them into a register. Synthesis merges part of the commit logic
into the register file, and the routed nets from there into the switches
reach 6.7 ns (the enables of `commit_cfg`, from the net delays of the
report), so this path deserves a look on the next full-size runs.

The equivalence scripts and their wrappers are not committed, so the proofs
cannot be rerun from the repository. The framer's slots are covered by
simulation only. The whole lane misses 122 MHz out of context on seed 2
(119.79 MHz), in the quality measurement.
