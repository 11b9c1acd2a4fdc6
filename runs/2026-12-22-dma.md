# DMA throughput of the host bridge in its unit testbench

## 1 Run

The host bridge's unit testbench (`bash tb/host/run.sh`, Verilator 5.046,
commit 2d66fa7) read a whole capture of a real `hbs_capture` through DMA
bursts. The capture's lane stand-ins offer an entry every 2 or 3 `dp_clk`
cycles (92 MHz), and entry *k* of stream *s* is `{s, 0xA, k}`, so every
word read names its stream and tick and is compared with the word expected
from TRIGGER_TICK and PRE. The capture was armed with PRE 1,024 and
triggered by the host after every lane had written more than 1,024 entries.

The host model follows the assumed host settings of the host bus section,
marked (A) below. The one figure that the testbench adds is the return
delay of the interface's outputs.

| Setting | Value in the run |
|---|---|
| H1 (A) | 100 MHz bus clock, driven only during an access |
| H2 (A) | one address cycle, CSn and ADVn low at E0 |
| H3 (A) | OEn low from E1 to the last beat |
| H4 (A) | WAIT sampled at every rising edge from E1 |
| H5 (A) | DMA bursts of 16 beats at consecutive addresses |
| H6 (A) | CSn high for one edge after a DMA burst, next address phase at the edge after |
| return delay | outputs seen 7.0 ns after the host's clock edge, flights included, inside the 5.0 to 11.0 ns that a burst's one-cycle beats allow; not taken from routed delays |

## 2 Results

The testbench printed the lines below.

```
[test] back-to-back DMA bursts over a whole capture
       2048 bursts, 32768 words compared: first burst 21 cycles, then 21 to 21
       152.4 MB/s back to back, 152.4 MB/s over the whole capture, against 150 MB/s
[test] non-sequential DMA bursts
       64 restarts, 64 of them held by WAIT, 42 cycles at most
[test] direct capture access
       direct read: 12 cycles
[done] 3432 checks, 0 errors
```

| Access | Cycles, address edge to next address | Throughput |
|---|---:|---:|
| DMA burst served from the FIFO | 21 | 32 bytes per 210 ns, 152.4 MB/s |
| whole capture, 2,048 back-to-back bursts | 43,008 | 152.4 MB/s |
| first burst after the freeze | 21 | |
| burst at an address other than the FIFO's head | 42 at most | |
| direct read, single beat | 12 | |

The requirement of 150 MB/s is met with 1.6% to spare, which is the whole
margin of the 21-cycle burst. The first burst was served at once because
the host's reads of CAPTURE_STATUS and TRIGGER_TICK ran the bus clock long
enough to fill the FIFO. Every word of the 32,768 matched.

## 3 Whole design

The whole design was synthesized and packed (`make synth pack`, Yosys
0.69+post, nextpnr 0.11.1 `--pack-only`) after the first version and again
at commit bcbb17d, whose RTL differs from 5e6755c only in one line of the
bus sequencer. The figures before the capture come from the pack of
e2af501, whose RTL is that of the commit before this work.

| Commit | Content | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---:|---:|---:|---:|
| e2af501 | before | 65,210 (78.0%) | 52,805 | 136 | 96 |
| 25d9b88 | capture, DMA engine, direct access | 66,969 (80.1%) | 53,872 | 168 | 96 |
| 021e0c8 | entry rounding in fewer cells | 66,989 (80.1%) | 53,872 | 168 | 96 |
| bcbb17d | one count per capture lane | 66,789 (79.9%) | 53,828 | 168 | 96 |

```
| DP16KD           |      168 |       208 |  80.8% |
| MULT18X18D       |       96 |       156 |  61.5% |
| TRELLIS_FF       |   53,828 |    83,640 |  64.4% |
| TRELLIS_COMB     |   66,789 |    83,640 |  79.9% |
| TRELLIS_RAMW     |      276 |    10,455 |   2.6% |
check_utilization: PASS
```

The capture, the DMA engine and the lanes' entries add 1,579 combinational
cells, 1,023 flip-flops and 32 DP16KD. The first version went over 80% of
the combinational cells. The entries' rounding in the lanes was written in
fewer cells, which saved 38 cells a lane when `lane_switch` was synthesized
alone, but the whole design came out 20 cells larger. One down-count per
capture lane, in place of a count of written entries, a count of entries
left and a compare with PRE, took 100 cells off the capture. The design is
now at 79.9%, 123 cells below 80%, and the monitors are not in yet.

## 4 Top level

The top-level case `dma_full` reads a whole capture through the
testbench's host bus model, 2,048 back-to-back bursts, and compares every
word with the model. At first every burst took 22 cycles (145.5 MB/s),
also in this unit testbench, which then timed out: a merge had left the
host model's access task with two edges of CSn high after every access,
where H6 allows one after a burst. With the task's turnaround restored, the
case passes on 10a2242:

```
host: DMA 2048 bursts, first 21 cycles, 152.4 MB/s after the first (150.0 needed)
```

The capture cases of the CI set (`capture_switch`, `capture_collide`,
`capture_sources` and the reset cases) print the same 21 cycles and 152.4
MB/s on 6b381cb.

## 5 Not checked

The host model's return delay is now 8.0 ns, the figure of the host bus
budgets from the routed design of c4ab56a, where the outputs reach the host
7.1 to 9.2 ns after its edge; the routed budgets check the 5.0 ns lower
bound of the one-cycle beats. Nothing was placed and routed for the whole
design in this run.
