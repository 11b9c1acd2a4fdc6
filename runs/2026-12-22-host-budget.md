# Host bus pin budgets from the routed design

The pin budgets of the host bus were computed from the full-size run of
commit e2af501 on seed 1 (input hash 8ed99cc4bf969f60, nextpnr-0.11.1),
with the new `flow/host_budget.py`. The script loads the routed design into
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --no-place --no-route --run`,
walks the bound pips of the bus clock and of every bus I/O register, and
adds the I/O buffer and I/O register figures of the Project Trellis timing
database of speed grade 8, which nextpnr does not model. The global buffer
and the primary clock tree have no delay in either, so they are assumed at
0.0 to 1.5 ns. The host figures H7 to H9 are the assumed ones of the
interface specification.

    python3 flow/host_budget.py build/e2af501/routed.json --title "e2af501 seed 1"

The walked routes agree with nextpnr's own report of the same run: the 17
direct paths from the fabric into the `host_ad` data and WAIT registers
arrive at exactly the delays of its detailed net timings (route plus 0.395
ns clock to output), and the WE route takes its 2.419 ns.

## Cause and fix

The clock pin (AB2) has no dedicated path to the global network, and its
route to the global buffer in the middle of the bottom edge takes 2.139 to
2.285 ns. With the input buffer, `t_clk` is 3.160 to 3.389 ns before the
tree, and WAIT's clock-to-pad path through the I/O register and the
LVCMOS33 buffer adds 3.3 ns. WAIT, launched on the rising edge one cycle
before the host samples it, missed its 6.0 ns even with no tree delay.

    | wait       | setup   | host_wait    | t_clk + t_out < 6.000        |     8.166 |   -2.166 | FAIL   |
    No clock tree delay lets every check hold.

and with `--tree 0 0`:

    | wait       | setup   | host_wait    | t_clk + t_out < 6.000        |     6.666 |   -0.666 | FAIL   |

WAIT is now launched from a falling-edge I/O register at X+0.5, one and a
half cycles before the host samples it, like the read data. The host still
samples the previous value half a cycle after the launch, so the clock and
output paths must take 5.0 to 11.0 ns. The same window applies to the read
data of a DMA burst, whose beats change every cycle. The interface
specification had given the read data's hold as met by any delay, which is
true only of register reads. The path from `wait_out` into the WAIT
register is now a half cycle, which nextpnr times as a whole one because it
takes every I/O register as rising-edge. `flow/host_budget.py` times it at
the edges of the configuration.

The unit testbench's monitor now requires WAIT to change at falling edges
only, and its host model samples the outputs 8 ns after the launching edge.
Without that delay the model saw WAIT one edge early, and a register read
took 12 cycles instead of 13 while every check still passed.

## Run of the changed design

The changed design (commit c4ab56a) was run at full size on seed 1, with
nextpnr given `--threads 3` on top of the Makefile's options, so that it
kept to three cores.

    make full BUILD=build/flow-wait PNR_OPTIONS='$(DEVICE) --lpf $(LPF) --placer static
        --pre-place $(FLOORPLAN) --router router2 --router2-alt-weights
        --freq $(UNCONSTRAINED_MHZ) --threads 3'

Its summary names commit 5847295 with local changes, because the later
commits and the edit in the working tree changed only documents and the
timing check, which the run read when it wrote its reports. The input hash
is 1a9ec62bb7a62692. Placement, routes and every clock's figure are the
same as in the run of e2af501 (`host_clk` 100.02 MHz, `dp_clk` 87.29 MHz
and `tx_sclk` 146.89 MHz, which still fail), and the bus figures read from
it equal those of e2af501 apart from the edge of the WAIT register. The
script passed on it:

    | wait       | setup   | host_wait    | t_clk + t_out < 11.000       |     8.166 |    2.834 | PASS   |
    | wait       | hold    | host_wait    | t_clk + t_out > 5.000        |     6.097 |    1.097 | PASS   |
    | fabric     | data    | host_wait    | rising to falling, 5.0 ns    |     2.636 |    2.217 | PASS   |
    Every check holds for a clock tree of 0.000 to 3.358 ns.
    host_budget: PASS

`make full` then failed on nextpnr and the timing check only:

    report: nextpnr failed (exit code 1)
    report: timing check failed (exit code 1)
    report: seed1 FAIL

## Before and after

The before column is the run of e2af501, the after column that of c4ab56a.

| Check | Requirement | Before, slack ns | After, slack ns |
|---|---|---:|---:|
| WAIT setup | rising: below 6.0 ns, falling: below 11.0 ns | -2.166 | 2.834 |
| WAIT hold | rising: above 0.0 ns, falling: above 5.0 ns | 6.097 | 1.097 |
| `wait_out` into the WAIT register | rising: 10.0 ns, falling: 5.0 ns | 7.217 | 2.217 |
| read data setup | below 11.0 ns | 2.834 | 2.834 |
| read data hold (DMA) | above 5.0 ns | 1.097 | 1.097 |
| input setup (`host_we_n`) | `t_clk - t_in` above -1.0 ns | 0.795 | 0.795 |
| input hold (`host_ad[0]`) | `t_clk - t_in` below 5.742 ns | 1.858 | 1.858 |
| tree range for which every check holds | | none | 0.000 to 3.358 ns |

A small wrapper of `host_pads` with one register stage in the fabric (not
committed) was also synthesized and placed and routed with the changed RTL,
with the bus pins of the LPF. The script read the falling-edge
configuration of the WAIT register from that design and passed, with the
same clock and output figures and 0.214 ns of slack on the half cycle into
the WAIT register, whose driver the placer put at the other end of the
edge.

## nextpnr's view of the falling-edge registers

nextpnr reports `host_clk` at 100.02 MHz, with the enable path of the
`host_ad` registers as its critical path against half a cycle:

    Info: Critical path report for clock '$glbnet$host_clk$TRELLIS_IO_IN' (negedge -> posedge):
    Info:    routing  3.53  4.90 Net u_host.u_bus.drive_TRELLIS_FF_DI_Q_LUT4_D_Z (60,93) -> (11,95)
    Info:      setup  0.10  5.00 Source u_host.u_pads.g_ad[6].u_buffer$IOL.TSDATA0

The register captures on the falling edge (CLKOMUX INV), so the real
requirement is a whole cycle, with 4.912 ns of slack. The timing check
keeps nextpnr's half cycle, which is stricter, and no exception was added.
It now prints a note for such a path:

    check_timing: note: $glbnet$host_clk$TRELLIS_IO_IN: critical path ends at I/O register u_host.u_pads.g_ad[6].u_buffer$IOL.TSDATA0, which nextpnr times on the rising edge whatever its configuration

## Not checked

- The run of c4ab56a used `--threads 3`, so its input hash differs from
  that of a plain `make full`. The other seeds were not run.
- The global buffer and the clock tree are assumed. The I/O timing tables
  of the ECP5 family data sheet were not available.
- The Trellis figures are those of the side I/O cells, applied to the
  bottom-edge cells that hold the bus registers, and of one LVCMOS33 drive
  setting.
- The window's limits are checked only against routed delays. The
  testbench runs with one output delay inside the window.
