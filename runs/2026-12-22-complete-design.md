# Full-size runs of the complete design

## 1 Runs

The complete design, with the branch quality monitors, the capture and the
DMA engine in, was placed and routed at full size twice, with the flow of
`make full` and `make seeds` (static placer, the floorplan script, router2
with its alternate weights):

| Run | Commit | Content | Seeds |
|---|---|---|---|
| A | ed44080 | main path of e2af501 with the monitors, capture and DMA engine | 1 |
| B | 039882e | and the pipelined switch, aligner, pacer and framer, the averaged SNR figure and the falling-edge WAIT | 1 to 4 |

The floorplan script placed every block by its rules in both runs, the new
ones included (four monitor multipliers and one history RAM in each lane's
control rows, the eight capture memories of each lane in the bottom block
RAM row of its band):

```
floorplan:   4 MULT18X18D of ^g_lane\[0\]\.u_monitor\. in row 2 of columns 0 to 31
floorplan:   8 DP16KD     of ^u_capture\.g_memory\[(0|1|2|3)\]\. in row 3 of columns 0 to 31
floorplan: 284 blocks fixed
```

## 2 Results

Neither run routed. The table gives the pack figures, nextpnr's estimate
after placement and router2's state when the run was stopped.

| Run, seed | TRELLIS_COMB | dp_clk estimate | host_clk estimate | tx_sclk estimate | router2 when stopped |
|---|---:|---:|---:|---:|---|
| A, 1 (ed44080) | 70,796 (84.6%) | 72.52 MHz | 86.82 MHz | 146.39 MHz | iteration 665, 840 overused wires, after 70 minutes |
| B, 1 (039882e) | 73,678 (88.1%) | 70.86 MHz | 86.82 MHz | 154.82 MHz | iteration 398, 2,340 overused wires |
| B, 2 (039882e) | 73,678 (88.1%) | 76.99 MHz | 86.82 MHz | 174.98 MHz | iteration 450, 2,088 overused wires |
| B, 3 (039882e) | 73,678 (88.1%) | 79.26 MHz | 76.89 MHz | 149.90 MHz | iteration 367, 3,174 overused wires |
| B, 4 (039882e) | 73,678 (88.1%) | 76.32 MHz | 84.60 MHz | 147.73 MHz | iteration 453, 1,989 overused wires |

Run A's router2 fell to about 1,100 overused wires by iteration 300 and
then stayed between 830 and 1,160 up to iteration 665, where it was stopped
after 70 minutes. Run B's four seeds were stopped at router2 iterations 367
to 453, after about 85 minutes of router2 beside the other runs, with 1,989
to 3,174 overused wires, falling slowly with swings of about a hundred from
one check to the next. At iteration 200 they had 2,752 to 3,259, where run
A had 1,276.

The picture `2026-12-22-complete-design-placement.png` shows run B's seed 1
after placement, one colour per lane and unit. The four lane bands fill
the die from edge to edge, and the front ends, the transmitter and the
capture share the bottom rows with the lanes.

## 3 Cause

The complete design takes 88.1% of the combinational cells (run B) against
78.0% for the main path that routed on e2af501 (seed 1 in 515 router2
iterations) and 79.9% on 5953200 (1,833 s of router2). The added units are
spread over the lanes' bands and the bottom row, where the lanes' own logic
already filled the bands, and router2's overuse is spread with them. The
fix that follows is the room of the room record (`runs/2026-12-22-room.md`),
not router settings: the design must come back to about 80% before a
routed figure of the complete design means anything.

The placement estimates also show two paths to look at once it routes:
dp_clk at 70.9 to 79.3 MHz (the main path alone was estimated at about 80
MHz before it routed at 87 MHz), and host_clk at 76.9 to 86.8 MHz, which
includes the new capture read path from the bottom block RAM row of every
band to the DMA engine.

## 4 Not checked

No timing, hold or host bus budget figure of the complete design exists,
because no seed routed. No bitstream was packed. The placement picture is
of run B, seed 1, from a placement-only run of the same netlist and
options (`--no-route`), since the flow draws it from the routed design.
