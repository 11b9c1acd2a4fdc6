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

`build/` is a scratch folder. Every result in it is rebuilt from committed
files by the targets above. Stages are redone when the content of their
inputs changes.

## Status

The figures below come from the runs named with them, and each names the
commit of the design it was made on.

| Item | Target | Result | Run |
|---|---|---|---|
| Residual step at a switch | 1/32 sample and 1 degree on 99% of events at or above the floor | 99.84% of 1,242 switches inside the bar, p99 0.0211 sample and 0.641 degree, all 189 quality scenarios switch, result PASS (model of f858748) | `runs/2026-12-21-switch-statistic.md`, run 5 |
| Pilot SNR floor | fixed in the model first | 20 dB Es/N0 on each branch | specification, Pilot SNR floor |
| Latency | under 80 us, constant within one sample | 58.28 us to the output tick at the shipping DELAY in the model; latency window spreads of 0.06 to 0.62 sample in the top-level cases, across switches | statistic run 5; `runs/2026-12-21-latency-drift.md` |
| Output matches the model | sample for sample | 12 of 12 top-level cases pass, every sample and state word on all four carriers and the latency check (46ca346) | `tb/top/run.sh all` |
| Lane RTL against the lane model | word for word | 11 of 11 co-simulation cases, up to 118,770 words each (46ca346) | `tb/lane/run.sh` |
| Lane control RTL against its model | command for command | 8 of 8 recorded cases and 927 measurement vectors, 0 mismatches (46ca346) | `tb/lane_control/run.sh` |
| Unit testbenches | pass | front end, FIFO, transmitter, host (974 checks), pacer, intake (four seeds of 100,000 words, three broken copies caught) all pass | `tb/*/run.sh` |
| Host register handshake | model-checked | 1,019,329 states, no error | `make model` |
| Out-of-context timing, a third above each clock | 122 MHz on dp_clk, 200 MHz on fe_sclk and tx_sclk, 133 MHz on host_clk | met by fe_core, tx_core, host_bus, host_regs (seed 1 on a51876f), the lane datapath units (pacer 122.7 and 123.8 MHz on c8bd69a), lane_control (137.8 to 144.8 MHz on seeds 1 to 4, c15c53d), lane_aligner (142.7 and 141.4 MHz, e91a72b) and lane_intake (350.6 MHz, 501a322) | `runs/2026-12-21-tx-ooc.md`, `runs/2026-12-21-lane-datapath-ooc.md`, `runs/2026-12-21-area.md`, `runs/2026-12-21-floorplan.md` |
| Fit | the whole design on the LFE5U-85F | pack 65,210 of 83,640 combinational cells (78.0%), 52,805 flip-flops, 136 of 208 DP16KD, 96 of 156 MULT18X18D (e2af501) | `runs/2026-12-21-floorplan.md` |
| Full-size place and route | every clock met with real I/O | routed and packed into a bitstream on the committed seed of e2af501: dp_clk 87.29 MHz (FAIL), host_clk 100.02, tx_sclk 146.89 (FAIL), fe0_sclk 174.61, fe1_sclk 192.12, the 300 MHz edge clocks and ref_fabric pass, no hold violation; 13b1081 routed on three of four seeds (dp_clk 80.0 to 85.4 MHz) | `runs/2026-12-21-floorplan.md` |
| Pins | every port on its pin and standard | 52 port bits placed by the pin plan, checked by `flow/check_pins.py` | `make test` |
| CI | green, about 20 minutes | 24 passed, 0 failed, no known misses; 616 s on a clean clone of 46ca346 with an empty HOME (model tests 242 passed and 2 expected failures) | `.ci/run` |

## Known issues

Each item is open, with its reason. The checks that fail because of them
are listed in `tests/known_failures.txt` or marked as expected failures in
the tests, and still run.

1. dp_clk misses 92 MHz at full size. The whole design routes and packs
   into a bitstream, and dp_clk reaches 87.3 MHz on the committed seed of
   e2af501 (`runs/2026-12-21-floorplan.md`). The attempts recorded there
   are the free placement of c8bd69a (43.5 MHz estimated, never routed),
   the floorplan with the aligner, intake and reset changes (75.6 to
   81.1 MHz on three seeds of 4519c45), the reset copies and the FIFO
   conversion (71.9 to 84.0 MHz on three seeds of 0495184 and 80.0 to
   85.4 MHz on three seeds of 13b1081), and registers kept apart across
   lanes (87.3 MHz on e2af501). The worst path is now the switch's
   selection, from an aligner's valid flag through seven LUT levels to the
   chosen sample. Each unit meets 122 MHz out of context, but in the full
   device a lane spreads over a band of about 30 by 95 tiles, and most of
   each worst path (62 to 95%) is routing. Next: registers on the unit
   boundaries inside a lane (the aligners' flags to the switch, the
   correlator to the control), the aligner's position loop over two
   cycles, and regions for the units inside each band.
2. The quality estimate scatters. Its gain table is derived for pilot
   positions within half a sample, while the lane allows about 0.8, so a
   single 30 dB pilot at 100 kHz can read as low as 12 dB, and two aligned
   branches at 25 dB read 12 dB or more apart on 3.3% of pilot pairs (a
   model test of branches above the floor is marked as an expected
   failure). Quality switches come near the bottom of a fade (median true
   SNR 12.5 dB).
3. The start and the pairing of pilots are decided in the branch index
   domain (review finding F4), but write events still reach the model a
   link frame at a time and the RTL cycle by cycle, so a branch 1 start
   event within a link frame of a branch 0 decision could be taken
   differently, and no case aims at it. Each top-level case draws one
   pilot phase in CI. The 2,048-sample case `shipping_frame` runs outside
   CI (`tb/top/run.sh shipping_frame`). With `CASE_DRAW=2`, `glitch_clock`
   fails: after a three-pulse glitch the receiver model restarts branch 0
   one link frame earlier than the design, and a pilot at the search's fill
   time is found by the model and rejected by the RTL
   (`runs/2026-12-22-lane-control.md`, section 6).
4. A returning branch is READY 39.3 carrier frames (1.79 ms) after its
   first written frame, up to 43.3 in the model's returns, more than the 16
   frames that were planned (specification, lane control, Rejoin time;
   `runs/2026-12-22-lane-control.md`).
5. Not built yet: the branch quality monitors, the switch-event capture,
    the DMA engine and its read-ahead FIFO, and the combining mode. The DMA
    window reads 0 and flags an error.
6. The host bus pin budgets (WAIT and read data) are written from assumed
    host figures and have not been checked against routed delays. WAIT may
    not close without a faster clock path. nextpnr times the bus's output
    and enable registers in the I/O cells on the rising edge, although the
    configuration clocks them on the falling edge (CLKOMUX INV), so the
    fabric-to-I/O paths, which have a whole cycle, are reported against
    half a cycle. host_clk's reported figure (97.6 to 107.1 MHz over the
    routed seeds) comes from such a path; the timing check still takes
    the reported figure.
7. Release checks not yet run: full-length Verilator runs, the gate-level
    smoke test, the four-state Icarus run and line coverage. Four seeds
    have been run, but no clock crossing has been bounded in the routed
    delays yet.
8. Weak spots of the checks: the lane control's recorded cases do not
    reach a timing error between its two lock bounds, nor a wrap constant
    off by one (covered only by a SAT proof in the run record), nor the
    loop's alias step, and they do not notice a wrong number of list pops.
    The search's carry chains are instantiated cells, proved equal to the
    plain sums only against the tool's own cell model, and the simulations
    run the plain sums. The lane control harness does not clear the
    samples of a skipped frame, so a CRC hole after the first wrap of the
    index space would read stale samples as valid. No top-level case
    drives quality, manual or lockout switching, the interrupt pin or
    2,048-sample frames. The floorplan script edits the netlist before
    placement (the reset's logic inputs moved to per-lane copies of its
    last stage), which no simulation sees; the copies load on the same
    edge, but that equality rests on the RTL and the script, not on a
    check of the placed netlist. The pilot search's sample stores still
    carry their collision bypass, because an assertion probe found a read
    and a write meeting at address 0 after reset.
9. Thin margins: the pacer meets 122 MHz out of context by 0.6% and 1.5%
    only, and the measurement ends at most 258 cycles after its start,
    with no room left to pipeline the CORDIC further.
10. tx_sclk misses 150 MHz on some seeds (146.9 MHz on the committed seed
    of e2af501, 139.6 and 144.8 MHz on two seeds of 13b1081). The worst
    path runs from the framer's group register to its stage LUT RAM, with
    4.5 to 5.1 ns of routing over 13 to 15 tiles in the transmitter's
    corner. host_clk passes on the committed seed by 0.02 MHz.
11. router2 converges slowly and not on every seed: 267 to 763 iterations
    (16 to 40 minutes of router2) where it converged, and seed 3 of
    0495184 and seed 4 of 13b1081 were stopped at iterations 906 and 846
    with 57 and 35 overused wires.
