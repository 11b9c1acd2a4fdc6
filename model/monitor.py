# ============================================================================
# monitor.py
# Branch quality monitors, alarms and history rings
# ============================================================================

"""Bit-exact model of the eight branch monitors.

A Monitor takes the events of one branch in time order: written samples,
window losses and SNR updates. It records every change of its registers and
of its history words in a Timeline, keyed by register name, so that a host
read can be given the value at its time and checked for a change nearby.
"""

from bisect import bisect_right
from dataclasses import dataclass, field

import numpy as np

INDEX_MOD       = 79_872
RING_RECORDS    = 64
HISTORY_WORDS   = 1024
HISTORY_BASE    = 0x4000
HISTORY_STRIDE  = 0x400
MONITOR_BASE    = 0x0200
MONITOR_STRIDE  = 0x10
CLIP_LOW        = -2048
CLIP_HIGH       = 2047

# ---- Registers ----

READINGS = ("SNR", "POWER", "CLIP", "SAMPLES", "ERRORS", "LOSSES", "ALARM", "BLOCKS",
            "UPDATES")

THRESHOLDS_BASE = 0x0280
THRESHOLDS = {
    "SNR_LOW":    (THRESHOLDS_BASE + 0, 72,    0xFF),
    "SNR_HYST":   (THRESHOLDS_BASE + 1, 4,     0xFF),
    "POWER_LOW":  (THRESHOLDS_BASE + 2, 64,    0xFFFF),
    "POWER_HIGH": (THRESHOLDS_BASE + 3, 16384, 0xFFFF),
    "POWER_HYST": (THRESHOLDS_BASE + 4, 16,    0xFFFF),
    "CLIP_LIMIT": (THRESHOLDS_BASE + 5, 8,     0xFFF),
    "CLIP_HYST":  (THRESHOLDS_BASE + 6, 4,     0xFFF),
}

ALARM_SNR, ALARM_POWER_LOW, ALARM_POWER_HIGH, ALARM_CLIP = (1 << b for b in range(4))


def reading_address(monitor, name):
    return MONITOR_BASE + MONITOR_STRIDE * monitor + READINGS.index(name)


def history_address(branch, ring, record, word):
    return (branch << 9) | (ring << 8) | ((record % RING_RECORDS) << 2) | word


@dataclass
class Thresholds:
    snr_low:    int = 72
    snr_hyst:   int = 4
    power_low:  int = 64
    power_high: int = 16384
    power_hyst: int = 16
    clip_limit: int = 8
    clip_hyst:  int = 4

    @classmethod
    def from_registers(cls, values):
        masked = {name: values.get(name, default) & mask
                  for name, (_, default, mask) in THRESHOLDS.items()}
        return cls(snr_low=masked["SNR_LOW"], snr_hyst=masked["SNR_HYST"],
                   power_low=masked["POWER_LOW"], power_high=masked["POWER_HIGH"],
                   power_hyst=masked["POWER_HYST"], clip_limit=masked["CLIP_LIMIT"],
                   clip_hyst=masked["CLIP_HYST"])


# ---- Alarm rules ----

def next_alarm(alarm, bit, raise_when, lower_when):
    """Hysteresis of one alarm bit."""
    if not alarm & bit and raise_when:
        return alarm | bit
    if alarm & bit and lower_when:
        return alarm & ~bit
    return alarm


def snr_alarm(alarm, snr, limits):
    return next_alarm(alarm, ALARM_SNR, snr < limits.snr_low,
                      snr >= limits.snr_low + limits.snr_hyst)


def block_alarm(alarm, power, clip, limits):
    # A bound below zero compares as below every reading, so it is never met.
    alarm = next_alarm(alarm, ALARM_POWER_LOW, power < limits.power_low,
                       power >= limits.power_low + limits.power_hyst)
    alarm = next_alarm(alarm, ALARM_POWER_HIGH, power > limits.power_high,
                       power <= limits.power_high - limits.power_hyst)
    return next_alarm(alarm, ALARM_CLIP, clip > limits.clip_limit,
                      clip <= limits.clip_limit - limits.clip_hyst)


# ---- Timeline ----

class Timeline:
    """Values of named registers over time, each a list of (time, value) changes.

    A value of None is undetermined, as a history word never written.
    """

    def __init__(self):
        self.changes = {}
        self.initial = {}

    def set(self, key, time, value):
        series = self.changes.setdefault(key, [])
        if series and time < series[-1][0]:
            raise ValueError(f"{key}: change at {time} before {series[-1][0]}")
        series.append((time, value))

    def at(self, key, time):
        series = self.changes.get(key, [])
        where = bisect_right([t for t, _ in series], time)
        if where == 0:
            return self.initial.get(key, 0)
        return series[where - 1][1]

    def stable(self, key, begin, end):
        """True if the value does not change between begin and end."""
        value = self.at(key, begin)
        for time, new in self.changes.get(key, []):
            if begin < time <= end and new != value:
                return False
        return True


# ---- One monitor ----

@dataclass
class BlockReading:
    block:   int
    power:   int
    clip:    int
    samples: int
    time:    float


@dataclass
class Monitor:
    """One branch's monitor over one datapath epoch (from a dp_rst release)."""
    carrier_frame: int
    index:         int                      # m = 2c + x
    timeline:      Timeline = None
    history:       Timeline = None          # keyed by lane word address
    alarm_rises:   list = field(default_factory=list)
    readings:      list = field(default_factory=list)

    def __post_init__(self):
        if self.timeline is None:
            self.timeline = Timeline()
        if self.history is None:
            self.history = Timeline()
        self.shift = int(self.carrier_frame).bit_length() - 1 + 8
        self.open_block = None
        self.power_sum = 0
        self.clip_count = 0
        self.count = 0
        self.alarm = 0
        self.errors = 0
        self.losses = 0
        self.blocks = 0
        self.updates = 0

    @property
    def branch(self):
        return self.index & 1

    def _set(self, name, time, value):
        self.timeline.set(name, time, value)

    def reset(self, time):
        """dp_rst: every register to 0, the history RAM kept."""
        self.__post_init__()
        for name in READINGS:
            self._set(name, time, 0)

    # ---- written samples ----

    def write(self, index, samples, hole, time, limits, restart=False):
        """Samples written by the branch's writer, in order, at one time.

        The first sample after a restart closes the open block, even one of
        the same block.
        """
        index = np.asarray(index, dtype=np.int64)
        samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
        if hole and len(index):
            self.errors = (self.errors + 1) & 0xFFFF
            self._set("ERRORS", time, self.errors)
        if restart and len(index) and self.open_block is not None:
            self._close(time, limits)
        block = index // self.carrier_frame
        power = samples[:, 0] ** 2 + samples[:, 1] ** 2
        clipped = ((samples == CLIP_LOW) | (samples == CLIP_HIGH)).any(axis=1)
        edges = np.flatnonzero(np.diff(block)) + 1
        for first, last in zip(np.concatenate([[0], edges]),
                               np.concatenate([edges, [len(block)]])):
            if first == last:
                continue
            b = int(block[first])
            if self.open_block is not None and b != self.open_block:
                self._close(time, limits)
            if self.open_block is None:
                self.open_block = b
            self.power_sum += int(power[first:last].sum())
            self.clip_count += int(clipped[first:last].sum())
            self.count += int(last - first)

    def _close(self, time, limits):
        """SAMPLES follows every block, the rest full blocks only."""
        power = self.power_sum >> self.shift
        clip = self.clip_count & 0xFFF
        samples = self.count & 0xFFF
        self._set("SAMPLES", time, samples)
        if self.count == self.carrier_frame:
            reading = BlockReading(self.open_block, power, clip, samples, time)
            self.readings.append(reading)
            self._set("POWER", time, power)
            self._set("CLIP", time, clip)
            self._record(0, [power, clip, self.blocks, self.open_block & 0xFF], time)
            self.blocks = (self.blocks + 1) & 0xFFFF
            self._set("BLOCKS", time, self.blocks)
            self._alarm(block_alarm(self.alarm, power, clip, limits), time)
        self.open_block = None
        self.power_sum = 0
        self.clip_count = 0
        self.count = 0

    # ---- window and SNR ----

    def loss(self, time):
        self.losses = (self.losses + 1) & 0xFFFF
        self._set("LOSSES", time, self.losses)

    def update(self, snr, quality, time, limits):
        self._set("SNR", time, snr)
        self._record(1, [snr, quality, self.updates, 0], time)
        self.updates = (self.updates + 1) & 0xFFFF
        self._set("UPDATES", time, self.updates)
        self._alarm(snr_alarm(self.alarm, snr, limits), time)

    # ---- common ----

    def _alarm(self, alarm, time):
        rose = alarm & ~self.alarm
        if rose:
            self.alarm_rises.append((time, rose))
        if alarm != self.alarm:
            self.alarm = alarm
            self._set("ALARM", time, alarm)

    def _record(self, ring, words, time):
        number = self.blocks if ring == 0 else self.updates
        for word, value in enumerate(words):
            address = history_address(self.branch, ring, number, word)
            self.history.set(address, time, int(value) & 0xFFFF)


# ---- Event order of one monitor ----

WRITE, LOSS, UPDATE = range(3)


def run_monitor(monitor, events, limits_at):
    """Feed (time, kind, payload) events in time order.

    limits_at(time) gives the thresholds loaded before that time. Writes,
    losses and updates of the same time keep their given order.
    """
    for time, kind, payload in sorted(events, key=lambda e: e[0]):
        if kind == WRITE:
            index, samples, hole, restart = payload
            monitor.write(index, samples, hole, time, limits_at(time), restart)
        elif kind == LOSS:
            monitor.loss(time)
        else:
            snr, quality = payload
            monitor.update(snr, quality, time, limits_at(time))
    return monitor
