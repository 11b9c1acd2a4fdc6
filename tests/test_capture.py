# ============================================================================
# test_capture.py
# Capture model against its specification
# ============================================================================

import numpy as np
import pytest

from model import capture
from model.capture import (ARMED, ENTRIES, FROZEN, IDLE, SLACK, SOURCE_ALARM, SOURCE_HOST,
                           SOURCE_SWITCH, TRIGGERED, Capture, LaneTicks)

PERIOD = 1.0 / 45e6
TICKS = 12_000


START = (0, 40, 90, 130)           # first tick with a VALID branch per lane
VALID = 1 << 25


def lanes(count=TICKS, offsets=(0.0, 0.3, 0.6, 0.9), starts=START, restarts=None):
    result = []
    for c, offset in enumerate(offsets):
        ticks = np.arange(count)
        valid = np.where(ticks >= starts[c], VALID, 0)
        entries = np.stack([(c << 28) | (0 << 27) | valid | ticks,
                            (c << 28) | (1 << 27) | valid | ticks], axis=1).astype(np.uint32)
        later = () if restarts is None else (restarts[c],)
        result.append(LaneTicks(time=(ticks + offset) * PERIOD, entries=entries,
                                starts=(starts[c],) + later))
    return result


def state(unit, time):
    return unit.timeline.at("CAPTURE_STATUS", time)


# ---- Entries ----

def test_entry_layout_and_rounding():
    z = np.array([[[16 * 5 + 7, -16 * 3 - 9], [32767, -32768]]])
    words = capture.entry_words(np.array([0x8B]), z)
    assert int(words[0, 0]) == (0x8B << 24) | (5 << 12) | ((-4) & 0xFFF)
    assert int(words[0, 1]) == (0x8B << 24) | (2047 << 12) | 0x800


def test_window_order():
    assert capture.word_position(0x0000) == (0, 0, 0)
    assert capture.word_position(0x0001) == (0, 0, 1)
    assert capture.word_position(0x1FFF) == (1, 2047, 1)
    assert capture.word_position(0x7002) == (7, 1, 0)
    assert capture.window_word(0x12345678, 0) == 0x5678
    assert capture.window_word(0x12345678, 1) == 0x1234


# ---- States ----

def test_idle_until_armed_and_host_trigger_ignored_in_idle():
    unit = Capture(lanes())
    assert state(unit, 0.0) == IDLE
    unit.control(10e-6, 2)
    assert state(unit, 11e-6) == IDLE
    unit.control(20e-6, 1)
    assert state(unit, 21e-6) == ARMED


def test_switch_trigger_entry_and_freeze():
    unit = Capture(lanes())
    unit.write_pre(100)
    unit.control(1e-6, 1)
    unit.write_triggers(SOURCE_SWITCH)
    switch_tick = 5000
    unit.event(switch_tick * PERIOD, SOURCE_SWITCH, lane=2, tick=switch_tick)
    assert state(unit, switch_tick * PERIOD) == TRIGGERED
    assert unit.timeline.at("CAPTURE_CAUSE", 1.0) == SOURCE_SWITCH | (1 << 10)
    assert unit.timeline.at(capture.TRIGGER_TICK_BASE + 4, 1.0) == switch_tick - START[2]
    unit.finish()
    freeze = unit.freezes[0]
    assert freeze.low[2] == freeze.high[2] == switch_tick
    last = max(freeze.high) + ENTRIES - 1 - 100
    assert freeze.time >= (last - SLACK) * PERIOD
    assert state(unit, freeze.time) == FROZEN
    # Sample n of a stream is entry n - PRE after the trigger entry
    assert freeze.word(5, 0, 0) == (switch_tick - 100) & 0xFFFF
    assert freeze.word(5, 100, 1) == ((2 << 28) | (1 << 27) | VALID | switch_tick) >> 16
    assert freeze.word(5, 2047, 0) == (switch_tick - 100 + 2047) & 0xFFFF
    assert freeze.word(0, 0, 0) is None
    ticks = [freeze.low[0] + 3, switch_tick, freeze.low[0], freeze.low[0]]
    assert freeze.word(0, 0, 0, ticks) == (freeze.low[0] + 3 - 100) & 0xFFFF


def test_disabled_source_does_not_trigger():
    unit = Capture(lanes())
    unit.control(1e-6, 1)
    unit.write_triggers(SOURCE_SWITCH)
    unit.event(2000 * PERIOD, SOURCE_ALARM)
    assert state(unit, 1.0) == ARMED


def test_triggers_while_triggered_or_frozen_are_ignored():
    unit = Capture(lanes())
    unit.write_pre(10)
    unit.control(1e-6, 1)
    unit.control(3000 * PERIOD, 2)
    unit.write_triggers(SOURCE_SWITCH)
    unit.event(3100 * PERIOD, SOURCE_SWITCH, lane=0, tick=3100)
    assert unit.timeline.at("CAPTURE_CAUSE", 1.0) == SOURCE_HOST
    unit.control(8000 * PERIOD, 2)
    unit.finish()
    assert len(unit.freezes) == 1


def test_short_pre_trigger_and_arm_with_trigger():
    unit = Capture(lanes())
    unit.write_pre(1024)
    unit.control(1000 * PERIOD, 3)
    assert state(unit, 1000 * PERIOD) == TRIGGERED | 8
    unit.finish()
    freeze = unit.freezes[0]
    assert freeze.short
    # Entries before the arm are not known
    assert freeze.word(0, 0, 0, [1000] * 4) is None


def test_rearm_restarts_counts_and_keeps_pointers():
    unit = Capture(lanes())
    unit.write_pre(500)
    unit.control(100 * PERIOD, 1)
    unit.control(300 * PERIOD, 1)
    unit.control(700 * PERIOD, 2)
    assert state(unit, 700 * PERIOD) & 8
    unit.finish()
    freeze = unit.freezes[0]
    # Writing never stopped, so the entries from the first arm are known
    assert freeze.word(1, 0, 0, [700] * 4) == 200


def test_pre_is_taken_at_the_arm():
    unit = Capture(lanes())
    unit.write_pre(200)
    unit.control(1e-6, 1)
    unit.write_pre(900)
    unit.control(4000 * PERIOD, 2)
    unit.finish()
    assert unit.freezes[0].pre == 200


def test_rearm_after_freeze_leaves_older_entries_unknown():
    unit = Capture(lanes())
    unit.write_pre(16)
    unit.control(1e-6, 1)
    unit.control(1000 * PERIOD, 2)
    unit.control(5000 * PERIOD, 1)
    assert state(unit, 5000 * PERIOD) == ARMED
    unit.control(5010 * PERIOD, 2)
    unit.finish()
    second = unit.freezes[1]
    assert second.short
    assert second.word(0, 0, 0, [5010] * 4) is None
    assert second.word(0, 2 * 16 + 2 * SLACK, 0, [5010] * 4) is not None


def test_trigger_tick_counts_from_the_first_valid_entry():
    unit = Capture(lanes())
    unit.control(1e-6, 1)
    unit.write_triggers(SOURCE_SWITCH)
    unit.event(6000 * PERIOD, SOURCE_SWITCH, lane=3, tick=6000)
    assert unit.timeline.at(capture.TRIGGER_TICK_BASE + 6, 1.0) == 6000 - START[3]
    assert unit.timeline.at(capture.TRIGGER_TICK_BASE + 7, 1.0) == 0
    unit.finish()
    assert all(unit.freezes[0].numbered(c) for c in range(4))


def test_trigger_before_the_start_reads_all_ones():
    unit = Capture(lanes(starts=(0, 40, 9000, 130)))
    unit.control(1e-6, 1)
    unit.write_triggers(SOURCE_SWITCH)
    unit.event(3000 * PERIOD, SOURCE_SWITCH, lane=2, tick=3000)
    assert unit.timeline.at(capture.TRIGGER_TICK_BASE + 4, 1.0) == 0xFFFF
    assert unit.timeline.at(capture.TRIGGER_TICK_BASE + 5, 1.0) == 0xFFFF
    unit.finish()
    assert not unit.freezes[0].numbered(2)


def test_trigger_after_a_restart_is_not_determined():
    unit = Capture(lanes(restarts=(20000, 5000, 20000, 20000)))
    unit.control(1e-6, 1)
    unit.write_triggers(SOURCE_SWITCH)
    unit.event(6000 * PERIOD, SOURCE_SWITCH, lane=1, tick=6000)
    assert unit.timeline.at(capture.TRIGGER_TICK_BASE + 2, 1.0) is None
    unit.finish()
    freeze = unit.freezes[0]
    assert not freeze.numbered(1)
    assert freeze.numbered(0)


@pytest.mark.parametrize("pre", [0, 2047])
def test_pre_limits(pre):
    unit = Capture(lanes())
    unit.write_pre(pre)
    unit.control(1e-6, 1)
    unit.write_triggers(SOURCE_SWITCH)
    unit.event(4000 * PERIOD, SOURCE_SWITCH, lane=1, tick=4000)
    unit.finish()
    freeze = unit.freezes[0]
    assert freeze.word(3, 0, 0) == (4000 - pre) & 0xFFFF
    assert freeze.word(3, 2047, 0) == (4000 - pre + 2047) & 0xFFFF


def test_register_addresses():
    assert capture.REGISTERS["CAPTURE_CONTROL"] == 0x0080
    assert capture.REGISTERS["CAPTURE_CAUSE"] == 0x0084
    assert capture.TRIGGER_TICK_BASE == 0x0088


def test_reset_state():
    unit = Capture(lanes(), begin=5e-6)
    assert state(unit, 5e-6) == IDLE
    assert unit.timeline.at("CAPTURE_CAUSE", 5e-6) == 0
    assert unit.timeline.at(capture.TRIGGER_TICK_BASE, 5e-6) == 0


# ---- Case lines ----

CASE_HEAD = ("title: t\ncovers: []\ncarrier_frame: 1024\nduration_us: 100\nseed: 1\n"
             "branches:\n  - {delay: 1.0}\n  - {delay: 2.0}\nhost:\n")


def load_host(tmp_path, line):
    from model import cases
    (tmp_path / "one.yaml").write_text(CASE_HEAD + "  - " + line + "\n")
    return cases.load("one", str(tmp_path)).host


def test_dma_and_direct_lines(tmp_path):
    (dma,) = load_host(tmp_path, "{at: T5, op: DMA, addr: 0x8010, count: 3}")
    assert (dma.op, dma.addr, dma.data, dma.count) == ("DMA", 0x8010, 3, 3)
    reads = load_host(tmp_path, "{at: T5, op: CR, addr: 0x7ffe, count: 2}")
    assert [r.addr for r in reads] == [0x7FFE, 0x7FFF]
    (irq,) = load_host(tmp_path, "{at: T5, op: IRQ, data: model}")
    assert irq.model and irq.mask == 1


@pytest.mark.parametrize("line, message", [
    ("{at: T5, op: DMA, addr: 0x8008, count: 1}", "whole bursts"),
    ("{at: T5, op: DMA, addr: 0xFFF0, count: 2}", "whole bursts"),
    ("{at: T5, op: CR, addr: 0x7fff, count: 2}", "direct range"),
    ("{at: T5, op: W, reg: GO, data: model}", "only R and IRQ"),
    ("{at: T5, op: R, reg: POWER, data: model}", "needs a monitor"),
    ("{at: T5, op: IRQ, data: 2}", "level of 0 or 1"),
])
def test_bad_lines_are_refused(tmp_path, line, message):
    from model import cases
    with pytest.raises(cases.CaseError, match=message):
        load_host(tmp_path, line)
