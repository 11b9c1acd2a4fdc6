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
| Output matches the model | sample for sample | 12 of 12 top-level cases pass, every sample and state word on all four carriers and the latency check (3d19d46) | `tb/top/run.sh all` |
| Lane RTL against the lane model | word for word | 11 of 11 co-simulation cases, up to 118,770 words each (c15c53d) | `tb/lane/run.sh` |
| Lane control RTL against its model | command for command | 8 of 8 recorded cases and 927 measurement vectors, 0 mismatches (c15c53d) | `tb/lane_control/run.sh` |
| Unit testbenches | pass | front end, FIFO, transmitter, host (974 checks), pacer all pass | `tb/*/run.sh` |
| Host register handshake | model-checked | 1,019,329 states, no error | `make model` |
| Out-of-context timing, a third above each clock | 122 MHz on dp_clk, 200 MHz on fe_sclk and tx_sclk, 133 MHz on host_clk | met by fe_core, tx_core, host_bus, host_regs (seed 1 on a51876f), the lane datapath units (pacer 122.7 and 123.8 MHz on c8bd69a) and lane_control (137.8 to 144.8 MHz on seeds 1 to 4, c15c53d) | `runs/2026-12-21-tx-ooc.md`, `runs/2026-12-21-lane-datapath-ooc.md`, `runs/2026-12-21-area.md` |
| Fit | the whole design on the LFE5U-85F | pack 66,681 of 83,640 combinational cells (79.7%), 136 of 208 DP16KD, 96 of 156 MULT18X18D (c8bd69a) | `runs/2026-12-21-area.md` |
| Full-size place and route | every clock met with real I/O | placed on seed 1 (dp_clk estimate 43.5 MHz, host_clk 78.4 MHz, the 150 and 300 MHz clocks pass); routing has not converged on any attempt (c8bd69a) | `runs/2026-12-21-full-size.md` |
| Pins | every port on its pin and standard | 52 port bits placed by the pin plan, checked by `flow/check_pins.py` | `make test` |
| CI | green, about 20 minutes | 23 passed, 0 failed, no known misses; 590 s of checks on a clean clone of c15c53d with an empty HOME | `.ci/run` |

## Known issues

Each item is open, with its reason. The checks that fail because of them
are listed in `tests/known_failures.txt` or marked as expected failures in
the tests, and still run.

1. The full-size design does not route yet. It fits (79.7% of the
   combinational cells), but the placer spreads each lane over the die,
   and every router attempt of `runs/2026-12-21-full-size.md` diverged or
   stalled, with the overuse concentrated where the lanes interleave. No
   routed Fmax, hold slack, bitstream or seed comparison exists. The
   placement estimate of dp_clk is 43.5 MHz against 92 MHz and of
   host_clk 78.4 MHz against 100 MHz. Hard bands of one lane each did not
   place within the session, so the next attempt gives the bands slack and
   lets router2 with its alternate weights run to convergence.
2. The quality estimate scatters. Its gain table is derived for pilot
   positions within half a sample, while the lane allows about 0.8, so a
   single 30 dB pilot at 100 kHz can read as low as 12 dB, and two aligned
   branches at 25 dB read 12 dB or more apart on 3.3% of pilot pairs (a
   model test of branches above the floor is marked as an expected
   failure). Quality switches come near the bottom of a fade (median true
   SNR 12.5 dB).
3. The start of output and the pairing of the branches' pilots depend on
   when a pilot is found, and the RTL finds it about 210 to 245 cycles
   after the model. The test cases keep pilot arrivals away from the deciding
   boundaries and use 1,024-sample carrier frames (review finding F4).
4. In one statistic scenario (678) the standby never becomes READY, and a
   hard failure switches unaligned with a 5.72-sample step.
5. READY rises one carrier frame later than the specification's tick after
   a set (a test marked as an expected failure). Acquisition takes about 39
   carrier frames (1.8 ms), more than the 16 that were planned.
6. Not built yet: the branch quality monitors, the switch-event capture,
    the DMA engine and its read-ahead FIFO, and the combining mode. The DMA
    window reads 0 and flags an error.
7. The host bus pin budgets (WAIT and read data) are written from assumed
    host figures and have not been checked against routed delays. WAIT may
    not close without a faster clock path.
8. Release checks not yet run: full-length Verilator runs, four seeds,
    the gate-level smoke test, the four-state Icarus run and line coverage.
9. Weak spots of the checks: the lane control's recorded cases do not
    reach a timing error between its two lock bounds, nor a wrap constant
    off by one (covered only by a SAT proof in the run record), nor the
    loop's alias step, and they do not notice a wrong number of list pops.
    The search's carry chains are instantiated cells, proved equal to the
    plain sums only against the tool's own cell model, and the simulations
    run the plain sums. The lane control harness does not clear the
    samples of a skipped frame, so a CRC hole after the first wrap of the
    index space would read stale samples as valid. No top-level case
    drives quality, manual or lockout switching, the interrupt pin or
    2,048-sample frames.
10. Thin margins: the pacer meets 122 MHz out of context by 0.6% and 1.5%
    only, and the measurement ends at most 258 cycles after its start,
    with no room left to pipeline the CORDIC further.
