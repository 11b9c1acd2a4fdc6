# ============================================================================
# test_phase_step_case.py
# Carrier phase steps in the channel and in cases
# ============================================================================

import numpy as np
import pytest
import yaml

from model import cases, channel, measure

STEP_TIME = 60e-6
BASE      = -35.0               # carrier phase of branch 1 before the step, degrees
STEP      = 2.0

CASE = {
    "title": "step",
    "covers": [],
    "carrier_frame": 1024,
    "duration_us": 200,
    "seed": 1,
}


def small_channel(**branch_settings):
    config = channel.ChannelConfig(duration=120e-6, carriers=(0,), seed=4)
    config.branches[0] = channel.BranchConfig(delay=3.4, cfo=25e3, phase=30.0, ppm=12.0,
                                              snr_db=300.0, first_frame=4090)
    config.branches[1] = channel.BranchConfig(delay=15.7, phase=BASE, cfo=-60e3, ppm=-18.0,
                                              snr_db=300.0, first_frame=3001,
                                              start_time=101e-9, **branch_settings)
    return channel.Channel(config)


def stepped_channel():
    return small_channel(phase_steps=[channel.PhaseStep(STEP_TIME, BASE + STEP)])


def step_index(chan):
    frames = chan.frames(1)
    first = int(np.searchsorted(frames.start_time, STEP_TIME))
    return int(channel.frame_first_index(frames.frame[first]))


def load(tmp_path, steps, phase=0.0):
    table = dict(CASE)
    table["branches"] = [{"delay": 0.0}, {"delay": 9.5, "phase": phase, "phase_steps": steps}]
    (tmp_path / "step.yaml").write_text(yaml.safe_dump(table))
    return cases.load("step", directory=str(tmp_path))


# ---- Channel ----

def test_phase_step_acts_from_a_frame():
    plain, stepped = small_channel(), stepped_channel()
    first = step_index(stepped)
    assert stepped.phase_segments[1][1] == (first, BASE + STEP)
    assert len(stepped.phase_segments[0]) == 1

    index = np.arange(first - 50, first + 50)
    turned = stepped.carrier_phase(1, 0, index) - plain.carrier_phase(1, 0, index)
    assert np.allclose(turned[:50], 0.0, atol=1e-12)
    assert np.allclose(turned[50:], np.deg2rad(STEP), atol=1e-12)
    assert np.allclose(stepped.carrier_phase(0, 0, index), plain.carrier_phase(0, 0, index))
    assert np.array_equal(stepped.transmit_sample(1, index), plain.transmit_sample(1, index))


def test_phase_step_turns_the_samples():
    plain, stepped = small_channel(), stepped_channel()
    first = step_index(stepped)
    start, plain_codes, _ = plain.branch_samples(1, 0)
    _, codes, _ = stepped.branch_samples(1, 0)
    offset = first - start
    assert np.array_equal(codes[:offset], plain_codes[:offset])

    after = slice(offset, offset + 2000)
    received = codes[after, 0] + 1j * codes[after, 1]
    reference = plain_codes[after, 0] + 1j * plain_codes[after, 1]
    turn = np.rad2deg(np.angle(np.vdot(reference, received)))
    assert abs(turn - STEP) < 0.01

    index = start + np.arange(len(codes))
    derotated = (codes[:, 0] + 1j * codes[:, 1]) / stepped.config.level
    derotated *= np.exp(-1j * stepped.carrier_phase(1, 0, index))
    clean = stepped.transmitted(0, stepped.transmit_sample(1, index))
    error = np.sqrt(np.mean(np.abs(derotated - clean) ** 2))
    assert error < 1.2 / (stepped.config.level * np.sqrt(6.0))


def test_switch_truth_carries_the_step():
    plain, stepped = small_channel(), stepped_channel()
    first = step_index(stepped)
    for offset, wanted in ((-300, 0.0), (300, STEP)):
        position = plain.transmit_sample(1, first + offset)
        states, near = [], []
        for branch in range(2):
            index = float(plain.index_of_transmit_sample(branch, position))
            p = int(round(index * 2 ** 40)) % (channel.INDEX_SPAN << 40)
            angle = -plain.carrier_phase(branch, 0, index) / (2 * np.pi) % 1.0
            theta = int(round(angle * 2 ** 32 - 2 ** 19)) % (1 << 32)
            states.append(measure.AlignerState(branch, p, theta))
            near.append(index - 100.0)
        before = measure.switch_step(plain, 0, *states, *near)
        after = measure.switch_step(stepped, 0, *states, *near)
        assert after.timing == before.timing
        assert abs(after.phase - before.phase - wanted) < 1e-9


# ---- Cases ----

def test_steps_are_loaded(tmp_path):
    case = load(tmp_path, [{"at_us": 50, "phase": 2.0}, {"at_us": 80, "phase": -1},
                           {"at_us": 90, "phase": 359.5}])
    steps = case.channel.branches[1].phase_steps
    assert [s.time for s in steps] == pytest.approx([50e-6, 80e-6, 90e-6])
    assert [s.phase for s in steps] == [2.0, -1.0, 359.5]
    assert case.channel.branches[0].phase_steps == []


@pytest.mark.parametrize("steps", [
    [{"at_us": 50, "phase": 0.0}],
    [{"at_us": 50, "phase": 360.0}],
    [{"at_us": 50, "phase": 2.0}, {"at_us": 60, "phase": 2.0}],
    [{"at_us": 50, "phase": 2.0}, {"at_us": 50, "phase": 4.0}],
    [{"at_us": 50, "phase": 2.0}, {"at_us": 40, "phase": 4.0}],
    [{"at_us": 50, "phase": 400.0}],
    [{"at_us": 50, "phase": "2"}],
    [{"at_us": 50}],
    [{"phase": 2.0}],
    [{"at_us": 50, "phase": 2.0, "delay": 3.0}],
    {"at_us": 50, "phase": 2.0},
])
def test_bad_steps_are_refused(tmp_path, steps):
    with pytest.raises(cases.CaseError):
        load(tmp_path, steps)
