# ============================================================================
# stub_control.py
# Lane control stand-in with known branch offsets
# ============================================================================

import numpy as np

from model.lane_if import (FRAC_BITS, INDEX_MOD, P_MOD, P_ONE, TICK_LAG, Command, Start,
                           Track)

MASK32       = (1 << 32) - 1
UP_TICKS     = 2                   # carrier frames a branch is up before it is set
ACTIVE_RATE  = (5000, 70000)       # R and OMEGA given to the active after the start
NUDGE        = (1 << 28, 1 << 20)  # relative P and THETA steps of the standby
FAR          = 1 << 40


class StubControl:
    """Aligns the standby from offsets known in advance instead of pilots.

    Branch x sample i holds the carrier at time i - offset[x] (samples),
    turned by phase[x] (2^32 a turn). Every event is recorded for replay in
    the RTL testbench, with ticks relative to the start that precedes it.
    """

    def __init__(self, carrier_frame, delay, offset=(0.0, 0.0), phase=(0, 0),
                 quality=((40, 40), (30, 30)), quality_frame=1 << 30, ready_frames=2,
                 quality_steps=()):
        self.carrier_frame = carrier_frame
        self.offset = [int(round(value * P_ONE)) for value in offset]
        self.phase = list(phase)
        self.quality_levels = quality
        self.quality_frame = quality_frame
        self.quality_steps = quality_steps
        self.ready_frames = ready_frames

        self.frame_boundaries = [0]
        self.ready = [Track(), Track()]
        self.acq_state = [Track(), Track()]
        self.quality = [Track(), Track()]

        self.next_tick = 0
        self.lim = [None, None]
        self.want_start = True
        self.start_issued = None
        self.started = False
        self.start_tick = None
        self.next_boundary = None
        self.frame_number = 0
        self.mirror = [dict(p=0, r=0, theta=0, omega=0, tick=0) for _ in range(2)]
        self.aligned = [False, False]
        self.set_frame = [-FAR, -FAR]
        self.set_tick = [0, 0]
        self.up_ticks = [0, 0]
        self.clean = [True, True]
        self.active = 0
        self.lost_run = 0
        self.nudge_sign = 1
        self.outbox = []
        self.log = []
        self.seen = []

    # ---- input side ----

    def on_write(self, block):
        self.lim[block.branch] = int(block.index[-1])
        if self.want_start and self.start_issued is None and block.restart:
            self._issue_start(block.branch)

    def _issue_start(self, x):
        base = (self.lim[x] + 64 - (self.offset[x] >> FRAC_BITS)) % INDEX_MOD
        frames = -(-base // self.carrier_frame)
        index = (frames * self.carrier_frame + (self.offset[x] >> FRAC_BITS)) % INDEX_MOD
        self.start_issued = Start(branch=x, index=index)
        self.outbox.append(self.start_issued)
        self.log.append(("START", self.next_tick, x, index))

    # ---- tick side ----

    def horizon(self):
        if self.next_boundary is None:
            return self.next_tick + 64
        return self.next_boundary - 2 - TICK_LAG

    def on_ticks(self, block):
        k0, n = block.k0, block.n
        assert k0 == self.next_tick
        self.next_tick = k0 + n
        self.seen.append(block)
        lost = np.asarray(block.lost)

        # Start taken
        if self.start_issued is not None:
            taken = np.flatnonzero(~lost)
            if taken.size:
                k = k0 + int(taken[0])
                self._started(k, self.start_issued)
                block_rest = slice(int(taken[0]), n)
            else:
                block_rest = slice(n, n)
        else:
            block_rest = slice(0, n)

        if self.started:
            rest_lost = lost[block_rest]
            for value in rest_lost:
                self.lost_run = self.lost_run + 1 if value else 0
            for x in range(2):
                ups = np.asarray(block.up)[block_rest, x]
                self.up_ticks[x] = self.up_ticks[x] + len(ups) if ups.all() else \
                    (len(ups) - 1 - int(np.flatnonzero(~ups)[-1]))
                first = max(0, self.set_tick[x] - k0)
                if self.aligned[x] and not np.asarray(block.valid)[block_rest, x][first:].all():
                    self.clean[x] = False
            if len(block.active[block_rest]):
                self.active = int(block.active[block_rest][-1])
            if self.lost_run >= self.carrier_frame:
                self._stopped()

        if self.started and self.next_tick - 1 == self.next_boundary - 2 - TICK_LAG:
            self._decide(self.next_boundary)

        if self.want_start and self.start_issued is None:
            for x in range(2):
                if self.lim[x] is not None and np.asarray(block.up)[-1, x]:
                    self._issue_start(x)
                    break
        out, self.outbox = self.outbox, []
        return out

    def _started(self, k, start):
        self.started = True
        self.want_start = False
        self.start_issued = None
        self.start_tick = k
        self.frame_number = 0
        self.next_boundary = k + self.carrier_frame
        if self.frame_boundaries[-1] != k:
            self.frame_boundaries.append(k)
            self.log.append(("BOUNDARY", k))
        x = start.branch
        self.mirror[x] = dict(p=start.index << FRAC_BITS, r=0, theta=0, omega=0, tick=k)
        self.aligned = [x == 0, x == 1]
        self.set_frame = [-FAR, -FAR]
        self.clean = [True, True]
        self.active = x
        self.lost_run = 0
        for y in range(2):
            self._status(max(k, self.next_tick + TICK_LAG), y, 0)
        self._quality(k)

    def _stopped(self):
        self.started = False
        self.want_start = True
        self.next_boundary = None
        self.aligned = [False, False]

    # ---- mirror of the aligners ----

    def _at(self, x, tick):
        m = self.mirror[x]
        steps = tick - m["tick"]
        return ((m["p"] + steps * (P_ONE + m["r"])) % P_MOD,
                (m["theta"] + steps * m["omega"]) & MASK32)

    def _command(self, tick, x, set_, p, r, theta, omega):
        p_now, theta_now = self._at(x, tick)
        if set_:
            new_p, new_theta = p % P_MOD, theta & MASK32
        else:
            new_p = (p_now + P_ONE + r + p) % P_MOD
            new_theta = (theta_now + omega + theta) & MASK32
        self.mirror[x] = dict(p=new_p, r=r, theta=new_theta, omega=omega, tick=tick + 1)
        self.outbox.append(Command(tick=tick, branch=x, set=set_, p=p, r=r, theta=theta,
                                   omega=omega))
        self.log.append(("CMD", tick, x, int(set_), p % P_MOD if set_ else p, r, theta, omega))

    # ---- frame decision ----

    def _decide(self, b):
        a = self.active
        s = 1 - a
        self.frame_boundaries.append(b)
        self.log.append(("BOUNDARY", b))
        self.frame_number += 1

        if self.frame_number == 1:
            self._command(b - 1, a, False, 0, ACTIVE_RATE[0], 0, ACTIVE_RATE[1])

        if not self.clean[s]:
            self.aligned[s] = False
            self.clean[s] = True

        ma = self.mirror[a]
        if not self.aligned[s] and self.up_ticks[s] >= UP_TICKS * self.carrier_frame:
            p_a, theta_a = self._at(a, b)
            p = (p_a + self.offset[s] - self.offset[a]) % P_MOD
            theta = (theta_a - self.phase[s] + self.phase[a]) & MASK32
            self._command(b - 1, s, True, p, ma["r"], theta, ma["omega"])
            self.aligned[s] = True
            self.set_frame[s] = self.frame_number
            self.set_tick[s] = b
        elif self.aligned[s]:
            self.nudge_sign = -self.nudge_sign
            self._command(b - 1, s, False, self.nudge_sign * NUDGE[0], ma["r"],
                          self.nudge_sign * NUDGE[1], ma["omega"])

        ready = self.aligned[s] and self.frame_number - self.set_frame[s] >= self.ready_frames
        self._status(b, s, int(ready))
        self._status(b, a, int(self.aligned[a]))

        self._quality(b)
        self.next_boundary = b + self.carrier_frame

    def _quality(self, b):
        for x in range(2):
            level = self.quality_levels[x][1 if self.frame_number >= self.quality_frame else 0]
            if self.quality_steps:
                level = self.quality_steps[self.frame_number % len(self.quality_steps)][x]
            if level != (self.quality[x].values[-1] if self.quality[x].values else self.quality[x].initial):
                self.quality[x].set(b, level)
                self.log.append(("QUALITY", b, x, level))

    def _status(self, tick, x, value):
        track = self.ready[x]
        if value != (track.values[-1] if track.values else track.initial):
            self.log.append(("READY", tick, x, value))
        track.set(tick, value)
