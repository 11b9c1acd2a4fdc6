# ============================================================================
# test_monitor.py
# Branch monitor model against its specification
# ============================================================================

import numpy as np
import pytest

from model import monitor
from model.monitor import (ALARM_CLIP, ALARM_POWER_HIGH, ALARM_POWER_LOW, ALARM_SNR, LOSS,
                           UPDATE, WRITE, Monitor, Thresholds, run_monitor)

F = 1024


def constant_block(block, level, count=F, first=0):
    index = np.arange(block * F + first, block * F + first + count)
    samples = np.tile([level, -level], (count, 1))
    return index, samples


def fresh(m=0, frame=F):
    unit = Monitor(frame, m)
    unit.reset(0.0)
    return unit


# ---- Block readings ----

def test_power_is_the_mean_in_units_of_256():
    unit = fresh()
    limits = Thresholds()
    unit.write(*constant_block(3, 100), False, 1.0, limits)
    assert unit.readings == []
    unit.write(*constant_block(4, 100, count=1), False, 2.0, limits)
    reading = unit.readings[0]
    assert (reading.block, reading.samples, reading.clip) == (3, F, 0)
    assert reading.power == (F * 2 * 100 ** 2) >> (10 + 8)
    assert unit.timeline.at("POWER", 1.5) == 0
    assert unit.timeline.at("POWER", 2.0) == reading.power
    assert unit.timeline.at("BLOCKS", 2.0) == 1


@pytest.mark.parametrize("frame", [512, 1024, 2048])
def test_full_scale_power_fits_16_bits(frame):
    unit = fresh(frame=frame)
    index = np.arange(frame)
    samples = np.full((frame, 2), -2048)
    unit.write(index, samples, False, 1.0, Thresholds())
    unit.write(np.array([frame]), np.zeros((1, 2)), False, 2.0, Thresholds())
    assert unit.readings[0].power == 32768
    assert unit.readings[0].clip == frame


def test_clipping_at_both_ends():
    unit = fresh()
    index, samples = constant_block(0, 100)
    samples[:3] = [-2048, 5]
    samples[3] = [5, 2047]
    samples[4] = [2046, -2047]
    unit.write(index, samples, False, 1.0, Thresholds())
    unit.write(np.array([F]), np.zeros((1, 2)), False, 2.0, Thresholds())
    reading = unit.readings[0]
    assert reading.clip == 4
    total = int((samples[:, 0] ** 2 + samples[:, 1] ** 2).sum())
    assert reading.power == total >> 18


def test_only_full_blocks_give_power_clip_and_records():
    unit = fresh()
    unit.write(*constant_block(0, 50), False, 1.0, Thresholds())
    unit.write(*constant_block(5, 2047, count=10), False, 2.0, Thresholds())
    unit.write(*constant_block(6, 50, count=10), False, 3.0, Thresholds())
    assert [r.block for r in unit.readings] == [0]
    assert unit.timeline.at("SAMPLES", 2.5) == F
    assert unit.timeline.at("SAMPLES", 3.0) == 10
    assert unit.timeline.at("CLIP", 3.0) == 0
    assert unit.timeline.at("POWER", 3.0) == unit.readings[0].power
    assert unit.timeline.at("BLOCKS", 3.0) == 1


def test_a_restart_closes_the_block():
    unit = fresh()
    unit.write(*constant_block(2, 50, count=100), False, 1.0, Thresholds())
    unit.write(*constant_block(2, 50, count=100, first=500), False, 2.0, Thresholds(),
               restart=True)
    assert unit.timeline.at("SAMPLES", 2.0) == 100
    unit.write(*constant_block(3, 50, count=1), False, 3.0, Thresholds())
    assert unit.timeline.at("SAMPLES", 3.0) == 100
    assert unit.readings == []


def test_block_number_wraps_with_the_index_space():
    blocks = monitor.INDEX_MOD // F
    unit = fresh()
    unit.write(*constant_block(blocks - 1, 50), False, 1.0, Thresholds())
    unit.write(*constant_block(0, 50, count=4), False, 2.0, Thresholds())
    assert unit.readings[0].block == blocks - 1


# ---- Event counts ----

def test_errors_count_holes_and_losses_count_falls():
    unit = fresh()
    events = [(1.0, WRITE, (*constant_block(0, 9, count=20), False, True)),
              (2.0, WRITE, (*constant_block(0, 9, count=20, first=40), True, False)),
              (3.0, LOSS, None),
              (4.0, WRITE, (*constant_block(0, 9, count=20, first=100), False, True)),
              (5.0, LOSS, None)]
    run_monitor(unit, events, lambda time: Thresholds())
    assert unit.timeline.at("ERRORS", 5.0) == 1
    assert unit.timeline.at("LOSSES", 4.5) == 1
    assert unit.timeline.at("LOSSES", 5.0) == 2


def test_counts_wrap_at_16_bits():
    unit = fresh()
    unit.errors = 0xFFFF
    unit.write(*constant_block(0, 1, count=2), True, 1.0, Thresholds())
    assert unit.timeline.at("ERRORS", 1.0) == 0


# ---- Alarms ----

def test_snr_alarm_has_hysteresis():
    unit = fresh()
    limits = Thresholds(snr_low=40, snr_hyst=8)
    for time, snr in enumerate([50, 39, 45, 47, 48, 40, 39]):
        unit.update(snr, snr, float(time), limits)
    alarms = [unit.timeline.at("ALARM", float(t)) for t in range(7)]
    assert alarms == [0, ALARM_SNR, ALARM_SNR, ALARM_SNR, 0, 0, ALARM_SNR]
    assert [t for t, _ in unit.alarm_rises] == [1.0, 6.0]


def test_block_alarms_only_on_full_blocks():
    unit = fresh()
    limits = Thresholds(power_low=100, power_hyst=10, power_high=200, clip_limit=3, clip_hyst=2)
    # 32^2 * 2 / 256 = 8: power low on a full block
    unit.write(*constant_block(0, 32), False, 1.0, limits)
    # Half a block reads low but is not evaluated
    unit.write(*constant_block(1, 32, count=F // 2), False, 2.0, limits)
    assert unit.timeline.at("ALARM", 2.0) == ALARM_POWER_LOW
    unit.write(*constant_block(2, 200), False, 3.0, limits)
    assert unit.timeline.at("ALARM", 3.0) == ALARM_POWER_LOW
    unit.write(*constant_block(3, 0, count=1), False, 4.0, limits)
    # 200^2 * 2 / 256 = 312: high, and low cleared
    assert unit.timeline.at("ALARM", 4.0) == ALARM_POWER_HIGH


def test_power_high_lowers_only_below_the_hysteresis():
    limits = Thresholds(power_low=0, power_high=300, power_hyst=20, clip_limit=4095)
    alarm = monitor.block_alarm(0, 301, 0, limits)
    assert alarm == ALARM_POWER_HIGH
    assert monitor.block_alarm(alarm, 281, 0, limits) == ALARM_POWER_HIGH
    assert monitor.block_alarm(alarm, 280, 0, limits) == 0


def test_a_negative_bound_is_never_met():
    limits = Thresholds(power_low=0, power_high=10, power_hyst=20, clip_limit=1, clip_hyst=5)
    alarm = monitor.block_alarm(0, 11, 2, limits)
    assert alarm == ALARM_POWER_HIGH | ALARM_CLIP
    assert monitor.block_alarm(alarm, 0, 0, limits) == ALARM_POWER_HIGH | ALARM_CLIP


def test_sums_do_not_wrap():
    limits = Thresholds(power_low=0xFFFF, power_hyst=0xFFFF)
    alarm = monitor.block_alarm(0, 0xFFFE, 0, limits)
    assert alarm & ALARM_POWER_LOW
    assert monitor.block_alarm(alarm, 0xFFFF, 0, limits) & ALARM_POWER_LOW


def test_thresholds_apply_from_the_next_evaluation():
    unit = fresh()
    commits = [(0.0, Thresholds(snr_low=10)), (2.5, Thresholds(snr_low=60))]

    def limits_at(time):
        return [v for t, v in commits if t < time][-1]
    events = [(float(t), UPDATE, (30, 30)) for t in range(1, 5)]
    run_monitor(unit, events, limits_at)
    assert unit.timeline.at("ALARM", 2.0) == 0
    assert unit.timeline.at("ALARM", 3.0) == ALARM_SNR


def test_reset_lowers_every_alarm_and_keeps_the_history():
    unit = fresh()
    unit.update(0, 0, 1.0, Thresholds())
    assert unit.timeline.at("ALARM", 1.0) == ALARM_SNR
    unit.reset(2.0)
    assert unit.timeline.at("ALARM", 2.0) == 0
    assert unit.timeline.at("UPDATES", 2.0) == 0
    assert unit.history.at(monitor.history_address(0, 1, 0, 0), 2.0) == 0


# ---- History ----

def test_history_rings_and_record_layout():
    unit = fresh(m=3)
    limits = Thresholds()
    for n in range(70):
        unit.update(n, n + 1, float(n), limits)
    assert unit.timeline.at("UPDATES", 100.0) == 70
    newest = monitor.history_address(1, 1, 69, 0)
    assert newest == (1 << 9) | (1 << 8) | (5 << 2)
    words = [unit.history.at(newest + w, 100.0) for w in range(4)]
    assert words == [69, 70, 69, 0]
    assert unit.history.at(monitor.history_address(1, 1, 6, 2), 100.0) == 6
    assert unit.history.at(monitor.history_address(1, 1, 7, 2), 100.0) == 7

    unit.write(*constant_block(7, 64), False, 200.0, limits)
    unit.write(*constant_block(8, 64, count=3), False, 201.0, limits)
    block = [unit.history.at(monitor.history_address(1, 0, 0, w), 201.0) for w in range(4)]
    assert block == [unit.readings[0].power, 0, 0, 7]


def test_register_addresses():
    assert monitor.reading_address(0, "SNR") == 0x0200
    assert monitor.reading_address(5, "UPDATES") == 0x0258
    assert monitor.THRESHOLDS["SNR_LOW"][0] == 0x0280
    assert monitor.THRESHOLDS["CLIP_HYST"][0] == 0x0286
