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

The figures below come from the runs named with them. The design is at
commit 851f9bf unless a figure says otherwise.

| Item | Target | Result | Run |
|---|---|---|---|
| Residual step at a switch | 1/32 sample and 1 degree on 99% of events at or above the floor | 99.84% of 1,242 switches inside the bar, p99 0.0207 sample and 0.640 degree; the run still reports FAIL (quality switches, see known issues) | `runs/2026-12-21-switch-statistic.md`, runs 2 to 4 |
| Pilot SNR floor | fixed in the model first | 20 dB Es/N0 on each branch | specification, Pilot SNR floor |
| Latency | under 80 us, constant within one sample | 58.27 us to the output tick at the shipping DELAY in the model; latency window spreads of 0.06 to 0.62 sample in the top-level cases, across switches | statistic; `runs/2026-12-21-latency-drift.md` |
| Output matches the model | sample for sample | 12 of 12 top-level cases pass, every sample and state word on all four carriers and the latency check | `tb/top/run.sh all`, `runs/2026-12-21-latency-drift.md` |
| Lane RTL against the lane model | word for word | 10 of 10 co-simulation cases, up to 118,770 words each | `tb/lane/run.sh` on e78a901 and 851f9bf |
| Lane control RTL against its model | command for command | 7 of 7 recorded cases | `tb/lane_control/run.sh` on e78a901 |
| Unit testbenches | pass | front end, FIFO, transmitter, host (974 checks), pacer all pass | `tb/*/run.sh` |
| Host register handshake | model-checked | 1,019,329 states, no error | `make model` |
| Out-of-context timing, a third above each clock | 122 MHz on dp_clk, 200 MHz on fe_sclk and tx_sclk, 133 MHz on host_clk | met by fe_core, tx_core, host_bus, host_regs (seed 1 on a51876f) and the lane datapath units; missed by lane_control (120.9 MHz, seed 1 on 851f9bf) | `runs/2026-12-21-tx-ooc.md`, `runs/2026-12-21-lane-datapath-ooc.md`, `runs/2026-12-21-lane-control.md` |
| Full-size place and route | every clock met with real I/O | not reached: the pack step reports 96,877 of 83,640 combinational cells (115%) | `runs/2026-12-21-full-seed1.md`, second pack |
| Pins | every port on its pin and standard | 52 port bits placed by the pin plan, checked by `flow/check_pins.py` | `make test` |
| CI | green, about 20 minutes | 21 passed, 0 failed, 2 known misses; 770 s of checks (synthesis 744 s) on a clean clone of 4580bbe with an empty HOME | `.ci/run` |

## Known issues

Each item is open, with its reason. The checks that fail because of them
are listed in `tests/known_failures.txt` or marked as expected failures in
the tests, and still run.

1. The design does not fit the device. At e78a901 synthesis gives 88,743
   LUT positions (a CCU2C counting two), and the pack step reports 96,877
   of 83,640 combinational cells (115%). The four lane controls took 58,449
   positions before a first reduction of 8%, about 3.5 times their share
   of the correlator estimate. Sharing the pilot refinement and measurement engines
   across the four lanes is the next step. Until then no full-size place
   and route, clock timing, hold figure, placement picture, bitstream or
   seed comparison exists, and the floorplan is untested.
2. The lane control misses its out-of-context target: 120.9 MHz on seed 1
   at 851f9bf (115 to 119 MHz on four seeds before the search-event fix),
   against 122 MHz (dp_clk itself is 92 MHz). Its worst paths are the set
   check's pilot-list priority and routing.
4. The quality estimate scatters. Its gain table is derived for pilot
   positions within half a sample, while the lane allows about 0.8, so a
   single 30 dB pilot at 100 kHz can read as low as 12 dB, and two aligned
   branches at 25 dB read 12 dB or more apart on 3.3% of pilot pairs (a
   model test of branches above the floor is marked as an expected
   failure). Quality switches come near the bottom of a fade (median true
   SNR 12.5 dB).
6. The start of output and the pairing of the branches' pilots depend on
   when a pilot is found, and the RTL finds it about 170 cycles after the
   model. The test cases keep pilot arrivals away from the deciding
   boundaries and use 1,024-sample carrier frames (review finding F4).
7. In one statistic scenario (678) the standby never becomes READY, and a
   hard failure switches unaligned with a 5.72-sample step.
8. READY rises one carrier frame later than the specification's tick after
   a set (a test marked as an expected failure). Acquisition takes about 39
   carrier frames (1.8 ms), more than the 16 that were planned.
9. Not built yet: the branch quality monitors, the switch-event capture,
    the DMA engine and its read-ahead FIFO, and the combining mode. The DMA
    window reads 0 and flags an error.
10. The host bus pin budgets (WAIT and read data) are written from assumed
    host figures and have not been checked against routed delays. WAIT may
    not close without a faster clock path.
11. Release checks not yet run: full-length Verilator runs, four seeds,
    the gate-level smoke test, the four-state Icarus run and line coverage.
12. Weak spots of the checks: the lane control's recorded cases do not
    reach a timing error between its two lock bounds, nor a wrap constant
    off by one (covered only by a SAT proof in the run record), and no
    top-level case drives quality, manual or lockout switching, the
    interrupt pin or 2,048-sample frames.
