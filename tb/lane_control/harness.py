# ============================================================================
# harness.py
# Minimal lane datapath around the lane control model
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from model import channel as channel_model
from model import coeffs, lane_if
from model.lane_control import LaneControl

INDEX_MOD   = lane_if.INDEX_MOD
P_ONE       = lane_if.P_ONE
P_MOD       = lane_if.P_MOD
TICK_RATE   = 45.0e6
NEVER       = np.iinfo(np.int64).max // 4
HOLE_FRAMES = 8                    # longest gap written as a marked hole
DOWN_TICKS  = 64 * 20              # about 64 link frames without a write


@dataclass
class Run:
    control:    LaneControl
    ticks:      int
    records:    dict = field(default_factory=dict)
    write_log:  list = field(default_factory=list)
    start_log:  list = field(default_factory=list)
    tick_log:   list = field(default_factory=list)
    channel:    object = None


def saturate(values, bits):
    limit = 1 << (bits - 1)
    return np.clip(values, -limit, limit - 1)


class Aligner:
    """P, R, THETA and OMEGA of one branch, advanced per the lane specification."""

    def __init__(self):
        self.p = 0
        self.r = 0
        self.theta = 0
        self.omega = 0

    def run(self, count):
        """Values for the next count ticks, then the state after them."""
        steps = np.arange(count, dtype=object)
        p = [(self.p + int(i) * (P_ONE + self.r)) % P_MOD for i in steps]
        theta = [(self.theta + int(i) * self.omega) & 0xFFFFFFFF for i in steps]
        self.p = (self.p + count * (P_ONE + self.r)) % P_MOD
        self.theta = (self.theta + count * self.omega) & 0xFFFFFFFF
        return np.array(p, dtype=object), np.array(theta, dtype=np.int64)

    def apply(self, command):
        if command.set:
            self.p, self.r = command.p, command.r
            self.theta, self.omega = command.theta & 0xFFFFFFFF, command.omega
        else:
            self.r, self.omega = command.r, command.omega
            self.p = (self.p + command.p) % P_MOD
            self.theta = (self.theta + command.theta) & 0xFFFFFFFF


def interpolate_rotate(samples, arrival, p, theta, tick, table, quarter):
    """Rotated aligned samples and validity for ticks with positions p."""
    index = np.array([int(v) >> lane_if.FRAC_BITS for v in p], dtype=np.int64)
    phase = np.array([(int(v) >> 34) & 63 for v in p], dtype=np.int64)
    taps = (index[:, None] + np.arange(-3, 5)[None, :]) % INDEX_MOD
    x = samples[taps]
    valid = np.all(arrival[taps] <= tick[:, None], axis=1)
    h = table[phase]
    acc = np.einsum("nj,njc->nc", h, x)
    y = saturate((acc + (1 << 11)) >> 12, 16)
    t = (theta >> 20) & 0xFFF
    s = coeffs.sine_of(t, quarter)
    c = coeffs.cosine_of(t, quarter)
    zi = saturate((y[:, 0] * c - y[:, 1] * s + (1 << 15)) >> 16, 16)
    zq = saturate((y[:, 0] * s + y[:, 1] * c + (1 << 15)) >> 16, 16)
    return np.stack([zi, zq], axis=1), valid, index


def run_lane(config, carrier=0, delay=1024, ticks=None, tick_ppm=0.0, switches=(),
             tick_origin=2e-6, chunk=256, record=True, start_after=0):
    """Drive LaneControl from two channel branches with a fixed-rate pacer.

    switches lists (tick, branch) requests taken only when that branch is READY.
    No start is taken before tick start_after.
    """
    chan = channel_model.Channel(config)
    control = LaneControl(config.carrier_frame, delay)
    table = coeffs.interp_table()
    quarter = coeffs.sine_quarter()
    tick_period = 1.0 / (TICK_RATE * (1 + tick_ppm * 1e-6))

    # Writes in arrival order. A gap of up to HOLE_FRAMES frames is a marked
    # hole, a longer one restarts the branch's window.
    writes = []
    samples = np.zeros((2, INDEX_MOD, 2), dtype=np.int64)
    arrival = np.full((2, INDEX_MOD), NEVER, dtype=np.int64)
    for branch in range(2):
        frames = chan.frames(branch)
        previous = None
        for n in np.flatnonzero(frames.arrived):
            count = int(frames.valid_count[n, carrier])
            index = (channel_model.frame_first_index(frames.frame[n]) + np.arange(count)) % INDEX_MOD
            when = frames.end_time[n] + 0.3e-6
            tick = int(np.ceil((when - tick_origin) / tick_period))
            gap = 0 if previous is None else int(frames.frame[n] - previous - 1)
            restart = previous is None or gap > HOLE_FRAMES
            hole = not restart and gap > 0
            writes.append((when, branch, index, frames.samples[n, carrier, :count].astype(np.int64),
                           restart, max(tick, 0), hole))
            previous = int(frames.frame[n])
    writes.sort(key=lambda w: w[0])
    if ticks is None:
        ticks = int((config.duration - tick_origin) / tick_period) - 2000

    aligners = [Aligner(), Aligner()]
    pending = []
    start = None
    active, lost = 0, True
    requests = sorted(switches)
    result = Run(control=control, ticks=ticks)
    lims = [None, None]
    last_write = [None, None]
    logs = {name: [] for name in ("z", "valid", "active", "lost", "p0", "p1", "theta0",
                                  "theta1", "read")}
    w = 0
    k = 0
    while k < ticks:
        end = min(control.horizon(), k + chunk - 1, ticks - 1)
        while w < len(writes) and writes[w][5] <= end:
            _, branch, index, values, first, tick, hole = writes[w]
            if first:
                arrival[branch, :] = NEVER
            elif hole:
                # The skipped frames' indices may hold samples from the
                # previous pass through the index space.
                skipped = (int(index[0]) - lims[branch] - 1) % INDEX_MOD
                cleared = (lims[branch] + 1 + np.arange(skipped)) % INDEX_MOD
                samples[branch, cleared] = 0
                arrival[branch, cleared] = NEVER
            samples[branch, index] = values
            arrival[branch, index] = tick
            lims[branch] = int(index[-1])
            last_write[branch] = tick
            block = lane_if.WriteBlock(branch=branch, index=index, samples=values,
                                       restart=first, hole=hole, tick=tick)
            result.write_log.append(block)
            control.on_write(block)
            w += 1

        n = end - k + 1
        tick = np.arange(k, end + 1, dtype=np.int64)
        z = np.zeros((n, 2, 2), dtype=np.int64)
        valid = np.zeros((n, 2), dtype=bool)
        read = np.zeros((n, 2), dtype=np.int64)
        actives = np.zeros(n, dtype=np.int64)
        losts = np.zeros(n, dtype=bool)
        positions = [np.empty(n, dtype=object), np.empty(n, dtype=object)]
        thetas = np.zeros((n, 2), dtype=np.int64)

        # Per tick: starts, commands and switch requests are rare, so the
        # tick range is cut at each of them.
        i = 0
        while i < n:
            kk = k + i
            if start is not None and control.start_issued is not start:
                start = None
            if lost and start is None:
                for item in pending:
                    if isinstance(item, lane_if.Start):
                        start = item
                pending = [c for c in pending if not isinstance(c, lane_if.Start)]
            if lost and start is not None:
                ready_tick = NEVER
                fill_index = (start.index + delay) % INDEX_MOD
                if arrival[start.branch, fill_index] < NEVER:
                    ready_tick = arrival[start.branch, fill_index]
                if ready_tick <= kk and kk >= start_after:
                    start.taken = True
                    result.start_log.append((kk, start.branch, start.index))
                    aligners[start.branch].p = start.index << lane_if.FRAC_BITS
                    aligners[start.branch].r = 0
                    aligners[start.branch].theta = 0
                    aligners[start.branch].omega = 0
                    active, lost = start.branch, False
                    start = None
            # commands of tick kk - 1 act in the advance to kk, which the
            # aligner state has already taken
            for c in sorted((c for c in pending if isinstance(c, lane_if.Command)
                             and c.tick == kk - 1), key=lambda c: c.branch):
                a = aligners[c.branch]
                a.p = (a.p - (P_ONE + a.r)) % P_MOD
                a.theta = (a.theta - a.omega) & 0xFFFFFFFF
                a.apply(c)
                if not c.set:
                    a.p = (a.p + P_ONE + a.r) % P_MOD
                    a.theta = (a.theta + a.omega) & 0xFFFFFFFF
            late = [c for c in pending if isinstance(c, lane_if.Command) and c.tick < kk - 1]
            if late:
                raise RuntimeError(f"command for tick {late[0].tick} arrived at tick {kk}")
            pending = [c for c in pending if not (isinstance(c, lane_if.Command)
                                                   and c.tick == kk - 1)]
            if requests and requests[0][0] <= kk and not lost:
                want = requests[0][1]
                if want != active and control.ready[want].at(kk):
                    active = want
                requests.pop(0)
            stops = [n]
            for c in pending:
                if isinstance(c, lane_if.Command):
                    stops.append(c.tick - k + 1)
            if lost and start is not None:
                stops.append(i + 1)
            if requests:
                stops.append(requests[0][0] - k)
            stop = max(i + 1, min(s for s in stops if s > i))
            count = stop - i
            for branch in range(2):
                p, theta = aligners[branch].run(count)
                positions[branch][i:stop] = p
                thetas[i:stop, branch] = theta
                zz, vv, ii = interpolate_rotate(samples[branch], arrival[branch], p, theta,
                                                tick[i:stop], table, quarter)
                z[i:stop, branch] = zz
                valid[i:stop, branch] = vv
                read[i:stop, branch] = ii
            # Hard failure: the standby takes over at the first invalid tick
            # of the active, and the lane is LOST while neither is valid.
            for j in range(i, stop):
                if not lost and not valid[j, active]:
                    if valid[j, 1 - active]:
                        active = 1 - active
                    else:
                        lost = True
                elif lost and start is None and valid[j, active] and result.start_log:
                    lost = False
                actives[j] = active
                losts[j] = lost
            i = stop

        up = np.zeros((n, 2), dtype=bool)
        for x in range(2):
            if last_write[x] is not None:
                up[:, x] = tick - last_write[x] < DOWN_TICKS
        block = lane_if.TickBlock(k0=k, z=z, valid=valid, up=up, active=actives, lost=losts,
                                  read_index=read, delay=np.full(n, delay))
        result.tick_log.append(block)
        pending += control.on_ticks(block)
        if record:
            logs["z"].append(z)
            logs["valid"].append(valid)
            logs["active"].append(actives)
            logs["lost"].append(losts)
            logs["p0"].append(positions[0])
            logs["p1"].append(positions[1])
            logs["theta0"].append(thetas[:, 0])
            logs["theta1"].append(thetas[:, 1])
        k = end + 1
    if record:
        result.records = {name: np.concatenate(v) for name, v in logs.items() if v}
    result.channel = chan
    return result


def alignment_error(run, carrier=0):
    """Standby minus active transmit time (samples) and phase (degrees) per tick."""
    chan = run.channel
    rec = run.records
    errors = {}
    for branch in range(2):
        p = rec[f"p{branch}"]
        # the interpolator reads at I + p/64, p the top six fraction bits
        index = np.array([int(v) >> 34 for v in p], dtype=np.float64) / 64.0
        wraps = np.concatenate([[0], np.cumsum(np.diff(index) < -INDEX_MOD / 2)])
        index = index + wraps * INDEX_MOD
        theta = rec[f"theta{branch}"].astype(np.float64) / 2 ** 32 * 360.0
        position = chan.transmit_sample(branch, index)
        phase = np.rad2deg(chan.carrier_phase(branch, carrier, index)) + theta
        errors[branch] = (position, phase)
    timing = errors[1][0] - errors[0][0]
    phase = (errors[1][1] - errors[0][1] + 180.0) % 360.0 - 180.0
    return timing, phase
