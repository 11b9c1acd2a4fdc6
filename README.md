# telesto-hbs

Hitless branch switch for a space-diversity backhaul receiver, on an
LFE5U-85F-8BG554C. Two LVDS front ends of four 45 Msps carriers each come
in, one aligned stream per carrier goes out to the modem ASIC, and each
carrier moves between branches with no timing or phase step. The RTL is
SystemVerilog and is checked against a bit-exact Python model.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | design, clocks, resets, link format, units, pilot SNR floor, budgets, assumptions |
| doc/interface.rst | ports and pins, host bus, register map, Go convention, access conflicts |
| doc/design_review.rst | review findings with their fixes and the checks that cover them |
| runs/ | records of the runs that decided something, failed ones included |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It needs yosys (with read_slang), nextpnr-ecp5, ecppack and Verilator on
PATH, and python3 with numpy, PyYAML and pytest. `.ci/run` installs the
Python packages and the Debian packages it uses, and checks the tools. The
run takes about 20 minutes on 15 cores, most of it in the synthesis of the
whole design. It ends with one line, `N passed, N failed`. A check listed
in `tests/known_failures.txt` still runs and is reported as a known miss
with its reason; it counts as neither passed nor failed, and it fails the
run if it passes while listed.

Every unit testbench is `tb/<unit>/run.sh`. Each finds the repository root
from its own location, writes only under `build/`, and exits non-zero on
any failure.

Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of every unit and read_slang elaboration of the top |
| `make synth` | synth_ecp5 of the whole design |
| `make full` | the full-size place and route, reports, placement picture and bitstream (outside CI) |
| `make seeds` | the committed seed and three others, side by side |
| `make ooc UNIT=<module> CLK=<MHz>` | out-of-context timing of one unit; `make ooc-all` for the list in `flow/ooc_units.txt` |
| `make model` | the Murphi model of the host register handshake (outside CI, needs the Debian package rumur) |
| `python3 -m model.stats --events 1000` | the switch statistic (outside CI, 25 to 60 minutes on 15 cores) |
| `python3 -m model.vectors all` | the top-level test vectors from `tests/cases/` |
| `bash tb/top/run.sh shipping_frame` | the top-level case with the shipping 2,048-sample carrier frame (outside CI) |
| `bash tb/top/run.sh dma_full` | a whole capture read by back-to-back DMA bursts, compared with the model, with the throughput printed (outside CI) |

`build/` is a scratch folder. Every result in it is rebuilt from committed
files by the targets above. Stages are redone when the content of their
inputs changes.

## Status

The figures below come from the runs named with them, and each names the
commit of the design it was made on.

| Item | Target | Result | Run |
|---|---|---|---|
| Residual step at a switch | 1/32 sample and 1 degree on 99% of events at or above the floor | 99.84% of 1,241 switches at or above the floor inside the bar, p99 0.0215 sample and 0.593 degree, no unaligned switch, result PASS (model of 802e7d5) | `runs/2026-12-22-switch-statistic.md` |
| Pilot SNR floor | fixed in the model first | 20 dB Es/N0 on each branch | specification, Pilot SNR floor |
| Quality switching | no switch between equal branches, switches above the floor | no quality switch between aligned branches of equal SNR (20, 25 and 30 dB, 100 kHz apart) in 10,000 carrier frames each; in the statistic's fades 0 of 39 quality switches came while the active branch was at or above the floor (model of c5780bd) | `runs/2026-12-22-snr.md` |
| Latency | under 80 us, constant within one sample | 58.28 us to the output tick at the shipping DELAY in the model; latency window spreads of 0.06 to 0.62 sample in the top-level cases, across switches | statistic run 5 of 2026-12-21; `runs/2026-12-21-latency-drift.md` |
| Output matches the model | sample for sample | 19 of 19 top-level cases pass (f13707f, and in CI on 0c9ed90): every sample and state word on all four carriers, the latency check, model-valued monitor, history, capture and interrupt-pin reads, and the capture read by DMA bursts and direct reads; the long cases `shipping_frame` (2,048-sample frame, 065e09a) and `dma_full` (10a2242) pass outside CI (6b381cb unless named) | `tb/top/run.sh all` |
| Lane RTL against the lane model | word for word | 12 of 12 co-simulation cases, every word and every change of the averaged SNR, up to 118,770 words each (e0d965f) | `tb/lane/run.sh` |
| Lane control RTL against its model | command for command | 12 of 12 recorded cases and 743 measurement vectors, 0 mismatches, six broken copies caught (e0d965f) | `tb/lane_control/run.sh` |
| Unit testbenches | pass | front end, FIFO, transmitter, pacer, intake, monitor (three cases against a reference from the specification), capture (181 checks) and host bridge (3,445 checks) all pass | `tb/*/run.sh` |
| DMA burst reads | 150 Mbyte/s with read-ahead | 21 cycles per 16-beat burst, 152.4 MB/s over a whole capture (2,048 bursts) in the host bridge testbench with the assumed host settings; the same at the top level, where `dma_full` reads a whole capture in 2,048 back-to-back bursts and compares every word with the model (21 cycles each, 152.4 MB/s, 10a2242) | `runs/2026-12-22-dma.md` |
| Host register handshake | model-checked | 1,019,329 states, no error | `make model` |
| Host bus pin budgets | met from routed delays, host figures marked | WAIT, read data and inputs pass on the routed design of c4ab56a with a clock tree of 0 to 3.358 ns (tree delay assumed, not modelled by the tools) | `runs/2026-12-22-host-budget.md` |
| Out-of-context timing, a third above each clock | 122 MHz on dp_clk, 200 MHz on fe_sclk and tx_sclk, 133 MHz on host_clk | met on two seeds by the pipelined switch (168.2 and 161.4 MHz), aligner (161.9 and 157.7), pacer (149.0 and 151.4), framer (257.9 and 245.9 at 200), lane_measure (155.1 and 146.5), lane_snr (172.1 and 169.9), lane_monitor (168.1 and 161.6), hbs_capture (154.3 and 157.2; 166.1 and 172.4 on host_clk), host_dma (227.4 and 225.7) and host_bus (149.0 and 156.7); lane_control 139.3 MHz on seed 1 of 31d0043; the whole lane misses on seed 2 (119.8 MHz) | `runs/2026-12-22-pipelining.md`, `runs/2026-12-22-snr.md`, `runs/2026-12-22-dma.md`, monitor section of the specification |
| Room | at most 80% of the combinational cells with every unit in | 74,735 of 83,640 (89.4%), 58,494 flip-flops, 172 of 208 DP16KD, 116 of 156 MULT18X18D (802e7d5), FAIL | `runs/2026-12-22-room.md` |
| Full-size place and route | every clock met with real I/O | the complete design did not route: run A (ed44080, one seed) was stopped at router2 iteration 665 with 840 overused wires, run B (039882e, four seeds) at iterations 367 to 453 with 1,989 to 3,174; placement estimates of dp_clk 70.9 to 79.3 MHz. The main path alone (5953200) routed on seed 1 with dp_clk 87.24 MHz (FAIL), host_clk 99.68 (FAIL, half-cycle I/O model), tx_sclk 193.80, fe0_sclk 173.34, fe1_sclk 169.98, no hold violation | `runs/2026-12-22-complete-design.md` |
| Pins | every port on its pin and standard | 52 port bits placed by the pin plan, checked by `flow/check_pins.py` | `make test` |
| CI | green, about 20 minutes | 30 passed, 0 failed, 1 known miss (`room`); 803 s on a clean clone of 0c9ed90 with an empty HOME, the top-level set 19 of 19 (model and flow tests 330 passed and 1 expected failure) | `.ci/run` |

## Known issues

Each item is open, with its reason. The checks that fail because of them
are listed in `tests/known_failures.txt` or marked as expected failures in
the tests, and still run.

1. The complete design does not fit the room target. With the monitors,
   the capture and the DMA engine in, it packs to 74,735 of 83,640
   combinational cells (89.4%, 802e7d5) against 80%; the check `room` is a
   listed miss. The cells per unit and the candidates (one refinement and
   one measurement for two lanes now that the pilot decisions are taken in
   the index domain, the aligners' sums in the DSP adders) are in
   `runs/2026-12-22-room.md`; none is built.
2. The complete design has not routed. Run A (ed44080, 84.6%) was stopped
   at router2 iteration 665 with 840 overused wires, and run B (039882e,
   88.1%, four seeds) at iterations 367 to 453 with 1,989 to 3,174
   (`runs/2026-12-22-complete-design.md`). The cause is the room of item 1.
   The main path alone (5953200, 79.9%) routed with dp_clk at 87.24 MHz
   against 92 MHz, its worst path from a lane intake through the writer
   into the pilot search (`runs/2026-12-22-pipelining.md`). dp_clk has
   missed 92 MHz on every routed run since the first
   (`runs/2026-12-21-floorplan.md`). router2 is also slow where it
   converges (16 to 40 minutes).
3. Quality switches still come late in a fade. The per-pilot figure no
   longer depends on the pilot's position or carrier offset, and the
   averaged figure makes no switch between equal branches, but the figure
   stops at 20 dB and MARGIN is 3 dB, so the active branch must read 17 dB
   or less before a switch, and the average lags a fade of 23 dB/ms by
   about 0.7 ms. In the statistic's fades 0 of 39 quality switches came
   while the active branch was still at or above the floor
   (`runs/2026-12-22-snr.md`). The model test of two branches above the
   floor stays an expected failure (it reads 67 where it asks for more
   than 68).
4. The start and the pairing of pilots are decided in the branch index
   domain (review finding F4), but write events reach the model a link
   frame at a time and the RTL cycle by cycle, so a branch 1 start event
   within a link frame of a branch 0 decision could be taken differently,
   and no case aims at it. Each top-level case draws one pilot phase in
   CI. With `CASE_DRAW=2`, `glitch_clock` fails: after a three-pulse glitch
   the receiver model restarts branch 0 one link frame earlier than the
   design (`runs/2026-12-22-lane-control.md`, section 6).
5. A returning branch is READY 39.3 carrier frames (1.79 ms) after its
   first written frame, up to 43.3 in the model's returns, more than the 16
   frames that were planned. The specification gives it as the rejoin
   time (lane control, Rejoin time).
6. The host bus budgets pass on routed delays, but the clock tree's delay
   is not modelled by nextpnr or the Trellis database and is assumed to be
   0 to 1.5 ns (the budgets hold up to 3.358 ns), the I/O buffer figures
   are the Trellis database's for side I/O cells, and the WE input
   register was placed 41 columns from its pin. nextpnr times the
   falling-edge output registers against half a cycle, so host_clk reads
   99.68 to 100.02 MHz on the routed runs; the timing check takes the
   reported figure.
7. Not built: the combining mode, which is a field upgrade after the
   release.
8. Release checks not yet run: the gate-level smoke test, the four-state
   Icarus run, line coverage and the clock crossings bounded in routed
   delays. The long top-level cases `shipping_frame` (2,048-sample carrier
   frame) and `dma_full` (a whole capture by DMA) run outside CI.
9. Weak spots of the checks. The reset copies are still a netlist edit of
   the floorplan script; it is checked structurally (check `resets`) but no
   simulation runs the placed netlist. A wrap constant off by one is still
   caught by no recorded case, and a wrong number of list pops by none. No
   top-level case reads a monitor register while its block closes, or meets
   a Go with a block close or an interrupt event with its clearing write in
   one cycle, and a burst cut short by the host is not driven. The
   monitor's SNR reading across unmeasured pilots (review finding F15) is
   checked by no case. The equivalence proofs of the pipelining are not
   committed. The pilot search's sample stores still carry their collision
   bypass. The lane control's weak-pilot rule rejected 2 of 3,118 true
   pilots at 10 to 30 dB in a study, and its pilot list is safe by argument
   for DELAY of 512 or more, not by a check.
