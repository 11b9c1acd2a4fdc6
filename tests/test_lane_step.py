# ============================================================================
# test_lane_step.py
# Path delay steps of a READY standby
# ============================================================================

import numpy as np
import pytest

from model import channel, stats
from model.lane import Lane, LaneConfig

FRAME         = 1024
DELAY         = 512
SPAN          = 79_872
DECISION      = 371             # frame decision after a boundary
STATUS        = 385             # status tick after a boundary
WINDOW        = 130             # pilot window ticks, from the boundary - 1
QUALITY_RESET = 320             # pair quality average after reset, 2 fraction bits
COUNT_QUALITY = 304             # least average of a counted frame, 19 dB
STEP_FRAMES   = 3               # counted frames outside the step bounds to the relock stage
GEAR_FRAMES   = 36              # relock stage to READY through gears 0 to 3
LOCK_FRAMES   = 16              # gears 0 and 1
SLIP          = 1               # boundary move per frame, ticks
BASE_DELAY    = 14.1            # path delay of branch 1, samples

LOCK, TRACK = 2, 3
VALID0, VALID1, LOST = 1 << 1, 1 << 2, 1 << 6


class Run:
    def __init__(self, steps, snr_db, end, seed=3):
        config = channel.ChannelConfig(duration=end + 0.1e-3, carrier_frame=FRAME, seed=seed,
                                       carriers=(0,))
        config.branches[0] = channel.BranchConfig(
            delay=2.3, phase=10.0, cfo=20e3, ppm=5.0, snr_db=snr_db, first_frame=100)
        config.branches[1] = channel.BranchConfig(
            delay=BASE_DELAY, phase=-70.0, cfo=-30e3, ppm=-8.0, snr_db=snr_db,
            first_frame=2000, start_time=0.2e-6,
            delay_steps=[channel.DelayStep(time, BASE_DELAY + delay) for time, delay in steps])
        self.steps = list(steps)
        self.chan = channel.Channel(config)
        self.inputs = stats.lane_inputs(self.chan, 0)

        # quality switching off
        traces = []
        self.lane = Lane(FRAME, LaneConfig(delay=DELAY, quality_en=False),
                         observer=lambda trace: traces.append(trace.p.copy()))
        self.out = self.lane.run(self.inputs, (), end_time=end)
        self.p = np.concatenate(traces)
        self.state = self.out.state.astype(np.int64)
        self.boundaries = np.array(self.lane.ctl.frame_boundaries, dtype=np.int64)
        self.ready = self.lane.ctl.ready[1]
        self.acquisition = self.lane.ctl.acq_state[1]
        self.quality = self.lane.ctl.quality
        self.quality_average = None

    def tick_of(self, time):
        return int(np.searchsorted(self.out.time, time, side="left"))

    def arrival(self, number):
        """First tick whose newest tap of branch 1 reads a sample with the new delay."""
        time = self.steps[number][0]
        near = int(self.chan.index_at_time(1, time))
        index = np.arange(near - 100, near + 400)
        delay = self.chan.path_delay(1, index)
        first = int(index[np.flatnonzero(np.diff(delay) != 0)[0] + 1]) % SPAN
        after = self.tick_of(time)
        newest = (self.p[after:, 1] >> 40) + 4
        ahead = (newest - first + SPAN // 2) % SPAN - SPAN // 2
        return after + int(np.flatnonzero(ahead >= 0)[0])

    def first_whole_window(self, tick):
        """Boundary of the first pilot window that starts at or after tick."""
        return int(self.boundaries[self.boundaries - 1 >= tick][0])

    def changes(self, track, value, after):
        return [t for t, v in zip(track.ticks, track.values) if v == value and t > after]

    def pair_quality(self):
        """Boundaries of the frames with both branches measured, and Q with each frame in it.

        Q is the lane's average of the lower of the two pilot qualities,
        formed here from the quality outputs of each frame's status tick.
        """
        if self.quality_average is None:
            frames, averages = [], []
            average = QUALITY_RESET
            for boundary in self.boundaries[self.boundaries >= 1]:
                if boundary + STATUS >= len(self.state):
                    break
                window = self.state[boundary - 1:boundary - 1 + WINDOW]
                if not (np.all(window & VALID0) and np.all(window & VALID1)):
                    continue
                # The quality outputs change only after a decision that was
                # not LOST, so a measured frame must have one.
                assert not self.state[boundary + DECISION] & LOST, boundary
                low = min(int(self.quality[x].at([boundary + STATUS])[0]) for x in range(2))
                average += ((low << 2) - average) >> 2
                frames.append(int(boundary))
                averages.append(average)
            self.quality_average = (np.array(frames, dtype=np.int64),
                                    np.array(averages, dtype=np.int64))
        return self.quality_average

    def counted_after(self, tick):
        """Boundaries of the counted frames whose windows start at or after tick."""
        frames, averages = self.pair_quality()
        return frames[(frames - 1 >= tick) & (averages >= COUNT_QUALITY)]


# ---- Scenarios ----

# +0.02, +0.1, -0.1 sample, READY near 0.9 ms
CLEAN_STEPS = ((1.13e-3, 0.02), (1.30e-3, 0.12), (2.25e-3, 0.02))

# 15 dB, READY near 1.07 ms
NOISY_STEPS = ((1.30e-3, 0.1),)


@pytest.fixture(scope="module")
def clean():
    return Run(CLEAN_STEPS, snr_db=80.0, end=3.15e-3)


@pytest.fixture(scope="module")
def noisy():
    return Run(NOISY_STEPS, snr_db=15.0, end=1.50e-3)


def ready_at(run, tick):
    return bool(run.ready.at([tick])[0])


def fall_after(run, arrival):
    drops = run.changes(run.ready, 0, arrival)
    assert drops, "READY not cleared after the step"
    return drops[0]


# ---- Steps outside the step bounds ----

@pytest.mark.parametrize("number", [1, 2], ids=["plus", "minus"])
def test_step_clears_ready_at_the_third_counted_frame(clean, number):
    run = clean
    arrival = run.arrival(number)
    assert ready_at(run, arrival)
    whole = run.first_whole_window(arrival)

    # clean pilots, every frame counted
    counted = run.counted_after(arrival)
    first = int(np.flatnonzero(run.boundaries == whole)[0])
    assert counted[:STEP_FRAMES].tolist() == run.boundaries[first:first + STEP_FRAMES].tolist()

    # READY up to the status tick of the third
    drop = counted[STEP_FRAMES - 1] + STATUS
    assert np.all(run.ready.at(np.arange(arrival, drop)) == 1)
    assert not ready_at(run, drop)

    # The fall comes at least two frames and the status lag after the first
    # whole window, and with every frame counted at most three frames and
    # the lag after the arrival. Each boundary may have slipped a tick.
    assert drop >= whole + 2 * FRAME + STATUS - 2 * SLIP
    assert drop - arrival <= 3 * FRAME + STATUS + 3 * SLIP


@pytest.mark.parametrize("number", [1, 2], ids=["plus", "minus"])
def test_step_returns_the_standby_to_the_relock_stage(clean, number):
    run = clean
    arrival = run.arrival(number)
    drop = fall_after(run, arrival)

    # LOCK at the status tick
    assert run.acquisition.at([drop - 1, drop]).tolist() == [TRACK, LOCK]

    # alignment kept, no set command
    rises = run.changes(run.ready, 1, drop)
    assert rises
    assert np.all(run.state[arrival:rises[0]] & VALID1)

    # The relock frame is the first of gear 0, so TRACK returns with the
    # status of the 16th frame after the relock boundary.
    relock = int(np.flatnonzero(run.boundaries == drop - STATUS)[0])
    track = run.changes(run.acquisition, TRACK, drop)
    assert track and track[0] == run.boundaries[relock + LOCK_FRAMES] + STATUS


@pytest.mark.parametrize("number", [1, 2], ids=["plus", "minus"])
def test_ready_returns_through_the_gears(clean, number):
    run = clean
    arrival = run.arrival(number)
    drop = fall_after(run, arrival)
    rises = run.changes(run.ready, 1, drop)
    assert rises, "READY not shown again"
    rise = rises[0]
    assert rise - STATUS in set(run.boundaries.tolist())

    # 39th frame after the arrival, all of them counted
    whole = run.first_whole_window(arrival)
    measured = np.count_nonzero((run.boundaries >= whole) & (run.boundaries <= rise - STATUS))
    after_relock = np.count_nonzero((run.boundaries > drop - STATUS)
                                    & (run.boundaries <= rise - STATUS))
    assert (measured, after_relock) == (STEP_FRAMES + GEAR_FRAMES, GEAR_FRAMES)


# ---- Steps that keep READY ----

def test_step_inside_the_step_bounds_keeps_ready(clean):
    run = clean
    arrival = run.arrival(0)
    until = run.arrival(1)

    # counted frames up to the next step
    whole = run.first_whole_window(arrival)
    frames = run.boundaries[(run.boundaries >= whole) & (run.boundaries + STATUS < until)]
    assert len(frames) >= 4
    assert set(frames.tolist()) <= set(run.counted_after(arrival).tolist())

    # READY and TRACK held
    assert np.all(run.ready.at(np.arange(arrival, until)) == 1)
    assert np.all(run.acquisition.at(np.arange(arrival, until)) == TRACK)


def test_uncounted_frames_keep_ready_after_a_step(noisy):
    # The step is within the hold bounds, which this run's pilots do not
    # cross, so only the step bounds could clear READY.
    run = noisy
    arrival = run.arrival(0)
    end = len(run.state)
    assert ready_at(run, arrival)

    # measured but uncounted frames to the end
    whole = run.first_whole_window(arrival)
    frames = run.boundaries[(run.boundaries >= whole) & (run.boundaries + STATUS < end)]
    assert len(frames) >= 4
    measured, averages = run.pair_quality()
    assert set(frames.tolist()) <= set(measured.tolist())
    after = averages[measured >= whole]
    assert np.all(after < COUNT_QUALITY), after

    # READY and TRACK held
    assert np.all(run.ready.at(np.arange(arrival, end)) == 1)
    assert np.all(run.acquisition.at(np.arange(arrival, end)) == TRACK)
