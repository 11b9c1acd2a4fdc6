# Room for the complete design

## 1 Result

With the branch quality monitors, the capture and the DMA engine in, the
whole design packed to 70,796 of 83,640 combinational cells (84.6%, commit
ed44080), against the room target of 80% (66,912 cells). The pipelining,
the SNR figure's interpolated gain and the lane control's fixes that came
after it brought the complete design to 74,735 cells (89.4%, commit
802e7d5), 7,823 cells over the target. The check `room` of the test
command holds the pack log to it and is listed as a known miss.

```
Info:               DP16KD:     172/    208    82%
Info:           MULT18X18D:     116/    156    74%
Info:           TRELLIS_FF:   58494/  83640    69%
Info:         TRELLIS_COMB:   74735/  83640    89%
```

The added units and changes took the cells below, from the pack figures
of the runs that made them, each against the main path of e2af501 or its
predecessor in this table: the monitors 3,472, the capture and DMA engine
1,579, the pipelining 1,634, the SNR figure about 1,800 (the remainder)
and the lane control's fixes 1,057.

| Commit | Content | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---:|---:|---:|---:|
| e2af501 | main path only | 65,210 (78.0%) | 52,805 | 136 | 96 |
| ed44080 | with monitors, capture and DMA engine | 70,796 (84.6%) | 57,106 (synthesis) | 172 | 112 |
| 039882e | and the pipelined switch, aligner, pacer and framer, and the SNR figure | 73,678 (88.1%) | 57,746 | 172 | 116 |
| 802e7d5 | and the lane control's fixes (READY, weak pilots, index-domain decisions) | 74,735 (89.4%) | 58,494 | 172 | 116 |

## 2 Where the cells go

The design of d72a4a4 (main path only) was synthesized once more with the
same script and every cell was charged to the instance of the net it
drives. The figures are for all four lanes together, in combinational
cells (a carry cell counts two), before packing. The host bridge is not in
the table, because that run kept it as a black box.

| Unit | Cells | Flip-flops | Share of the lanes |
|---|---:|---:|---:|
| lane control, own logic | 14,425 | 11,360 | 26% |
| pilot search | 11,425 | 9,152 | 21% |
| aligners (eight) | 10,206 | 12,911 | 19% |
| measurement with CORDIC | 5,160 | 4,132 | 9% |
| pacers | 2,970 | 1,932 | 5% |
| correlators | 2,285 | 744 | 4% |
| writers | 2,245 | 1,104 | 4% |
| lane glue, band and record | 2,694 | 5,197 | 5% |
| switches | 1,289 | 603 | 2% |
| front ends, transmitter, delay-buffer banks, intakes | 5,039 | 4,551 | |

## 3 Candidates

The room must come from the architecture, not from narrower datapaths. The
candidates below were looked at and none is built yet.

- Sharing the measurement between two lanes. It takes 258 cycles for both
  branches of a lane, and with the loop sequence 338 of the 486 cycles
  between a window's end and its decision. Two lanes whose windows end in
  the same cycle would need 596 cycles, so sharing needs either a faster
  measurement or a later decision tick, and the decision tick is part of
  the model.
- Sharing the search's refinement between lanes. The refinement takes
  about 205 cycles per branch, but the cycle in which a pilot is found
  still decides the start and the pairing of pilots (review finding F4),
  so a wait for another lane would change the output until those decisions
  are taken in the index domain.
- The aligners' sums of products in the DSP blocks' own adders (ALU54B)
  instead of carry chains. Neither the synthesis script nor the simulation
  models in use cover ALU54B, so this was not tried.

The order that follows from this is the index-domain decisions first, then
one refinement and one measurement for two lanes, which frees about 4,000
to 5,000 cells by the figures above, then a review of that change.

## 4 Not checked

The breakdown charges a cell to the net it drives, so logic shared by two
units is charged to one of them. It was made once, on d72a4a4, and not
repeated on the complete design.
