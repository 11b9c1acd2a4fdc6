# ============================================================================
# test_common_mode_return.py
# Standby alignment through missed pilots after a switch
# ============================================================================

import numpy as np
import pytest

from model import channel, measure, stats
from model.lane import Commit, Lane, LaneConfig
from model.lane_control import LaneControl
from model.lane_if import PILOT_LEN

FRAME        = 2048
DELAY        = 2560
SAMPLE_RATE  = 45e6
FRAME_TIME   = FRAME / SAMPLE_RATE
SWITCH_TIME  = 2.0e-3            # Go forcing branch 1, well after READY
FIRST_HOLE   = 3                 # carrier frames from the Go to the first missed pilot
CHECKED      = 10                # carrier frames run after the last missed pilot
PHASE_BAR    = 1.0               # degrees
TIMING_BAR   = 1.0 / 32          # samples
WINDOW_FIRST = -1                # pilot window, ticks from its boundary
WINDOW_TICKS = 130
COMMAND_TICK = 384
STATUS_TICK  = 385
RETURN_SHIFT = 8

VALID0, READY = 1 << 1, 1 << 3


# ---- Planted fault ----

class SkippedReturn(LaneControl):
    """Control whose standby keeps R and OMEGA in a frame it did not measure."""

    def _decide(self, k):
        standby = 1 - int(self._at("hist_active", k))
        kept = (self.branches[standby].r, self.branches[standby].omega)
        first = self.boundary + WINDOW_FIRST - self.hist_first
        window = self.hist_valid[first:first + WINDOW_TICKS, standby]
        measured = first >= 0 and bool(window.all())
        issued = len(self.commands)

        super()._decide(k)

        if measured:
            return
        for command in self.commands[issued:]:
            if command.branch == standby and not command.set:
                command.r, command.omega = kept
                self.branches[standby].r, self.branches[standby].omega = kept


# ---- Scenario ----

def link_frame_time(chan, branch, index):
    """A time inside the sending of the link frame that carries a branch index."""
    frames = chan.frames(branch)
    position = int(channel.frame_of_index(int(index))) - int(frames.frame[0])
    return float(frames.start_time[position] + 0.5 * channel.FRAME_PERIOD)


def missed_pilots(chan, count):
    """Branch 0 index of the middle of each pilot to be hit, from the channel truth."""
    start = chan.frame_start_position(0)
    first = int(np.ceil((SWITCH_TIME + FIRST_HOLE * FRAME_TIME) * SAMPLE_RATE / FRAME))
    middles = start + FRAME * np.arange(first, first + count) + PILOT_LEN // 2
    return chan.index_of_transmit_sample(0, middles)


class Run:
    """Lane aligned on branch 0, forced to branch 1, with CRC errors on branch 0.

    The branches are 100 kHz and 16 ppm apart. After the switch the active
    aligner holds about 9.5e6 units of OMEGA, and the return takes about
    37,000 units a tick off it in every frame.
    """

    def __init__(self, holes, control=LaneControl):
        end = SWITCH_TIME + (FIRST_HOLE + holes + CHECKED + 2) * FRAME_TIME
        config = channel.ChannelConfig(duration=end + 0.1e-3, carrier_frame=FRAME, seed=11,
                                       carriers=(0,))
        config.branches[0] = channel.BranchConfig(
            delay=3.0, phase=20.0, cfo=-50e3, ppm=8.0, snr_db=30.0, first_frame=300)
        config.branches[1] = channel.BranchConfig(
            delay=11.6, phase=-100.0, cfo=50e3, ppm=-8.0, snr_db=30.0, first_frame=1700,
            start_time=0.3e-6)

        clean = channel.Channel(config)
        self.hole_index = missed_pilots(clean, holes)
        config.branches[0].failures = [
            channel.Failure("crc_error", link_frame_time(clean, 0, index), 0.0, 1)
            for index in self.hole_index]
        self.chan = channel.Channel(config)

        traces = []
        lane = Lane(FRAME, LaneConfig(delay=DELAY), control(FRAME, DELAY),
                    observer=traces.append)
        commit = Commit(time=SWITCH_TIME, cfg=LaneConfig(delay=DELAY, force_branch=2))
        self.out = lane.run(stats.lane_inputs(self.chan, 0), [commit], end_time=end)
        self.control = lane.ctl
        self.boundaries = np.array(lane.ctl.frame_boundaries, dtype=np.int64)
        self.state = self.out.state.astype(np.int64)
        for name in ("p", "r", "theta", "omega"):
            setattr(self, name, np.concatenate([getattr(t, name) for t in traces]))

    @property
    def switch_tick(self):
        return self.out.switches[0][0]

    def boundary_after_switch(self, count):
        return int(self.boundaries[self.boundaries > self.switch_tick][count - 1])

    def missed_boundaries(self):
        """Boundaries after the switch whose branch 0 pilot window holds an invalid tick."""
        invalid = (self.state & VALID0) == 0
        missed = []
        for b in self.boundaries[self.boundaries > self.switch_tick]:
            window = invalid[b + WINDOW_FIRST:b + WINDOW_FIRST + WINDOW_TICKS]
            if window.size == WINDOW_TICKS and window.any():
                missed.append(int(b))
        return missed

    def relative(self, ticks):
        """Standby (branch 0) less active (branch 1): timing in samples, phase in degrees.

        Timing is taken from the full fraction of P, because the 1/64-sample
        phase grid of the interpolator alone moves the difference of the
        represented positions by up to 1/64 sample.
        """
        when = self.out.time[ticks]
        position, phase = [], []
        for branch in range(2):
            near = self.chan.index_at_time(branch, when) - DELAY
            p = self.p[ticks, branch]
            exact = channel.unwrap_index(measure.exact_index(p), near)
            represented = channel.unwrap_index(measure.represented_index(p), near)
            position.append(self.chan.transmit_sample(branch, exact))
            phase.append(self.chan.carrier_phase(branch, 0, represented)
                         + measure.rotator_angle(self.theta[ticks, branch]))
        timing = position[0] - position[1]
        degrees = measure.wrap_degrees(np.rad2deg(phase[0] - phase[1]))
        return timing, degrees

    def worst_while_ready(self):
        """Largest relative timing and phase over the READY ticks after the switch."""
        ticks = np.arange(self.switch_tick + 1, len(self.state))
        ticks = ticks[(self.state[ticks] & READY) != 0]
        if ticks.size == 0:
            return 0.0, 0.0, ticks
        timing, degrees = self.relative(ticks)
        return float(np.max(np.abs(timing))), float(np.max(np.abs(degrees))), ticks


@pytest.fixture(scope="module", params=[1, 2], ids=["one_miss", "two_misses"])
def missed(request):
    return Run(request.param)


# ---- Preconditions ----

def test_switch_leaves_the_offset_on_the_active(missed):
    assert [(branch, hit) for _, branch, hit in missed.out.switches] == [(1, False)]
    omega = missed.omega[missed.switch_tick + 1, 1]
    assert abs(omega) > 0.95 * 100e3 / SAMPLE_RATE * 2 ** 32


def test_holes_fall_in_consecutive_standby_windows(missed):
    boundaries = missed.missed_boundaries()
    assert len(boundaries) == len(missed.hole_index)
    assert boundaries[0] >= missed.boundary_after_switch(2)
    positions = np.searchsorted(missed.boundaries, boundaries)
    assert np.all(np.diff(positions) == 1)

    # quality 0 shows that the standby was not measured
    quality = missed.control.quality[0].at(np.array(boundaries) + STATUS_TICK)
    assert np.all(quality == 0)


# ---- Return command ----

def test_standby_takes_the_return_in_missed_frames(missed):
    for b in missed.missed_boundaries():
        before, after = b + COMMAND_TICK, b + COMMAND_TICK + 1
        for name in ("r", "omega"):
            series = getattr(missed, name)
            held = int(series[before, 1])
            assert held >> RETURN_SHIFT != 0
            assert series[after, 1] - held == -(held >> RETURN_SHIFT), (b, name)
            assert series[after, 0] - series[before, 0] == series[after, 1] - held, (b, name)


# ---- Alignment while READY ----

def test_ready_returns_after_the_missed_pilots(missed):
    last = missed.missed_boundaries()[-1]
    ready = (missed.state & READY) != 0
    assert not ready[last + STATUS_TICK]
    assert ready[last + FRAME + STATUS_TICK + 1:].all()


def test_alignment_holds_while_ready(missed):
    timing, phase, ticks = missed.worst_while_ready()
    assert timing <= TIMING_BAR and phase <= PHASE_BAR, (timing, phase)
    assert ticks.size > CHECKED * FRAME


def test_check_catches_a_skipped_standby_return():
    # The fault shows as a phase error while READY, or, when the first
    # measurement after the miss is already outside the hold bounds, as
    # READY that does not return.
    run = Run(1, control=SkippedReturn)
    timing, phase, ticks = run.worst_while_ready()
    assert ticks.size > 0
    ready = (run.state & READY) != 0
    returned = ready[run.missed_boundaries()[-1] + FRAME + STATUS_TICK + 1:].all()
    assert phase > PHASE_BAR or not returned, phase
