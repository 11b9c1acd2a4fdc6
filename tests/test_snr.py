# ============================================================================
# test_snr.py
# Quality gain, per-pilot spread and averaged SNR
# ============================================================================

import re
from pathlib import Path

import numpy as np
import pytest

from model import lane_control as lc
from model import snr

ROOT = Path(__file__).resolve().parents[1]
TURN = 1 << 32


def wrap32(value):
    return ((int(value) + (1 << 31)) % TURN) - (1 << 31)


# ---- Gain table ----

def test_gain_file_shape():
    words = [line for line in snr.GAIN_FILE.read_text().splitlines()
             if line.strip() and not line.startswith("//")]
    assert len(words) == 800
    table = np.array([int(w, 16) for w in words]).reshape(25, 32)
    assert (table[:, 17:] == 0).all()
    assert (table[:, :17] >= 1).all() and (table[:, :17] < (1 << 15)).all()


def test_gain_file_named_in_rtl():
    text = (ROOT / "rtl" / "lane" / "lane_measure.sv").read_text()
    assert re.search(r'parameter string GAIN_FILE = "rtl/lane/quality_gain.hex"', text)
    assert re.search(r"GAIN_WORDS\s+= 800;", text)
    assert re.search(r"GAIN_BITS\s+= 15;", text)


def test_gain_rows_follow_derivation():
    # Three rows (-100 kHz, no offset, +100 kHz) are derived again
    rows = [3, 12, 21]
    assert np.array_equal(snr.derive_gain_table(rows=rows), snr.GAIN_TABLE[rows])


def test_gain_node_without_offset():
    # The node of no offset and timing zero lies within 0.02 sample of zero
    # delay, where the ratio moves by less than 0.03%.
    _, timing, ratio = snr._noiseless(np.array([0.0]), np.array([0.0]))
    assert abs(timing[0]) < 0.02
    assert abs(int(snr.GAIN_TABLE[12, 8]) - ratio[0] * 2 ** 24) < 3


def reference_gain(step, timing):
    position = wrap32(step - (1 << 23)) >> 20
    position = min(767, max(-768, position)) + 768
    column = (timing >> 6) + 512
    row, across = position // 64, position % 64
    col, along = column // 64, column % 64
    g = snr.GAIN_TABLE

    def lerp(a, b, f):
        return a + (((b - a) * f) >> 6)

    near = lerp(int(g[row, col]), int(g[row, col + 1]), along)
    far = lerp(int(g[row + 1, col]), int(g[row + 1, col + 1]), along)
    return lerp(near, far, across)


def test_gain_interpolation():
    rng = np.random.default_rng(21)
    cases = [(1 << 23, 0), (1 << 23, 32767), (1 << 23, -32767), (-(1 << 31), 0),
             ((1 << 31) - 1, 100), (0, -1), ((1 << 23) + (12 << 26), 4095)]
    cases += [(wrap32(int(s)), int(t)) for s, t in
              zip(rng.integers(0, TURN, 3000), rng.integers(-32767, 32768, 3000))]
    for step, timing in cases:
        gain = snr.signal_gain(step, timing)
        assert gain == reference_gain(step, timing)
        row, _, column, _ = snr.gain_position(step, timing)
        corners = snr.GAIN_TABLE[row:row + 2, column:column + 2]
        assert corners.min() <= gain <= corners.max()


def reference_quality(early, prompt, late, energy, step, timing):
    shift = max(0, max(early, prompt, late).bit_length() - 17)
    e, p, l = early >> shift, prompt >> shift, late >> shift
    s = ((p * p + 3 * (e * e + l * l)) * reference_gain(step, timing)) >> 24
    n = max((energy >> (2 * shift)) - s, 1)
    s = max(s, 1)
    return min(80, max(0, ((snr.log_fixed(s) - snr.log_fixed(n)) * 771) >> 12))


def test_quality_formula():
    rng = np.random.default_rng(6)
    for _ in range(3000):
        bits = int(rng.integers(4, 21))
        early, prompt, late = (int(v) for v in rng.integers(0, 1 << bits, 3))
        energy = int(rng.integers(0, 1 << 32))
        step = wrap32(int(rng.integers(0, TURN)))
        timing = int(rng.integers(-32767, 32768))
        assert snr.quality_of(early, prompt, late, energy, step, timing) == reference_quality(
            early, prompt, late, energy, step, timing)


# ---- Per-pilot spread ----

def noiseless_window(delay, cfo):
    """Pilot alone, no data, no noise, at 12-bit output precision."""
    ticks = np.arange(lc.WINDOW_TICKS)
    t = (ticks - 1 - delay) / 2.0
    wave = snr.signal.shaped_samples(snr.signal.pilot_symbols(), t)
    wave = wave * np.exp(2j * np.pi * cfo * ticks / 45e6)
    codes = np.stack([np.round(512 * wave.real), np.round(512 * wave.imag)], axis=1)
    return 16 * np.clip(codes, -2048, 2047).astype(np.int64)


@pytest.mark.parametrize("cfo", [-100e3, -50e3, 0.0, 50e3, 100e3])
def test_noiseless_pilot_reads_the_limit_over_the_lane_range(cfo):
    # The gain follows the pilot's position and offset, so a clean pilot
    # leaves no signal counted as noise anywhere in the lane's range. That
    # range runs out from zero delay until the timing result leaves
    # +-27,200 (the slip at 0.75 and one frame of drift).
    checked = []
    for direction in (-1, 1):
        last = None
        for delay in direction * np.linspace(0.0, 1.0, 21):
            result = lc.pilot_measurement(noiseless_window(delay, cfo))
            if abs(result.timing) > 27200 or (last is not None
                                               and (result.timing - last) * direction <= 0):
                break
            last = result.timing
            assert result.quality == 80, delay
            checked.append(delay)
    assert min(checked) <= -0.5 and max(checked) >= 0.5


@pytest.mark.parametrize("snr_db, low", [(30, 15.0), (25, 14.5)])
def test_pilot_spread_above_floor(snr_db, low):
    # Data next to the pilot and noise leave a spread that the average
    # removes, but no single pilot reads far below the floor.
    rng = np.random.default_rng(snr_db)
    values = []
    for cfo in (-100e3, 0.0, 100e3):
        for _ in range(60):
            values += snr.pilot_pair(rng, snr_db, rng.uniform(-0.8, 0.8), cfo)
    assert min(values) / 4.0 >= low, sorted(values)[:5]
    assert np.median(values) >= 78


# ---- Average ----

def test_average_median_of_three():
    # A single pilot that reads 0 is outvoted by the two before it
    average = snr.Average()
    for value in (80, 80, 80):
        average.update(value)
    total = average.total
    average.update(0)
    assert average.total == total + (((80 << 8) - total) >> 4)
    total = average.total
    average.update(0)
    assert average.total == total - (total >> 4) - (1 if total % 16 else 0)


def test_average_arithmetic():
    rng = np.random.default_rng(22)
    average = snr.Average()
    history, total = [0, 0], 0
    for value in rng.integers(0, 256, 2000):
        middle = sorted([int(value)] + history)[1]
        history = [int(value), history[0]]
        total += ((middle << 8) - total) // 16
        assert average.update(int(value)) == (total + 128) >> 8
        assert 0 <= average.value <= 255


def test_average_settles():
    average = snr.Average()
    values = [average.update(80) for _ in range(120)]
    assert values[-1] == 80
    assert values[15] < 80 - 12


def test_equal_branches_do_not_switch():
    snr_db, frames, switches, _, largest, _ = snr.equal_branches((20, 1000, 7))
    assert frames == 1000 and switches == 0
    assert largest < snr.SWITCH_MARGIN


def test_lane_switch_reads_the_average():
    text = (ROOT / "rtl" / "lane" / "lane.sv").read_text()
    assert "quality0: snr[0], quality1: snr[1]" in text
    assert "output logic [7:0]  snr [2]" in text


def test_gain_error_in_lane_range():
    # 1% of the signal counted as noise reads 20 dB, the limit
    assert snr.gain_error() < 0.005


# ---- Monitor SNR alarm at its reset thresholds ----

def monitor_reset_limits():
    text = (Path(__file__).resolve().parent.parent / "rtl" / "lane" / "lane_monitor.sv").read_text()
    values = {}
    for name in ("snr_low", "snr_hyst"):
        match = re.search(rf"^\s*{name}:\s*8'd(\d+),", text, re.M)
        assert match, f"no reset value of {name} in lane_monitor.sv"
        values[name] = int(match.group(1))
    return values["snr_low"], values["snr_hyst"]


def test_snr_low_alarm_clears_at_reset_thresholds():
    low, hysteresis = monitor_reset_limits()
    average = snr.Average()
    raised = False
    cleared_at = None
    for update in range(1, 200):
        figure = average.update(80)
        if figure < low:
            raised = True
        elif raised and figure >= low + hysteresis:
            cleared_at = update
            break
    assert raised, "the alarm is expected to rise while the figure starts from 0"
    assert cleared_at is not None and cleared_at <= 64, \
        f"SNR low alarm at {low} + {hysteresis} never clears on a 20 dB branch"
