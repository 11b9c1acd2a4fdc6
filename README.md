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
run took 887 s on 15 cores on 9413490, most of it in the synthesis of the
whole design, the coverage build and the top-level cases. It ends with one line, `N passed, N failed`. A check listed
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
| `make coverage` | line coverage of the RTL by the top-level cases, per file and in total against 90% (also the CI check `coverage`; `LONG="shipping_frame dma_full"` adds the long cases) |
| `python3 -m model.stats --events 1000` | the switch statistic (outside CI, 25 to 60 minutes on 15 cores) |
| `python3 -m model.vectors all` | the top-level test vectors from `tests/cases/` |
| `bash tb/top/run.sh shipping_frame` | the top-level case with the shipping 2,048-sample carrier frame (outside CI) |
| `bash tb/top/run.sh dma_full` | a whole capture read by back-to-back DMA bursts, compared with the model, with the throughput printed (outside CI) |

`build/` is a scratch folder. Every result in it is rebuilt from committed
files by the targets above. Stages are redone when the content of their
inputs changes.

## Status

The figures below come from the runs named with them, and each names the
commit of the design it was made on. Where no commit is named, the figure
is that of the last CI run, on 1810877.

| Item | Target | Result | Run |
|---|---|---|---|
| Residual step at a switch | 1/32 sample and 1 degree on 99% of events at or above the floor | 99.84% of 1,241 switches at or above the floor inside the bar, p99 0.0215 sample and 0.593 degree, no unaligned switch, 188 quality switches, result PASS (run 10 on the model of d908b0c, the same figures as runs 6 to 9) | `runs/2026-12-26-steps-at-the-floor.md` |
| Residual after a step of timing or phase | a READY standby inside the bar | not met at the floor. The four-frame step test returns the standby to the relock stage, and a sum beyond three times its bound pulls it in at a quarter of the error. With clean pilots no READY standby lay beyond the bar from the 5th frame after timing steps of 0.035 to 0.12 sample or phase steps of 1.25 to 5 degrees; at 25 dB up to 2% (timing) and 29% (phase) after the 5th frame; at the 20 dB floor up to 52% and 75% after the 5th frame and 28% and 59% after the 8th (`step_noise.py`, model of d908b0c). In the lane study at the floor 43 of 96 runs of 0.06 to 0.08-sample steps and 64 of 96 of 1.5 to 2.5-degree steps still showed READY beyond the bar from 5 frames on (41 and 69 on 67fbb22), the largest error falling from 0.081 to 0.059 sample. A whole-sample step in LOCK gear 0 or 1 no longer reaches the rate. `ready_after_step`, `ready_small_step`, `ready_floor_step`, `ready_phase_step`, `ready_floor_small_step`, `lock_step_gear0` and `lock_step_gear1` switch inside the bar; `ready_floor_phase_step` does not (known issue 4) | `runs/2026-12-26-steps-at-the-floor.md` |
| Pilot SNR floor | fixed in the model first | 20 dB Es/N0 on each branch | specification, Pilot SNR floor |
| Quality switching | no switch between equal branches, switches above the floor | no quality switch between aligned branches of equal SNR (20, 25 and 30 dB, 100 kHz apart) in 10,000 carrier frames each; in the statistic's fades 0 of 39 quality switches came while the active branch was at or above the floor (model of c5780bd) | `runs/2026-12-22-snr.md` |
| Start of a LOST lane | on a pilot of an allowed branch within a bounded time | with branch 1 locked out and its aligner held, the lanes of `lockout_restart` start on branch 0 at 223.8 to 235.5 us, 25 to 37 us after front end 0 returns, and run on after both losses and the lockout's release | `runs/2026-12-23-start-after-lockout.md` |
| Latency | under 80 us, constant within one sample | 58.28 us to the output tick at the shipping DELAY in the model; latency window spreads of 0.06 to 0.62 sample in the top-level cases, across switches | statistic run 5 of 2026-12-21; `runs/2026-12-21-latency-drift.md` |
| Output matches the model | sample for sample | 31 of 33 top-level cases and the self-test pass (94a9b06); `steady_drift` fails on a host read (known issue 5) and `ready_floor_phase_step` on the residual (known issue 4), both listed misses. The cases check every sample and state word on all four carriers, the latency check, model-valued monitor, history, capture and interrupt-pin reads, the capture read by DMA bursts and direct reads, the residual after a whole-sample and a 0.1-sample delay step, a delay step at the floor and a phase step, a start while a locked-out aligner is held, an unaligned branch's skip, resets whose taps meet the writer, whole-sample steps in the loop's LOCK gears, an abrupt fade of the active, a series of switches at the floor and small steps at the floor; six planted testbench faults are caught. The long cases `shipping_frame` (2,048-sample frame, 94a9b06) and `dma_full` (10a2242) pass outside CI | `tb/top/run.sh all` |
| Line coverage of the RTL by the top-level cases | 90% | 95.3%, 4,035 of 4,234 lines (CI run on 1810877); the lowest file, `host_bus.sv`, at 78.6% | `runs/2026-12-23-coverage.md`, `make coverage` |
| Lane RTL against the lane model | word for word | every co-simulation case passes, every word and every change of the averaged SNR | `tb/lane/run.sh` |
| Lane control RTL against its model | command for command | 23 of 23 recorded cases and the measurement vectors, 0 mismatches, 26 broken copies caught (52329c4) | `tb/lane_control/run.sh` |
| Unit testbenches | pass | front end, FIFO, transmitter, pacer, intake, monitor (three cases against a reference from the specification), capture (181 checks), synchronizers (random source resets against pulses) and host bridge (3,520 checks, 388623c) all pass | `tb/*/run.sh` |
| DMA burst reads | 150 Mbyte/s with read-ahead | 21 cycles per 16-beat burst, 152.4 MB/s over a whole capture (2,048 bursts) in the host bridge testbench with the assumed host settings; the same at the top level, where `dma_full` reads a whole capture in 2,048 back-to-back bursts and compares every word with the model (10a2242) | `runs/2026-12-22-dma.md` |
| Host register handshake | model-checked | 3,183,246 states, no error (cfd0993); a register read takes 16 bus cycles, an 8-beat register burst 125 (388623c) | `make model`, `runs/2026-12-23-crossing-synchronizers.md` |
| Host bus pin budgets | met from routed delays, host figures marked | WAIT, read data and inputs pass on the routed design of c4ab56a with a clock tree of 0 to 3.358 ns (tree delay assumed, not modelled by the tools) | `runs/2026-12-22-host-budget.md` |
| Front-end receive budget | a margin for both front ends, assumed figures marked | front end 0: 0.213 ns each side of the 0.32 ns window at 400 MHz with a DELAYG of 11 taps (ECLK_CENTERED); front end 1 (29 taps, ECLKBRIDGE_CENTERED): not established, the bridge's delay is not characterised. The check `rx_delay` confirms the taps in the packed netlist | `runs/2026-12-23-receive-budget.md`, specification, Front-end receive timing |
| Clock and reset crossings | every crossing synchronized and listed | the check `crossings` passes on the netlist of 462cb4f: no unlisted path, 32 list entries, 281 synchronizer first stages; routed delays not bounded | `runs/2026-12-23-crossing-check.md` |
| Out-of-context timing, a third above each clock | 122 MHz on dp_clk, 200 MHz on fe_sclk and tx_sclk, 133 MHz on host_clk | met on two seeds by the pipelined switch (168.2 and 161.4 MHz), aligner (161.9 and 157.7), pacer (149.0 and 151.4), framer (257.9 and 245.9 at 200), lane_measure (155.1 and 146.5), lane_snr (172.1 and 169.9), lane_monitor (168.1 and 161.6), hbs_capture (154.3 and 157.2; 166.1 and 172.4 on host_clk), host_dma (227.4 and 225.7) and host_bus (149.0 and 156.7); lane_control 123.55 and 126.53 MHz (52329c4, below the third); fe_core on four seeds, fe_sclk 211.8 to 226.7 MHz and dp_clk 163.8 to 176.1 MHz (462cb4f); the whole lane misses on seed 2 (119.8 MHz) | `runs/2026-12-22-pipelining.md`, `runs/2026-12-22-snr.md`, `runs/2026-12-22-dma.md`, `runs/2026-12-26-steps-at-the-floor.md`, `runs/2026-12-23-crossing-check.md` |
| Room | at most 80% of the combinational cells with every unit in | 81,628 of 83,640 (97.6%), 60,475 flip-flops (52329c4; 78,306 on 9413490), FAIL | `make pack`, `runs/2026-12-22-room.md`, `runs/2026-12-26-steps-at-the-floor.md` |
| Full-size place and route | every clock met with real I/O | the complete design did not route: run A (ed44080, one seed) was stopped at router2 iteration 665 with 840 overused wires, run B (039882e, four seeds) at iterations 367 to 453 with 1,989 to 3,174; placement estimates of dp_clk 70.9 to 79.3 MHz. The main path alone (5953200) routed on seed 1 with dp_clk 87.24 MHz (FAIL), host_clk 99.68 (FAIL, half-cycle I/O model), tx_sclk 193.80, fe0_sclk 173.34, fe1_sclk 169.98, no hold violation | `runs/2026-12-22-complete-design.md` |
| Pins | every port on its pin and standard | 52 port bits placed by the pin plan, checked by `flow/check_pins.py` | `make test` |
| CI | green, about 20 minutes | 33 passed, 0 failed, 1 known miss (`room`); 837 s of checks, 14 minutes in all, on a clean clone of 1810877 with an empty HOME | `.ci/run` |

## Known issues

Each item is open, with its reason. The checks that fail because of them
are listed in `tests/known_failures.txt` or marked as expected failures in
the tests, and still run.

1. The complete design does not fit the room target. With the monitors,
   the capture and the DMA engine in, it packs to 81,628 of 83,640
   combinational cells (97.6%, 52329c4) against 80%; the check `room` is a
   listed miss. The step test's window quality, pull and negated history
   added about 800 cells to each lane's control (11,281 against 10,476 out
   of context); eight parallel negators for the history are the largest
   part, and keeping a role sign with each stored value would remove them.
   The cells per unit and the other candidates (one refinement and one
   measurement for two lanes now that the pilot decisions are taken in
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
   converges (16 to 40 minutes). No full-size run was made on the RTL of
   d4520b8.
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
4. At the pilot SNR floor a READY standby is still switched to beyond the
   bar after small steps, and `ready_floor_phase_step` is a listed miss
   (lanes 0, 2 and 3 switch 1.15 to 1.19 degrees off after a 2-degree
   step). At 20 dB the relative timing and phase of one pilot pair spread
   by 0.017 to 0.021 sample and 0.8 to 0.9 degree a frame, as much as the
   bar, so steps of up to twice the bar cannot be told from noise within
   eight frames without more returns on noise. A pull of the standby from
   a lower level takes more of them out but raised the switch statistic's
   p99 (runs 10b and 10d). This is the third rule that missed the target:
   after the 5th frame up to 52% of timing steps and 75% of phase steps of
   the study still show READY beyond the bar, up to 28% and 59% after the
   8th (specification, lane control, READY and acquisition state;
   `runs/2026-12-26-steps-at-the-floor.md`). Returns on noise are up to
   1.5e-5 a frame, and after an abrupt fall of the active's SNR up to 0.5%
   of the standbys are returned within 30 frames. With clean pilots READY
   still shows until the status tick of the frame that finds the step, the
   third measured frame at the latest. The phase sum of the step test is
   held to 34 bits by a check in the model only.
5. `steady_drift` is a listed miss. Its front-end clocks drift apart by
   8 ppm/ms, 80 times what two front ends within the assumed 50 ppm/s
   reach, and the step test returns the READY standby to the relock stage,
   so it is not READY where its read expects it. `second_failure`, whose
   clocks drift by 4 ppm/ms, now passes its reads, but its switch back on
   lane 3 is still 0.0427 sample off; it asks no residual check. The
   residual check is asked per case, by `ready_after_step`,
   `ready_small_step`, `ready_floor_step`, `ready_phase_step`,
   `ready_floor_small_step`, `ready_floor_phase_step`, `lock_step_gear0`
   and `lock_step_gear1`. Their clock starts, frame shifts and switch times
   were chosen to show their faults.
6. The start and the pairing of pilots are decided in the branch index
   domain (review finding F4), but write events reach the model a link
   frame at a time and the RTL cycle by cycle, so a branch 1 start event
   within a link frame of a branch 0 decision could be taken differently,
   and no case aims at it. Each top-level case draws one pilot phase in
   CI. With `CASE_DRAW=2`, `glitch_clock` fails: after a three-pulse glitch
   the receiver model restarts branch 0 one link frame earlier than the
   design (`runs/2026-12-22-lane-control.md`, section 6). The cases
   `taps_meet_reset` and `taps_meet_hole` show their fault only for the
   release times and draws they were made with.
7. A returning branch is READY 39.3 carrier frames (1.79 ms) after its
   first written frame, up to 43.3 in the model's returns, more than the 16
   frames that were planned. The specification gives it as the rejoin
   time (lane control, Rejoin time).
8. Front end 1's receive margin is not established. Its lanes use the
   DELAYG setting that carries the edge clock bridge, but the bridge's
   delay is not characterised in anything read here, and the data sheet's
   grade 8 receive window was not read; front end 0's margin rests on the
   High-Speed I/O Interface technical note's 0.32 ns window at 400 MHz
   (`runs/2026-12-23-receive-budget.md`).
9. The host bus budgets pass on routed delays, but the clock tree's delay
   is not modelled by nextpnr or the Trellis database and is assumed to be
   0 to 1.5 ns (the budgets hold up to 3.358 ns), the I/O buffer figures
   are the Trellis database's for side I/O cells, and the WE input
   register was placed 41 columns from its pin. nextpnr times the
   falling-edge output registers against half a cycle, so host_clk reads
   99.68 to 100.02 MHz on the routed runs; the timing check takes the
   reported figure.
10. Not built: the combining mode, which is a field upgrade after the
    release.
11. Release checks not yet run: the gate-level smoke test, the four-state
    Icarus run and the clock crossings bounded in routed delays. The
    crossing list's entries for the register file's read data rest on
    `link_rst` reaching its synchronizer less than one `dp_clk` cycle
    after a datapath reset reaches the read data, which no flow step
    bounds. The pulse synchronizer's proof needs a source reset of at
    least three `dp_clk` periods, which the front end's fabric reset gives
    by its sequence, not by a check. The long top-level cases
    `shipping_frame` (2,048-sample carrier frame) and `dma_full` (a whole
    capture by DMA) run outside CI.
12. Weak spots of the checks. The reset copies are still a netlist edit of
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
    for DELAY of 512 or more, not by a check. The statistic's scenarios
    contain no step of a path delay, so run 8 does not exercise the relock
    stage. The allowed bits reach the start at boundaries, while a set
    loaded at once when the lane has no active branch changes the
    datapath's set between them, so a start that becomes takeable within 8
    ticks of such a load can differ between the model and the RTL. The
    withdrawal of a start at index + 3,072 is exercised by the lane control
    testbench and a model test only. Where a start ends a LOST run with an
    aligner held, the top-level checker skips the LOST words before it, since
    the model places such a start to within a few ticks.
