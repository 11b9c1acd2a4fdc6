# ============================================================================
# test_resync.py
# Boundary resynchronization after a start, every start phase
# ============================================================================

import numpy as np
import pytest

from model import channel, stats
from model import lane_control as lc
from model.lane import Lane, LaneConfig

FRAME    = 2048
SPAN     = 79_872
NEAREST  = lc.SET_CHECK + 2
FRAMES   = 8
OFFSETS  = (0, 256, 512, 768, 1024, 1280, 1536, 1792)


# ---- Resynchronization rule ----

def control_at_decision(read):
    control = lc.LaneControl(FRAME)
    decision = 100_000
    control.boundary = decision - lc.DECIDE_TICK
    control.hist_first = decision - len(control.hist_read) + 1
    control.hist_read[-1, 0] = read
    control.resync = True
    return control, decision


def listed(index):
    return lc.Pilot(index=index % SPAN, decided=0, other=-1, tick=0)


@pytest.mark.parametrize("read", [1_000, SPAN - 700])
@pytest.mark.parametrize("ahead", [NEAREST, 300, FRAME - 1, FRAME, NEAREST + FRAME - 1])
def test_boundary_on_the_next_pilot_whether_or_not_it_is_listed(read, ahead):
    pilot = read + ahead
    for pilots in ([pilot - 3 * FRAME, pilot - 2 * FRAME, pilot - FRAME],
                   [pilot - 2 * FRAME, pilot - FRAME, pilot],
                   [pilot - 5 * FRAME]):
        control, decision = control_at_decision(read)
        control.branches[0].pilots = [listed(index) for index in pilots]
        step = control._resync_step(decision, 0)
        assert control.boundary + step == decision + ahead, pilots
        assert not control.resync


def test_empty_list_keeps_the_period():
    control, decision = control_at_decision(5_000)
    assert control._resync_step(decision, 0) == FRAME
    assert control.resync


# ---- Start in every phase ----

def start_run(offset, delay):
    duration = FRAMES * FRAME / 45e6 + 0.12e-3
    config = channel.ChannelConfig(duration=duration, carrier_frame=FRAME, seed=3, carriers=(0,),
                                   frame_offset=(offset, 0, 0, 0))
    config.branches[0] = channel.BranchConfig(delay=2.3, phase=10.0, cfo=20e3, ppm=5.0,
                                              snr_db=30.0, first_frame=100)
    config.branches[1] = channel.BranchConfig(delay=14.1, phase=-70.0, cfo=-30e3, ppm=-8.0,
                                              snr_db=30.0, first_frame=2000, start_time=0.2e-6)
    chan = channel.Channel(config)

    reads = []

    def keep(trace):
        assert trace.k0 == sum(len(block) for block in reads)
        reads.append(trace.p >> lc.FRAC_BITS)

    lane = Lane(FRAME, LaneConfig(delay=delay), observer=keep)
    out = lane.run(stats.lane_inputs(chan, 0), end_time=duration - 0.07e-3)
    return lane, out, np.concatenate(reads)


# A first decision less than F + 279 - DELAY ticks after the start finds no
# listed pilot ahead, so DELAY 512 and 1536 meet that case in some phases.
@pytest.mark.parametrize("delay", [512, 1536, 2900])
def test_standby_set_after_start_in_every_phase(delay):
    missed = []
    for offset in OFFSETS:
        lane, out, reads = start_run(offset, delay)
        control = lane.ctl
        assert len(out.starts) == 1, offset
        start, active = out.starts[0]
        first_pilot = int(reads[start, active])

        # resynchronized at the first decision after the start
        boundaries = np.array(control.frame_boundaries)
        decided = boundaries[boundaries + lc.DECIDE_TICK > start][0] + lc.DECIDE_TICK
        placed = int(boundaries[boundaries > decided][0])
        on_pilot = (int(reads[placed, active]) - first_pilot) % FRAME == 0

        acquisition = control.acq_state[1 - active]
        locked = [tick for tick, value in zip(acquisition.ticks, acquisition.values)
                  if value == lc.LOCK]
        if control.resync or not on_pilot or not locked or locked[0] > placed + 1:
            missed.append(offset)
    assert not missed, f"DELAY {delay}: no set after the start at frame offsets {missed}"
