# ============================================================================
# test_lane_start.py
# Start of output under lockout and refused start requests
# ============================================================================

import numpy as np
import pytest

from model import channel, stats
from model import lane_control as lc
from model import lane_if as lif
from model.lane import Commit, Lane, LaneConfig

FRAME        = 1024
DELAY        = 1024
SPAN         = 79_872
ONE          = 1 << 40
BUFFER       = 3_072           # delay buffer words per branch
TICK_LAG     = 8
SEARCH_FILL  = 256             # samples of a new window before the first trigger
EVENT_LAG    = 455             # pilot's first sample to its start event, at most
LINK_FRAME   = 20              # samples written at once
TICK_RATE    = 45e6

ACTIVE, VALID0, VALID1, READY, HIT, SWITCH, LOST, HOST = (1 << b for b in range(8))


# ---- Lane runs ----

class Run:
    def __init__(self, end, commits=(), failures=()):
        config = channel.ChannelConfig(duration=end + 0.1e-3, carrier_frame=FRAME, seed=3,
                                       carriers=(0,))
        config.branches[0] = channel.BranchConfig(
            delay=2.3, phase=10.0, cfo=20e3, ppm=5.0, snr_db=30.0, first_frame=100,
            failures=list(failures))
        config.branches[1] = channel.BranchConfig(
            delay=14.1, phase=-70.0, cfo=-30e3, ppm=-8.0, snr_db=30.0, first_frame=2000,
            start_time=0.2e-6)
        self.chan = channel.Channel(config)
        self.inputs = stats.lane_inputs(self.chan, 0)

        traces = []
        self.lane = Lane(FRAME, LaneConfig(delay=DELAY),
                         observer=lambda trace: traces.append(trace.p.copy()))
        self.out = self.lane.run(self.inputs, commits, end_time=end)
        self.p = np.concatenate(traces)
        self.state = self.out.state.astype(np.int64)
        self.boundaries = np.array(self.lane.ctl.frame_boundaries, dtype=np.int64)

    def tick_of(self, time):
        return int(np.searchsorted(self.out.time, time, side="left"))

    def next_boundary(self, tick):
        return int(self.boundaries[self.boundaries >= tick][0])

    def write_tick(self, branch, index, after=0):
        """First tick after the publication of the frame that carries index."""
        source = self.inputs[branch]
        count = source.count.astype(np.int64)
        first = (39 * (count // 2) + 20 * (count % 2)) % SPAN
        carries = ((index - first) % SPAN < source.size) & (source.time >= self.out.time[after])
        return self.tick_of(source.time[np.flatnonzero(carries)[0]])

    def lost_runs(self):
        lost = np.concatenate([[0], (self.state & LOST) != 0, [0]]).astype(np.int64)
        edges = np.flatnonzero(np.diff(lost))
        return list(zip(edges[::2], edges[1::2]))


def pilot_offset(run, branch, index):
    """Distance in samples from index to the nearest pilot start of branch."""
    frame_start = run.chan.frame_start_position(0)
    truth = run.chan.index_of_transmit_sample(
        branch, frame_start + FRAME * np.arange(-2000, 2000))
    return float(np.min(np.abs((truth - index + SPAN / 2) % SPAN - SPAN / 2)))


STANDBY_LOCKOUT = 0.12e-3
CLOCK_STOP      = 0.20e-3


@pytest.fixture(scope="module")
def locked_standby():
    # standby set before the lockout
    commits = [Commit(time=STANDBY_LOCKOUT, cfg=LaneConfig(delay=DELAY, lockout=2))]
    stop = channel.Failure("clock_stop", CLOCK_STOP, 10e-6)
    return Run(0.40e-3, commits=commits, failures=[stop])


UNLOCK = 0.15e-3


@pytest.fixture(scope="module")
def both_locked():
    commits = [Commit(time=0.0, cfg=LaneConfig(delay=DELAY, lockout=3)),
               Commit(time=UNLOCK, cfg=LaneConfig(delay=DELAY, lockout=1))]
    return Run(0.35e-3, commits=commits)


@pytest.fixture(scope="module")
def refused():
    # Branch 0 is locked out 300 ticks before the start of the opening run.
    # Its request is then issued, since the event comes at least DELAY -
    # EVENT_LAG - LINK_FRAME ticks before the start, but not yet taken.
    opening = Run(0.06e-3)
    start, branch = opening.out.starts[0]
    assert branch == 0
    index = int(opening.p[start, 0] >> 40)
    commits = [Commit(time=float(opening.out.time[start - 300]),
                      cfg=LaneConfig(delay=DELAY, lockout=1))]
    return start, index, Run(0.35e-3, commits=commits)


# ---- Locked out standby ----

def second_start(run):
    starts = list(run.out.starts)
    assert len(starts) == 2, starts
    return starts[1]


def test_start_after_loss_despite_locked_out_alignment(locked_standby):
    run = locked_standby
    load, cfg = run.out.loads[0]
    assert cfg.lockout == 2 and load < run.tick_of(CLOCK_STOP)
    start, branch = second_start(run)
    assert branch == 0

    # LOST from underrun to start
    first_start = run.out.starts[0][0]
    runs = [(a, b) for a, b in run.lost_runs() if a > first_start]
    assert len(runs) == 1
    lost, end = runs[0]
    assert end == start
    assert lost > run.tick_of(CLOCK_STOP)

    # arming, fill time, pilot, DELAY, link frame
    bound = FRAME + (SEARCH_FILL + FRAME) + DELAY + LINK_FRAME
    assert start - lost <= bound, (lost, start)


def test_start_reads_a_branch_0_pilot(locked_standby):
    run = locked_standby
    start, _ = second_start(run)

    # pilot read at the start
    assert run.p[start, 0] % ONE == 0
    assert pilot_offset(run, 0, run.p[start, 0] / ONE) < 0.6
    assert run.state[start] & ACTIVE == 0


def test_start_drops_the_locked_out_alignment(locked_standby):
    run = locked_standby
    start, _ = second_start(run)

    # aligned up to the start
    assert run.state[start - 1] & (VALID1 | LOST) == VALID1 | LOST

    # clear until the next set command
    assert np.all(run.state[start + 1:start + FRAME - 1] & VALID1 == 0)


# ---- Lockout at reset ----

def test_no_start_while_both_branches_are_locked_out(both_locked):
    run = both_locked
    loads = [(tick, cfg.lockout) for tick, cfg in run.out.loads]
    assert loads[0] == (0, 3)
    unlock = loads[1][0]
    assert all(tick > unlock for tick, _ in run.out.starts)
    assert np.all(run.state[:unlock] & LOST)


def test_start_only_on_the_allowed_branch(both_locked):
    # Branch 0 stays locked out and sends its pilots first, so only the
    # allowed bits keep the start off it.
    run = both_locked
    unlock, cfg = run.out.loads[1]
    assert cfg.lockout == 1
    starts = list(run.out.starts)
    assert len(starts) == 1, starts
    start, branch = starts[0]
    assert branch == 1

    # bits of the next boundary
    boundary = run.next_boundary(unlock)
    assert start > boundary + TICK_LAG
    assert start - unlock <= FRAME + FRAME + DELAY + LINK_FRAME
    assert pilot_offset(run, 1, run.p[start, 1] / ONE) < 0.6
    assert np.all(run.state[start:] & (ACTIVE | LOST) == ACTIVE)


# ---- Refused request ----

def test_refused_request_ends_at_the_write_of_index_plus_buffer(refused):
    opening_start, index, run = refused
    load, cfg = run.out.loads[0]
    assert cfg.lockout == 1 and load < opening_start

    # The write of the refused index + BUFFER withdraws the request, and
    # branch 1's next pilot after it starts the lane.
    starts = list(run.out.starts)
    assert len(starts) == 1, starts
    start, branch = starts[0]
    assert branch == 1
    end = run.write_tick(0, (index + BUFFER) % SPAN, after=opening_start - DELAY)
    assert end < start <= end + FRAME + DELAY + LINK_FRAME, (end, start)
    assert np.all(run.state[:start] & LOST)


# ---- Lane control on its own ----

class Driver:
    """Lane control fed branch 0 writes and one LOST tick at a time."""

    def __init__(self, blocks, allowed=None):
        self.control = lc.LaneControl(FRAME, DELAY)
        self.blocks = blocks
        self.allowed = allowed
        self.given = 0
        self.tick = 0
        self.starts = []             # (tick, Start) as issued
        self.issued = []             # start_issued after each tick

    def run_to(self, last):
        open_from = self.blocks[0].tick
        while self.tick <= last:
            k = self.tick
            # writes before their tick
            while self.given < len(self.blocks) and self.blocks[self.given].tick <= k:
                self.control.on_write(self.blocks[self.given])
                self.given += 1
            # one LOST tick
            fields = dict(k0=k, z=np.zeros((1, 2, 2), dtype=np.int64),
                          valid=np.zeros((1, 2), dtype=bool),
                          up=np.array([[k >= open_from, False]]),
                          active=np.zeros(1, dtype=np.int64), lost=np.ones(1, dtype=bool),
                          read_index=np.zeros((1, 2), dtype=np.int64),
                          delay=np.full(1, DELAY))
            if self.allowed is not None:
                fields["allowed"] = np.array([self.allowed(k)])
            for item in self.control.on_ticks(lif.TickBlock(**fields)):
                if isinstance(item, lif.Start):
                    self.starts.append((k, item))
            self.issued.append(self.control.start_issued)
            self.tick += 1
        return self


@pytest.fixture(scope="module")
def branch_0_frames():
    config = channel.ChannelConfig(duration=0.2e-3, carrier_frame=FRAME, seed=5,
                                   carriers=(0,))
    config.branches[0] = channel.BranchConfig(delay=3.4, phase=30.0, cfo=10e3, ppm=5.0,
                                              snr_db=30.0, first_frame=300)
    config.branches[1] = channel.BranchConfig(snr_db=30.0, start_time=1.0)
    return stats.lane_inputs(channel.Channel(config), 0)[0]


def write_blocks(source, shift=0):
    """Write blocks of branch 0, each at the first tick after its frame, moved by shift."""
    blocks, offset = [], 0
    for number, (time, count, size) in enumerate(zip(source.time, source.count, source.size)):
        count, size = int(count), int(size)
        first = 39 * (count // 2) + 20 * (count % 2)
        blocks.append(lif.WriteBlock(branch=0, index=(first + np.arange(size)) % SPAN,
                                     samples=source.samples[offset:offset + size],
                                     restart=number == 0,
                                     tick=int(np.ceil(time * TICK_RATE)) + shift))
        offset += size
    return blocks


@pytest.fixture(scope="module")
def first_event(branch_0_frames):
    """Tick and index of the first request, and the boundary after it."""
    driver = Driver(write_blocks(branch_0_frames)).run_to(3 * FRAME)
    tick, start = driver.starts[0]
    assert start.branch == 0
    boundaries = np.array(driver.control.frame_boundaries)
    assert np.all(np.diff(boundaries) == FRAME)
    return tick, start.index, int(boundaries[boundaries > tick][0])


def test_request_withdrawn_at_the_write_of_index_plus_buffer(branch_0_frames, first_event):
    event, index, _ = first_event
    blocks = write_blocks(branch_0_frames)
    end = (index + BUFFER) % SPAN
    withdraw = next(block.tick for block in blocks
                    if (end - int(block.index[0])) % SPAN < len(block.index))
    driver = Driver(blocks).run_to(withdraw + FRAME)

    # held up to the write
    (tick, request), *later = driver.starts
    assert (tick, request.branch, request.index) == (event, 0, index)
    assert all(held is request for held in driver.issued[event:withdraw])
    assert driver.issued[withdraw] is None

    # next pilot, BUFFER later
    assert later, "no request after the withdrawal"
    tick, renewed = later[0]
    assert renewed.branch == 0
    assert abs((renewed.index - end + SPAN // 2) % SPAN - SPAN // 2) <= 1
    assert withdraw < tick <= withdraw + EVENT_LAG + LINK_FRAME
    assert all(held is renewed for held in driver.issued[tick:])


def lockout_from(change, locked_after):
    """Allowed bits of branch 0 that change at tick change."""
    return lambda k: ((k >= change) != locked_after, True)


@pytest.mark.parametrize("lag, issued", [(TICK_LAG, True), (TICK_LAG + 1, False)])
def test_lockout_reaches_events_after_the_tick_lag_of_a_boundary(
        branch_0_frames, first_event, lag, issued):
    event, index, boundary = first_event
    blocks = write_blocks(branch_0_frames, shift=boundary + lag - event)
    driver = Driver(blocks, lockout_from(boundary - FRAME // 2, True))
    driver.run_to(boundary + lag + 2 * FRAME)
    starts = [(tick, start.branch, start.index) for tick, start in driver.starts]
    assert starts == ([(boundary + lag, 0, index)] if issued else [])


def test_lockout_between_boundaries_waits_for_the_next(branch_0_frames, first_event):
    event, index, boundary = first_event
    lag = TICK_LAG + 1
    blocks = write_blocks(branch_0_frames, shift=boundary + lag - event)
    driver = Driver(blocks, lockout_from(boundary + 1, True)).run_to(boundary + lag)
    starts = [(tick, start.branch, start.index) for tick, start in driver.starts]
    assert starts == [(boundary + lag, 0, index)]


@pytest.mark.parametrize("lag, issued", [(TICK_LAG, False), (TICK_LAG + 1, True)])
def test_release_reaches_events_after_the_tick_lag_of_a_boundary(
        branch_0_frames, first_event, lag, issued):
    event, index, boundary = first_event
    blocks = write_blocks(branch_0_frames, shift=boundary + lag - event)
    driver = Driver(blocks, lockout_from(boundary - FRAME // 2, False))
    driver.run_to(boundary + lag + FRAME + EVENT_LAG)
    tick, start = driver.starts[0]
    if issued:
        assert (tick, start.index) == (boundary + lag, index)
    else:
        # next pilot, a frame later
        assert tick > boundary + lag and start.index != index
