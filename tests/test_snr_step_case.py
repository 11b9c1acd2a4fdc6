# ============================================================================
# test_snr_step_case.py
# Pilot SNR steps in the channel and in cases
# ============================================================================

import numpy as np
import pytest
import yaml

from model import cases, channel

STEP_TIME = 60e-6
BACK_TIME = 90e-6
BASE      = 60.0                # pilot Es/N0 of branch 1 before the step, dB
STEP      = 9.0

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
                                              snr_db=BASE, first_frame=4090)
    config.branches[1] = channel.BranchConfig(delay=15.7, phase=-35.0, cfo=-60e3, ppm=-18.0,
                                              snr_db=BASE, first_frame=3001,
                                              start_time=101e-9, **branch_settings)
    return channel.Channel(config)


def stepped_channel(*steps):
    steps = steps or (channel.SnrStep(STEP_TIME, STEP),)
    return small_channel(snr_steps=list(steps))


def step_index(chan, time=STEP_TIME):
    frames = chan.frames(1)
    first = int(np.searchsorted(frames.start_time, time))
    return int(channel.frame_first_index(frames.frame[first]))


def noise_rms(chan, codes, start, piece):
    """RMS of the received codes less the noiseless branch, in symbol units."""
    index = start + np.arange(len(codes))[piece]
    received = (codes[piece, 0] + 1j * codes[piece, 1]) / chan.config.level
    clean = chan.transmitted(0, chan.transmit_sample(1, index))
    clean = clean * np.exp(1j * chan.carrier_phase(1, 0, index))
    return np.sqrt(np.mean(np.abs(received - clean) ** 2))


def load(tmp_path, steps, snr=30.0):
    table = dict(CASE)
    table["branches"] = [{"delay": 0.0}, {"delay": 9.5, "snr_db": snr, "snr_steps": steps}]
    (tmp_path / "step.yaml").write_text(yaml.safe_dump(table))
    return cases.load("step", directory=str(tmp_path))


# ---- Channel ----

def test_snr_step_acts_from_a_frame():
    stepped = stepped_channel()
    first = step_index(stepped)
    assert stepped.snr_segments[1][1] == (first, STEP)
    assert len(stepped.snr_segments[0]) == 1

    index = np.arange(first - 50, first + 50)
    snr = stepped.branch_snr_db(1, index)
    assert np.all(snr[:50] == BASE)
    assert np.all(snr[50:] == STEP)
    assert np.all(stepped.branch_snr_db(0, index) == BASE)


def test_snr_step_raises_the_noise_at_once():
    plain, stepped = small_channel(), stepped_channel()
    first = step_index(stepped)
    start, plain_codes, _ = plain.branch_samples(1, 0)
    _, codes, _ = stepped.branch_samples(1, 0)
    offset = first - start
    assert np.array_equal(codes[:offset], plain_codes[:offset])

    wanted = np.sqrt(10.0 ** (-STEP / 10.0))
    assert noise_rms(stepped, codes, start, slice(offset, offset + 2000)) == pytest.approx(
        wanted, rel=0.05)
    assert noise_rms(stepped, codes, start, slice(offset, offset + 8)) > 0.5 * wanted
    assert noise_rms(stepped, codes, start, slice(offset - 2000, offset)) < 0.05 * wanted

    _, other, _ = stepped.branch_samples(0, 0)
    assert np.array_equal(other, plain.branch_samples(0, 0)[1])


def test_step_back_restores_the_samples():
    plain = small_channel()
    stepped = stepped_channel(channel.SnrStep(STEP_TIME, STEP), channel.SnrStep(BACK_TIME, BASE))
    back = step_index(stepped, BACK_TIME) - plain.branch_samples(1, 0)[0]
    plain_codes = plain.branch_samples(1, 0)[1]
    codes = stepped.branch_samples(1, 0)[1]
    assert np.abs(codes[back:].astype(int) - plain_codes[back:]).max() <= 1
    assert np.mean(codes[back:] != plain_codes[back:]) < 1e-3


def test_pilot_snr_follows_the_step():
    stepped = stepped_channel()
    first = step_index(stepped)
    before = float(stepped.sample_time(1, first - 100))
    after = float(stepped.sample_time(1, first + 100))
    assert stepped.pilot_snr_db(1, before) == pytest.approx(BASE)
    assert stepped.pilot_snr_db(1, after) == pytest.approx(STEP)
    assert stepped.pilot_snr_db(0, after) == pytest.approx(BASE)


# ---- Cases ----

def test_steps_are_loaded(tmp_path):
    case = load(tmp_path, [{"at_us": 50, "snr_db": 9}, {"at_us": 80, "snr_db": 20.5},
                           {"at_us": 90, "snr_db": 0.0}])
    steps = case.channel.branches[1].snr_steps
    assert [s.time for s in steps] == pytest.approx([50e-6, 80e-6, 90e-6])
    assert [s.snr_db for s in steps] == [9.0, 20.5, 0.0]
    assert case.channel.branches[0].snr_steps == []


@pytest.mark.parametrize("steps", [
    [{"at_us": 50, "snr_db": 30.0}],
    [{"at_us": 50, "snr_db": 9.0}, {"at_us": 60, "snr_db": 9.0}],
    [{"at_us": 50, "snr_db": 9.0}, {"at_us": 50, "snr_db": 20.0}],
    [{"at_us": 50, "snr_db": 9.0}, {"at_us": 40, "snr_db": 20.0}],
    [{"at_us": 50, "snr_db": -1.0}],
    [{"at_us": 50, "snr_db": 101.0}],
    [{"at_us": 50, "snr_db": "9"}],
    [{"at_us": 50}],
    [{"snr_db": 9.0}],
    [{"at_us": 50, "snr_db": 9.0, "phase": 3.0}],
    {"at_us": 50, "snr_db": 9.0},
])
def test_bad_steps_are_refused(tmp_path, steps):
    with pytest.raises(cases.CaseError):
        load(tmp_path, steps)
