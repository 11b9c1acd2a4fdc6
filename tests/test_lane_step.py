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
WINDOW_END    = 128             # last window tick after a boundary
QUALITY_RESET = 320             # pair quality average after reset, 2 fraction bits
TEST_QUALITY  = 256             # least average of a tested frame, 16 dB
FIND_FRAMES   = 3               # measured frames by which a clean step is found
GEAR_FRAMES   = 36              # relock stage to READY through gears 0 to 3
LOCK_FRAMES   = 16              # gears 0 and 1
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
                if boundary + DECISION >= len(self.state):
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

    def measured_after(self, tick):
        """Measured frames whose windows start at or after tick, and their Q."""
        frames, averages = self.pair_quality()
        after = frames - 1 >= tick
        return frames[after], averages[after]


# ---- Scenarios ----

# +0.02, +0.1, -0.1, +0.05 sample, READY near 0.9 ms
CLEAN_STEPS = ((1.13e-3, 0.02), (1.30e-3, 0.12), (2.25e-3, 0.02), (3.25e-3, 0.07))

# 15 dB, READY near 1.07 ms
NOISY_STEPS = ((1.30e-3, 0.1),)


@pytest.fixture(scope="module")
def clean():
    return Run(CLEAN_STEPS, snr_db=80.0, end=3.40e-3)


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

@pytest.mark.parametrize("number", [1, 2, 3], ids=["plus", "minus", "half"])
def test_step_clears_ready_by_the_third_measured_frame(clean, number):
    run = clean
    arrival = run.arrival(number)
    assert ready_at(run, arrival)
    whole = run.first_whole_window(arrival)

    # clean pilots, every frame measured and tested
    frames, averages = run.measured_after(arrival)
    first = int(np.flatnonzero(run.boundaries == whole)[0])
    assert frames[:FIND_FRAMES].tolist() == run.boundaries[first:first + FIND_FRAMES].tolist()
    assert np.all(averages[:FIND_FRAMES] >= TEST_QUALITY)

    # READY up to a status tick, at the latest that of the third
    drop = fall_after(run, arrival)
    assert np.all(run.ready.at(np.arange(arrival, drop)) == 1)
    assert drop - STATUS in set(run.boundaries.tolist())
    assert drop <= frames[FIND_FRAMES - 1] + STATUS

    # found by a frame whose window reads the step
    assert drop - STATUS + WINDOW_END >= arrival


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
    sets = [c.tick for c in run.lane.ctl.commands
            if c.set and c.branch == 1 and arrival <= c.tick <= rises[0]]
    assert sets == []

    # The relock frame is the first of gear 0, so TRACK returns with the
    # status of the 16th frame after the relock boundary.
    relock = int(np.flatnonzero(run.boundaries == drop - STATUS)[0])
    track = run.changes(run.acquisition, TRACK, drop)
    assert track and track[0] == run.boundaries[relock + LOCK_FRAMES] + STATUS


@pytest.mark.parametrize("number", [1, 2], ids=["plus", "minus"])
def test_ready_returns_36_frames_after_the_relock(clean, number):
    run = clean
    arrival = run.arrival(number)
    drop = fall_after(run, arrival)
    rises = run.changes(run.ready, 1, drop)
    assert rises, "READY not shown again"
    rise = rises[0]

    # status of the 36th frame after the relock boundary
    relock = int(np.flatnonzero(run.boundaries == drop - STATUS)[0])
    assert rise == run.boundaries[relock + GEAR_FRAMES] + STATUS

    # at the latest the 39th measured frame after the arrival
    whole = run.first_whole_window(arrival)
    frames, _ = run.measured_after(arrival)
    measured = np.count_nonzero(frames <= rise - STATUS)
    assert frames[0] == whole
    assert measured <= FIND_FRAMES + GEAR_FRAMES


# ---- Steps that keep READY ----

def test_step_below_the_step_bounds_keeps_ready(clean):
    run = clean
    arrival = run.arrival(0)
    until = run.arrival(1)

    # tested frames up to the next step
    whole = run.first_whole_window(arrival)
    frames = run.boundaries[(run.boundaries >= whole) & (run.boundaries + STATUS < until)]
    assert len(frames) >= 4
    measured, averages = run.measured_after(arrival)
    assert set(frames.tolist()) <= set(measured[averages >= TEST_QUALITY].tolist())

    # READY and TRACK held
    assert np.all(run.ready.at(np.arange(arrival, until)) == 1)
    assert np.all(run.acquisition.at(np.arange(arrival, until)) == TRACK)


def test_untested_frames_keep_ready_after_a_step(noisy):
    # The step is within the hold bounds, which this run's pilots do not
    # cross, so only the step test could clear READY.
    run = noisy
    arrival = run.arrival(0)
    end = len(run.state)
    assert ready_at(run, arrival)

    # measured but untested frames to the end
    whole = run.first_whole_window(arrival)
    frames = run.boundaries[(run.boundaries >= whole) & (run.boundaries + STATUS < end)]
    assert len(frames) >= 4
    measured, averages = run.measured_after(arrival)
    assert set(frames.tolist()) <= set(measured.tolist())
    assert np.all(averages < TEST_QUALITY), averages
    assert run.pair_quality()[1][-1] == run.lane.ctl.step_quality

    # READY and TRACK held
    assert np.all(run.ready.at(np.arange(arrival, end)) == 1)
    assert np.all(run.acquisition.at(np.arange(arrival, end)) == TRACK)
