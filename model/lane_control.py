# ============================================================================
# lane_control.py
# Pilot search, correlator and tracking loop of one lane
# ============================================================================

from dataclasses import dataclass

import numpy as np

from model import signal
from model.snr import ENERGY_FIRST, ENERGY_TICKS, quality_of
from model.lane_if import (BUFFER_LEN, INDEX_MOD, FRAC_BITS, P_MOD, PILOT_LEN, TICK_LAG,
                           Command, Start, Track)

# ---- Pilot reference ----

HALF_LEN      = PILOT_LEN // 2
REF_I, REF_Q  = (np.asarray(part, dtype=np.int64) for part in signal.ternary_reference())

# ---- Input-side search ----

SEARCH_FILL   = 256              # samples of an epoch before the first trigger
SEARCH_PEAK   = 64               # samples over which the peak is tracked
SEARCH_DECIDE = 72               # trigger to refinement, samples
SEARCH_SPAN   = 8                # refinement lags either side of the coarse peak
SEARCH_LAGS   = 2 * SEARCH_SPAN + 1
DETECT_GAIN   = 6                # trigger when 16 * |C| >= DETECT_GAIN * A
HISTORY       = 512              # samples kept per branch
SEARCH_SHIFT  = 3                # the search works on 9-bit samples
START_LEAD    = 256              # deciding sample to the decision's start event, samples
START_BLOCK   = 16               # ticks a block at most while a start may be issued
PILOT_DEPTH   = 8                # pilot list entries per branch
WRITE_MEMORY  = 256              # write blocks kept per branch to place a start's end

# ---- Output-side measurement ----

WINDOW_TICKS  = PILOT_LEN + 2    # ticks b - 1 to b + 128
WINDOW_SHIFT  = 4                # the correlator works on 12-bit samples
CORDIC_STEPS  = 16
CORDIC_ATAN   = [int(round(np.arctan(2.0 ** -i) / (2 * np.pi) * 2 ** 32))
                 for i in range(CORDIC_STEPS)]
FOUND_QUALITY = 8                # 2 dB

# ---- Loop ----

SET_LEAD      = 2                # set command tick before the boundary
COMMAND_TICK  = 384              # loop command tick after the boundary
DECIDE_LEAD   = 4                # ticks between a decision and its earliest command
SET_CHECK     = SET_LEAD + 1 + TICK_LAG + DECIDE_LEAD     # set decided before the boundary
DECIDE_TICK   = COMMAND_TICK - 1 - TICK_LAG - DECIDE_LEAD  # frame decided after the boundary
FRAME_SLIP    = 24576            # 0.75 sample in Q15

# Loop gears: timing P, timing R, phase THETA and phase OMEGA shifts, and
# the frames spent in the gear. Gears 0 and 1 are the lock state, and the
# standby is READY in the last gear.
GEARS         = ((0, 2, 0, 2, 8), (1, 4, 1, 4, 8), (2, 6, 2, 6, 8), (3, 8, 3, 8, 12),
                 (4, 10, 4, 10, 0))
LOCK_GEARS    = 2
READY_GEAR    = 4
LOOP_STAGE    = 2
RELOCK_STAGE  = 3
ALIAS_SHIFT   = 3
READY_FRAMES  = 4
MISS_FRAMES   = 4
BAD_FRAMES    = 2
LOCK_TIMING   = 1024             # 1/32 sample
LOCK_PHASE    = 1 << 25          # 2.8 degrees
HOLD_TIMING   = 4096             # 1/8 sample
HOLD_PHASE    = 1 << 26          # 5.6 degrees
STEP_TIMING   = 768              # least step bound, 3/128 sample
STEP_PHASE    = 17 << 19         # least step bound, 0.75 degree
STEP_QUALITY  = 64               # 16 dB, the least pilot quality average that is tested
SPREAD_RISE   = 2                # half-to-half residual average, rising and falling
SPREAD_FALL   = 4
BASELINE_SHIFT = 4               # timing baseline of the step test
STEP_GATE     = 52               # 13 dB, the least lower pilot quality of a tested sum
SPREAD_FLOORS = ((76, 1 << 23), (68, 1 << 24), (56, 3 << 23))   # (below quality, least spread)
PULL_BOUND    = 12               # pull from 12/16 of the step bound, in sixteenths
PULL_GEAR     = 2                # P and THETA shift of a pulled frame
LOCK_STEP_TIMING = 8192          # 1/4 sample, a step in LOCK
LOCK_STEP_PHASE  = 1 << 27       # 11.25 degrees
RETURN_SHIFT  = 8

# ---- Acquisition states ----

DOWN, SEARCH, LOCK, TRACK = range(4)


# ============================================================================
# ---- Fixed-point helpers ----
# ============================================================================

def signed_difference(a, b, modulus=INDEX_MOD):
    """a - b modulo modulus, in [-modulus/2, modulus/2)."""
    return (a - b + modulus // 2) % modulus - modulus // 2


def wrap32(value):
    return ((int(value) + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def wrap18(value):
    return ((value + (1 << 17)) % (1 << 18)) - (1 << 17)


def saturate32(value):
    return max(-(1 << 31), min((1 << 31) - 1, int(value)))


def magnitude_estimate(re, im):
    """max + min/2 of the absolute parts."""
    a, b = np.abs(re), np.abs(im)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def cordic(x, y):
    """Vectoring CORDIC. Returns magnitude (gain 1.6468) and angle (2^32 a turn)."""
    x = np.asarray(x, dtype=np.int64).copy()
    y = np.asarray(y, dtype=np.int64).copy()
    negative = x < 0
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    angle = np.where(negative, np.int64(1 << 31), np.int64(0))
    for i in range(CORDIC_STEPS):
        down = y >= 0
        x, y = (np.where(down, x + (y >> i), x - (y >> i)),
                np.where(down, y - (x >> i), y + (x >> i)))
        angle = np.where(down, angle + CORDIC_ATAN[i], angle - CORDIC_ATAN[i])
    return x, angle & 0xFFFFFFFF


def divide_q15(numerator, denominator):
    """numerator / denominator in Q15, truncated toward zero, within +-32767."""
    if denominator <= 0:
        return 0
    quotient = (abs(numerator) << 15) // denominator
    quotient = min(quotient, 32767)
    return -quotient if numerator < 0 else quotient


# ============================================================================
# ---- Output-side pilot measurement ----
# ============================================================================

@dataclass
class Measurement:
    early:    tuple              # C at lag -1, (I, Q)
    half1:    tuple              # prompt, first 64 ticks
    half2:    tuple              # prompt, last 64 ticks
    late:     tuple              # C at lag +1
    energy:   int                # prompt window energy
    timing:   int                # Q15 discriminator, positive when the pilot is late
    phase:    int                # prompt angle, 2^32 a turn
    step:     int                # half-to-half angle, signed, 2^32 a turn per 64 ticks
    quality:  int                # 0.25 dB steps
    found:    bool


def correlate(z, offset, first, count):
    """sum of z[offset + n] * conj(c[n]) for n in first .. first + count - 1."""
    ref_i = REF_I[first:first + count]
    ref_q = REF_Q[first:first + count]
    zi = z[offset + first:offset + first + count, 0]
    zq = z[offset + first:offset + first + count, 1]
    real = int(np.sum(zi * ref_i + zq * ref_q))
    imag = int(np.sum(zq * ref_i - zi * ref_q))
    return real, imag


def pilot_measurement(z):
    """One pilot measurement on the 130 rotated samples of ticks b - 1 to b + 128.

    z is an integer array (130, 2) of 16-bit I and Q. The correlator takes
    their top 12 bits, the precision of the output samples.
    """
    z = np.asarray(z, dtype=np.int64)
    if z.shape != (WINDOW_TICKS, 2):
        raise ValueError(f"pilot window must be ({WINDOW_TICKS}, 2), got {z.shape}")
    z = z >> WINDOW_SHIFT
    early = correlate(z, 0, 0, PILOT_LEN)
    half1 = correlate(z, 1, 0, HALF_LEN)
    half2 = correlate(z, 1, HALF_LEN, HALF_LEN)
    late = correlate(z, 2, 0, PILOT_LEN)
    energy = int(np.sum(z[1 + ENERGY_FIRST:1 + ENERGY_FIRST + ENERGY_TICKS] ** 2))
    return measure_sums(early, half1, half2, late, energy)


def measure_sums(early, half1, half2, late, energy):
    """Discriminators and quality from the window sums, as the sequencer forms them."""
    prompt = (half1[0] + half2[0], half1[1] + half2[1])

    xs = np.array([early[0], late[0], prompt[0], half1[0], half2[0]])
    ys = np.array([early[1], late[1], prompt[1], half1[1], half2[1]])
    magnitude, angle = cordic(xs, ys)
    magnitude = [int(v) for v in magnitude]
    angle = [int(v) for v in angle]

    timing = divide_q15(magnitude[1] - magnitude[0], magnitude[1] + magnitude[0])
    step = wrap32(angle[4] - angle[3])
    quality = quality_of(magnitude[0], magnitude[2], magnitude[1], energy, step, timing)
    return Measurement(early=early, half1=half1, half2=half2, late=late, energy=energy,
                       timing=timing, phase=angle[2], step=step,
                       quality=quality, found=quality >= FOUND_QUALITY)


# ============================================================================
# ---- Input-side pilot search ----
# ============================================================================

@dataclass
class Pilot:
    index:    int                # branch index of the first pilot sample
    decided:  int                # epoch position at which the search decided
    other:    int                # the other branch's write index then, or -1
    tick:     int                # first tick after the deciding write


class Search:
    """Delay-and-correlate trigger and ternary refinement on one branch."""

    IDLE, PEAK, WAIT = range(3)

    def __init__(self, carrier_frame):
        self.carrier_frame = carrier_frame
        self.restart(0)

    def restart(self, first_index):
        self.first_index = first_index
        self.written = 0
        self.history = np.zeros((HISTORY, 2), dtype=np.int64)
        self.mode = self.IDLE
        self.hold_until = SEARCH_FILL
        self.trigger = 0
        self.peak = -1
        self.peak_at = 0

    def write(self, samples):
        """Append samples; returns (epoch position of decision, pilot index or None) pairs."""
        samples = np.asarray(samples, dtype=np.int64) >> SEARCH_SHIFT
        found = []
        for first in range(0, len(samples), 128):
            found += self._write(samples[first:first + 128])
        return found

    def _write(self, samples):
        count = len(samples)
        base = self.written
        extended = np.concatenate([self.history[-(2 * PILOT_LEN - 1):], samples])
        self.history = np.concatenate([self.history, samples])[-HISTORY:]
        self.written += count

        # Delay-and-correlate terms over the extended run, sample 0 of the
        # block at position 2 * PILOT_LEN - 1.
        sign = np.where(extended >= 0, 1, -1)
        xi, xq = extended[:, 0], extended[:, 1]
        si = np.concatenate([np.ones(HALF_LEN, np.int64), sign[:-HALF_LEN, 0]])
        sq = np.concatenate([np.ones(HALF_LEN, np.int64), sign[:-HALF_LEN, 1]])
        term_i = xi * si + xq * sq
        term_q = xq * si - xi * sq
        absolute = np.abs(xi) + np.abs(xq)

        def window_sum(values, length):
            total = np.concatenate([[0], np.cumsum(values)])
            end = np.arange(2 * PILOT_LEN - 1, len(values)) + 1
            return total[end] - total[end - length]

        corr_i = window_sum(term_i, HALF_LEN)
        corr_q = window_sum(term_q, HALF_LEN)
        level = window_sum(absolute, PILOT_LEN)
        metric = magnitude_estimate(corr_i, corr_q)
        triggered = 16 * metric >= DETECT_GAIN * level

        found = []
        position = base
        end = base + count
        while position < end:
            if self.mode == self.IDLE:
                first = max(position, self.hold_until)
                if first >= end:
                    break
                hits = np.flatnonzero(triggered[first - base:])
                if hits.size == 0:
                    break
                self.trigger = first + int(hits[0])
                self.peak = -1
                self.mode = self.PEAK
                position = self.trigger
            elif self.mode == self.PEAK:
                stop = min(end, self.trigger + SEARCH_PEAK)
                segment = metric[position - base:stop - base]
                best = int(np.argmax(segment))
                if segment[best] > self.peak:
                    self.peak = int(segment[best])
                    self.peak_at = position + best
                position = stop
                if position == self.trigger + SEARCH_PEAK:
                    self.mode = self.WAIT
            else:
                decide = self.trigger + SEARCH_DECIDE
                if decide >= end:
                    break
                found.append((decide, self._refine(decide)))
                self.hold_until = self.trigger + self.carrier_frame // 2
                self.mode = self.IDLE
                position = decide + 1
        return found

    def _refine(self, decide):
        """Ternary correlation at 17 lags around the coarse peak, None when it is weak.

        The detector's peak can lie more than 8 samples from the pilot's,
        and the best lag is then noise, well below the peak metric that a
        true pilot's best lag reaches. Such a pilot is not listed.
        """
        coarse = self.peak_at - (PILOT_LEN - 1)
        first = coarse - SEARCH_SPAN
        newest = self.written - 1
        start = HISTORY - 1 - (newest - first)
        run = self.history[start:start + PILOT_LEN + SEARCH_LAGS - 1]
        lags = np.arange(SEARCH_LAGS)[:, None] + np.arange(PILOT_LEN)[None, :]
        xi, xq = run[lags, 0], run[lags, 1]
        real = np.sum(xi * REF_I + xq * REF_Q, axis=1)
        imag = np.sum(xq * REF_I - xi * REF_Q, axis=1)
        magnitude = magnitude_estimate(real, imag)
        best = int(np.argmax(magnitude))
        if magnitude[best] < self.peak:
            return None
        return (self.first_index + first + best) % INDEX_MOD


# ============================================================================
# ---- Lane control ----
# ============================================================================

class Branch:
    """Control state of one branch."""

    def __init__(self, carrier_frame):
        self.search = Search(carrier_frame)
        self.pilots = []             # Pilot list, oldest first
        self.lim = -1                # last written index of the epoch
        self.epoch = False
        self.start_event = None      # (epoch position, pilot index or None) of the open decision
        self.state = DOWN
        self.r = 0                   # mirrors of the aligner's R and OMEGA
        self.omega = 0
        self.stage = 0
        self.gear = 0
        self.count = 0
        self.good = 0
        self.miss = 0
        self.bad = 0
        self.recover = False
        self.step_average = 0
        self.last_invalid = -(1 << 40)
        self.checked = -(1 << 40)
        self.down_seen = False


class LaneControl:
    """Control of one lane, driven by the datapath model through lane_if objects.

    Write blocks must be given in arrival order and before any tick that
    follows them. Tick blocks must start at the next unprocessed tick and never
    run past horizon(). on_ticks returns the commands and starts that the
    block decided, each for a tick at least TICK_LAG + 1 after the block's
    last. frame_boundaries lists every announced boundary, and ready,
    acq_state and quality are Tracks. The two ready Tracks always agree: the
    branches are aligned or they are not. delay is not used.
    """

    def __init__(self, carrier_frame=signal.CARRIER_FRAME, delay=2560):
        log2 = int(carrier_frame).bit_length() - 1
        if carrier_frame != 1 << log2 or carrier_frame < 512:
            raise ValueError(f"carrier frame {carrier_frame} is not a power of two >= 512")
        self.carrier_frame = carrier_frame
        self.log2_frame = log2
        self.alias_limit = 1 << (37 - log2)
        self.delay = delay
        self.branches = [Branch(carrier_frame) for _ in range(2)]

        self.next_tick = 0
        self.boundary = 0
        self.next_boundary = None
        self.set_checked = False
        self.aligned = False
        self.resync = False
        self.want_start = True
        self.arm_tick = -1
        self.start_tick = None
        self.start_candidate = None
        self.start_issued = None
        self.start_end = None        # (branch, index) whose write withdraws the start
        self.start_allowed = (True, True)
        self.allowed_before = (True, True)
        self.allowed_tick = -(1 << 40)
        self.written = [[], []]      # (tick, first index, last index) of recent blocks
        self.start_queue = []
        self.deciding = [False, False]
        self.outbox = []

        self.frame_boundaries = [0]
        self.ready = [Track(), Track()]
        self.acq_state = [Track(), Track()]
        self.quality = [Track(), Track()]
        self.commands = []

        size = 2 * carrier_frame + 2 * PILOT_LEN
        self.hist_z = np.zeros((size, 2, 2), dtype=np.int64)
        self.hist_valid = np.zeros((size, 2), dtype=bool)
        self.hist_active = np.zeros(size, dtype=np.int64)
        self.hist_lost = np.ones(size, dtype=bool)
        self.hist_read = np.zeros((size, 2), dtype=np.int64)
        self.hist_up = np.zeros((size, 2), dtype=bool)
        self.hist_allowed = np.ones((size, 2), dtype=bool)
        self.step_quality = 80 << 2  # average of the pair's lower pilot quality, 2 fraction bits
        self.spread = 0              # average half-to-half residual of the pair
        self.recent = [(0, 0)] * 3   # last three (tau, phi) of the loop, newest first
        self.recent_quality = [0] * 3  # their lower pilot qualities
        self.baseline = (0, 0)       # average (tau, phi) of the frames before those
        self.hist_first = -size
        self.last_lost = True
        self.last_active = 0
        self.last_up = np.ones(2, dtype=bool)

    # ---- input side ----

    def on_write(self, block):
        x = block.branch
        branch = self.branches[x]
        other = self.branches[1 - x]
        index = np.asarray(block.index, dtype=np.int64)
        if block.restart or block.hole or not branch.epoch:
            branch.search.restart(int(index[0]))
            branch.pilots = []
            branch.epoch = True
            branch.start_event = None
            self.start_queue.append((block.tick, x, "epoch", None))

        # The decision's start event is the write of the sample START_LEAD
        # after its deciding sample, which no decision of this block reaches.
        first = branch.search.written
        if branch.start_event is not None and branch.start_event[0] < first + len(index):
            self.start_queue.append((block.tick, x, "event", branch.start_event[1]))
            branch.start_event = None

        branch.lim = int(index[-1])
        self.written[x] = (self.written[x] + [(block.tick, int(index[0]), int(index[-1]))])[
            -WRITE_MEMORY:]
        if (self.start_end is not None and self.start_end[0] == x
                and self._covers(int(index[0]), int(index[-1]), self.start_end[1])):
            self._queue_end(block.tick, x)

        for decided, pilot in branch.search.write(block.samples):
            branch.start_event = (decided + START_LEAD, pilot)
            self.start_queue.append((block.tick, x, "decided", None))
            if pilot is None:
                continue
            other_lim = other.lim if other.epoch else -1
            entry = Pilot(index=pilot, decided=decided, other=other_lim, tick=block.tick)
            branch.pilots = (branch.pilots + [entry])[-PILOT_DEPTH:]

    # Write events take part in the start at their tick, so that the
    # outcome does not depend on how far ahead the writes were given. A
    # pilot of branch 1 waits while branch 0 has a decision open. The
    # branches that a start may use are those that the set loaded at the
    # last boundary allows, as the RTL has them for events after that
    # boundary's tick lag.
    def _start_events(self, k):
        self._release_candidate(k)
        while self.start_queue and self.start_queue[0][0] <= k:
            tick, x, kind, pilot = self.start_queue.pop(0)
            if kind == "epoch":
                self.deciding[x] = False
                if self.start_issued is not None and self.start_issued.branch == x:
                    self._withdraw_start()
                if self.start_candidate is not None and self.start_candidate[0] == x:
                    self.start_candidate = None
            elif kind == "decided":
                self.deciding[x] = True
            elif kind == "end":
                if self.start_issued is pilot and not pilot.taken:
                    self._withdraw_start()
            else:
                self.deciding[x] = False
                allowed = (self.start_allowed if tick > self.allowed_tick + TICK_LAG
                           else self.allowed_before)
                if (pilot is not None and allowed[x] and self.want_start
                        and self.start_issued is None and tick > self.arm_tick + TICK_LAG):
                    if x == 0:
                        self._issue_start(0, pilot, tick)
                    elif self.start_candidate is None:
                        self.start_candidate = (1, pilot)
            self._release_candidate(k)

    def _release_candidate(self, k):
        if (self.start_candidate is not None and self.start_issued is None
                and not self.deciding[0]):
            self._issue_start(1, self.start_candidate[1], k)

    def _issue_start(self, x, index, tick):
        self.start_candidate = None
        self.start_issued = Start(branch=x, index=index)
        self.outbox.append(self.start_issued)

        # A request whose fill has passed the written samples can never be
        # taken, so the write of its index + BUFFER_LEN withdraws it. That
        # write may have been given already.
        self.start_end = (x, (index + BUFFER_LEN) % INDEX_MOD)
        for written, first, last in self.written[x]:
            if written >= tick and self._covers(first, last, self.start_end[1]):
                self._queue_end(written, x)
                break

    def _withdraw_start(self):
        self.start_issued = None
        self.start_end = None

    @staticmethod
    def _covers(first, last, index):
        return (index - first) % INDEX_MOD <= (last - first) % INDEX_MOD

    def _queue_end(self, tick, x):
        entry = (tick, x, "end", self.start_issued)
        self.start_end = None
        at = len(self.start_queue)
        while at > 0 and self.start_queue[at - 1][0] > tick:
            at -= 1
        self.start_queue.insert(at, entry)

    # ---- tick side ----

    def horizon(self):
        if self.next_boundary is None:
            limit = self.boundary + DECIDE_TICK
        else:
            limit = self.next_boundary + DECIDE_TICK
            if not self.set_checked:
                limit = min(limit, self.next_boundary - SET_CHECK)

        # A start leaves with its block, so blocks are kept short while one
        # may be issued, to hand it to the datapath before its fill reaches
        # DELAY, as the RTL does at the start event.
        if self.want_start and self.start_issued is None:
            limit = min(limit, self.next_tick + START_BLOCK - 1)
        return limit

    def _store(self, block):
        n = block.n
        size = len(self.hist_active)
        keep = size - n
        allowed = block.allowed if block.allowed is not None else np.ones((n, 2), dtype=bool)
        for name, values in (("hist_z", block.z), ("hist_valid", block.valid),
                             ("hist_active", block.active), ("hist_lost", block.lost),
                             ("hist_read", block.read_index), ("hist_up", block.up),
                             ("hist_allowed", allowed)):
            store = getattr(self, name)
            values = np.asarray(values)
            if n >= size:
                store[...] = values[-size:]
            else:
                store[:keep] = store[n:]
                store[keep:] = values
        self.hist_first = block.k0 + n - size

    def _at(self, name, tick):
        return getattr(self, name)[tick - self.hist_first]

    def on_ticks(self, block):
        if block.k0 != self.next_tick:
            raise ValueError(f"tick block starts at {block.k0}, expected {self.next_tick}")
        if block.n == 0:
            return self._flush()
        last = block.k0 + block.n - 1
        if last > self.horizon():
            raise ValueError(f"tick block ends at {last}, past the horizon {self.horizon()}")
        self._store(block)

        # Role changes are rare, so only they and the frame events are
        # visited one at a time.
        lost = np.asarray(block.lost, dtype=bool)
        active = np.asarray(block.active, dtype=np.int64)
        before_lost = np.concatenate([[self.last_lost], lost[:-1]])
        before_active = np.concatenate([[self.last_active], active[:-1]])
        changes = np.flatnonzero((before_lost != lost) | (~lost & (before_active != active)))
        changes = list(block.k0 + changes)

        # A decision of a branch whose window closes is closed with it.
        up = np.asarray(block.up, dtype=bool)
        before_up = np.concatenate([[self.last_up], up[:-1]])
        closes = list(block.k0 + np.flatnonzero((before_up & ~up).any(axis=1)))

        k = block.k0
        while k <= last:
            event = min([last] + [c for c in changes + closes if c >= k] + self._event_ticks(k))
            self._track_validity(k, event)
            if event in changes:
                self._role_change(event)
            if event in closes:
                for x in range(2):
                    if not up[event - block.k0, x]:
                        self.deciding[x] = False
            self._frame_events(event)
            self._start_events(event)
            k = event + 1
        self.last_up = up[-1].copy()
        self.last_lost = bool(lost[-1])
        self.last_active = int(active[-1])
        self.next_tick = last + 1
        return self._flush()

    def _flush(self):
        out, self.outbox = self.outbox, []
        return out

    def _event_ticks(self, k):
        ticks = [self.boundary, self.boundary + DECIDE_TICK]
        if self.start_queue:
            ticks.append(self.start_queue[0][0])
        if self.next_boundary is not None:
            ticks.append(self.next_boundary)
            if not self.set_checked:
                ticks.append(self.next_boundary - SET_CHECK)
        return [t for t in ticks if t >= k]

    def _track_validity(self, first, last):
        span = slice(first - self.hist_first, last + 1 - self.hist_first)
        valid = self.hist_valid[span]
        up = self.hist_up[span]
        for x in range(2):
            invalid = np.flatnonzero(up[:, x] & ~valid[:, x])
            if invalid.size:
                self.branches[x].last_invalid = first + int(invalid[-1])
            if not up[:, x].all():
                self.branches[x].down_seen = True

    def _role_change(self, k):
        lost = bool(self._at("hist_lost", k))
        active = int(self._at("hist_active", k))
        before_lost = bool(self._at("hist_lost", k - 1)) if k > self.hist_first else self.last_lost
        before_active = int(self._at("hist_active", k - 1)) if k > self.hist_first else self.last_active
        if before_lost and not lost:
            if self.start_issued is not None and active == self.start_issued.branch:
                self._started(k, active)
            self.want_start = False
            self.start_candidate = None
            self._withdraw_start()
        elif not lost and active != before_active:
            old = self.branches[before_active]
            if not self.ready[active].at(k):
                self.resync = True
                self.start_tick = None
                if old.state != DOWN:
                    old.state = SEARCH
            else:
                # The old active tracks on in the READY gear, because it was
                # aligned a tick ago.
                old.state = TRACK
                old.stage = LOOP_STAGE
                old.gear = READY_GEAR
                old.count = 0
                old.good = 0
                old.bad = 0
                old.recover = False
                old.step_average = 0
                # The relative errors change sign with the roles. Negation
                # is kept to the 18 and 32 bits of the values.
                self.recent = [(wrap18(-t), wrap32(-f)) for t, f in self.recent]
                self.baseline = (wrap18(-self.baseline[0]), wrap32(-self.baseline[1]))
            self.branches[active].state = TRACK

    def _frame_events(self, k):
        if self.next_boundary is not None and k == self.next_boundary:
            self.boundary = k
            self.next_boundary = None
            self.set_checked = False
        if k == self.boundary:
            self.allowed_before = self.start_allowed
            self.start_allowed = tuple(bool(v) for v in self._at("hist_allowed", k))
            self.allowed_tick = k
        if (k == self.boundary and self._at("hist_lost", k) and not self.want_start
                and self.start_issued is None):
            self.want_start = True
            self.arm_tick = k
        if (self.next_boundary is not None and not self.set_checked
                and k == self.next_boundary - SET_CHECK):
            self.set_checked = True
            self._set_check(k)
        if k == self.boundary + DECIDE_TICK and self.next_boundary is None:
            self._decide(k)

    def _started(self, k, x):
        branch = self.branches[x]
        branch.state = TRACK
        branch.r = 0
        branch.omega = 0
        other = self.branches[1 - x]
        if other.state != DOWN:
            other.state = SEARCH
        self.aligned = False

        # The start tick reads the start's pilot, so the next boundary comes
        # one frame after it, in place of one announced before, and a set
        # check or decision not yet taken in this frame is dropped. A
        # boundary within TICK_LAG + 1 ticks has reached the datapath
        # already, so it stays, and its decision places the next one.
        boundary = k + self.carrier_frame
        if self.next_boundary is not None and self.next_boundary <= k + TICK_LAG + 1:
            self.resync = True
            self.start_tick = k
            return
        if self.next_boundary is not None:
            self.frame_boundaries[-1] = boundary
        else:
            self.frame_boundaries.append(boundary)
        self.next_boundary = boundary
        self.set_checked = False
        self.resync = False

    # ---- integer alignment of the standby ----

    def _set_check(self, k):
        if self._at("hist_lost", k) or self.resync:
            return
        a = int(self._at("hist_active", k))
        s = 1 - a
        standby = self.branches[s]
        if standby.state != SEARCH or not self._at("hist_up", k)[s]:
            return
        expected = (int(self._at("hist_read", k)[a]) + SET_CHECK) % INDEX_MOD
        tolerance = self.carrier_frame // 4
        while standby.pilots:
            entry = standby.pilots[0]
            if entry.other < 0:
                standby.pilots.pop(0)
                continue
            equivalent = (entry.index + entry.other - self._index_of(standby, entry)) % INDEX_MOD
            offset = signed_difference(equivalent, expected)
            if offset < -tolerance:
                standby.pilots.pop(0)
                continue
            if offset > tolerance:
                return
            standby.pilots.pop(0)
            self._set(k + SET_CHECK - SET_LEAD, s, a, entry.index)
            return

    def _index_of(self, branch, entry):
        return (branch.search.first_index + entry.decided) % INDEX_MOD

    def _set(self, tick, s, a, pilot):
        standby = self.branches[s]
        active = self.branches[a]
        position = ((((pilot - 1) % INDEX_MOD) << FRAC_BITS) - active.r) % P_MOD
        self._command(Command(tick=tick, branch=s, set=True, p=position, r=active.r,
                              theta=0, omega=active.omega))
        standby.r = active.r
        standby.omega = active.omega
        self._relock(standby, 0)

        # The standby reads nothing valid before the set acts, so only
        # invalid ticks after the set tick count as a hole.
        standby.checked = tick
        standby.miss = 0
        standby.step_average = 0
        self._status(tick + 1)

    def _command(self, command):
        self.commands.append(command)
        self.outbox.append(command)

    def _status(self, tick):
        for x in range(2):
            self.acq_state[x].set(tick, self.branches[x].state)
            self.ready[x].set(tick, int(self.aligned))

    # ---- frame decision ----

    def _window(self, x, b):
        return self.hist_z[b - 1 - self.hist_first:b - 1 - self.hist_first + WINDOW_TICKS, x]

    def _decide(self, k):
        b = self.boundary
        command_tick = b + COMMAND_TICK
        first = b - 1 - self.hist_first
        span = slice(max(first, 0), k + 1 - self.hist_first)
        lost = self.hist_lost[span]
        actives = self.hist_active[span]
        steady = first >= 0 and not lost.any() and bool(np.all(actives == actives[0]))
        step = self.carrier_frame

        for x in range(2):
            branch = self.branches[x]
            if not self._at("hist_up", k)[x]:
                branch.state = DOWN
            elif branch.down_seen and branch.state not in (SEARCH, DOWN):
                branch.state = SEARCH
            elif branch.state == DOWN:
                branch.state = SEARCH
            if branch.state in (DOWN, SEARCH) and x != int(self._at("hist_active", k)):
                self.aligned = False
            branch.down_seen = False

        # A standby that was invalid since the last decision waits for a
        # measurement after the hole, whether or not the frame was steady.
        for x in range(2):
            branch = self.branches[x]
            if (x != int(self._at("hist_active", k)) and branch.state in (LOCK, TRACK)
                    and branch.last_invalid > branch.checked):
                self.aligned = False
                branch.recover = True

        measurements = [None, None]
        if not self._at("hist_lost", k):
            window_valid = self.hist_valid[first:first + WINDOW_TICKS]
            for x in range(2):
                if first >= 0 and window_valid[:, x].all():
                    measurements[x] = pilot_measurement(self._window(x, b))
                    self.quality[x].set(command_tick + 1, measurements[x].quality)
                else:
                    self.quality[x].set(command_tick + 1, 0)

        resyncing = self.resync and not self._at("hist_lost", k)
        if resyncing:
            step = self._resync_step(k, int(self._at("hist_active", k)))

        if steady:
            a = int(actives[0])
            s = 1 - a
            active = self.branches[a]
            standby = self.branches[s]
            active.state = TRACK

            timing = measurements[a].timing if measurements[a] is not None else 0
            if resyncing or measurements[a] is None or not measurements[a].found:
                pass
            elif timing >= FRAME_SLIP:
                step += 1
            elif timing <= -FRAME_SLIP:
                step -= 1

            shift_r = active.r >> RETURN_SHIFT
            shift_w = active.omega >> RETURN_SHIFT
            active.r -= shift_r
            active.omega -= shift_w
            self._command(Command(tick=command_tick, branch=a, set=False, p=0,
                                  r=active.r, theta=0, omega=active.omega))

            if standby.state in (LOCK, TRACK):
                p, theta, delta_r, delta_w = self._loop(k, b, standby, measurements[a],
                                                        measurements[s])
                standby.r = saturate32(standby.r + delta_r - shift_r)
                standby.omega = saturate32(standby.omega + delta_w - shift_w)
                self._command(Command(tick=command_tick, branch=s, set=False, p=p,
                                      r=standby.r, theta=theta, omega=standby.omega))

        for branch in self.branches:
            branch.checked = k
        self.next_boundary = b + step
        self.frame_boundaries.append(self.next_boundary)
        self.set_checked = False
        self._status(command_tick + 1)

    def _resync_step(self, k, a):
        branch = self.branches[a]
        read = int(self._at("hist_read", k)[a])
        nearest = SET_CHECK + 2
        if self.start_tick is not None:
            start, self.start_tick = self.start_tick, None
            self.resync = False
            return k - self.boundary + (start - k - nearest) % self.carrier_frame + nearest

        for entry in branch.pilots:
            ahead = signed_difference(entry.index, read)
            if nearest <= ahead < nearest + self.carrier_frame:
                self.resync = False
                return k - self.boundary + ahead

        # The next pilot is often found only after this decision when DELAY is
        # short, and the boundaries would then keep that phase for good. The
        # newest pilot is carried forward by whole frames instead.
        if branch.pilots:
            ahead = signed_difference(branch.pilots[-1].index, read)
            self.resync = False
            return k - self.boundary + (ahead - nearest) % self.carrier_frame + nearest
        return self.carrier_frame

    # ---- tracking loop ----

    def _relock(self, standby, stage):
        standby.state = LOCK
        standby.stage = stage
        standby.gear = 0
        standby.count = 0
        standby.good = 0
        standby.bad = 0
        standby.recover = False
        self.aligned = False

    def _shift_gear(self, standby):
        standby.gear += 1
        standby.count = 0
        standby.state = TRACK if standby.gear >= LOCK_GEARS else LOCK
        self.aligned = standby.gear == READY_GEAR

    def _loop(self, k, b, standby, active_meas, standby_meas):
        if active_meas is None or standby_meas is None:
            return 0, 0, 0, 0
        low = min(active_meas.quality, standby_meas.quality)
        self.step_quality += ((low << 2) - self.step_quality) >> 2
        if not (active_meas.found and standby_meas.found):
            if not standby_meas.found:
                standby.miss += 1
                if standby.miss >= MISS_FRAMES:
                    standby.state = SEARCH
                    self.aligned = False
            return 0, 0, 0, 0
        standby.miss = 0

        # The discriminator's slope is near 0.92 per sample, hence the
        # 1 + 1/16 + 1/32 scaling.
        timing = standby_meas.timing - active_meas.timing
        timing += (timing >> 4) + (timing >> 5)
        phase = wrap32(standby_meas.phase - active_meas.phase)
        step = wrap32(standby_meas.step - active_meas.step)

        # Acquisition after the set. The first measurement takes the coarse
        # frequency from the pilot halves and leaves timing alone, because
        # the pilot's timing estimate shifts with a frequency offset until
        # both branches run at the same frequency. The second takes timing
        # and the fine frequency from the phase advance over one frame. Phase
        # corrections include the advance from the window centre to the
        # command tick. The rate is left to the loop, because one frame of
        # drift is no larger than the interpolator's 1/64-sample steps.
        lead = COMMAND_TICK - HALF_LEN
        stage = standby.stage
        if stage < LOOP_STAGE:
            standby.stage += 1
        if stage == 0:
            return 0, -(phase + step * lead // HALF_LEN), 0, -(step >> 6)
        if stage == 1:
            frequency = phase >> self.log2_frame
            return timing << 25, -(phase + frequency * lead), 0, -frequency

        gains = GEARS[standby.gear]
        p = timing << (25 - gains[0])
        delta_r = timing << (25 - gains[1] - self.log2_frame)
        theta = -(phase >> gains[2])
        delta_w = -(phase >> (gains[3] + self.log2_frame))

        # A return from TRACK follows a step of the path delay or a hole,
        # while the rate between the branches is still known. The first
        # command after it moves P and THETA only, because gear 0 would take
        # a whole-sample step as a rate. A frame in LOCK whose error no rate
        # within the assumptions gives is taken the same way.
        in_lock = standby.gear < LOCK_GEARS
        if stage == RELOCK_STAGE:
            standby.stage = LOOP_STAGE
            delta_r = 0
            delta_w = 0
        elif in_lock and (abs(timing) > LOCK_STEP_TIMING or abs(phase) > LOCK_STEP_PHASE):
            p = timing << 25
            theta = -phase
            delta_r = 0
            delta_w = 0

        # The step test sums the last four frames' errors against bounds that
        # follow the pilots' noise. The half-to-half residual gives the noise,
        # because a step of timing or phase leaves it unchanged, and its
        # average rises faster than it falls to follow a fade.
        residual = abs(wrap32(step - standby.step_average))
        shift = SPREAD_RISE if residual > self.spread else SPREAD_FALL
        self.spread += (residual - self.spread) >> shift
        # The sums are taken against averages of the older frames, because
        # the loop holds a standing offset in gear 4. The averages take only
        # TRACK frames, so a step that relocks never enters them.
        old_timing, old_phase = self.recent[2]
        sum_timing = timing + sum(t for t, _ in self.recent) - (self.baseline[0] << 2)
        sum_phase = phase + sum(f for _, f in self.recent) - (self.baseline[1] << 2)
        if not -(1 << 33) <= sum_phase < (1 << 33):
            raise AssertionError(f"step test phase sum {sum_phase} beyond 34 bits")
        self.recent = [(timing, phase)] + self.recent[:2]

        # The spread lags a fall of either branch's SNR, which the pilot
        # qualities of the four frames show at once. Below 13 dB the sum is
        # not tested, and below 19 dB the spread is taken at least as large
        # as at that quality.
        window_quality = min([low] + self.recent_quality)
        self.recent_quality = [low] + self.recent_quality[:2]
        spread = self.spread
        for below, least in SPREAD_FLOORS:
            if window_quality < below:
                spread = max(spread, least)
        bound_timing = max(STEP_TIMING, (spread >> 14) + (spread >> 16) + (spread >> 17))
        bound_phase = max(STEP_PHASE, spread + (spread >> 2) + (spread >> 3))
        pull_timing = abs(sum_timing) << 4 > (bound_timing << 2) * PULL_BOUND
        pull_phase = abs(sum_phase) << 4 > (bound_phase << 2) * PULL_BOUND

        # A baseline holds while its sum lies beyond the pull level, so that
        # it does not take in a step that the loop is still taking out.
        if not in_lock:
            timing_base, phase_base = self.baseline
            if not pull_timing:
                timing_base += (old_timing - timing_base) >> BASELINE_SHIFT
            if not pull_phase:
                phase_base += (old_phase - phase_base) >> BASELINE_SHIFT
            self.baseline = (timing_base, phase_base)

        # A frequency one alias off the pilot spacing passes the phase loop
        # unseen, so the averaged half-to-half step corrects it and the
        # acquisition resumes at the fine frequency.
        standby.step_average += (step - standby.step_average) >> ALIAS_SHIFT
        if abs(standby.step_average) >= self.alias_limit:
            delta_w -= standby.step_average >> 6
            standby.step_average = 0
            self._relock(standby, 1)
            return p, theta, delta_r, delta_w

        inside_lock = (abs(timing) <= LOCK_TIMING and abs(phase) <= LOCK_PHASE
                       and abs(standby.step_average) < self.alias_limit // 2)
        inside_hold = abs(timing) <= HOLD_TIMING and abs(phase) <= HOLD_PHASE
        # Pilot pairs below 16 dB on average are not tested, so a fade of
        # the active does not take the standby back.
        tested = self.step_quality >= STEP_QUALITY << 2 and window_quality >= STEP_GATE
        off = tested and (abs(sum_timing) > bound_timing << 2 or abs(sum_phase) > bound_phase << 2)

        # In TRACK a tested sum beyond 12/16 of its bound pulls P or THETA
        # in at a quarter of the error, so a step that the test cannot yet
        # tell from noise is still taken out within a few frames.
        if not in_lock and tested and not off:
            if pull_timing and gains[0] > PULL_GEAR:
                p = timing << (25 - PULL_GEAR)
            if pull_phase and gains[2] > PULL_GEAR:
                theta = -(phase >> PULL_GEAR)

        # A frame that returns the standby, or lies outside the hold bounds,
        # holds a step, so it leaves R and OMEGA.
        if not in_lock and (off or not inside_hold):
            delta_r = 0
            delta_w = 0

        if standby.recover and standby.last_invalid < b - 1:
            standby.recover = False
            if inside_hold and not off:
                self.aligned = standby.gear == READY_GEAR
            else:
                self._relock(standby, RELOCK_STAGE)
        elif standby.recover:
            pass
        elif in_lock:
            standby.count += 1
            standby.good = standby.good + 1 if inside_lock else 0
            last = standby.gear == LOCK_GEARS - 1
            if standby.count >= GEARS[standby.gear][4] and (standby.good >= READY_FRAMES or not last):
                self._shift_gear(standby)
        else:
            standby.bad = 0 if inside_hold else standby.bad + 1
            if standby.bad >= BAD_FRAMES or off:
                self._relock(standby, RELOCK_STAGE)
            elif standby.gear < READY_GEAR:
                standby.count += 1
                if standby.count >= GEARS[standby.gear][4]:
                    self._shift_gear(standby)
        return p, theta, delta_r, delta_w
