# ============================================================================
# test_lane.py
# Lane behaviour over two modelled branches
# ============================================================================

import math

import numpy as np
import pytest

from model import channel, coeffs, measure, stats
from model.lane import Commit, Lane, LaneConfig

FRAME        = 512
DELAY        = 1024
ONE          = 1 << 40
SPAN         = 79_872
SAMPLE       = 1.0 / 45e6
STATUS       = 385             # status tick after a boundary
READY_FRAME  = 37              # frame after the set whose decision raises READY

ACTIVE, VALID0, VALID1, READY, HIT, SWITCH, LOST, HOST = (1 << b for b in range(8))


class ProbedLane(Lane):
    """Lane that keeps the P and THETA of every tick."""

    def _advance(self, k0, k1):
        p, theta, flags = super()._advance(k0, k1)
        self.p_blocks.append(p.copy())
        self.theta_blocks.append(theta.copy())
        return p, theta, flags


class Run:
    def __init__(self, failures=((), ()), commits=(), end=0.85e-3, fades=((), ())):
        config = channel.ChannelConfig(duration=end + 0.1e-3, carrier_frame=FRAME, seed=3,
                                       carriers=(0,))
        config.branches[0] = channel.BranchConfig(
            delay=2.3, phase=10.0, cfo=20e3, ppm=5.0, snr_db=30.0, first_frame=100,
            failures=list(failures[0]), fades=list(fades[0]))
        config.branches[1] = channel.BranchConfig(
            delay=14.1, phase=-70.0, cfo=-30e3, ppm=-8.0, snr_db=30.0, first_frame=2000,
            start_time=0.2e-6, failures=list(failures[1]), fades=list(fades[1]))
        self.chan = channel.Channel(config)
        self.inputs = stats.lane_inputs(self.chan, 0)

        self.lane = ProbedLane(FRAME, LaneConfig(delay=DELAY))
        self.lane.p_blocks, self.lane.theta_blocks = [], []
        self.out = self.lane.run(self.inputs, commits, end_time=end)
        self.p = np.concatenate(self.lane.p_blocks)
        self.theta = np.concatenate(self.lane.theta_blocks)
        self.state = self.out.state.astype(np.int64)
        self.boundaries = np.array(self.lane.ctl.frame_boundaries, dtype=np.int64)

    def tick_of(self, time):
        return int(np.searchsorted(self.out.time, time, side="left"))

    def next_boundary(self, tick):
        return int(self.boundaries[self.boundaries > tick][0])

    def latency(self, ticks, branch):
        """Output tick time less the transmit time of the sample it carries, in samples."""
        ticks = np.asarray(ticks)
        times = self.out.time[ticks]
        near = self.chan.index_at_time(branch, times) - DELAY
        index = channel.unwrap_index(self.p[ticks, branch] / ONE, near)
        return (times - self.chan.transmit_time(branch, index)) / SAMPLE

    def step(self, tick, old, new):
        states = [measure.AlignerState(b, int(self.p[tick, b]), int(self.theta[tick, b]))
                  for b in (old, new)]
        near = [float(self.chan.index_at_time(b, self.out.time[tick])) - DELAY for b in (old, new)]
        return measure.switch_step(self.chan, 0, states[0], states[1], near[0], near[1])

    def first_tick_touching(self, branch, first_missing, after=0):
        """First tick at or after `after` whose eight taps reach first_missing."""
        index = self.p[after:, branch] >> 40
        ahead = (index + 4 - first_missing + SPAN // 2) % SPAN - SPAN // 2
        return after + int(np.flatnonzero(ahead >= 0)[0])

    def ticks_reading(self, branch, first, count):
        """Ticks whose taps read any of the samples first to first + count - 1."""
        newest = ((self.p[:, branch] >> 40) + 4 - first) % SPAN
        return np.flatnonzero(newest < count + 7)


def last_delivered(branch_input):
    count = int(branch_input.count[-1])
    return (39 * (count // 2) + 20 * (count % 2) + int(branch_input.size[-1])) % SPAN


def buffer_image(branch_input):
    """Delivered samples of one branch by index modulo 79,872, and their presence."""
    values = np.zeros((SPAN, 2), dtype=np.int64)
    present = np.zeros(SPAN, dtype=bool)
    offset = 0
    for count, size in zip(branch_input.count, branch_input.size):
        first = 39 * (int(count) // 2) + 20 * (int(count) % 2)
        index = (first + np.arange(int(size))) % SPAN
        values[index] = branch_input.samples[offset:offset + int(size)]
        present[index] = True
        offset += int(size)
    return values, present


def clamp(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def reference_output(run, ticks, branch):
    """Output I and Q of the given ticks from the delivered samples and P, THETA."""
    values, present = buffer_image(run.inputs[branch])
    p = run.p[ticks, branch]
    index = (p >> 40)[:, None] + np.arange(-3, 5)[None, :]
    taps = values[index % SPAN]
    assert present[index % SPAN].all()
    h = coeffs.interp_table()[(p >> 34) & 63]
    y = clamp((np.einsum("nj,njc->nc", h, taps) + 2048) >> 12, 16)

    quarter = np.array([round(65535 * math.sin(2 * math.pi * (m + 0.5) / 4096))
                        for m in range(1024)])

    def sine(t):
        low = t & 0x3FF
        value = quarter[np.where(t & 0x400, 1023 - low, low)]
        return np.where(t & 0x800, -value, value)

    t = (run.theta[ticks, branch] >> 20) & 0xFFF
    s, c = sine(t), sine((t + 1024) & 0xFFF)
    zi = clamp((y[:, 0] * c - y[:, 1] * s + (1 << 15)) >> 16, 16)
    zq = clamp((y[:, 0] * s + y[:, 1] * c + (1 << 15)) >> 16, 16)
    return clamp((zi + 8) >> 4, 12), clamp((zq + 8) >> 4, 12)


def output_iq(run, ticks):
    word = run.out.word[ticks].astype(np.int64)
    i, q = (word >> 12) & 0xFFF, word & 0xFFF
    return np.where(i & 0x800, i - 4096, i), np.where(q & 0x800, q - 4096, q)


def readiness(run):
    track = run.lane.ctl.ready[0]
    return track.at(np.arange(len(run.state))).astype(bool)


# ---- Scenarios ----

FORCE_TIMES = (0.55e-3, 0.62e-3, 0.69e-3, 0.76e-3)


@pytest.fixture(scope="module")
def forced():
    settings = (LaneConfig(delay=DELAY, force_branch=2), LaneConfig(delay=DELAY, force_branch=1),
                LaneConfig(delay=DELAY, lockout=1), LaneConfig(delay=DELAY))
    return Run(commits=[Commit(time=t, cfg=c) for t, c in zip(FORCE_TIMES, settings)])


@pytest.fixture(scope="module")
def failing():
    stop0 = channel.Failure("clock_stop", 0.60e-3, 1.0)
    stop1 = channel.Failure("clock_stop", 0.75e-3, 1.0)
    return Run(failures=([stop0], [stop1]))


@pytest.fixture(scope="module")
def early_failure():
    return Run(failures=([channel.Failure("clock_stop", 0.30e-3, 1.0)], []), end=0.45e-3)


@pytest.fixture(scope="module")
def hole():
    return Run(failures=([channel.Failure("crc_error", 0.60e-3, 0.0, 1)], []), end=0.75e-3)


@pytest.fixture(scope="module")
def standby_hole():
    return Run(failures=([], [channel.Failure("crc_error", 0.60e-3, 0.0, 8)]), end=0.72e-3)


@pytest.fixture(scope="module")
def standby_return():
    return Run(failures=([], [channel.Failure("clock_stop", 0.45e-3, 0.05e-3)]), end=1.1e-3)


@pytest.fixture(scope="module")
def standby_gap():
    return Run(failures=([], [channel.Failure("crc_error", 0.60e-3, 0.0, 9)]), end=0.80e-3)


# ---- Start and acquisition ----

def test_output_starts_on_branch_0_at_its_pilot(forced):
    assert len(forced.out.starts) == 1
    tick, branch = forced.out.starts[0]
    assert branch == 0
    assert forced.state[tick] & ACTIVE == 0
    assert np.all(forced.state[:tick] & LOST)
    assert np.all(forced.out.word[:tick] & 0xFF_FFFF == 0)

    # the start tick reads a pilot start of branch 0 with no fraction
    index = forced.p[tick, 0] / ONE
    assert forced.p[tick, 0] % ONE == 0 and forced.theta[tick, 0] == 0
    frame_start = forced.chan.frame_start_position(0)
    truth = forced.chan.index_of_transmit_sample(
        0, frame_start + FRAME * np.arange(-2000, 2000))
    assert np.min(np.abs((truth - index + SPAN / 2) % SPAN - SPAN / 2)) < 0.6


def test_active_timebase_is_held(forced):
    start = forced.out.starts[0][0]
    first_switch = forced.out.switches[0][0]
    steps = np.diff(forced.p[start:first_switch, 0]) % (SPAN << 40)
    assert np.all(steps == ONE)


def test_output_is_the_active_aligned_sample(forced):
    start = forced.out.starts[0][0]
    end = len(forced.state) - 1
    for branch in range(2):
        ticks = np.flatnonzero(((forced.state & ACTIVE) == branch)
                               & ((forced.state & LOST) == 0))
        ticks = ticks[(ticks >= start) & (ticks < end)]
        assert len(ticks) > 2000
        i, q = output_iq(forced, ticks)
        expected_i, expected_q = reference_output(forced, ticks, branch)
        assert np.array_equal(i, expected_i) and np.array_equal(q, expected_q)


def test_latency_and_fill_after_start(forced):
    # Framing (0.55 us), crossing (0.06 us) and fill sampling (up to 0.44 us)
    # lie between a sample and its tick besides DELAY.
    start = forced.out.starts[0][0]
    ticks = np.arange(start + 64, forced.tick_of(FORCE_TIMES[0]))
    times = forced.out.time[ticks]
    near = forced.chan.index_at_time(0, times) - DELAY
    index = channel.unwrap_index(forced.p[ticks, 0] / ONE, near)
    extra = times - forced.chan.sample_time(0, index) - DELAY * SAMPLE
    assert 0.61e-6 <= extra.min() and extra.max() <= 1.05e-6

    # Frame burst 20 and pacer error 4 of the delay buffer budget
    fill = forced.out.fill[ticks]
    assert DELAY - 4 <= fill.min() and fill.max() <= DELAY + 20


def test_ready_after_set_and_36_gear_frames(forced):
    acquisition = forced.lane.ctl.acq_state[1]
    lock = acquisition.ticks[acquisition.values.index(2)]
    set_boundary = lock + 1
    assert set_boundary in set(forced.boundaries.tolist())
    ready = forced.lane.ctl.ready[1]
    first_ready = ready.ticks[ready.values.index(1)]
    assert first_ready == set_boundary + READY_FRAME * FRAME + STATUS


@pytest.mark.parametrize("name", ["forced", "failing"])
def test_first_boundary_a_frame_after_the_start(request, name):
    # No boundary of the grid before the start is kept after it.
    run = request.getfixturevalue(name)
    for start, _ in run.out.starts:
        after = run.boundaries[run.boundaries > start]
        assert after[0] == start + FRAME


def test_boundaries_keep_the_frame_period(forced):
    start = forced.out.starts[0][0]
    spacing = np.diff(forced.boundaries[forced.boundaries > start + 2 * FRAME])
    assert np.all(np.abs(spacing - FRAME) <= 1)


def test_quality_changes_at_status_ticks(forced):
    status_ticks = set((forced.boundaries + STATUS).tolist())
    first_commit = forced.tick_of(FORCE_TIMES[0])
    for branch in range(2):
        track = forced.lane.ctl.quality[branch]
        assert track.ticks and set(track.ticks) <= status_ticks
        recent = track.at(np.arange(first_commit - 4 * FRAME, first_commit))
        assert np.all(recent >= 8)


def test_state_word_while_steady(forced):
    start = forced.out.starts[0][0]
    stop = forced.tick_of(FORCE_TIMES[0])
    state = forced.state[start:stop]
    assert np.all(state & (ACTIVE | LOST | HIT | SWITCH | HOST) == 0)
    assert np.all(state & VALID0)
    ready = readiness(forced)[start:stop]
    assert np.array_equal((state & READY) != 0, ready)
    assert ready[-1]
    aligned = forced.lane.ctl.acq_state[1].at(np.arange(start, stop)) >= 2
    assert np.array_equal((state & VALID1) != 0, aligned)


# ---- Host commands ----

def test_forced_switches_land_on_boundaries(forced):
    switches = forced.out.switches
    assert [(branch, hit) for _, branch, hit in switches] == [(1, False), (0, False), (1, False)]
    for (tick, _, _), when in zip(switches, FORCE_TIMES[:3]):
        commit = forced.tick_of(when)
        boundary = forced.next_boundary(commit)
        assert boundary - commit >= 16
        assert tick == boundary
        assert forced.state[tick] & SWITCH and not forced.state[tick] & HIT
        assert forced.state[tick + 1] & SWITCH == 0


def test_loads_at_boundaries(forced):
    ticks = [tick for tick, _ in forced.out.loads]
    assert len(ticks) == 4
    for tick, when in zip(ticks, FORCE_TIMES):
        assert tick == forced.next_boundary(forced.tick_of(when))


def test_host_bit_while_force_or_lockout(forced):
    loads = [tick for tick, _ in forced.out.loads]
    host = (forced.state & HOST) != 0
    assert not host[:loads[0]].any()
    assert host[loads[0]:loads[3]].all()
    assert not host[loads[3]:].any()


def test_release_keeps_branch(forced):
    release = forced.out.loads[3][0]
    assert np.all(forced.state[release:] & ACTIVE)


def test_forced_switches_are_hitless(forced):
    for tick, branch, _ in forced.out.switches:
        step = forced.step(tick, 1 - branch, branch)
        assert abs(step.timing) < 1 / 32 and abs(step.phase) < 1.0, (tick, step)


def test_latency_held_across_switches(forced):
    for tick, branch, _ in forced.out.switches:
        before = forced.latency(np.arange(tick - 256, tick), 1 - branch).mean()
        after = forced.latency(np.arange(tick, tick + 256), branch).mean()
        assert abs(after - before) < 1.0
        assert after * SAMPLE < 80e-6


def test_fill_of_branch_0_held_back_and_forth(forced):
    first, second = forced.out.switches[0][0], forced.out.switches[1][0]
    third = forced.out.switches[2][0]
    before = forced.out.fill[first - 1024:first].mean()
    after = forced.out.fill[second:second + 1024].mean()
    assert third - second > 1024
    assert abs(after - before) < 1.0


def test_common_mode_return_of_new_active(forced):
    first, second = forced.out.switches[0][0], forced.out.switches[1][0]
    rate = (np.diff(forced.p[first:second, 1]) % (SPAN << 40)) - ONE
    omega = (np.diff(forced.theta[first:second, 1]) + (1 << 31)) % (1 << 32) - (1 << 31)
    changes = np.flatnonzero(np.diff(rate) != 0)
    assert len(changes) >= 3
    for series in (rate, omega):
        for c in np.flatnonzero(np.diff(series) != 0):
            old, new = int(series[c]), int(series[c + 1])
            assert new == old - (old >> 8), (first + c, old, new)


# ---- Manual and quality switches ----

@pytest.fixture(scope="module")
def manual_then_fade():
    commits = [Commit(time=0.55e-3, cfg=LaneConfig(delay=DELAY, manual=True))]
    fades = ((), (channel.Fade(0.60e-3, 0.60e-3, 25.0),))
    return Run(commits=commits, fades=fades, end=1.05e-3)


def test_manual_switch_is_one_shot(manual_then_fade):
    run = manual_then_fade
    load = run.out.loads[0][0]
    assert load == run.next_boundary(run.tick_of(0.55e-3))
    tick, branch, hit = run.out.switches[0]
    assert (tick, branch, hit) == (load, 1, False)
    assert not run.state[tick] & HOST

    # the old active is READY at once, so a repeated request would switch back
    assert readiness(run)[tick + 1]
    later = [t for t, _, _ in run.out.switches[1:]]
    assert not later or later[0] > run.boundaries[run.boundaries > tick][3]


def test_quality_switch_after_hold_frames(manual_then_fade):
    run = manual_then_fade
    assert len(run.out.switches) == 2
    tick, branch, hit = run.out.switches[1]
    assert branch == 0 and not hit
    assert tick in set(run.boundaries.tolist())
    step = run.step(tick, 1, 0)
    assert abs(step.timing) < 1 / 32 and abs(step.phase) < 1.0

    # Averaged SNR of the standby better by MARGIN (12) at every boundary of
    # the HOLD (4) frames that end at the switch, or that end one frame
    # before it.
    boundaries = run.boundaries[run.boundaries <= tick][-5:]
    standby = run.lane.snr[0].at(boundaries)
    active = run.lane.snr[1].at(boundaries)
    better = standby >= active + 12
    assert better[1:].all() or better[:4].all()
    earlier = run.boundaries[(run.boundaries > run.out.switches[0][0]) & (run.boundaries < tick)]
    streak = 0
    for b in earlier:
        good = run.lane.snr[0].at([b])[0] >= run.lane.snr[1].at([b])[0] + 12
        streak = streak + 1 if good else 0
        assert streak < 5


# ---- Loading and enable ----

@pytest.fixture(scope="module")
def enabling():
    commits = [Commit(time=0.02e-3, cfg=LaneConfig(delay=DELAY, margin=20)),
               Commit(time=0.55e-3, cfg=LaneConfig(delay=DELAY, enable=False)),
               Commit(time=0.60e-3, cfg=LaneConfig(delay=DELAY))]
    return Run(commits=commits, end=0.68e-3)


def test_load_at_once_without_active_branch(enabling):
    tick, cfg = enabling.out.loads[0]
    assert tick == enabling.tick_of(0.02e-3)
    assert tick < enabling.out.starts[0][0] and cfg.margin == 20


def test_disable_waits_for_boundary_and_enable_acts_at_once(enabling):
    loads = [tick for tick, _ in enabling.out.loads]
    assert loads[1] == enabling.next_boundary(enabling.tick_of(0.55e-3))
    assert loads[2] == enabling.tick_of(0.60e-3)
    sent = enabling.out.sent
    assert sent[:loads[1]].all() and not sent[loads[1]:loads[2]].any() and sent[loads[2]:].all()


def test_disabled_lane_keeps_running(enabling):
    loads = [tick for tick, _ in enabling.out.loads]
    assert enabling.out.switches == []
    state = enabling.state[loads[1]:loads[2]]
    assert np.all(state & (VALID0 | VALID1 | READY) == VALID0 | VALID1 | READY)
    assert np.all(state & LOST == 0)
    steps = np.diff(enabling.p[loads[1] - 100:loads[2] + 100, 0]) % (SPAN << 40)
    assert np.all(steps == ONE)


# ---- Failures ----

def test_hard_failure_switches_at_first_missing_sample(failing):
    switch_tick, branch, hit = failing.out.switches[0]
    assert (branch, hit) == (1, False)
    missing = last_delivered(failing.inputs[0])
    start = failing.out.starts[0][0]
    assert switch_tick == failing.first_tick_touching(0, missing, after=start)
    assert failing.state[switch_tick - 1] & (ACTIVE | VALID0 | READY) == VALID0 | READY
    assert failing.state[switch_tick] & (ACTIVE | SWITCH | HIT | VALID0) == ACTIVE | SWITCH


def test_hard_failure_is_hitless(failing):
    tick, branch, _ = failing.out.switches[0]
    step = failing.step(tick, 1 - branch, branch)
    assert abs(step.timing) < 1 / 32 and abs(step.phase) < 1.0, step


def test_both_lost_send_zeros(failing):
    assert len(failing.out.switches) == 1
    missing = last_delivered(failing.inputs[1])
    lost_tick = failing.first_tick_touching(1, missing, after=failing.out.switches[0][0])
    assert not failing.state[lost_tick - 1] & LOST
    tail = failing.state[lost_tick:]
    assert np.all(tail & LOST)
    assert np.all(tail & (VALID0 | VALID1 | SWITCH | HIT) == 0)
    assert np.all(tail & ACTIVE)
    assert np.all(failing.out.word[lost_tick:] & 0xFF_FFFF == 0)


def test_failure_before_ready_flags_hit(early_failure):
    assert len(early_failure.out.switches) == 1
    tick, branch, hit = early_failure.out.switches[0]
    assert branch == 1 and hit
    assert not readiness(early_failure)[tick]
    assert early_failure.state[tick] & (HIT | SWITCH | ACTIVE) == HIT | SWITCH | ACTIVE
    assert early_failure.state[tick + 1] & (HIT | SWITCH) == 0
    assert not early_failure.state[tick + 1] & LOST


# ---- Hole ----

def hole_samples(run, branch=0):
    frames = run.chan.frames(branch)
    bad = np.flatnonzero(frames.crc_error)
    count = int(frames.count[bad[0]])
    first = 39 * (count // 2) + 20 * (count % 2)
    return first, int(frames.valid_count[bad, 0].sum())


def reading_ticks(run, branch):
    first, count = hole_samples(run, branch)
    reading = run.ticks_reading(branch, first, count)
    return first, count, reading[reading >= run.out.starts[0][0]]


def test_hole_marks_exactly_the_ticks_that_read_it(hole):
    _, count, reading = reading_ticks(hole, 0)
    assert len(reading) == count + 7
    assert np.all(np.diff(reading) == 1)
    start = hole.out.starts[0][0]
    invalid = np.flatnonzero((hole.state[start:] & VALID0) == 0) + start
    assert np.array_equal(invalid, reading)


def test_hole_on_active_switches_hitless(hole):
    _, _, reading = reading_ticks(hole, 0)
    assert [(t, b, h) for t, b, h in hole.out.switches] == [(int(reading[0]), 1, False)]
    step = hole.step(int(reading[0]), 0, 1)
    assert abs(step.timing) < 1 / 32 and abs(step.phase) < 1.0


def ready_changes_after(run, tick):
    ready = run.lane.ctl.ready[0]
    drop = [t for t, v in zip(ready.ticks, ready.values) if v == 0 and t > tick]
    rise = [t for t, v in zip(ready.ticks, ready.values) if v == 1 and t > tick]
    return drop, rise


@pytest.mark.parametrize("name, branch", [("hole", 0), ("standby_hole", 1)])
def test_ready_returns_at_first_pilot_after_hole(request, name, branch):
    run = request.getfixturevalue(name)
    _, _, reading = reading_ticks(run, branch)
    first_read, last_read = int(reading[0]), int(reading[-1])
    drop, rise = ready_changes_after(run, first_read)
    assert drop and rise
    decisions = run.boundaries + 371
    deciding = run.boundaries[decisions >= first_read][0]
    assert drop[0] == int(deciding) + STATUS
    after = run.boundaries[run.boundaries - 1 > last_read]
    assert rise[0] == int(after[0]) + STATUS


def test_standby_hole_of_eight_frames(standby_hole):
    _, count, reading = reading_ticks(standby_hole, 1)
    assert count == 156
    assert len(reading) == count + 7 and np.all(np.diff(reading) == 1)
    start = standby_hole.out.starts[0][0]
    invalid = np.flatnonzero((standby_hole.state[start:] & VALID1) == 0) + start
    after_set = invalid[invalid > standby_hole.lane.ctl.acq_state[1].ticks[1]]
    assert np.array_equal(after_set, reading)
    assert standby_hole.out.switches == []
    acquisition = standby_hole.lane.ctl.acq_state[1]
    assert np.all(acquisition.at(np.arange(reading[0], len(standby_hole.state))) == 3)


def test_gap_of_nine_frames_takes_the_standby_down(standby_gap):
    run = standby_gap
    first, _, _ = reading_ticks(run, 1)
    touching = run.first_tick_touching(1, first, after=run.out.starts[0][0] + 4 * FRAME)
    assert run.state[touching - 1] & VALID1
    assert not run.state[touching] & VALID1

    # The window closes when the frame after the gap is written, which is a
    # delay window before the taps reach the gap.
    acquisition = run.lane.ctl.acq_state[1]
    down = [t for t, v in zip(acquisition.ticks, acquisition.values) if v == 0 and t > 4 * FRAME]
    assert down and down[0] <= touching
    assert down[0] in set((run.boundaries + STATUS).tolist())
    drop, _ = ready_changes_after(run, touching - 2 * FRAME)
    assert drop and drop[0] == down[0]
    _, rise = ready_changes_after(run, drop[0])
    assert not rise or rise[0] > drop[0] + READY_FRAME * FRAME
    assert np.any(acquisition.at(np.arange(down[0], len(run.state))) == 1)


def test_returning_standby_rejoins(standby_return):
    # Set within four frames of the first frame written after the stop, then
    # READY at the status tick of the 37th frame after the set boundary.
    run = standby_return
    back = run.tick_of(run.inputs[1].time[run.inputs[1].time > 0.5e-3][0])
    acquisition = run.lane.ctl.acq_state[1]
    lock = [t for t, v in zip(acquisition.ticks, acquisition.values) if v == 2 and t > back]
    assert lock and lock[0] - back <= 4 * FRAME
    set_boundary = lock[0] + 1
    assert set_boundary in set(run.boundaries.tolist())
    _, rise = ready_changes_after(run, back)
    assert rise and rise[0] == set_boundary + READY_FRAME * FRAME + STATUS


# ---- Statistic scenario 678 ----

def test_scenario_678_hard_failure_is_hitless():
    # Branch 0 at 31 dB lists one pilot whose refinement missed it, and the
    # boundaries must not settle on it.
    record = stats.run_scenario(stats.draw_scenario(678, 2026, 2048))
    assert record["error"] is None
    assert [s["hit"] for s in record["switches"]] == [False]
    switch = record["switches"][0]
    assert abs(switch["timing"]) < 1 / 32 and abs(switch["phase"]) < 1.0
