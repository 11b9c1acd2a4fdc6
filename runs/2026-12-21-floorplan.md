# Floorplanned full-size place and route

## 1 Cause

The free placement of commit c8bd69a (`runs/2026-12-21-full-size.md`) was
read back into nextpnr and examined with short Python scripts run through
`--run` (not committed; they list nets by span and fanout, cells by unit and
position, and the longest register-to-register paths by nextpnr's own net
delay estimate with fixed cell delays). Three causes were found.

- The placer spread each lane over the die. The cells of one aligner of
  lane 0 lay between tile columns 2 and 107 (standard deviation 23
  columns), and the CORDIC of lane 1's measurement had nets over 150 tiles
  long. The block RAMs and multipliers, which sit in fixed rows, were
  scattered, and the logic followed them.
- The longest estimated paths (21 to 24 ns) were the lane control's
  command decode driving the aligner's 58-bit step sum and its wrap sums
  in one cycle, and CORDIC steps whose cells lay up to 7 ns apart.
- Routing demand that no placement removes: the datapath reset reached
  17,769 set and reset inputs and 522 logic inputs over the whole die on
  general wires (average 75 tiles from its driver), and 5,100 of the
  combinational cells were nextpnr's feed-in and feed-out cells of 2,550
  carry chains.

## 2 Fixes

Each change below was checked as its commit message says (lint, tb/lane
11 cases, tb/top 12 cases, model tests, out-of-context timing).

| Commit | Change | Effect |
|---|---|---|
| e91a72b | aligner sums a command's step from registered operands only | proved equal to the old aligner; 142.7 and 141.4 MHz out of context; 324 fewer cells |
| f1f2f54 | datapath reset on a primary clock network (DCCA) | no general routing for 17,769 reset inputs |
| ce0dda3 | delay buffer banks marked `no_rw_check`, with a simulation stop on a collision | about 2,000 fewer cells and 600 fewer flip-flops |
| 1ec0b06 | `synth_ecp5 -cmp2softlogic` | 575 fewer cells |
| 501a322 | lane intake: FIFO pop from registers beside the FIFO, two register stages, queue of eight | no dp_clk path from a FIFO block RAM into a lane's logic; 350.6 MHz out of context |
| 4519c45 | `flow/floorplan.py`: lane blocks in bands, crossing FIFOs at the edges, reset logic inputs off the clock network | placer wirelength cut by a fifth; routing converges |

The first version of the floorplan script fixed only the lanes' blocks.
With it, router2 stopped at once on placement p1 below, with and without
its timing weights, with
`ERROR: Failed to route arc 5.0 of net 'g_lane[0].u_lane.u_control.candidate_LUT4_C_Z[0]', from X13/Y43/Q2_SLICE to X13/Y38/B3_SLICE`
(and the same on another net beside column 32). Logic inputs of the
datapath reset sat in both slices, and the global router had locked the
general wires that it used to reach them. The script now moves the reset's
logic inputs (568 to 578 of them) to the net ahead of the DCCA before
placement (sections 4 and 5 give where they go now), and the same step
was applied to p1 and p2 as a pre-route script.

## 3 Results

The table gives every full-size attempt of this record on seed 1, with the
placer's estimate before routing and the router's result. Runs p1 and p2
were placed and then routed from the written placement, in two stages.
That loses the clock constraints that nextpnr derives through the PLLs, so
their routing was not driven by timing and their routed figures are
maximum frequencies only.

| Run | Design | Floorplan | Cells | Placer wirelength | dp_clk estimate | Routing | Routed dp_clk, host_clk, tx_sclk, fe0_sclk, fe1_sclk (MHz) |
|---|---|---|---:|---:|---:|---|---|
| free | c8bd69a | none | 66,681 | 581,338 | 43.52 | router2, alternate weights: 1,183 overused wires at iteration 254, stopped | |
| p1 | f1f2f54 | lane blocks | 67,244 | 466,335 | 49.49 | converged at iteration 534, 1,377 s | 57.86, 78.37, 177.21, 179.50, 195.47 |
| p2 | 1ec0b06 | lane blocks | 64,656 | 453,532 | 59.88 | converged at iteration 308, 841 s | 69.92, 104.43, 144.89, 154.27, 159.31 |
| seed 1 | 4519c45 | lane blocks and FIFOs | 65,224 | 461,098 | 66.21 | 0 overused wires at iteration 915, stopped before the report | |

In p2 the worst dp_clk path still ran from a front-end FIFO's block RAM
(4.26 ns clock to output, placed at tile 71, 70 in the middle of the die)
through the writer into the pilot search. The intake and the FIFO rules of
the floorplan were made for that path.

## 4 Four seeds of 4519c45

`make seeds` ran the committed flow (floorplan script, static placer,
router2 with its alternate weights, constraints from the LPF) on seeds 1 to
4. Seeds 2, 3 and 4 routed, with no hold violation. Seed 1 was stopped
after its log reached 0 overused wires at iteration 915, before nextpnr had
written its report, so it has no figures.

| Seed | Router2 | dp_clk | host_clk | tx_sclk | fe0_sclk | fe1_sclk |
|---|---|---:|---:|---:|---:|---:|
| 2 | 717 iterations, 2,152 s | 75.6 | 97.6 | 165.7 | 153.0 | 166.3 |
| 3 | 763 iterations, 2,379 s | 79.8 | 104.2 | 158.2 | 119.2 | 165.8 |
| 4 | 521 iterations, 1,644 s | 81.1 | 107.1 | 161.9 | 132.0 | 159.3 |

Figures are MHz against 92, 100, 150, 150 and 150. The 300 MHz edge clocks
and ref_fabric passed on every seed.

```
Info: Critical path report for clock '$glbnet$dp_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_resets.dp_rst_sync_TRELLIS_FF_Q.Q
Info:    routing  8.75  9.15 Net u_resets.dp_rst_sync (59,83) -> (6,29)
...
Info:      setup  0.29 13.24 Source g_lane[0].u_lane.u_control.step_average[1]_TRELLIS_FF_Q_32.LSR
Info: 1.40 ns logic, 11.83 ns routing
```

On all three routed seeds the worst dp_clk path started at the reset
synchronizer's last register, which drove the reset's logic inputs over
the whole die once they were kept off the clock network. The worst
fe0_sclk path (seeds 3 and 4) was the FIFO's gray-to-binary conversion,
which synthesis had made one seven-level chain. ecppack refused the
routed configuration of seed 4: the I/O register of the WE pin sits in a
bottom tile (MIB_R95C18:SPICB0) whose I/O register has no words in the
bitstream database. Commits 150f9e0 (WE register in the fabric), 514e954
and 0495184 (one copy of the reset's last stage for each lane) and
e3112c2 (conversion in two registered steps) followed.

## 5 Four seeds of 0495184

The same flow on the design with the WE register in the fabric, the reset
copies and the two-step FIFO conversion. Seed 1, the committed one, routed
at iteration 476 and packed into a bitstream of 1,655,711 bytes. Seeds 2
and 4 routed and packed too, all three with no hold violation. Seed 3 was
stopped at iteration 906, its overuse having stayed between 20 and 127
wires over the last 200 iterations.

| Seed | Router2 | dp_clk | host_clk | tx_sclk | fe0_sclk | fe1_sclk | Bitstream |
|---|---|---:|---:|---:|---:|---:|---|
| 1 | 476 iterations, 1,495 s | 71.92 | 105.26 | 147.80 | 181.85 | 189.43 | packed |
| 2 | 723 iterations, 2,187 s | 83.99 | 98.46 | 160.03 | 188.39 | 176.99 | packed |
| 3 | stopped at iteration 906 (57 overused wires) | | | | | | |
| 4 | 492 iterations, 1,591 s | 83.47 | 103.80 | 150.74 | 163.91 | 157.78 | packed |

```
Info: Critical path report for clock '$glbnet$dp_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_resets.dp_rst_stage_TRELLIS_FF_Q.Q
Info:    routing  9.14  9.53 Net u_resets.dp_rst_stage[0] (59,79) -> (6,27)
...
Info:      setup  0.00 13.90 Source g_lane[0].u_lane.u_control.mirror_r[0]_TRELLIS_FF_Q_4.CE
Info: 0.75 ns logic, 13.15 ns routing
```

The fe0_sclk path is closed on both seeds. On seed 1 the placer left the
lane 0 reset copy at tile 59, 79, beside its source, and the link reset
register 27 columns from the framer (tx_sclk 147.8 MHz, 6.08 ns of
routing). On seed 4 the worst dp_clk path started at the down flag of the
intakes, which synthesis had merged into one register for all four lanes.
Commits 13b1081 (reset copies kept in the middle of their bands, the link
reset beside the transmitter) and e2af501 (every register with a kept wire
stays on its own, the intakes' down flags kept) followed.

## 6 Four seeds of 13b1081

With the reset copies and the link reset's register kept in place, every
seed routed in fewer iterations than before, and no dp_clk path starts at
a reset any more.

| Seed | Router2 | dp_clk | host_clk | tx_sclk | fe0_sclk | fe1_sclk | Bitstream |
|---|---|---:|---:|---:|---:|---:|---|
| 1 | 386 iterations, 1,233 s | 85.38 | 109.27 | 144.76 | 156.94 | 176.65 | packed |
| 2 | 463 iterations, 1,363 s | 81.31 | 103.11 | 168.52 | 199.72 | 159.29 | packed |
| 3 | 267 iterations, 953 s | 79.95 | 108.55 | 139.57 | 198.73 | 151.75 | packed |
| 4 | stopped at iteration 846 (35 overused wires, 3 to 111 over the last 220 iterations) | | | | | | |

```
Info: Critical path report for clock '$glbnet$dp_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source g_lane[0].u_lane.branch[1].u_aligner.valid_TRELLIS_FF_Q.Q
Info:    routing  3.17  3.57 Net g_lane[0].u_lane.valid[1] (26,52) -> (54,85)
...
Info:    routing  3.44 11.41 Net g_lane[0].u_lane.u_switch.start_branch_LUT4_B_Z[2] (44,78) -> (32,61)
Info:      setup  0.00 11.71 Source g_lane[0].u_lane.u_switch.chosen_i_TRELLIS_FF_Q_2.DI
Info: 1.84 ns logic, 9.88 ns routing
```

The worst dp_clk path of seeds 1 and 3 is now the switch's selection, from
an aligner's valid flag through seven LUT levels of the switch decision to
the chosen sample register, with the switch placed between the lane's
aligners and its band's lower rows. The worst tx_sclk path of seeds 1 and 3
runs from the framer's group register through the LUT RAM of its stage to
a slot register, with 4.5 to 5.1 ns spent on a route of 13 to 15 tiles in
the transmitter's crowded corner.

## 7 Committed seed of e2af501

`make full` on commit e2af501 (input hash 8ed99cc4bf969f60), in which
every register whose wire carries keep stays on its own, routed at
iteration 515 (1,606 s of router2) and packed into a bitstream of
1,655,028 bytes. The placer's estimate of dp_clk was 81.67 MHz, against
70.00 MHz on seed 1 of 13b1081. The picture `2026-12-21-floorplan-placement.png`
shows the placement: the lanes in four vertical bands (lane 0 blue, lane 1
red, lane 2 yellow, lane 3 green), the front ends at the lower left
(magenta and cyan) and the transmitter at the lower right (purple).

| Clock | Target MHz | Fmax MHz | Margin | Hold ns | Result |
|---|---:|---:|---:|---:|---|
| dp_clk | 92.00 | 87.29 | -5.1% | 0.413 | FAIL |
| host_clk | 100.00 | 100.02 | 0.0% | 0.645 | PASS |
| tx_sclk | 150.01 | 146.89 | -2.1% | 0.639 | FAIL |
| fe0_sclk | 150.01 | 174.61 | 16.4% | 0.639 | PASS |
| fe1_sclk | 150.01 | 192.12 | 28.1% | 0.639 | PASS |
| fe0_clk | 300.03 | 643.09 | 114.3% | 5.116 | PASS |
| fe1_clk | 300.03 | 477.55 | 59.2% | 5.522 | PASS |
| ref_fabric | 100.00 | 246.67 | 146.7% | 0.639 | PASS |

nextpnr reported no hold violation. The utilization is that of the pack
step: 65,210 of 83,640 combinational cells (78.0%), 52,805 flip-flops,
136 DP16KD, 96 MULT18X18D and 7 DCCA.

```
Info: Critical path report for clock '$glbnet$dp_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source g_lane[3].u_lane.branch[0].u_aligner.valid_TRELLIS_FF_Q.Q
Info:    routing  2.57  2.96 Net g_lane[3].u_lane.valid[0] (109,57) -> (87,81)
...
Info:    routing  2.81 11.16 Net g_lane[3].u_lane.u_switch.start_branch_LUT4_A_Z[2] (95,69) -> (112,57)
Info:      setup  0.00 11.46 Source g_lane[3].u_lane.u_switch.chosen_q_TRELLIS_FF_Q_4.DI
Info: 2.02 ns logic, 9.44 ns routing

Info: Critical path report for clock '$glbnet$tx_sclk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_tx.u_core.u_framer.group_TRELLIS_FF_Q_2.Q
Info:    routing  4.56  4.96 Net u_tx.u_core.u_framer.group[1] (124,91) -> (107,81)
...
Info: 0.75 ns logic, 6.05 ns routing
```

The worst paths are those of section 6: the switch's selection in dp_clk
and the framer's stage read in tx_sclk. The next changes are a register
between the aligners' valid flags and the switch decision, the switch
placed beside the aligners, and copies of the framer's group register for
the stage memories.

## 8 Not checked

No clock reaches its target on every seed: dp_clk is 7 to 22% short of
92 MHz on every routed seed, and tx_sclk and host_clk miss on some seeds.
host_clk's figure comes from fabric-to-I/O paths that nextpnr times
against half a cycle, because it does not apply the inversion of the I/O
cells' output clock (CLKOMUX INV in the configuration); those paths have a
whole cycle in the hardware. No clock crossing was bounded from the routed
delays, and the host bus pin budgets were not checked against them. No
bitstream was loaded into a device. The p1 and p2 runs were routed in two
stages, which dropped the clock constraints derived through the PLLs, so
their routing was not driven by timing. The Python scripts used for the
analysis of section 1 are not committed, and their path estimates use
fixed cell delays, so only their ranking of paths was used.
