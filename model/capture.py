# ============================================================================
# capture.py
# Switch-event capture, trigger and read order
# ============================================================================

"""Bit-exact model of the capture over one datapath epoch.

Each lane gives its tick times and its two entries per tick. The events of
the host and of the design (arm, triggers, enables) come in time order. A
tick that the model can place only to within SLACK ticks of an event is
given as a range, and words that depend on where in that range the design
put it are left undetermined (None).
"""

from dataclasses import dataclass, field

import numpy as np

from model.monitor import Timeline

ENTRIES         = 2048
STREAMS         = 8
LANES           = 4
WINDOW_BASE     = 0x8000
DIRECT_BASE     = 0x7000
STREAM_WORDS    = 0x1000
SLACK           = 32                # ticks either side of a time-placed tick
NOT_NUMBERED    = 0xFFFFFFFF        # TRIGGER_TICK of an entry before the lane's start

IDLE, ARMED, TRIGGERED, FROZEN = range(4)

SOURCE_SWITCH, SOURCE_HIT, SOURCE_FE_LOSS, SOURCE_ALARM, SOURCE_HOST = (1 << b for b in range(5))

CAPTURE_BASE = 0x0080
REGISTERS = {
    "CAPTURE_CONTROL":  CAPTURE_BASE + 0,
    "CAPTURE_STATUS":   CAPTURE_BASE + 1,
    "CAPTURE_PRE":      CAPTURE_BASE + 2,
    "CAPTURE_TRIGGERS": CAPTURE_BASE + 3,
    "CAPTURE_CAUSE":    CAPTURE_BASE + 4,
}
TRIGGER_TICK_BASE = CAPTURE_BASE + 8


# ---- Entries ----

def sat12(value):
    return np.clip(value, -2048, 2047)


def entry_words(state, z):
    """Entries of both streams of a lane: state (n,), z (n, 2, 2) -> (n, 2) uint32."""
    state = np.asarray(state, dtype=np.int64) & 0xFF
    z = np.asarray(z, dtype=np.int64)
    sample = sat12((z + 8) >> 4) & 0xFFF
    words = (state[:, None] << 24) | (sample[:, :, 0] << 12) | sample[:, :, 1]
    return words.astype(np.uint32)


def window_word(entry, half):
    """Low half at the even word, high half at the odd word."""
    return (int(entry) >> 16) & 0xFFFF if half else int(entry) & 0xFFFF


def word_position(window_offset):
    """Stream, sample n and half of a DMA window word (0 to 0x7FFF)."""
    return window_offset >> 12, (window_offset & 0xFFF) >> 1, window_offset & 1


# ---- Lane input ----

@dataclass
class LaneTicks:
    """Tick times and entries of one lane.

    TRIGGER_TICK numbers the ticks from the lane's first entry with a VALID
    branch, its start, because the idle ticks before it come at times that
    the model does not place to the tick. A later start follows idle ticks
    again, so the numbers of the ticks from it on are not determined.
    """
    time:    np.ndarray              # (n,) s, tick time
    entries: np.ndarray              # (n, 2) uint32, streams 2c and 2c + 1
    starts:  tuple = ()              # ticks of the lane's starts

    def __post_init__(self):
        valid = np.flatnonzero((np.asarray(self.entries[:, 0], dtype=np.int64) >> 25) & 3)
        self.origin = int(valid[0]) if valid.size else None
        later = [k for k in self.starts if self.origin is not None and k > self.origin]
        self.renumbered = min(later) if later else None

    def first_at(self, time):
        """First tick whose entry is written at or after time."""
        return int(np.searchsorted(self.time, time, side="left"))

    def number(self, tick):
        """TRIGGER_TICK of the entry of a tick, None where not determined."""
        if self.origin is None or tick < self.origin:
            return NOT_NUMBERED
        if self.renumbered is not None and tick >= self.renumbered:
            return None
        return tick - self.origin


# ---- Results ----

@dataclass
class Freeze:
    """One complete capture as the host can read it."""
    time:      float
    pre:       int
    low:       list                  # per lane, lowest trigger tick possible
    high:      list                  # per lane, highest trigger tick possible
    start:     list                  # per lane, first tick known to be written
    short:     object                # bool or None
    cause:     int
    lanes:     list                  # LaneTicks

    def first(self, c):
        return self.low[c] - self.pre

    def entries(self, c):
        """Entries of lane c from tick first(c) for every trigger tick of the range.

        Returns an (n, 2) array of Python ints, None where undetermined.
        """
        first = self.first(c)
        last = self.high[c] + ENTRIES - 1 - self.pre
        rows = []
        data = self.lanes[c]
        for tick in range(first, last + 1):
            if tick < self.start[c] or tick >= len(data.time):
                rows.append((None, None))
            else:
                rows.append((int(data.entries[tick, 0]), int(data.entries[tick, 1])))
        return rows

    def trigger_tick(self, c):
        return self.low[c] if self.low[c] == self.high[c] else None

    def numbered(self, c):
        """Whether TRIGGER_TICK numbers every tick of lane c's trigger range."""
        lane = self.lanes[c]
        return (lane.origin is not None and self.low[c] >= lane.origin
                and (lane.renumbered is None or self.high[c] < lane.renumbered))

    def word(self, stream, n, half, trigger_ticks=None):
        """Window word with the given trigger ticks, the exact ones by default."""
        c, x = divmod(stream, 2)
        tick = trigger_ticks[c] if trigger_ticks is not None else self.trigger_tick(c)
        if tick is None:
            return None
        tick = tick - self.pre + n
        if tick < self.start[c] or tick >= len(self.lanes[c].time):
            return None
        return window_word(self.lanes[c].entries[tick, x], half)


@dataclass
class Capture:
    """Capture over one datapath epoch."""
    lanes:     list                              # LaneTicks per lane
    begin:     float = 0.0                       # dp_rst release
    timeline:  Timeline = None
    freezes:   list = field(default_factory=list)
    frozen_at: list = field(default_factory=list)

    def __post_init__(self):
        if self.timeline is None:
            self.timeline = Timeline()
        self.state = IDLE
        self.pre = 1024
        self.pre_register = 1024
        self.enables = 0
        self.arm_tick = [None] * LANES
        self.start = [None] * LANES
        self.pending = None
        self.arm_time = None
        self.design_changes = []
        self._status(self.begin, 0)
        self.timeline.set("CAPTURE_CAUSE", self.begin, 0)
        for c in range(LANES):
            self._trigger_tick(c, self.begin, 0)

    # ---- registers ----

    def _status(self, time, short):
        value = None if short is None else self.state | (8 if short else 0)
        self.timeline.set("CAPTURE_STATUS", time, value)

    def _trigger_tick(self, c, time, value):
        low = None if value is None else value & 0xFFFF
        high = None if value is None else (value >> 16) & 0xFFFF
        self.timeline.set(TRIGGER_TICK_BASE + 2 * c, time, low)
        self.timeline.set(TRIGGER_TICK_BASE + 2 * c + 1, time, high)

    # ---- host ----

    def write_pre(self, value):
        self.pre_register = value & 0x7FF

    def write_triggers(self, value):
        self.enables = value & 0xF

    def control(self, time, value):
        self._settle(time)
        if value & 1:
            self._arm(time)
        if value & 2:
            self._trigger(time, SOURCE_HOST)

    def _arm(self, time):
        writing = self.state in (ARMED, TRIGGERED)
        self.state = ARMED
        self.pending = None
        self.pre = self.pre_register
        self.arm_time = time
        for c, lane in enumerate(self.lanes):
            self.arm_tick[c] = lane.first_at(time)
            if not writing:
                self.start[c] = self.arm_tick[c] + SLACK
        self._status(time, False)

    # ---- design events ----

    def event(self, time, source, lane=None, tick=None):
        """A trigger source: SWITCH or HIT of a lane at its tick, or a time-placed one."""
        self._settle(time)
        if source & (SOURCE_SWITCH | SOURCE_HIT | SOURCE_FE_LOSS | SOURCE_ALARM):
            source &= self.enables
        if source:
            self._trigger(time, source, lane, tick)

    def _trigger(self, time, source, lane=None, tick=None):
        if self.state != ARMED:
            return
        if source != SOURCE_HOST:
            self.design_changes.append(time)
        low, high = [], []
        for c, data in enumerate(self.lanes):
            if c == lane and tick is not None:
                low.append(tick)
                high.append(tick)
            else:
                nearest = data.first_at(time)
                low.append(max(nearest - SLACK, 0))
                high.append(nearest + SLACK)
        # Two times of the host or of the design fall on one lane's ticks to
        # within a tick of each other, wherever the model places that lane.
        short = []
        for c in range(LANES):
            if time == self.arm_time:
                counted_low = counted_high = 0
            elif low[c] == high[c]:
                counted_low = low[c] - self.arm_tick[c] - SLACK
                counted_high = high[c] - self.arm_tick[c] + SLACK
            else:
                counted = (low[c] + high[c]) // 2 - self.arm_tick[c]
                counted_low, counted_high = counted - 2, counted + 2
            if counted_high < self.pre:
                short.append(True)
            elif counted_low >= self.pre:
                short.append(False)
            else:
                short.append(None)
        if any(s is True for s in short):
            short_flag = True
        elif all(s is False for s in short):
            short_flag = False
        else:
            short_flag = None
        lanes_bits = (1 << lane) if lane is not None and source & (SOURCE_SWITCH | SOURCE_HIT) else 0
        cause = (source & 0x1F) | (lanes_bits << 8)
        self.state = TRIGGERED
        self._status(time, short_flag)
        self.timeline.set("CAPTURE_CAUSE", time, cause)
        for c, data in enumerate(self.lanes):
            self._trigger_tick(c, time, data.number(low[c]) if low[c] == high[c] else None)

        ends = []
        for c, data in enumerate(self.lanes):
            last = high[c] + ENTRIES - 1 - self.pre
            ends.append(float(data.time[last]) if last < len(data.time) else np.inf)
        freeze = Freeze(time=max(ends), pre=self.pre, low=low, high=high,
                        start=list(self.start), short=short_flag, cause=cause,
                        lanes=self.lanes)
        self.pending = (freeze, short_flag)

    def _settle(self, time):
        """Freeze a pending capture whose lanes have all stopped before time."""
        if self.pending is None:
            return
        freeze, short = self.pending
        if freeze.time < time:
            self.design_changes.append(freeze.time)
            self.state = FROZEN
            self.pending = None
            self._status(freeze.time, short)
            self.freezes.append(freeze)
            self.frozen_at.append(freeze.time)

    def finish(self, time=np.inf):
        self._settle(time)
        return self

    def frozen(self, time):
        """The freeze readable at time, or None."""
        status = self.timeline.at("CAPTURE_STATUS", time)
        if status is None or status & 3 != FROZEN:
            return None
        candidates = [f for f in self.freezes if f.time <= time]
        return candidates[-1] if candidates else None
