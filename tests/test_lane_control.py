# ============================================================================
# test_lane_control.py
# Correlator, CORDIC, quality, search and loop of the lane control
# ============================================================================

import copy
import math
from pathlib import Path

import numpy as np
import pytest

from model import lane_control as lc
from model import snr
from model import lane_if as lif
from model import signal

ROOT          = Path(__file__).resolve().parents[1]
TURN          = 1 << 32
LEVEL         = 512
FRAME         = 512
LOG2          = 9
FLOOR_QUALITY = 60              # 15 dB, below the least average of a tested frame


def wrap32(value):
    return ((int(value) + (1 << 31)) % TURN) - (1 << 31)


def to_turns(angle):
    return wrap32(angle) / TURN


# ---- Reference ROM ----

def rom_reference():
    lines = (ROOT / "rtl" / "lane" / "pilot_ref.hex").read_text().splitlines()
    digits = [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]
    code = {0b00: 0, 0b01: 1, 0b11: -1}
    assert len(digits) == 128
    assert all((d >> 2) in code and (d & 3) in code for d in digits)
    return (np.array([code[d >> 2] for d in digits]), np.array([code[d & 3] for d in digits]))


# ---- Pilot windows ----

def pilot_window(rng, snr_db=None, delay=0.0, degrees=0.0, cfo=0.0, data=60):
    """Correlator input of ticks b - 1 to b + 128, pilot starting at b + delay."""
    points = signal.qam_constellation(64)
    symbols = np.concatenate([points[rng.integers(0, 64, data)], signal.pilot_symbols(),
                              points[rng.integers(0, 64, data)]])
    w = np.arange(130)
    t = (w - 1 - delay) / 2.0
    lag = t[:, None] - (np.arange(symbols.size) - data)[None, :]
    wave = (signal.rc_pulse(lag) * symbols[None, :]).sum(axis=1)
    wave = wave * np.exp(1j * (np.deg2rad(degrees) + 2 * np.pi * cfo * w / 45e6))
    if snr_db is not None:
        taps = signal.rrc_taps()
        length = 130 + taps.size - 1
        white = rng.standard_normal(length) + 1j * rng.standard_normal(length)
        white *= math.sqrt(0.5 / 10 ** (snr_db / 10))
        wave = wave + np.convolve(white, taps, mode="valid")
    codes = np.stack([np.round(LEVEL * wave.real), np.round(LEVEL * wave.imag)], axis=1)
    return 16 * np.clip(codes, -2048, 2047).astype(np.int64)


# ---- Pilot reference ----

def test_reference_rom_matches_ternary_reference():
    ref_i, ref_q = rom_reference()
    model_i, model_q = signal.ternary_reference()
    assert np.array_equal(ref_i, model_i) and np.array_equal(ref_q, model_q)


def test_reference_threshold_and_efficiency():
    waveform = signal.pilot_waveform()
    threshold = signal.ternary_threshold(waveform)
    assert abs(threshold - 0.412) < 0.002
    assert abs(signal.ternary_efficiency(waveform, threshold) - 0.960) < 0.0005
    ref_i, ref_q = rom_reference()
    expected_i = np.sign(waveform.real) * (np.abs(waveform.real) > threshold)
    expected_q = np.sign(waveform.imag) * (np.abs(waveform.imag) > threshold)
    assert np.array_equal(ref_i, expected_i) and np.array_equal(ref_q, expected_q)


def test_reference_halves_agree_in_q_only():
    ref_i, ref_q = rom_reference()
    assert np.array_equal(ref_q[:64], ref_q[64:])
    assert not np.array_equal(ref_i[:64], ref_i[64:])


# ---- CORDIC ----

def test_cordic_angle_and_gain():
    rng = np.random.default_rng(5)
    x = rng.integers(-(1 << 20), 1 << 20, 3000)
    y = rng.integers(-(1 << 20), 1 << 20, 3000)
    x[:8] = [5000, -5000, 0, 0, -7, 123456, -(1 << 20), 1 << 19]
    y[:8] = [0, 0, 5000, -5000, -1, -123456, 0, -(1 << 19)]
    magnitude, angle = lc.cordic(x, y)
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16))
    assert abs(gain - 1.6468) < 0.0001
    for i in range(x.size):
        true = math.atan2(y[i], x[i]) / (2 * math.pi)
        error = to_turns(int(angle[i]) - round(true * TURN))
        radius = math.hypot(x[i], y[i])
        if radius > 1000:
            # 16 steps leave atan(2^-15); the integer width adds about 1/radius
            assert abs(error) < (3.1e-5 + 4.0 / radius) / (2 * math.pi), (x[i], y[i])
            assert abs(magnitude[i] - gain * radius) < 2e-4 * gain * radius + 20


def test_cordic_step_angles():
    for i in range(16):
        assert lc.CORDIC_ATAN[i] == round(math.atan(2.0 ** -i) * TURN / (2 * math.pi))


# ---- Discriminators ----

@pytest.mark.parametrize("late, early, expected", [
    (3, 1, 16384), (1, 3, -16384), (1, 0, 32767), (0, 1, -32767), (0, 0, 0),
    (1, 2, -10922), (2, 1, 10922), (1000, 999, 16),
])
def test_timing_division(late, early, expected):
    assert lc.divide_q15(late - early, late + early) == expected


def test_log_definition():
    for value in list(range(1, 300)) + [1 << 20, (1 << 31) - 1, 123_456_789]:
        exponent = value.bit_length() - 1
        mantissa = ((value << 6) >> exponent) & 63
        expected = 64 * exponent + round(64 * math.log2(1 + mantissa / 64))
        assert snr.log_fixed(value) == expected


# ---- Pilot measurement ----

def test_window_sums():
    rng = np.random.default_rng(7)
    ref_i, ref_q = rom_reference()
    for trial in range(20):
        z = rng.integers(-32768, 32768, size=(130, 2))
        if trial == 0:
            z[:] = -32768
        y = z >> 4
        c = ref_i - 1j * ref_q

        def correlation(first, last, shift):
            w = np.arange(first, last + 1)
            return complex(np.sum((y[w, 0] + 1j * y[w, 1]) * c[w - shift]))

        early = correlation(0, 127, 0)
        half1 = correlation(1, 64, 1)
        half2 = correlation(65, 128, 1)
        late = correlation(2, 129, 2)
        energy = int(np.sum(y[5:125] ** 2))
        result = lc.pilot_measurement(z)
        for got, want in ((result.early, early), (result.half1, half1),
                          (result.half2, half2), (result.late, late)):
            assert got == (int(want.real), int(want.imag))
            assert all(-(1 << 20) <= part < (1 << 20) for part in got)
        assert result.energy == energy and 0 <= energy < (1 << 32)
        assert result.found == (result.quality >= 8)


def test_timing_sign_and_slope():
    rng = np.random.default_rng(8)
    early = lc.pilot_measurement(pilot_window(rng, delay=-0.05, data=0)).timing
    late = lc.pilot_measurement(pilot_window(rng, delay=0.05, data=0)).timing
    assert late > 0 > early
    slope = (late - early) / 0.1 / 32768
    assert 0.88 < slope < 0.96


def test_phase_follows_rotation():
    rng = np.random.default_rng(9)
    plain = lc.pilot_measurement(pilot_window(rng))
    for degrees in (-170.0, -45.0, 30.0, 100.0, 179.0):
        turned = lc.pilot_measurement(pilot_window(np.random.default_rng(9), degrees=degrees))
        assert abs(to_turns(turned.phase - plain.phase) * 360 - degrees) < 0.5


def test_step_measures_frequency():
    for cfo in (-100e3, -30e3, 45e3, 100e3):
        rng = np.random.default_rng(10)
        result = lc.pilot_measurement(pilot_window(rng, cfo=cfo, data=0))
        expected = cfo * 64 / 45e6

        # Half the pull-in of stage 1 at the shipping frame, 1/4096 turn per tick
        assert abs(to_turns(result.step) - expected) < 64 / 4096 / 2, cfo


@pytest.mark.parametrize("snr_db, spread", [(5, 1.0), (10, 1.2), (15, 2.4)])
def test_quality_tracks_pilot_snr(snr_db, spread):
    rng = np.random.default_rng(11 + snr_db)
    count = 300
    values = [lc.pilot_measurement(pilot_window(rng, snr_db=snr_db,
                                                delay=rng.uniform(-0.5, 0.5),
                                                degrees=rng.uniform(-180, 180))).quality
              for _ in range(count)]
    estimate = np.mean(values) / 4.0
    allowance = 0.2 + 3 * spread / math.sqrt(count)
    assert abs(estimate - snr_db) < allowance, estimate
    assert np.std(values) / 4.0 < 1.5 * spread


@pytest.mark.parametrize("cfo", [-100e3, -50e3, 50e3, 100e3])
def test_quality_tracks_pilot_snr_with_carrier_offset(cfo):
    # The active keeps its own carrier offset in the window, and the standby
    # is turned to the same frequency, so both read through the same offset.
    rng = np.random.default_rng(16)
    count = 300
    for snr_db, spread in ((10, 2.5), (15, 3.0)):
        values = [lc.pilot_measurement(pilot_window(rng, snr_db=snr_db, cfo=cfo,
                                                    delay=rng.uniform(-0.5, 0.5),
                                                    degrees=rng.uniform(-180, 180))).quality
                  for _ in range(count)]
        estimate = np.mean(values) / 4.0
        assert abs(estimate - snr_db) < 0.2 + 3 * spread / math.sqrt(count), (snr_db, estimate)


# Known miss: the quality estimate scatters below its cap above the floor.
@pytest.mark.xfail(strict=True, reason="quality of two branches above the floor not read alike (known issue)")
def test_branches_above_floor_read_alike():
    # Above the floor the estimate is limited to 80, so two branches there
    # must stay within the reset MARGIN (12) of each other on every pilot.
    rng = np.random.default_rng(12)
    values = [lc.pilot_measurement(pilot_window(rng, snr_db=30, delay=rng.uniform(-0.5, 0.5),
                                                degrees=rng.uniform(-180, 180))).quality
              for _ in range(100)]
    assert max(values) == 80
    assert min(values) > 80 - 12, sorted(values)[:5]


def test_pilot_found_at_floor_with_largest_offset():
    # The active keeps its own carrier offset, up to 100 kHz, in its window.
    rng = np.random.default_rng(15)
    for _ in range(100):
        window = pilot_window(rng, snr_db=20, cfo=100e3, delay=rng.uniform(-0.5, 0.5),
                              degrees=rng.uniform(-180, 180))
        assert lc.pilot_measurement(window).found


# ---- Pilot search ----

def branch_stream(rng, frames, snr_db=30.0, lead=300):
    """Integer-aligned carrier frames after lead samples of data."""
    points = signal.qam_constellation(64)
    per_frame = FRAME // 2
    symbols = points[rng.integers(0, 64, lead // 2 + frames * per_frame + 64)]
    starts = [lead + n * FRAME for n in range(frames)]
    for start in starts:
        symbols[start // 2:start // 2 + 64] = signal.pilot_symbols()
    t = np.arange(lead + frames * FRAME) / 2.0
    wave = signal.shaped_samples(symbols, t)
    taps = signal.rrc_taps()
    length = t.size + taps.size - 1
    white = rng.standard_normal(length) + 1j * rng.standard_normal(length)
    wave = wave + np.convolve(white * math.sqrt(0.5 / 10 ** (snr_db / 10)), taps, mode="valid")
    codes = np.stack([np.round(LEVEL * wave.real), np.round(LEVEL * wave.imag)], axis=1)
    return np.clip(codes, -2048, 2047).astype(np.int64), starts


def test_search_finds_every_pilot():
    rng = np.random.default_rng(13)
    samples, starts = branch_stream(rng, 6)
    search = lc.Search(FRAME)
    search.restart(70_000)
    found = []
    for first in range(0, len(samples), 20):
        found += search.write(samples[first:first + 20])
    assert [pilot for _, pilot in found] == [(70_000 + s) % 79_872 for s in starts]
    for decided, pilot in found:
        position = (pilot - 70_000) % 79_872
        assert position < decided < position + 128 + 72


def test_search_takes_no_trigger_in_fill_time():
    rng = np.random.default_rng(14)
    samples, starts = branch_stream(rng, 3, lead=100)
    search = lc.Search(FRAME)
    search.restart(0)
    found = search.write(samples)
    assert [pilot for _, pilot in found] == starts[1:]
    assert all(decided >= 256 for decided, _ in found)


def test_search_lists_no_pilot_off_its_position():
    # Branch 0 of statistic scenario 678: the detector's peak of the second
    # pilot lies 13 samples early, outside the refinement's lags.
    from model import channel, stats
    config = stats.draw_scenario(678, 2026, 2048)["config"]
    chan = channel.Channel(config)
    first, codes, _ = chan.branch_samples(0, 0)
    search = lc.Search(2048)
    search.restart(first % 79_872)
    positions, rejected = [], 0
    for start in range(0, 12_000, 20):
        for _, pilot in search.write(codes[start:start + 20].astype(np.int64)):
            if pilot is None:
                rejected += 1
                continue
            index = first + (pilot - first) % 79_872
            positions.append(float(chan.transmit_sample(0, index)) - chan.frame_start_position(0))
    offsets = (np.array(positions) + 1024) % 2048 - 1024
    assert len(offsets) >= 4 and rejected == 1
    assert np.all(np.abs(offsets) < 1.0)


# ---- Start of output ----

def start_control(events):
    """Control wanting a start, given (tick, branch, kind, pilot) write events."""
    control = lc.LaneControl(FRAME)
    control.start_queue = list(events)
    starts = []
    for tick, *_ in events:
        control._start_events(tick)
        if control.start_issued is not None and control.start_issued not in starts:
            starts.append(control.start_issued)
    return control, [(start.branch, start.index) for start in starts]


def test_start_on_a_branch_0_pilot_at_its_event():
    _, starts = start_control([(100, 0, "decided", None), (140, 0, "event", 500)])
    assert starts == [(0, 500)]


def test_start_on_branch_1_when_branch_0_has_no_open_decision():
    _, starts = start_control([(100, 1, "decided", None), (140, 1, "event", 600)])
    assert starts == [(1, 600)]


def test_branch_1_pilot_waits_for_an_open_decision_of_branch_0():
    control, starts = start_control([(100, 1, "decided", None), (110, 0, "decided", None),
                                     (140, 1, "event", 600)])
    assert starts == [] and control.start_candidate == (1, 600)
    _, starts = start_control([(100, 1, "decided", None), (110, 0, "decided", None),
                               (140, 1, "event", 600), (150, 0, "event", 510)])
    assert starts == [(0, 510)]
    _, starts = start_control([(100, 1, "decided", None), (110, 0, "decided", None),
                               (140, 1, "event", 600), (150, 0, "event", None)])
    assert starts == [(1, 600)]


def test_branch_0_going_down_releases_a_waiting_branch_1_pilot():
    for down_at in (30, None):
        control = lc.LaneControl(FRAME)
        control.start_queue = [(20, 0, "decided", None), (22, 1, "event", 600)]
        up = np.ones((48, 2), dtype=bool)
        if down_at is not None:
            up[down_at:, 0] = False
        starts = []
        for k0 in range(0, 48, 16):
            ticks = slice(k0, k0 + 16)
            block = lif.TickBlock(k0=k0, z=np.zeros((16, 2, 2), dtype=np.int64),
                                  valid=np.zeros((16, 2), dtype=bool), up=up[ticks],
                                  active=np.zeros(16, dtype=np.int64),
                                  lost=np.ones(16, dtype=bool),
                                  read_index=np.zeros((16, 2), dtype=np.int64),
                                  delay=np.full(16, 1024))
            starts += [(item.branch, item.index, k0) for item in control.on_ticks(block)
                       if isinstance(item, lif.Start)]
        if down_at is None:
            assert starts == [] and control.start_candidate == (1, 600)
        else:
            assert starts == [(1, 600, 16)]


def test_epoch_start_of_branch_0_releases_a_waiting_branch_1_pilot():
    _, starts = start_control([(110, 0, "decided", None), (140, 1, "event", 600),
                               (150, 0, "epoch", None)])
    assert starts == [(1, 600)]


def test_no_start_on_events_up_to_the_tick_lag_after_arming():
    control = lc.LaneControl(FRAME)
    control.arm_tick = 1000
    control.start_queue = [(1008, 0, "event", 500), (1009, 0, "event", 700)]
    control._start_events(1008)
    assert control.start_issued is None
    control._start_events(1009)
    assert (control.start_issued.branch, control.start_issued.index) == (0, 700)


def test_start_event_follows_the_deciding_sample_by_256():
    # Every split of the samples into blocks of 20, so that sample 256 after
    # each deciding sample is once the first of its block.
    rng = np.random.default_rng(13)
    samples, _ = branch_stream(rng, 4)
    for shift in range(20):
        control = lc.LaneControl(FRAME)
        edges = [0] + list(range(shift or 20, len(samples), 20)) + [len(samples)]
        opened, events = [], 0
        for number, (first, last) in enumerate(zip(edges[:-1], edges[1:])):
            before = len(control.start_queue)
            control.on_write(lif.WriteBlock(branch=0, index=np.arange(first, last),
                                            samples=samples[first:last], tick=number))
            for tick, _, kind, pilot in control.start_queue[before:]:
                if kind == "decided":
                    opened.append(control.branches[0].pilots[-1])
                elif kind == "event":
                    entry = opened.pop(0)
                    assert first <= entry.decided + 256 < last and pilot == entry.index
                    events += 1
        assert events == 4 and not opened


def test_start_places_the_next_boundary_a_frame_later():
    for announced in (True, False):
        control = lc.LaneControl(FRAME)
        control.boundary = 1024
        control.next_boundary = 1536 if announced else None
        control.frame_boundaries = [0, 512, 1024] + ([1536] if announced else [])
        control._started(1402, 0)
        assert control.next_boundary == 1402 + FRAME and not control.resync
        assert control.frame_boundaries == [0, 512, 1024, 1402 + FRAME]
        assert not control.set_checked

    # A boundary within the tick lag stays, and its decision places the next.
    control = lc.LaneControl(FRAME)
    control.boundary, control.next_boundary = 1024, 1411
    control.frame_boundaries = [0, 512, 1024, 1411]
    control._started(1402, 0)
    assert control.next_boundary == 1411 and control.resync and control.start_tick == 1402


# ---- Tracking loop ----

def measurement(timing=0, phase=0, step=0, found=True, quality=None):
    if quality is None:
        quality = 80 if found else 0
    return lc.Measurement(early=(0, 0), half1=(0, 0), half2=(0, 0), late=(0, 0), energy=0,
                          timing=timing, phase=phase % TURN, step=step,
                          quality=quality, found=found)


def fresh_standby():
    control = lc.LaneControl(FRAME)
    standby = control.branches[1]
    control._relock(standby, 0)
    return control, standby


def loop(control, standby, active, measured, b=10_000):
    return control._loop(b + 371, b, standby, active, measured)


def scaled(tau):
    return tau + (tau >> 4) + (tau >> 5)


def raw_timings(tau):
    """Timing differences whose scaled value is tau."""
    guess = tau * 32 // 35
    return [r for r in range(guess - 4, guess + 5) if scaled(r) == tau]


def raw_timing(tau):
    raws = raw_timings(tau)
    assert raws, tau
    return raws[0]


def test_acquisition_stages():
    control, standby = fresh_standby()
    active = measurement(timing=-300, phase=1 << 30, step=5_000_000)
    measured = measurement(timing=900, phase=(1 << 30) + 40_000_000, step=-2_000_000)
    tau = scaled(900 + 300)
    phi, delta = 40_000_000, -7_000_000
    p, theta, d_r, d_w = loop(control, standby, active, measured)
    assert (p, d_r) == (0, 0)
    assert theta == -(phi + 5 * delta) and d_w == -(delta >> 6)

    p, theta, d_r, d_w = loop(control, standby, active, measured)
    assert p == tau << 25 and d_r == 0
    assert theta == -(phi + 320 * (phi >> LOG2)) and d_w == -(phi >> LOG2)


@pytest.mark.parametrize("gear, gp, gr", [(0, 0, 2), (1, 1, 4), (2, 2, 6), (3, 3, 8), (4, 4, 10)])
def test_gear_gains(gear, gp, gr):
    control, standby = fresh_standby()
    standby.stage, standby.gear = 2, gear
    standby.state = lc.LOCK if gear < 2 else lc.TRACK
    tau_raw, phi = -700, -3_000_000
    p, theta, d_r, d_w = loop(control, standby, measurement(timing=100, phase=5),
                              measurement(timing=100 + tau_raw, phase=5 + phi))
    tau = scaled(tau_raw)
    assert p == tau << (25 - gp)
    assert d_r == tau << (25 - gr - LOG2)
    assert theta == -(phi >> gp)
    assert d_w == -(phi >> (gr + LOG2))


def test_gears_run_36_frames_to_ready():
    control, standby = fresh_standby()
    states = []
    for frame in range(60):
        loop(control, standby, measurement(), measurement(timing=200, phase=1 << 20))
        states.append((standby.state, standby.gear, control.aligned))
        if control.aligned:
            break
    assert len(states) == 2 + 8 + 8 + 8 + 12
    gears = [gear for _, gear, _ in states[2:]]
    assert gears == [0] * 7 + [1] * 8 + [2] * 8 + [3] * 12 + [4]
    assert all(state == lc.LOCK for state, gear, _ in states[:17])
    assert all(state == lc.TRACK for state, _, _ in states[17:])


def test_lock_gear_needs_four_frames_in_bounds():
    control, standby = fresh_standby()
    standby.stage, standby.gear = 2, 1
    outside = measurement(timing=940)
    inside = measurement(timing=936)
    assert scaled(940) == 1027 and scaled(936) == 1023
    for frame in range(8):
        loop(control, standby, measurement(), outside)
    assert standby.gear == 1
    for frame in range(3):
        loop(control, standby, measurement(), inside)
        assert standby.gear == 1
    loop(control, standby, measurement(), inside)
    assert standby.gear == 2 and standby.state == lc.TRACK


def test_two_frames_outside_hold_bounds_relock():
    # Pilots at 15 dB keep Q below the least average of a tested frame, so
    # only the hold bounds act. Tested, the first wide frame would relock.
    control, standby = fresh_standby()
    standby.stage, standby.gear, standby.state = 2, 3, lc.TRACK
    control.step_quality = FLOOR_QUALITY << 2
    wide = measurement(phase=(1 << 26) + 1, quality=FLOOR_QUALITY)
    calm = measurement(quality=FLOOR_QUALITY)
    loop(control, standby, calm, wide)
    loop(control, standby, calm, calm)
    loop(control, standby, calm, wide)
    assert standby.state == lc.TRACK and standby.gear == 3
    loop(control, standby, calm, wide)
    assert standby.state == lc.LOCK and standby.gear == 0 and standby.stage == lc.RELOCK_STAGE


def test_relock_takes_a_timing_step_into_position_only():
    control, standby = fresh_standby()
    standby.stage, standby.gear, standby.state = lc.RELOCK_STAGE, 0, lc.LOCK
    tau_raw, phi = -30_350, 50_000_000
    step = measurement(timing=tau_raw, phase=phi)
    p, theta, d_r, d_w = loop(control, standby, measurement(), step)
    assert p == scaled(tau_raw) << 25 and theta == -phi
    assert (d_r, d_w) == (0, 0)
    assert standby.stage == 2 and standby.gear == 0 and standby.count == 1

    # gear 0 terms for the error left after the step
    tau_raw, phi = -700, -3_000_000
    p, theta, d_r, d_w = loop(control, standby, measurement(),
                              measurement(timing=tau_raw, phase=phi))
    assert p == scaled(tau_raw) << 25 and theta == -phi
    assert d_r == scaled(tau_raw) << (25 - 2 - LOG2) and d_w == -(phi >> (2 + LOG2))
    assert standby.stage == 2 and standby.gear == 0 and standby.count == 2


def test_hole_outside_hold_bounds_relocks_for_a_position_step():
    # Untested frames, so that the hold bounds alone return the standby.
    control, standby = fresh_standby()
    standby.stage, standby.gear, standby.state = 2, 4, lc.TRACK
    standby.recover, standby.last_invalid = True, 9_000
    control.aligned = False
    control.step_quality = FLOOR_QUALITY << 2
    calm = measurement(quality=FLOOR_QUALITY)
    loop(control, standby, calm, measurement(timing=-30_000, quality=FLOOR_QUALITY))
    assert standby.state == lc.LOCK and standby.gear == 0 and standby.stage == lc.RELOCK_STAGE
    assert not standby.recover and not control.aligned
    p, theta, d_r, d_w = loop(control, standby, calm,
                              measurement(timing=-30_000, quality=FLOOR_QUALITY))
    assert p == scaled(-30_000) << 25 and (d_r, d_w) == (0, 0)


def test_four_missed_frames_return_to_search():
    control, standby = fresh_standby()
    standby.stage, standby.gear, standby.state = 2, 2, lc.TRACK
    for frame in range(3):
        loop(control, standby, measurement(), measurement(found=False))
        assert standby.state == lc.TRACK
    loop(control, standby, measurement(), measurement(found=False))
    assert standby.state == lc.SEARCH


def test_alias_average_relocks_at_stage_1():
    control, standby = fresh_standby()
    standby.stage, standby.gear, standby.state = 2, 2, lc.TRACK
    limit = 1 << (37 - LOG2)
    delta = 2 * limit
    average = 0
    for frame in range(20):
        phi = 1 << 10
        measured = measurement(phase=phi, step=delta)
        p, theta, d_r, d_w = loop(control, standby, measurement(), measured)
        average += (delta - average) >> 3
        if abs(average) >= limit:
            assert d_w == -(phi >> (6 + LOG2)) - (average >> 6)      # Gr 6 in gear 2
            assert standby.state == lc.LOCK and standby.stage == 1
            assert standby.step_average == 0
            return
        assert standby.state == lc.TRACK
    pytest.fail("alias average never reached the limit")


# ---- Step test ----

LEAST_TIMING = 768              # least step bound, 3/128 sample
LEAST_PHASE  = 17 << 19         # least step bound, 0.75 degree
TESTED       = 256              # least Q of a tested frame, 16 dB

# least spread S' below each window quality W
SPREAD_FLOORS = ((76, 1 << 23), (68, 1 << 24), (56, 3 << 23))

# timing lag building up by 15 a frame to 900 and standing for 40 frames
DRIFT = [min(900, 15 * n) for n in range(1, 101)]


def ready_standby():
    control, standby = fresh_standby()
    standby.stage, standby.gear, standby.state = 2, 4, lc.TRACK
    control.aligned = True
    return control, standby


def primed_standby():
    """READY standby after three calm loop frames, so that its next frame is tested.

    The earlier pilot qualities are zero after reset, which keeps the first
    three loop frames of a lane untested.
    """
    control, standby = ready_standby()
    for _ in range(3):
        frame(control, standby)
    return control, standby


def frame(control, standby, tau=0, phi=0, residual=0, quality=80):
    """Loop frame of scaled timing tau, phase phi and half-to-half residual."""
    step = standby.step_average + residual
    return loop(control, standby, measurement(quality=quality),
                measurement(timing=raw_timing(tau), phase=phi, step=step, quality=quality))


def spread_after(spread, residual):
    shift = 2 if residual > spread else 4
    return spread + ((residual - spread) >> shift)


def least_spread(window):
    return max([0] + [least for below, least in SPREAD_FLOORS if window < below])


def timing_above(edge):
    """Least scaled timing above edge that a raw timing difference gives."""
    return next(t for t in range(edge + 1, edge + 5) if raw_timings(t))


def timing_bound(spread):
    return max(LEAST_TIMING, (spread >> 14) + (spread >> 16) + (spread >> 17))


def phase_bound(spread):
    return max(LEAST_PHASE, spread + (spread >> 2) + (spread >> 3))


def held(control, standby):
    return standby.state == lc.TRACK and standby.gear == 4 and control.aligned


def relocked(control, standby):
    return (standby.state == lc.LOCK and standby.gear == 0
            and standby.stage == lc.RELOCK_STAGE and not control.aligned)


def baseline_after(baseline, leaving):
    return baseline + ((leaving - baseline) >> 4)


def step_history(taus):
    """L and the sum of the three earlier values after each loop frame of scaled timings taus."""
    recent, baseline, history = [0, 0, 0], 0, []
    for tau in taus:
        baseline = baseline_after(baseline, recent[2])
        recent = [tau] + recent[:2]
        history.append((baseline, sum(recent)))
    return history


def finds_step(control, standby, tau):
    """Whether one more tested gear 4 frame of scaled timing tau finds a step, run on a copy."""
    index = control.branches.index(standby)
    control = copy.deepcopy(control)
    standby = control.branches[index]
    standby.stage, standby.gear, standby.state = 2, 4, lc.TRACK
    standby.recover = False
    control.aligned = True
    control.step_quality = 80 << 2

    # Earlier qualities of 80, so that the probe meets neither the window
    # gate nor a least spread.
    control.recent_quality = [80] * 3
    frame(control, standby, tau=tau)
    return relocked(control, standby)


def baseline_reads(control, standby, baseline, earlier):
    """Whether L is baseline, given the sum of the three earlier values and the least bounds.

    4 L moves T4 in steps of four, so a frame held within three below the
    edge and one found within three above it pin L exactly.
    """
    edge = 4 * LEAST_TIMING + 4 * baseline - earlier
    below = next(t for t in range(edge, edge - 4, -1) if raw_timings(t))
    above = next(t for t in range(edge + 1, edge + 5) if raw_timings(t))
    return not finds_step(control, standby, below) and finds_step(control, standby, above)


def switch_to_branch_1(control):
    """READY switch from branch 0 to branch 1 at tick 100."""
    control.hist_first = 0
    control.hist_lost[:] = False
    control.hist_active[:] = 0
    control.hist_active[100:] = 1
    control.ready[1].set(0, 1)
    control._role_change(100)


def test_spread_rises_by_a_quarter_and_falls_by_a_sixteenth():
    control, standby = ready_standby()
    spread = 0
    for residual in (1_000_004, 0, -3_000_001, 3_000_001, 7, -250_000, 5_000_000):
        frame(control, standby, residual=residual)
        spread = spread_after(spread, abs(residual))
        assert control.spread == spread, residual
    assert held(control, standby)

    # residual wrapped to 32 bits
    control, standby = ready_standby()
    standby.step_average = -(1 << 27)
    loop(control, standby, measurement(), measurement(step=(1 << 31) - 1))
    assert control.spread == (TURN - (1 << 31) + 1 - (1 << 27)) >> 2


@pytest.mark.parametrize("sign", [1, -1], ids=["late", "early"])
def test_timing_step_beyond_four_least_bounds(sign):
    assert 700 * 3 + 972 == 4 * LEAST_TIMING
    for last, found in ((972, False), (973, True)):
        control, standby = ready_standby()
        for tau in (700, 700, 700, last):
            frame(control, standby, tau=sign * tau)
        assert relocked(control, standby) if found else held(control, standby)


@pytest.mark.parametrize("sign", [1, -1], ids=["ahead", "behind"])
def test_phase_step_beyond_four_least_bounds(sign):
    for last, found in ((LEAST_PHASE, False), (LEAST_PHASE + 1, True)):
        control, standby = ready_standby()
        for phi in (LEAST_PHASE, LEAST_PHASE, LEAST_PHASE, last):
            frame(control, standby, phi=sign * phi)
        assert relocked(control, standby) if found else held(control, standby)


@pytest.mark.parametrize("last, found", [(1965, False), (1966, True)])
def test_step_sum_takes_four_frames(last, found):
    control, standby = ready_standby()
    for tau in (2000, 0, 0, 0):
        frame(control, standby, tau=tau)
    left = baseline_after(0, 2000)
    assert left == 125

    # T4 of 1075, 3075 had the 2000 stayed
    frame(control, standby, tau=1575)
    assert held(control, standby)

    # T4 of 3072 or 3073 with the newest two
    assert last + 1575 - 4 * baseline_after(left, 0) == 3072 + found
    frame(control, standby, tau=last)
    assert relocked(control, standby) if found else held(control, standby)


@pytest.mark.parametrize("last, found", [(1072, False), (1073, True)])
def test_baseline_moves_after_the_sum_is_taken(last, found):
    control, standby = ready_standby()
    for tau in (2000, 0, 0, last):
        frame(control, standby, tau=tau)
    assert relocked(control, standby) if found else held(control, standby)

    # T4 lies beyond three bounds, so the baseline held
    assert baseline_reads(control, standby, 0, last)


@pytest.mark.parametrize("last", [1304, -1000])
def test_baseline_moves_below_the_pull_level(last):
    # T4 of 2304 or 0, within three bounds, so 1000 leaves into the baseline
    control, standby = ready_standby()
    for tau in (1000, 0, 0, last):
        frame(control, standby, tau=tau)
    assert held(control, standby)
    assert baseline_reads(control, standby, 62, last)


def test_timing_leaving_the_sum_moves_the_baseline_by_a_sixteenth():
    taus = (37, -5, 200, -301, 18, -17, 250, -250, 3, 0, 0, 0)
    history = step_history(taus)

    # floor: (-5 - 2) >> 4 is -1 and (-301 - 13) >> 4 is -20
    assert [baseline for baseline, _ in history[:7]] == [0, 0, 0, 2, 1, 13, -7]

    control, standby = ready_standby()
    for tau, (baseline, earlier) in zip(taus, history):
        frame(control, standby, tau=tau)
        assert held(control, standby), tau
        assert baseline_reads(control, standby, baseline, earlier), tau


def test_baseline_takes_a_standing_timing_offset_out_of_the_sum():
    # found at the fourth frame after reset
    control, standby = ready_standby()
    for _ in range(3):
        frame(control, standby, tau=900)
    assert held(control, standby)
    frame(control, standby, tau=900)
    assert relocked(control, standby)

    # not found once L has followed it
    control, standby = ready_standby()
    for tau in DRIFT:
        frame(control, standby, tau=tau)
        assert held(control, standby), tau
    assert step_history(DRIFT)[-1] == (872, 2700)
    assert baseline_reads(control, standby, 872, 2700)


def test_phase_baseline_takes_a_standing_offset():
    # a standing phase offset right after reset is found at the fourth frame
    control, standby = ready_standby()
    for _ in range(3):
        frame(control, standby, phi=LEAST_PHASE + 1)
    assert held(control, standby)
    frame(control, standby, phi=LEAST_PHASE + 1)
    assert relocked(control, standby)

    # built up as the timing drift is, the offset is followed by Lp
    control, standby = ready_standby()
    for tau in DRIFT:
        frame(control, standby, tau=tau, phi=tau * LEAST_PHASE // LEAST_TIMING)
    assert held(control, standby)


def test_step_bounds_grow_with_the_spread():
    # Each frame's residual equals S, so S stays at 2^24.
    spread = 1 << 24
    timing = timing_bound(spread)
    phase = phase_bound(spread)
    assert 3 * timing > 4 * LEAST_TIMING and 3 * phase > 4 * LEAST_PHASE
    for taus, phis, found in (((timing,) * 4, (0,) * 4, False),
                              ((timing,) * 3 + (timing + 1,), (0,) * 4, True),
                              ((0,) * 4, (phase,) * 4, False),
                              ((0,) * 4, (phase,) * 3 + (phase + 1,), True)):
        control, standby = ready_standby()
        control.spread = spread
        for tau, phi in zip(taus, phis):
            frame(control, standby, tau=tau, phi=phi, residual=spread)
        assert control.spread == spread
        assert relocked(control, standby) if found else held(control, standby)


@pytest.mark.parametrize("average, active_quality, standby_quality, tested", [
    (TESTED - 1, TESTED >> 2, TESTED >> 2, False), (TESTED, TESTED >> 2, TESTED >> 2, True),
    (TESTED + 4, 60, 80, False), (TESTED + 4, 80, 60, False), (TESTED - 4, 80, 80, True)])
def test_frames_are_tested_from_the_pilot_average(average, active_quality, standby_quality,
                                                  tested):
    # T4 beyond the bound of the window's least spread, where it has one
    control, standby = primed_standby()
    control.step_quality = average
    low = min(active_quality, standby_quality)
    tau = timing_above(4 * timing_bound(least_spread(low)))
    loop(control, standby, measurement(quality=active_quality),
         measurement(timing=raw_timing(tau), quality=standby_quality))
    assert control.step_quality == average + (((low << 2) - average) >> 2)
    assert relocked(control, standby) if tested else held(control, standby)


def test_untested_frames_update_the_spread_and_earlier_values():
    control, standby = ready_standby()
    control.step_quality = FLOOR_QUALITY << 2
    spread = 0
    for residual in (400_000, -300_000, 0):
        frame(control, standby, tau=1000, residual=residual, quality=FLOOR_QUALITY)
        spread = spread_after(spread, abs(residual))
        assert control.spread == spread
    assert held(control, standby)

    # Tested again with W of 60, so 4 Bt is 5632 and T4 reads 3000 + last.
    control.step_quality = 80 << 2
    assert 4 * timing_bound(least_spread(FLOOR_QUALITY)) == 5632
    below = copy.deepcopy((control, standby))
    frame(*below, tau=2632)
    assert held(*below)
    frame(control, standby, tau=2633)
    assert relocked(control, standby)


def test_untested_frames_update_the_baseline():
    control, standby = ready_standby()
    control.step_quality = FLOOR_QUALITY << 2
    taus = [900] * 40
    for tau in taus:
        frame(control, standby, tau=tau, quality=FLOOR_QUALITY)
    assert held(control, standby)
    assert baseline_reads(control, standby, *step_history(taus)[-1])

    # tested again, T4 of 3600 - 4 L
    control.step_quality = 80 << 2
    frame(control, standby, tau=900)
    assert held(control, standby)


def test_acquisition_stages_leave_the_step_test_alone():
    # a new set in a lane whose step test has seen three loop frames
    control, standby = primed_standby()
    control._relock(standby, 0)
    for _ in range(2):
        loop(control, standby, measurement(quality=40),
             measurement(timing=raw_timing(-1500), step=1_000_000, quality=40))
    assert standby.stage == 2 and control.spread == 0

    # T4 of 3073 and W of 80 without the stage 0 and 1 frames
    standby.gear, standby.state = 4, lc.TRACK
    control.aligned = True
    frame(control, standby, tau=3073)
    assert relocked(control, standby)


def test_relock_and_alias_frames_update_the_step_test():
    control, standby = primed_standby()
    standby.stage, standby.gear, standby.state = lc.RELOCK_STAGE, 0, lc.LOCK
    frame(control, standby, tau=1000, residual=400_000)
    assert standby.stage == 2 and control.spread == 100_000

    # T4 of 3073 with the relock frame
    standby.gear, standby.state = 4, lc.TRACK
    control.aligned = True
    frame(control, standby, tau=2073)
    assert relocked(control, standby)

    # A reaches the limit
    control, standby = primed_standby()
    standby.step_average = (1 << (37 - LOG2)) - 8
    frame(control, standby, tau=1000, residual=72)
    assert standby.state == lc.LOCK and standby.stage == 1
    assert control.spread == 72 >> 2

    # T4 of 3073 with the alias frame
    standby.stage, standby.gear, standby.state = 2, 4, lc.TRACK
    control.aligned = True
    frame(control, standby, tau=2073)
    assert relocked(control, standby)


def test_frames_without_both_pilots_found_update_q_only():
    control, standby = ready_standby()
    wide = measurement(timing=raw_timing(1500), step=1_000_000)
    loop(control, standby, measurement(found=False), wide)
    assert control.step_quality == 240
    loop(control, standby, measurement(), measurement(timing=raw_timing(1500),
                                                      step=1_000_000, found=False))
    assert control.step_quality == 180
    assert control.spread == 0

    # T4 of 3072 without them
    control.step_quality = 80 << 2
    frame(control, standby, tau=4 * LEAST_TIMING)
    assert held(control, standby)


@pytest.mark.parametrize("gear", [0, 1, 2, 3])
def test_step_relocks_in_track_only(gear):
    control, standby = primed_standby()
    standby.stage, standby.gear = 2, gear
    standby.state = lc.LOCK if gear < 2 else lc.TRACK
    frame(control, standby, tau=4 * LEAST_TIMING + 1)
    if gear < 2:
        assert standby.state == lc.LOCK and standby.gear == gear and standby.count == 1
    else:
        assert relocked(control, standby)


# The earlier 1000s read -1000 after the switch, so T4 = last - 3000.
@pytest.mark.parametrize("last, found", [(-2632, False), (-2633, True)])
def test_hitless_switch_negates_the_earlier_values_and_keeps_the_spread(last, found):
    control = lc.LaneControl(FRAME)
    old, new = control.branches
    old.state = lc.TRACK
    new.stage, new.gear, new.state = 2, 4, lc.TRACK
    control.aligned = True
    spread = 1 << 24
    control.spread = spread
    for _ in range(3):
        frame(control, new, tau=1000, residual=spread)
    assert held(control, new)

    switch_to_branch_1(control)
    assert old.state == lc.TRACK and old.gear == 4 and old.step_average == 0
    assert control.spread == spread

    # 4 Bt of 5632 from the spread kept
    assert 4 * timing_bound(spread) == 5632
    frame(control, old, tau=last, residual=spread)
    assert relocked(control, old) if found else held(control, old)


# Lt of 872 and the earlier 900s read -872 and -900 after the switch, so
# T4 = total + 788.
@pytest.mark.parametrize("total, found", [(2284, False), (2285, True)])
def test_hitless_switch_negates_the_baseline(total, found):
    control = lc.LaneControl(FRAME)
    old, new = control.branches
    old.state = lc.TRACK
    new.stage, new.gear, new.state = 2, 4, lc.TRACK
    control.aligned = True
    for tau in DRIFT:
        frame(control, new, tau=tau)
    assert held(control, new)
    assert baseline_reads(control, new, 872, 2700)

    # READY switch, then T4 of total + 788
    switch_to_branch_1(control)
    frame(control, old, tau=total)
    assert relocked(control, old) if found else held(control, old)


def test_relock_holds_the_baseline():
    control, standby = ready_standby()
    for tau in DRIFT:
        frame(control, standby, tau=tau)

    # phase step found with the timing lag standing
    frame(control, standby, tau=900, phi=4 * LEAST_PHASE + 1)
    assert relocked(control, standby)

    # relock stage and gear 0 until the phase step has left P4, with L as
    # the TRACK frames left it
    for _ in range(3):
        frame(control, standby, tau=900)
    assert standby.state == lc.LOCK and standby.stage == 2
    baseline = step_history(DRIFT + [900])[-1][0]
    earlier = step_history(DRIFT + [900] * 4)[-1][1]
    assert baseline_reads(control, standby, baseline, earlier)


@pytest.mark.parametrize("last, average, returns", [
    (72, 80 << 2, False), (73, 80 << 2, True), (73, FLOOR_QUALITY << 2, False)])
def test_first_measurement_after_a_hole_tests_for_a_step(last, average, returns):
    control, standby = ready_standby()
    for _ in range(3):
        frame(control, standby, tau=1000)

    # T4 of 3000 + last, inside the hold bounds
    standby.recover, standby.last_invalid = True, 9_000
    control.aligned = False
    control.step_quality = average
    frame(control, standby, tau=last, quality=average >> 2)
    assert not standby.recover
    assert relocked(control, standby) if returns else held(control, standby)


def test_set_command_places_standby_on_its_pilot():
    control = lc.LaneControl(FRAME)
    active, standby = control.branches
    active.state, active.r, active.omega = lc.TRACK, -123_456_789, 987_654
    standby.state, standby.gear = lc.SEARCH, 3
    control.aligned = True
    for pilot in (0, 1, 40_000, 79_871):
        control.commands, control.outbox = [], []
        control._set(5000, 1, 0, pilot)
        command = control.commands[-1]
        assert command.set and command.branch == 1 and command.tick == 5000
        assert command.p == (((pilot - 1) << 40) + 123_456_789) % (79_872 << 40)
        assert (command.p + (1 << 40) + command.r) % (79_872 << 40) == pilot << 40
        assert command.r == -123_456_789 and command.theta == 0 and command.omega == 987_654
        assert standby.state == lc.LOCK and standby.gear == 0 and standby.stage == 0
        assert not control.aligned
