# ============================================================================
# lane.py
# Lane datapath model in output ticks
# ============================================================================

from bisect import bisect_left
from dataclasses import dataclass, field

import numpy as np

from model import coeffs, snr
from model.lane_if import (BUFFER_LEN, FRAC_BITS, INDEX_MOD, P_MOD, P_ONE, TICK_LAG, Start,
                           TickBlock, Track, WriteBlock)

# ---- Timing of the datapath ----

DP_CLOCK        = 92.0e6
NOMINAL_PERIOD  = 1.0 / 45.0e6             # pacer tick period after reset
FRAME_PERIOD    = 65.0 / 150.0e6
TIMEOUT_CYCLES  = 2552                     # 64 link frame periods of dp_clk
TIMEOUT         = TIMEOUT_CYCLES / DP_CLOCK
HOLE_FRAMES     = 8
SNR_TAKE        = 386                      # quality taken this many ticks after a boundary
COUNT_SPAN      = 4096
MAX_BLOCK       = 4096

# ---- Fixed point ----

MASK32          = (1 << 32) - 1
FRAC_MASK       = P_ONE - 1
HALF_INDEX      = INDEX_MOD // 2
TAPS            = coeffs.TAPS
COEFFS          = coeffs.interp_table()
QUARTER         = coeffs.sine_quarter()

# ---- State word bits ----

ACTIVE, VALID0, VALID1, READY, HIT, SWITCH, LOST, HOST = (1 << b for b in range(8))


# ============================================================================
# ---- Inputs and outputs ----
# ============================================================================

@dataclass
class LaneConfig:
    """One committed register set of a lane, reset values by default."""
    enable:       bool = True
    force_branch: int = 0
    lockout:      int = 0
    manual:       bool = False
    quality_en:   bool = True
    delay:        int = 2560
    margin:       int = 12
    hold:         int = 4

    @classmethod
    def from_registers(cls, control, delay, margin, hold):
        return cls(enable=bool(control & 1), force_branch=(control >> 1) & 3,
                   lockout=(control >> 3) & 3, manual=bool(control & 0x20),
                   quality_en=bool(control & 0x40), delay=delay & 0xFFF,
                   margin=margin & 0xFF, hold=hold & 0xFF)


@dataclass
class BranchInput:
    """Frames of one carrier of one branch as the crossing FIFO publishes them.

    Frames published while the front end reports the branch down are
    dropped by the lane. down holds (rise, fall) times, fall None when the
    branch stays down.
    """
    time:    np.ndarray          # (F,) s, frame published
    count:   np.ndarray          # (F,) frame count
    size:    np.ndarray          # (F,) samples of this carrier
    samples: np.ndarray          # (sum of size, 2) I and Q
    down:    list = field(default_factory=list)


@dataclass
class Commit:
    time: float                  # s, Go pulse reaches the lane
    cfg:  LaneConfig


@dataclass
class AlignerTrace:
    """Aligner registers used at ticks k0 to k0 + n - 1, both branches."""
    k0:    int
    p:     np.ndarray            # (n, 2) int64, index << 40 | fraction
    r:     np.ndarray            # (n, 2) int64, signed
    theta: np.ndarray            # (n, 2) int64, unsigned 32 bits
    omega: np.ndarray            # (n, 2) int64, signed


@dataclass
class LaneOutput:
    time:     np.ndarray         # (n,) s, model estimate of each tick
    word:     np.ndarray         # (n,) uint32 {state, I, Q}
    sent:     np.ndarray         # (n,) bool, lane enabled at the tick
    fill:     np.ndarray         # (n,) active fill in samples, estimate
    switches: list               # (tick, new branch, hit)
    starts:   list               # (tick, branch)
    loads:    list               # (tick, LaneConfig)
    snr:      list = field(default_factory=list)   # averaged quality Track per branch

    @property
    def state(self):
        return (self.word >> 24).astype(np.uint8)


# ============================================================================
# ---- Aligner arithmetic ----
# ============================================================================

def sat(value, bits):
    limit = 1 << (bits - 1)
    return np.clip(value, -limit, limit - 1)


def frame_index(count):
    count = np.asarray(count, dtype=np.int64)
    return 39 * (count >> 1) + 20 * (count & 1)


def interpolate(taps, phase):
    """taps (n, 8, 2), phase (n,): 16-bit y."""
    h = COEFFS[phase]
    acc = np.einsum("nj,njc->nc", h, taps)
    return sat((acc + (1 << 11)) >> 12, 16)


def rotate(y, theta):
    angle = (np.asarray(theta, dtype=np.int64) >> 20) & 0xFFF
    s = coeffs.sine_of(angle, QUARTER)
    c = coeffs.cosine_of(angle, QUARTER)
    zi = sat((y[:, 0] * c - y[:, 1] * s + (1 << 15)) >> 16, 16)
    zq = sat((y[:, 0] * s + y[:, 1] * c + (1 << 15)) >> 16, 16)
    return np.stack([zi, zq], axis=1)


def output_sample(z):
    return sat((z + 8) >> 4, 12)


# ============================================================================
# ---- Writer ----
# ============================================================================

class Epoch:
    """Samples of one branch written between coming up and going down."""

    def __init__(self, frame_time, frame_count, frame_size, samples, offsets, close):
        self.frame_time = np.asarray(frame_time, dtype=float)
        self.open_time = float(self.frame_time[0])
        self.close_time = close

        start = frame_index(frame_count)
        step = np.mod(np.diff(start), INDEX_MOD)
        self.base_u = int(start[0])
        self.start_u = self.base_u + np.concatenate([[0], np.cumsum(step)])
        self.end_u = self.start_u + frame_size
        self.hole = np.concatenate([[False], self.start_u[1:] > self.end_u[:-1]])

        length = int(self.end_u[-1] - self.base_u)
        self.data = np.zeros((length, 2), dtype=np.int64)
        self.valid = np.zeros(length, dtype=bool)
        for f in range(len(frame_time)):
            first = int(self.start_u[f] - self.base_u)
            size = int(frame_size[f])
            self.data[first:first + size] = samples[offsets[f]:offsets[f] + size]
            self.valid[first:first + size] = True
        self.delivered = 0

        span = self.start_u[-1] - self.start_u[0]
        if len(frame_time) > 1 and span > 0:
            self.period = (self.frame_time[-1] - self.frame_time[0]) / span
        else:
            self.period = NOMINAL_PERIOD

    def lim_u(self, t):
        where = np.searchsorted(self.frame_time, t, side="right") - 1
        return np.where(where >= 0, self.end_u[np.maximum(where, 0)], self.base_u)

    def time_of(self, u):
        """Arrival time of the frame that starts at unwrapped index u, extended linearly."""
        u = np.asarray(u, dtype=float)
        t = np.interp(u, self.start_u, self.frame_time)
        before = u < self.start_u[0]
        after = u > self.start_u[-1]
        t = np.where(before, self.frame_time[0] + (u - self.start_u[0]) * self.period, t)
        return np.where(after, self.frame_time[-1] + (u - self.start_u[-1]) * self.period, t)

    def index_at(self, t):
        """Inverse of time_of."""
        t = np.asarray(t, dtype=float)
        u = np.interp(t, self.frame_time, self.start_u)
        u = np.where(t < self.frame_time[0],
                     self.start_u[0] + (t - self.frame_time[0]) / self.period, u)
        return np.where(t > self.frame_time[-1],
                        self.start_u[-1] + (t - self.frame_time[-1]) / self.period, u)

    def unwrap(self, index, reference_u):
        """Unwrapped index nearest to reference_u."""
        delta = np.mod(np.asarray(index, dtype=np.int64) - reference_u + HALF_INDEX,
                       INDEX_MOD) - HALF_INDEX
        return reference_u + delta


class Writer:
    """Delay buffer writer of one branch: runs of frames, holes and windows."""

    def __init__(self, branch, source):
        self.branch = branch
        self.time = np.asarray(source.time, dtype=float)
        self.count = np.asarray(source.count, dtype=np.int64)
        self.size = np.asarray(source.size, dtype=np.int64)
        self.samples = np.asarray(source.samples, dtype=np.int64).reshape(-1, 2)
        self.offsets = np.concatenate([[0], np.cumsum(self.size)])
        self.runs = self._runs(source.down)
        self.run = 0
        self.epochs = []

    def _runs(self, down):
        """(first frame, end frame, close time) of every run of frames a window can hold."""
        keep = np.ones(len(self.time), dtype=bool)
        for rise, fall in down:
            fall = np.inf if fall is None else fall
            keep &= ~((self.time >= rise) & (self.time < fall))

        runs = []
        first = None
        previous = None
        for f in np.flatnonzero(keep):
            f = int(f)
            if first is not None:
                gap = (self.count[f] - self.count[previous] - 1) % COUNT_SPAN
                down_between = any(self.time[previous] < rise <= self.time[f]
                                   for rise, _ in down)
                late = self.time[f] - self.time[previous] > TIMEOUT
                if gap > HOLE_FRAMES or down_between or late:
                    runs.append((first, previous + 1, self._close(previous, f, down)))
                    first = None
            if first is None:
                first = f
            previous = f
        if first is not None:
            runs.append((first, previous + 1, self._close(previous, None, down)))
        return runs

    def _close(self, last, following, down):
        close = self.time[last] + TIMEOUT
        for rise, _ in down:
            if rise > self.time[last]:
                close = min(close, rise)
        if following is not None:
            close = min(close, self.time[following])
        return float(close)

    @property
    def epoch(self):
        return self.epochs[-1] if self.epochs else None

    def open_next(self, eligible, until):
        """Open the next window at the first frame published at or after eligible."""
        while self.run < len(self.runs):
            first, end, close = self.runs[self.run]
            times = self.time[first:end]
            f = first + int(np.searchsorted(times, eligible, side="left"))
            if f >= end:
                self.run += 1
                continue
            if self.time[f] > until:
                return None
            self.run += 1
            offsets = self.offsets[f:end] - self.offsets[f]
            samples = self.samples[self.offsets[f]:self.offsets[end]]
            epoch = Epoch(self.time[f:end], self.count[f:end], self.size[f:end],
                          samples, offsets, close)
            self.epochs = self.epochs[-1:] + [epoch]
            return epoch
        return None

    def epoch_for(self, t):
        """Index into self.epochs per time, -1 before the first."""
        opens = np.array([e.open_time for e in self.epochs])
        return np.searchsorted(opens, t, side="right") - 1


# ============================================================================
# ---- Lane ----
# ============================================================================

@dataclass
class Aligner:
    p:     int = 0
    r:     int = 0
    theta: int = 0
    omega: int = 0
    set:   bool = False


class Lane:
    """One lane: writers, aligners, switch and pacer timeline, driving a control."""

    def __init__(self, carrier_frame=2048, cfg=None, control=None, observer=None):
        """observer, if given, is called with an AlignerTrace for every block of ticks."""
        self.carrier_frame = carrier_frame
        self.observer = observer
        self.cfg = cfg if cfg is not None else LaneConfig()
        if control is None:
            from model.lane_control import LaneControl
            control = LaneControl(carrier_frame, self.cfg.delay)
        self.ctl = control

    # ---- run ----

    def run(self, inputs, commits=(), end_time=None):
        self.writers = [Writer(x, inputs[x]) for x in range(2)]
        if end_time is None:
            end_time = max(float(w.time[-1]) if len(w.time) else 0.0 for w in self.writers)
        self.commits = sorted(commits, key=lambda c: c.time)
        self.commit_next = 0
        self.pending_cfg = None
        self.commit_queue = []

        self.aligners = [Aligner(), Aligner()]
        self.commands = []
        self.start = None
        self.start_tick = None
        self.active = 0
        self.hold_count = 0
        self.snr = [Track(), Track()]
        self.snr_average = [snr.Average(), snr.Average()]
        self.snr_next = 0
        self.manual_pending = False
        self.unset_time = [-np.inf, -np.inf]
        self.timing_branch = None
        self.timing_shift = 0.0
        self.last_time = -NOMINAL_PERIOD
        self.last_period = NOMINAL_PERIOD

        outputs = dict(time=[], word=[], sent=[], fill=[])
        self.switches, self.starts, self.loads = [], [], []
        k = 0
        while self.last_time < end_time:
            horizon = self.ctl.horizon()
            end = min(horizon + 1, k + MAX_BLOCK)
            if end <= k:
                raise RuntimeError(f"control horizon {horizon} does not pass tick {k}")
            block, k = self._block(k, end)
            for name in outputs:
                outputs[name].append(block[name])

        result = {name: np.concatenate(values) for name, values in outputs.items()}
        return LaneOutput(switches=self.switches, starts=self.starts, loads=self.loads,
                          snr=self.snr, **result)

    # ---- one block of ticks ----

    def _block(self, k0, k1):
        # A start stays requested only while the control holds it, as
        # start_valid does in the RTL
        if self.start is not None and getattr(self.ctl, "start_issued", self.start) is not self.start:
            self.start = None

        # Start taken at the first tick that the fill allows
        if self.start is not None and self._start_free():
            start_tick = self._start_tick(k0, k1)
            if start_tick is not None and start_tick < k1:
                if start_tick > k0:
                    k1 = start_tick
                else:
                    self.start_tick = k0
        ticks = np.arange(k0, k1, dtype=np.int64)
        n = len(ticks)

        # Aligner positions, piecewise between commands
        p, theta, flags = self._advance(k0, k1)
        if self.observer is not None:
            self.observer(AlignerTrace(k0=k0, p=p, r=self.rates[0], theta=theta,
                                       omega=self.rates[1]))
        times = self._times(ticks, p)

        for x in range(2):
            self._open_epochs(x, times)
        self._deliver_writes(times, k0)

        z = np.zeros((n, 2, 2), dtype=np.int64)
        valid = np.zeros((n, 2), dtype=bool)
        up = np.zeros((n, 2), dtype=bool)
        lim = np.zeros((n, 2), dtype=np.int64)
        aligned = np.zeros((n, 2), dtype=bool)
        for x in range(2):
            z[:, x], valid[:, x], up[:, x], lim[:, x], aligned[:, x] = self._branch(
                x, ticks, times, p[:, x], theta[:, x], flags[x])

        active, lost, word, sent, delay, allowed = self._switch(ticks, times, p, z, valid,
                                                                ~aligned.any(axis=1))

        # Fill estimate of the active branch
        read = p[np.arange(n), active] >> FRAC_BITS
        fill = np.mod(lim[np.arange(n), active] - read, INDEX_MOD).astype(float)

        block = TickBlock(k0=k0, z=z, valid=valid, up=up, active=active, lost=lost,
                          read_index=p >> FRAC_BITS, delay=delay, allowed=allowed)
        for item in self.ctl.on_ticks(block):
            self._accept(item, k1)

        self.last_time = float(times[-1])
        if n > 1:
            self.last_period = float(times[-1] - times[-2])
        return dict(time=times, word=word, sent=sent, fill=fill), k1

    def _start_free(self):
        """The start's branch is allowed and no alignment of an allowed branch is held.

        A branch that the loaded set locks out can keep its alignment for
        good, so it does not hold a start back, and the start drops it.
        """
        x = self.start.branch
        locked = [bool((self.cfg.lockout >> y) & 1) for y in range(2)]
        return (not locked[x] and not self.aligners[x].set
                and (not self.aligners[1 - x].set or locked[1 - x]))

    def _accept(self, item, block_end):
        earliest = block_end + TICK_LAG
        if isinstance(item, Start):
            self.start = item
            self.start_earliest = earliest
            return
        if item.tick < earliest:
            raise RuntimeError(f"command for tick {item.tick} arrived after tick {block_end - 1}, "
                               f"earliest possible {earliest}")
        for other in self.commands:
            if other.branch == item.branch and other.tick == item.tick:
                raise RuntimeError(f"two commands for branch {item.branch} at tick {item.tick}")
        self.commands.append(item)
        self.commands.sort(key=lambda c: c.tick)

    # ---- aligner registers ----

    def _advance(self, k0, k1):
        """P and THETA per tick, and the alignment flag changes that commands make.

        R and OMEGA per tick are left in self.rates for the observer.
        """
        n = k1 - k0
        p = np.zeros((n, 2), dtype=np.int64)
        theta = np.zeros((n, 2), dtype=np.int64)
        r = np.zeros((n, 2), dtype=np.int64)
        omega = np.zeros((n, 2), dtype=np.int64)
        self.rates = (r, omega)
        flags = [[(k0, self.aligners[x].set)] for x in range(2)]

        if self.start_tick == k0:
            branch = self.start.branch
            self.start.taken = True
            self.aligners[branch] = Aligner(p=(self.start.index % INDEX_MOD) << FRAC_BITS)
            flags[branch].append((k0, True))
            flags[1 - branch].append((k0, False))
            self.starts.append((k0, branch))

        for x in range(2):
            aligner = self.aligners[x]
            position = k0
            while position < k1:
                command = next((c for c in self.commands
                                if c.branch == x and position <= c.tick < k1), None)
                last = command.tick if command else k1 - 1
                count = last - position + 1
                steps = np.arange(count, dtype=np.int64)
                rate = P_ONE + aligner.r
                p[position - k0:last + 1 - k0, x] = (aligner.p + steps * rate) % P_MOD
                theta[position - k0:last + 1 - k0, x] = (aligner.theta + steps * aligner.omega) & MASK32
                r[position - k0:last + 1 - k0, x] = aligner.r
                omega[position - k0:last + 1 - k0, x] = aligner.omega
                p_last = (aligner.p + (count - 1) * rate) % P_MOD
                theta_last = (aligner.theta + (count - 1) * aligner.omega) & MASK32
                position = last + 1
                if command is None:
                    aligner.p = (p_last + rate) % P_MOD
                    aligner.theta = (theta_last + aligner.omega) & MASK32
                    continue

                self.commands.remove(command)
                if command.set:
                    aligner.p = command.p % P_MOD
                    aligner.theta = command.theta & MASK32
                    flags[x].append((command.tick + 1, True))
                else:
                    aligner.p = (p_last + P_ONE + command.r + command.p) % P_MOD
                    aligner.theta = (theta_last + command.omega + command.theta) & MASK32
                aligner.r = command.r
                aligner.omega = command.omega
        return p, theta, flags

    # ---- tick timeline ----

    def _times(self, ticks, p):
        """Tick times of an ideal pacer that holds the active fill."""
        x = self.timing_branch
        epoch = self.writers[x].epoch if x is not None else None
        if epoch is None or not self.aligners[x].set:
            return self.last_time + (ticks - ticks[0] + 1) * self.last_period
        position = p[:, x].astype(float) / P_ONE
        reference = float(epoch.index_at(self.last_time))
        unwrapped = reference + np.mod(position - reference + HALF_INDEX, INDEX_MOD) - HALF_INDEX
        return epoch.time_of(unwrapped + self.timing_shift)

    def _retime(self, x, tick_time, position):
        """Hand the timeline to branch x so that it continues at tick_time."""
        epoch = self.writers[x].epoch
        if epoch is None:
            self.timing_branch = None
            return
        reference = float(epoch.index_at(tick_time))
        unwrapped = reference + ((position - reference + HALF_INDEX) % INDEX_MOD) - HALF_INDEX
        self.timing_branch = x
        self.timing_shift = reference - unwrapped

    def _start_tick(self, k0, k1):
        """First tick at which the start branch's fill reaches DELAY."""
        start = self.start
        epoch = self.writers[start.branch].epoch
        earliest = max(k0, self.start_earliest)
        if epoch is None:
            return None
        index_u = epoch.unwrap(start.index, int(epoch.lim_u(self.last_time)))
        if index_u < epoch.base_u:
            return None
        target = index_u + self.cfg.delay
        frames = np.flatnonzero(epoch.end_u >= target)
        if frames.size == 0:
            return None
        tick = max(earliest, k0 + self._ticks_to(epoch.frame_time[frames[0]]))

        # The fill must also stay within the samples written in the window.
        # It grows past BUFFER_LEN with the write of index + BUFFER_LEN, and
        # the request can then never be taken.
        gone = np.flatnonzero(epoch.end_u > index_u + BUFFER_LEN)
        if gone.size and tick >= k0 + self._ticks_to(epoch.frame_time[gone[0]]):
            return None
        return tick

    def _ticks_to(self, time):
        """Ticks from k0 to the first tick at or after time."""
        return max(int(np.ceil((time - self.last_time) / self.last_period)) - 1, 0)

    # ---- writer and control input side ----

    def _open_epochs(self, x, times):
        writer = self.writers[x]
        epoch = writer.epoch
        if self.aligners[x].set:
            return
        eligible = max(self.unset_time[x], epoch.close_time if epoch is not None else -np.inf)
        if epoch is not None and eligible > times[-1]:
            return
        writer.open_next(eligible, float(times[-1]))

    def _deliver_writes(self, times, k0):
        pending = []
        for x in range(2):
            for epoch in self.writers[x].epochs:
                last = int(np.searchsorted(epoch.frame_time, times[-1], side="right"))
                for f in range(epoch.delivered, last):
                    pending.append((epoch.frame_time[f], x, epoch, f))
                epoch.delivered = max(epoch.delivered, last)
        pending.sort(key=lambda item: (item[0], item[1]))
        for time, x, epoch, f in pending:
            first = int(epoch.start_u[f] - epoch.base_u)
            last = int(epoch.end_u[f] - epoch.base_u)
            tick = k0 + int(np.searchsorted(times, time, side="left"))
            self.ctl.on_write(WriteBlock(
                branch=x, index=np.mod(np.arange(epoch.start_u[f], epoch.end_u[f]), INDEX_MOD),
                samples=epoch.data[first:last], restart=(f == 0), hole=bool(epoch.hole[f]),
                tick=tick))

    # ---- aligner reads ----

    def _alignment(self, x, ticks, times, underrun, flags):
        """Alignment flag per tick. An underrun clears it from the next tick on."""
        n = len(ticks)
        k0 = int(ticks[0])
        is_set = np.zeros(n, dtype=bool)
        current = False
        position = 0
        for tick, value in sorted(flags, key=lambda item: item[0]) + [(k0 + n, None)]:
            stop = min(tick - k0, n)
            if current and stop > position:
                hits = np.flatnonzero(underrun[position:stop])
                if hits.size:
                    cut = position + int(hits[0]) + 1
                    is_set[position:cut] = True
                    current = False
                    self.unset_time[x] = float(times[min(cut, n - 1)])
                else:
                    is_set[position:stop] = True
            position = max(position, stop)
            if value is not None:
                if current and not value:
                    self.unset_time[x] = float(times[min(position, n - 1)])
                current = value
        self.aligners[x].set = current
        return is_set

    def _branch(self, x, ticks, times, p, theta, flags):
        n = len(ticks)
        writer = self.writers[x]
        which = writer.epoch_for(times)
        lim_u = np.zeros(n, dtype=np.int64)
        base_u = np.zeros(n, dtype=np.int64)
        up = np.zeros(n, dtype=bool)
        for e in np.unique(which):
            if e < 0:
                continue
            epoch = writer.epochs[e]
            rows = which == e
            lim_u[rows] = epoch.lim_u(times[rows])
            base_u[rows] = epoch.base_u
            # A window reopened by the frame that closed it stays up at every
            # tick, as the control sees it in the design, and its close is
            # still a loss for the monitor.
            up[rows] = times[rows] < epoch.close_time

        index = p >> FRAC_BITS
        dist = np.mod(np.mod(lim_u, INDEX_MOD) - (index - 3), INDEX_MOD)
        written = np.minimum(lim_u - base_u, BUFFER_LEN)
        inside = (dist >= TAPS) & (dist <= written)
        underrun = (dist < TAPS) | (dist >= HALF_INDEX)

        is_set = self._alignment(x, ticks, times, underrun, flags)

        # Words of the eight taps
        z = np.zeros((n, 2), dtype=np.int64)
        good = inside & is_set
        rows = np.flatnonzero(good)
        if rows.size:
            oldest = lim_u[rows] - dist[rows]
            words = oldest[:, None] + np.arange(TAPS)[None, :]
            for e in np.unique(which[rows]):
                epoch = writer.epochs[e]
                part = which[rows] == e
                offset = words[part] - epoch.base_u
                taps_valid = epoch.valid[offset].all(axis=1)
                taps = epoch.data[offset]
                phase = (p[rows[part]] & FRAC_MASK) >> 34
                y = interpolate(taps, phase)
                z_part = rotate(y, theta[rows[part]])
                z_part[~taps_valid] = 0
                z[rows[part]] = z_part
                sub = rows[part]
                good[sub] = taps_valid
        return z, good, up, np.mod(lim_u, INDEX_MOD), is_set

    # ---- switch ----

    def _queue_commits(self, ticks, times):
        while self.commit_next < len(self.commits):
            commit = self.commits[self.commit_next]
            if commit.time > times[-1]:
                return
            tick = int(ticks[np.searchsorted(times, commit.time, side="left")])
            self.commit_queue.append((tick, commit.cfg))
            self.commit_next += 1

    def _snr(self, marks, k1):
        """Averaged quality, taken SNR_TAKE ticks after each boundary and shown a tick later."""
        while self.snr_next < len(marks) and marks[self.snr_next] + SNR_TAKE + 1 < k1:
            take = marks[self.snr_next] + SNR_TAKE
            for x in range(2):
                value = self.snr_average[x].update(int(self.ctl.quality[x].at([take])[0]))
                self.snr[x].set(take + 1, value)
            self.snr_next += 1
        return self.snr

    def _switch(self, ticks, times, p, z, valid, idle):
        n = len(ticks)
        k0 = int(ticks[0])
        k1 = int(ticks[-1]) + 1
        ready = np.stack([self.ctl.ready[x].at(ticks) for x in range(2)], axis=1).astype(bool)
        marks = self.ctl.frame_boundaries
        quality = self._snr(marks, k1)
        quality = np.stack([quality[x].at(ticks) for x in range(2)], axis=1)
        boundary = np.zeros(n, dtype=bool)
        for b in marks[bisect_left(marks, k0):]:
            if b >= k1:
                break
            boundary[b - k0] = True
        started = self.start_tick == k0
        if started:
            boundary[0] = True

        self._queue_commits(ticks, times)

        change = np.zeros(n, dtype=bool)
        change[0] = True
        change[1:] = (np.any(valid[1:] != valid[:-1], axis=1)
                      | np.any(ready[1:] != ready[:-1], axis=1)
                      | (idle[1:] != idle[:-1]))
        change |= boundary
        for tick, _ in self.commit_queue:
            if k0 <= tick < k1:
                change[tick - k0] = True
        events = np.flatnonzero(change)

        active = np.zeros(n, dtype=np.int64)
        lost = np.zeros(n, dtype=bool)
        allowed = np.ones((n, 2), dtype=bool)
        state = np.zeros(n, dtype=np.int64)
        enable = np.zeros(n, dtype=bool)
        delay = np.zeros(n, dtype=np.int64)

        for i, e in enumerate(events):
            stop = events[i + 1] if i + 1 < len(events) else n
            k = k0 + int(e)
            while self.commit_queue and self.commit_queue[0][0] <= k:
                self.pending_cfg = self.commit_queue.pop(0)[1]
            if self.pending_cfg is not None and (boundary[e] or idle[e] or not self.cfg.enable):
                self.cfg = self.pending_cfg
                self.pending_cfg = None
                self.manual_pending = self.manual_pending or self.cfg.manual
                self.loads.append((k, self.cfg))
            cfg = self.cfg

            a = self.active
            switched = hit = False
            selectable = [bool(valid[e, x]) and not (cfg.lockout >> x) & 1 for x in range(2)]
            if started and e == 0:
                a = self.start.branch
                self.start = None
                self.start_tick = None
                self.hold_count = 0
                self._retime(a, float(times[0]), float(p[0, a]) / P_ONE)
            elif not selectable[a] and selectable[1 - a]:
                a, switched, hit = 1 - a, True, not ready[e, 1 - a]
            elif selectable[a] and boundary[e]:
                s = 1 - a
                forced = cfg.force_branch - 1 if cfg.force_branch in (1, 2) else None
                if forced is not None:
                    self.hold_count = 0
                    if forced != a and selectable[forced] and ready[e, forced]:
                        a, switched = forced, True
                else:
                    better = (cfg.quality_en and selectable[s] and ready[e, s]
                              and int(quality[e, s]) >= int(quality[e, a]) + cfg.margin)
                    self.hold_count = self.hold_count + 1 if better else 0
                    if self.hold_count >= max(cfg.hold, 1):
                        a, switched = s, True
                    elif self.manual_pending and selectable[s] and ready[e, s]:
                        a, switched = s, True
            if switched:
                self.hold_count = 0
                self.manual_pending = False
                self.switches.append((k, a, hit))
                self._retime(a, float(times[e]), float(p[e, a]) / P_ONE)
            self.active = a

            word_state = a
            word_state |= VALID0 if valid[e, 0] else 0
            word_state |= VALID1 if valid[e, 1] else 0
            held = cfg.force_branch in (1, 2) or cfg.lockout != 0
            word_state |= HOST if held else 0
            is_lost = not selectable[a]
            word_state |= LOST if is_lost else 0
            active[e:stop] = a
            lost[e:stop] = is_lost
            enable[e:stop] = cfg.enable
            delay[e:stop] = cfg.delay
            allowed[e:stop] = [not (cfg.lockout >> x) & 1 for x in range(2)]
            state[e:stop] = word_state
            state[e] |= (SWITCH if switched else 0) | (HIT if hit else 0)

        # READY follows the standby after each decision
        standby = 1 - active
        state |= np.where(ready[np.arange(n), standby], READY, 0)

        sample = output_sample(z[np.arange(n), active])
        sample[lost] = 0
        word = ((state.astype(np.uint64) << 24)
                | ((sample[:, 0] & 0xFFF).astype(np.uint64) << 12)
                | (sample[:, 1] & 0xFFF).astype(np.uint64)).astype(np.uint32)
        return active, lost, word, enable, delay, allowed
