# What simulation did not see

Three places where the simulated design and the built one differed were
closed or put under a check, on commits 5f28f83 to the commit of this
record (Verilator 5.046, Yosys 0.69, nextpnr-ecp5 0.11.1).

## Carry cells of the pilot search

The search's accumulators are CCU2C cells whose LUT functions also apply
the sign, weight or gate of the operand. Synthesis built them from the
cells, while every simulation ran the plain sums, so a wrong INIT value
was never simulated. `lane_search_chain` now builds the cells whenever
CARRY_CELLS is defined, which the file does itself under SYNTHESIS, and `tb/lane`,
`tb/lane_control` and `tb/top` define it and read `ecp5/cells_sim.v` from
`yosys-config --datdir`. The scripts stop when the file is missing:

    run.sh: no cell models at /nonexistent/yosys/ecp5/cells_sim.v

A copy with one LUT entry of the subtracting cell changed (96AA to 96AB)
fails both the lane control check (`clean`, 117,432 mismatches) and the
lane co-simulation (`channel_loss`, `tb_lane.sv:181: Assertion failed ...
mismatch`). A Verilator bench outside the repository ran the three chain
modes against the plain expressions on 200,000 random operands with no
difference. With the cells, `tb/lane/run.sh` passed 11 of 11 cases and
`tb/top/run.sh all` 12 of 12 cases and its self-test.

## Lane control cases

The harness kept the samples of a skipped frame, so after one pass
through the index space (79,872 samples, 1.77 ms) a CRC hole read the
previous pass's samples as valid. It now clears the skipped indices. The
`hole` case lies in the first pass and records the same file as before.
In the new `wrap` case the former harness showed branch 0 valid on 27
ticks of a hole (ticks 84,640 to 84,666) and no switch.

Four cases were added. Each was chosen by running the model with the
constant in question changed and keeping a configuration whose commands
changed, then confirmed on a broken copy of the RTL.

| Case | Frame | Ticks | What it reaches |
|---|---|---|---|
| bounds | 512 | 42,909 | relative timing between the lock bound (1,024) and the hold bound (4,096), in gear 1 and in TRACK, at 13 dB |
| alias | 2,048 | 33,910 | the step average reaches the alias limit at tick 17,380 (5 dB), and the standby relocks at stage 1 |
| wrap | 512 | 85,659 | start at index 79,353, the standby set on the pilot at index 0, CRC holes on both branches after a whole pass |
| wrap_pilot | 512 | 20,409 | the standby's pilot found two indices after the wrap |

`tb/lane_control/run.sh` now builds six broken copies and requires each
to differ from the model in its cases. Before the new cases, the lock and
hold bound copies and the control's index span copy gave 0 mismatches in
all six recorded cases of frame 512.

    lock_bound     caught by bounds: 42909 ticks, 42909 checks, 23614 mismatches
    hold_bound     caught by bounds: 42909 ticks, 42909 checks, 28831 mismatches
    alias_limit    caught by alias: 33910 ticks, 33910 checks, 8 mismatches
    control_span   caught by wrap: 85659 ticks, 85659 checks, 1 mismatches
    search_span    caught by wrap_pilot: 20409 ticks, 20409 checks, 1 mismatches
    carry_cell     caught by clean: 38409 ticks, 38409 checks, 117432 mismatches
    run.sh: every broken copy caught

The self-test was seen to fail with `lock_bound` listed against `clean`
(`run.sh: 1 broken copies passed`). The run takes 5 min 23 s instead of
2 min 41 s.

## Reset copies

The floorplan script moves the 586 logic inputs of the datapath reset off
its DCCA network (144, 146, 140 and 143 in lanes 0 to 3 to copies 0 to 3
of the last stage, 13 in the front ends, host bus and transmitter to
copy 4). No simulation sees that edit. It cannot be written in the RTL
with the lane as it is, because the lane takes one reset port, used both
as a synchronous reset that synthesis maps onto the slices' LSR and as a
logic input, and which use ends where is decided by the mapper. A
gate-level run of the floorplanned netlist was not made either, because
the Yosys models have no DP16KD and the packed netlist would need models
of the packed cells.

The edit is checked instead, in two places. The script stops the run
unless the DCCA's enable is tied high and every copy has the type,
settings, clock, set and reset, enable and data nets of the register that
feeds the DCCA, and unless only set and reset inputs are left on the
network. `make pack` runs the script after packing without placement
(`flow/floorplan_pack.py` through `--run`), writes the netlist handed to
the placer, and `tools/check_resets.py` compares it with the packed one.

    check_resets: u_resets.u_dp_rst_buffer drives 18403 set and reset inputs, fed by u_resets.dp_rst_stage[4]
    check_resets:  144 logic inputs moved to u_resets.dp_rst_stage[0]
    check_resets:   13 logic inputs moved to u_resets.dp_rst_stage[4]
    check_resets: PASS

A synthesized netlist with copy 2 loading from the first synchronizer
stage stopped the script (`RuntimeError: floorplan:
u_resets.dp_rst_stage_TRELLIS_FF_Q_3 on u_resets.dp_rst_stage[2] differs
from u_resets.dp_rst_sync_TRELLIS_FF_Q ...`), and a floorplanned netlist
with one input of lane 2 moved to `u_resets.dp_rst_early` failed the
comparison. The script makes its moves in the same order as before. No
full-size run was made to confirm that a seed places and routes as
before. The comparison is added to CI as the check `resets`. Its make
target was run, the CI suite was not.

## Before and after

| Gap | Before | After |
|---|---|---|
| Search carry chains | plain sums in every simulation | CCU2C models in `tb/lane`, `tb/lane_control` and `tb/top`, a wrong LUT entry caught |
| Lane control cases | 8 cases, the bound, alias and index span copies pass them | 12 cases, six broken copies caught |
| Skipped frame after a pass | read as valid (27 ticks in `wrap`) | cleared |
| Reset logic inputs | moved unchecked before placement | moves checked by the script and by `check_resets.py` in `make pack` and CI |

The checks on the final state: `make lint` (38 units and the read_slang
elaboration clean), `tb/lane_control/run.sh` (12 cases, 927 measurement
vectors, 0 mismatches, every broken copy caught), `tb/lane/run.sh` (11 of
11), `tb/top/run.sh all` (12 of 12 and the self-test), the flow tests (36
passed), the model tests (212 passed, 2 expected failures), and `make
synth pack` (65,210 TRELLIS_COMB, 52,805 TRELLIS_FF, 136 DP16KD, 96
MULT18X18D, the same as e2af501, and the clock and reset checks pass).
`make test` was not run.

## Still unchecked

- The placed netlist is still not simulated. The argument that it equals
  the simulated design rests on the structural comparison above and on
  synthesis.
- A change of the wrap base (WRAP_BASE) by one is still caught by no
  recorded case (0 mismatches in `wrap` and `wrap_pilot`), because it
  changes a result only for an offset exactly on a bound across the wrap.
  It rests on the SAT miter of "Lane control: RTL against the model,
  out-of-context timing and area", section 3.
- The new cases were found for the current model and RTL. A change of the
  loop or of the search can move them off their conditions, and the
  broken-copy run then fails until a case is chosen again.
- The bounds and alias cases run below the pilot SNR floor (13 and 5 dB),
  because the noise is what carries the loop across those limits.
