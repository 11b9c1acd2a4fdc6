# Full-size place and route of the whole design

## 1 Run

The design of commit c8bd69a (synthesis input hash of `make full`, Yosys
0.69+post, nextpnr-0.11.1) was synthesized whole and packed, then placed
and routed on the LFE5U-85F-8BG554C with the committed seed 1 and with
seeds 2 to 4 beside it. Nothing is reduced: two front ends, four lanes
with eight aligners and full buffers, the transmitter and the host bus,
every port on its pin. The pack step gives the utilization below.

| Resource | Used | Available | Share |
|---|---:|---:|---:|
| TRELLIS_COMB | 66,681 | 83,640 | 79.7% |
| TRELLIS_FF | 52,212 | 83,640 | 62.4% |
| TRELLIS_RAMW | 212 | 10,455 | 2.0% |
| DP16KD | 136 | 208 | 65.4% |
| MULT18X18D | 96 | 156 | 61.5% |
| EHXPLLL | 2 | 4 | 50% |

## 2 Placement

The static placer (`--placer static`, seed 1) placed the design in about 16
minutes. Its estimate before routing is given below for every clock.

```
Info: Max frequency for clock          'fe1_clk$TRELLIS_IO_IN': 664.45 MHz (PASS at 300.03 MHz)
Info: Max frequency for clock             '$glbnet$u_fe1.sclk': 153.75 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock             '$glbnet$u_fe0.sclk': 192.23 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock                     'ref_fabric': 333.00 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock                '$glbnet$tx_sclk': 167.70 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock          'fe0_clk$TRELLIS_IO_IN': 882.61 MHz (PASS at 300.03 MHz)
Info: Max frequency for clock                 '$glbnet$dp_clk': 43.52 MHz (FAIL at 92.00 MHz)
Info: Max frequency for clock '$glbnet$host_clk$TRELLIS_IO_IN': 78.38 MHz (FAIL at 100.00 MHz)
```

The picture `2026-12-21-full-size-placement.png` shows that placement
(lane 0 yellow, lane 1 red, lane 2 green, lane 3 blue, front ends cyan and
magenta, transmitter purple, host light green). The placer has not kept the
lanes apart. Each lane lies in several large patches spread over the die,
interleaved with the others, instead of the vertical band per lane that the
floorplan of the specification plans. A lane's nets therefore cross other
lanes, which is consistent with the dp_clk estimate of 43.5 MHz against 92
MHz. The heap placer (`--placer heap`) gave 50.53 MHz for dp_clk and 57.65
MHz for host_clk on the same netlist.

## 3 Routing

No attempt has finished routing. The table gives each attempt on the same
netlist and its overused wires per iteration of the negotiated-congestion
router (router2).

| Attempt | Placer | Router | Result |
|---|---|---|---|
| seeds 1 to 4 | static | router1 | stopped after 9 to 14 minutes with about 290,000 of 300,000 arcs left and half of its iterations ripping up |
| seeds 1 to 4 | static | router2, timing-driven | diverged: seed 1 fell to 2,410 overused wires at iteration 19 and rose to 15,046 at iteration 40; seeds 2 to 4 never went below 14,540 |
| seed 1 | static, same placement | router2 without timing weights | diverged: 1,687 at best, 9,228 at iteration 35 |
| seed 1 | heap | router2, timing-driven | diverged: 34,437 at best, 42,070 at iteration 11 |
| seed 1 | static | router2 with its alternate weights | converging slowly: 2,398 at iteration 143, 1,540 at iteration 270 after about 110 minutes of routing, the last reading before the session ended |
| seed 1 | heap, lanes in bands | not reached | the analytical placer made no progress for 16 minutes and was stopped |
| seed 1 | static, lanes in bands | not reached | after 15 minutes the placer's penalty was still rising (iteration 1,994), with a wirelength estimate 3.3 times that of the free placement |

The router's congestion map (`--router2-heatmap`, seed 1, iteration 21)
puts the overuse on the general routing wires (H02, V02, H06, V06, H01,
V01, H00) and concentrates it in one region of the die, X 30 to 60 and Y 10
to 40, where several lanes' patches meet. The clock, EBR and multiplier
wires are not overused.

## 4 Cause and fix

The design fits by area (79.7%), but the placer spreads every lane over the
die, and the routing demand of the interleaved lanes in one region exceeds
the wires there. The timing-driven router makes it worse, because with
dp_clk at half its target nearly every net is critical and the router
prefers the short, congested path. The fix that follows is the floorplan
of the specification: each lane constrained to a vertical band about a
quarter of the die wide, which holds its multipliers and block RAMs in the
rows it crosses, the front ends at the left edge and the transmitter at the
right. A pre-place script that constrained each lane's cells to columns 8
to 36, 37 to 65, 66 to 94 and 95 to 121 did not place in either placer
within the session (table above), because every lane's samples must still
cross the other bands between the front ends and the transmitter, and hard
bands at about 80% fill leave the placer no slack. The next attempt gives
the bands slack (overlapping bands, or only the aligners, buffers and lane
control constrained) and lets router2 with its alternate weights run to
convergence, which it approached at about four wires an iteration.

## 5 Not checked

No routed Fmax, hold slack, bitstream or seed comparison exists, because no
attempt has routed. The design of this run predates the later lane control
changes of the day (boundary resynchronization, timing registers and the
CORDIC shift), which add about 250 TRELLIS_COMB. The host bus pin budgets
were not checked against routed delays.
