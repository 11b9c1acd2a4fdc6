# Lane control: READY after a set, scenario 678 and the rejoin time

## 1 READY one frame late after a set

Before its set command acts, the standby reads nothing valid, so every tick
from the last decision to the set showed it invalid while its window was
open. The first decision after the set took that as a hole. The flag
stayed unused through stages 0 and 1, and the first gear frame then went to
the recovery instead of gear 0's count, so READY rose at the status tick of
the 38th frame after the set boundary instead of the 37th. The model
(`model/lane_control.py`) and the RTL (`lane_control`) did the same, so the
co-simulations agreed, and only `test_ready_after_set_and_36_gear_frames`
(an expected failure) saw it.

The set now clears the hole evidence up to its own tick (*b* - 2): the model
moves the standby's check mark to the set tick, and the RTL clears
`invalid_check` of the set branch from the set's third cycle through the
first cycle of tick *b* - 2. The specification's table of acquisition
events says so. Before and after, on the `forced` run of `tests/test_lane.py`
(*F* = 512, set at tick 2093):

| Model | Set boundary | First READY | Frames from the set boundary |
|---|---|---|---|
| c0f39de | 2095 | 21,936 | 38 and 385 ticks |
| 4c81948 | 2095 | 21,424 | 37 and 385 ticks |

The expected failure is removed and the test passes. With the old model the
test fails again (`first_ready == set_boundary + READY_FRAME * FRAME +
STATUS` does not hold). The lane co-simulation catches the RTL: with the new
model and the old `lane_control.sv` in a copy, `tb/lane/run.sh
channel_forced channel_loss` gave 16,914 and 26,714 mismatches (FAIL). The
lane control harness's recorded cases did not change (their READY ticks are
the same before and after), because the harness keeps the standby valid
before its set, so they do not check this.

## 2 Statistic scenario 678

The scenario is a hard failure of branch 0 (31.2 dB, 12.7 kHz) with branch 1
at 21.5 dB and 52.4 kHz. Tracing the model showed the active's quality at 0
in every frame after the start, so the loop never ran, the standby stayed in
LOCK at stage 0 and went back to SEARCH after its quality fell with a drift
of the pilot away from the window. The cause was one pilot of branch 0:

    decide 4279  trigger 4207  peak_at 4227  peak 5177  pilot 74793
    best lag over -40..40: +13, magnitude about 9,400; lags -8..8: at most 805

The detector's metric has a broad top, and its first largest value lay 13
samples before the pilot's, outside the refinement's 17 lags, so the best
lag was noise and the pilot index 8 samples early (74793 instead of 74801).
The start took the pilot before it, but the resynchronization after the
start placed the boundaries on this one. The active's pilot then started 8
samples after every window, its quality read 0, and the boundary never
followed it, because a boundary moves only on a found active. The hard
failure at 4.1 ms switched to a standby that had never been aligned
(5.72 samples, 125.5 degrees).

A study over 3,132 pilots of modelled branches at 10 to 30 dB, offsets of
-100, 0 and +100 kHz and random delays and clocks (three 4 ms channels per
point, branch 0 only, the search of c0f39de) compared the best lag's
magnitude with the peak metric *M*:

| Pilot index | Pilots | Best magnitude / M |
|---|---|---|
| within one sample of the pilot | 3,118 | at least 0.83, 1.30 for 99%, two below 1.0 |
| further off | 14 | at most 0.71 |

At 15 dB and above, 6 of 2,349 pilots were off, about one in 400. A pilot is
now found only when the best magnitude reaches *M*, in the model and in
`lane_search` (the peak is kept with the request, and the refinement
compares it with its final best). A rejected refinement still holds off new
triggers for *F*/2 samples.

Checks added, each seen to fail on the old code:

| Check | Passes | Fails on |
|---|---|---|
| `test_search_lists_no_pilot_off_its_position` | every listed pilot of scenario 678's branch 0 within one sample | c0f39de model: pilot 74793, 7.79 samples early |
| `test_scenario_678_hard_failure_is_hitless` | one switch, not a hit, inside the bar | c0f39de model: `[True] == [False]` |
| `tb/lane/run.sh channel_weak_pilot` | 36,850 words, 0 mismatches | new model with the old `lane_search.sv` in a copy: 3 mismatches, FAIL |

The co-simulation case uses scenario 678's channel with DELAY 2,560, at
which the weak pilot is found before the resynchronization in the RTL as
well. At DELAY 1,024 the RTL found it too late to matter and the case passed
with the old search. The case numbers branch 0's frames 7 higher than drawn.
With the drawn numbering the simulation stopped at cycle 1,115, before any
start, on the delay buffer's check `lane_buffer: bank 4 row 5 written and
read in one cycle`, with this control and with the one of c0f39de alike.
That is a datapath matter and was not looked into further.

The switch statistic was rerun on scenarios 640 to 699 (60 scenarios, 80
switch events, seed 2026, three workers) with the model before and after:

| Figure | c0f39de | 45a5411 |
|---|---|---|
| misses at or above the floor | 1 (scenario 678, 5.7171 samples, 125.510 degrees) | 0 |
| timing step, max at or above the floor | 5.7171 sample | 0.0246 sample |
| phase step, max at or above the floor | 125.510 degree | 0.428 degree |
| within bar | 98.57% of 70 | 100.00% of 70 |
| result | FAIL | PASS |

The whole statistic of 1,000 scenarios was not rerun. The same 60
scenarios on the model of 31d0043, with the start and boundary changes of
section 5, gave the same figures as 45a5411 except a phase step rms of
0.196 degree (0.194 before): 0 misses, 100.00% of 70 within the bar,
RESULT PASS.

## 3 Rejoin time

The rejoin time was measured on the model of 45a5411 with a short script
(below): 36 channels at *F* = 2048, both branches at 20 to 35 dB, each
branch's offset within 100 kHz and clock within 20 ppm, and a 200 us clock
stop of the standby at 0.4 ms. It runs from the tick of the first frame the
standby writes after the stop to the next rise of READY.

| Returns | Return to set (frames) | Set to READY | Return to READY | ms |
|---|---|---|---|---|
| 31 | 2.06 to 2.08 | 37.19 | 39.25 to 39.27 | 1.79 |
| 3 | 2.06 to 2.07 | 39.19 | 41.25 to 41.26 | 1.88 |
| 2 | 2.07 | 41.19 | 43.26 | 1.97 |

    rejoin frames min 39.25 median 39.26 max 43.26, 36 of 36 READY

The longer ones spent two or four more frames in gear 1, whose last four
frames must all be within the lock bounds. The specification gives these
figures as the rejoin time. The new test `test_returning_standby_rejoins`
checks the rule on a return at *F* = 512 (set within four frames, READY 37
frames and 385 ticks after the set boundary) and fails on the model of
c0f39de (READY at 43,952 instead of 43,440).

The script, run from the repository root:

    import sys, numpy as np, multiprocessing
    from model import channel, stats
    from model.lane import Lane, LaneConfig
    FRAME, STOP, GAP = 2048, 0.40e-3, 0.20e-3

    def one(seed):
        rng = np.random.default_rng([2027, seed])
        def branch(stop):
            return channel.BranchConfig(
                delay=float(rng.uniform(0, 16)), phase=float(rng.uniform(-180, 180)),
                cfo=float(rng.uniform(-100e3, 100e3)), ppm=float(rng.uniform(-20, 20)),
                snr_db=float(rng.uniform(20, 35)), first_frame=int(rng.integers(0, 4096)),
                start_time=float(rng.uniform(0, 0.5e-6)),
                failures=[channel.Failure("clock_stop", STOP, GAP)] if stop else [])
        end = 3.2e-3
        config = channel.ChannelConfig(duration=end + 0.1e-3, carrier_frame=FRAME,
                                       seed=int(rng.integers(1 << 31)), carriers=(0,),
                                       branches=[branch(False), branch(True)])
        inputs = stats.lane_inputs(channel.Channel(config), 0)
        lane = Lane(FRAME, LaneConfig())
        out = lane.run(inputs, [], end_time=end)
        back = int(np.searchsorted(out.time, inputs[1].time[inputs[1].time > STOP + GAP][0]))
        ready = lane.ctl.ready[0]
        rise = [t for t, v in zip(ready.ticks, ready.values) if v == 1 and t > back][0]
        return (rise - back) / FRAME

    with multiprocessing.Pool(3) as pool:
        print(sorted(pool.map(one, range(36))))

## 4 Checks of 45a5411

`tb/lane/run.sh`: 11 cases, 12 PASS lines and no FAIL (eight cases on
synthetic streams, the parity case with two checks, and the channel cases
`channel_forced`, `channel_loss` and `channel_weak_pilot`).
`tb/lane_control/run.sh`: 8 recorded cases with 0 mismatches and 927
measurement vectors with 0 mismatches. `tb/top/run.sh all`: 13 passed, 0
failed (12 cases and the self-test), run on the working tree of 45a5411
before `channel_weak_pilot` was added. `make lint`: 38 units and the
read_slang elaboration clean.

## 5 Start and pairing in the index domain (review finding F4)

Two decisions of the lane control depended on the cycle in which the
search's refinement ended, which in the RTL is about 205 cycles after the
deciding sample, or about 420 when it waits for the other branch's
refinement, and in the model at once. The pairing index *q* took the other
branch's last written index at that cycle, so at 512-sample frames, where
the pairing allows a quarter frame (128 samples), the RTL paired nothing:

    tb/lane/run.sh channel_short_frame, tree of 45a5411:
    word 511: got 02f46fc0 expected 06f46fc0 (cycle 4309)
    channel_short_frame: 30068 words, 19456 mismatches, switches 0, hits 0: FAIL

The start took a pilot when it was found, so a pilot found near the arming
boundary, or a branch 1 pilot within 128 ticks of a branch 0 pilot, could
start the output a frame apart in RTL and model.

Now the search reports each decision when its deciding sample is judged,
and the control takes the other branch's index for *q* then. A decision
takes part in the start at the write of the sample 256 after its deciding
sample, whether its pilot was found or rejected, and a branch 1 pilot waits
while a decision of branch 0 is open, instead of 128 ticks. The RTL stops
if a refinement has not ended by its start event, which no run did. The
model keeps its tick blocks to 16 ticks while a start may be issued. Before
that, a start issued within a long block reached the model's datapath only
after the block, 986 ticks late in `channel_loss`.

Drawing the pilot phase in the top-level cases then showed one more
dependence. In `dp_reset_unlock` with the drawn frame shift of 568 samples,
carrier 1's third segment (after the second datapath reset) failed from
sample 36952 on (`state 06, expected 02`): the standby was set a frame
earlier in the RTL than in the model. The model started at tick 1402 and
the RTL 11 ticks later (the model knows the design's ticks after a reset
only to some samples, which the testbench's segment alignment allows). The
resynchronization after the start took the next pilot only when it lay at
least 17 ticks ahead at the decision (tick 2419), which held in the RTL
(18) and not in the model (7), so the boundaries moved a whole frame
apart. The tree of 45a5411 fails the same way at this shift. The control
now places the next boundary one frame after the start tick, in place of
one announced before, and drops a set check or decision of the frame under
way. That boundary is on the start's pilot in both, whatever the start
tick. A first version also replaced a boundary announced within the tick
lag of the start, which the RTL had already signalled, and the recorded
case `lost` showed it (`MISMATCH tick 31711 frame_next 1, model 0`, start
at tick 31709). Such a boundary now stays, and its decision places the next
one on the start's pilot train, at least 132 ticks ahead.

The top-level cases now draw a shift of every carrier's transmit frame
start over a whole frame from their seed (`frame_shift: [0, 1022]`), which
moves the pilots of all lanes against the ticks together and keeps the
lanes' offsets to each other, on which the host triggers rely. The case
`shipping_frame` runs the 2,048-sample frame with the reset DELAY of
2,560, outside CI (`tb/top/run.sh shipping_frame`).

Checks added, each seen to fail on a planted fault:

| Check | Fails on |
|---|---|
| `test_start_event_follows_the_deciding_sample_by_256` | model with START_LEAD 255 |
| `test_branch_1_pilot_waits_for_an_open_decision_of_branch_0` | model without the wait for branch 0 |
| `test_start_places_the_next_boundary_a_frame_later` | model of 121b710 (`assert (1536 == (1402 + 512))`) |
| `tb/lane/run.sh channel_short_frame` | tree of 45a5411 (19,456 mismatches) |
| `tb/top/run.sh dp_reset_unlock` at shift 568 | trees of 45a5411 and 121b710 (`state 06, expected 02`) |

The other start tests, `test_first_boundary_a_frame_after_the_start` and
`test_no_start_on_events_up_to_the_tick_lag_after_arming` among them, also
pass on the old model and were not seen to fail. The case loader refused a
frame shift of 3, [5, 1], [0, 1022, 4] and "x" with a CaseError each.

Results on 3fd2bfa with the cases of 684b16d:

| Run | Drawn shifts (samples) | Result |
|---|---|---|
| `tb/top/run.sh all` | 4 to 720, one per case (dp_reset_unlock 568) | 13 passed, 0 failed (12 cases and the self-test) |
| `tb/top/run.sh shipping_frame` | 590 of 2,046 | PASS, 505,392 samples; lane 0 forced to branch 1 and back by the clock loss, both without a hit |
| `tb/lane/run.sh channel_short_frame` | none | 30,068 words, 0 mismatches |
| `tb/lane_control/run.sh` | none | 8 cases, 0 mismatches |

Each case in CI draws one shift, always the same, so CI sees 12 phases of
the pilots against the ticks. Other draws were run by hand as listed in
section 6.

A weakness of the new start rule was seen in review of the code: a
decision of branch 0 was closed only by its start event or by an epoch
start, so if branch 0 went down after its deciding sample and before the
sample 256 after it, while the lane waited for a start, a branch 1 pilot
waited until branch 0 wrote again. The 128-tick wait had no such case. A
decision now also closes at a tick at which its branch's window is closed
(`test_branch_0_going_down_releases_a_waiting_branch_1_pilot`, which fails
on the model of d0b9eca with `assert [] == [(1, 600, 16)]`). No recorded or
top-level case reaches this in the RTL.

## 6 Further draws

`CASE_DRAW=1 tb/top/run.sh all` on 31d0043 drew the shifts cfo_100k 886,
clock_loss 576, dp_reset_host 574, dp_reset_unlock 60, fe_reset_host 588,
forced_offset16 534, framing_loss 26, glitch_clock 370, go_multiwrite 454,
second_failure 204, steady_drift 48 and tx_reset 236: 13 passed, 0 failed.

`CASE_DRAW=2` failed in `glitch_clock` (shift 202), the other eleven cases
passed:

    ERROR carrier 0: frame 2743 state 05, expected 07 (sample 51214)

Branch 0 restarts after a three-pulse glitch while it is the standby. The
model's new epoch starts at index 1716 and the RTL's at 1736, one link
frame later, so the front ends' restart differs by a frame between the
receiver model and the design. The first pilot of the epoch straddles the
search's fill time: the model triggers at epoch position 256 with its peak
at 265 and finds pilot 1852 (best 9,621 against a peak of 5,123). In the
RTL the same sample lies at position 236, the peak window starts after the
pilot's peak, and the refinement's best lag is rejected as weak. The
standby is set one frame later in the RTL (its tick 54429, which is 54418
on the model's count, against 53394). The tree of 45a5411 fails in the same way at this shift. The tree
of c0f39de, without the rejection, passes, because there the RTL listed a
pilot index from the late trigger, which this case does not tell apart
from the model's, as the standby's samples are not on the output before a
switch. The cause is the receiver model's restart frame after a glitch of
more than two pulses, which the lane control cannot hide. It is left open,
and CI runs draw 0, in which this case passes.

## 7 Timing and area of lane_control

`make ooc UNIT=lane_control CLK=122 SEED=1` on 31d0043:

    | clk  |     122.00 |    139.26 |   14.1% |    0.632 | PASS   |
    Hold/min violations reported by nextpnr: 0

The figures the specification gives at f858748 and the ones of this run
compare as below. Only seed 1 was run.

| Cell | f858748 | 31d0043 |
|---|---|---|
| TRELLIS_COMB | 8,963 | 9,469 |
| TRELLIS_FF | 6,573 | 6,881 |
| DP16KD | 5 | 5 |
| MULT18X18D | 4 | 4 |

The growth (506 cells and 308 flip-flops a lane, four lanes in the design)
comes from the start events, the pairing index taken at the decision, the
boundary after a start and the hole mark of the set. The whole design was
not synthesized or placed again.

## 8 Checks at the end

On 065e09a: `make lint` clean (38 units and the read_slang elaboration),
`python3 -m pytest -q -p no:cacheprovider tests` 226 passed and 1 expected
failure (the quality of two branches above the floor), `tb/lane/run.sh` 12
cases with 13 PASS lines and no FAIL, `tb/lane_control/run.sh` 8 cases and
927 measurement vectors with 0 mismatches, `tb/top/run.sh all` 13 passed
and 0 failed (draw 0, 12 cases and the self-test), and `tb/top/run.sh
shipping_frame` PASS. `make test` was not run.
