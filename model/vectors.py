# ============================================================================
# vectors.py
# Top-level test vectors from a case
# ============================================================================

"""Write build/vectors/<case>/ for the top-level testbench.

    python3 -m model.vectors <case|all> [--out DIR]
"""

import argparse
import os
import sys
import time

import numpy as np

from model import capture, cases, channel, linkframe, measure, monitor, receiver
from model.lane import SNR_TAKE
from model.stats import FLOOR_DB, PHASE_BAR, STEP_BAR

ROOT        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT_DIR     = os.path.join(ROOT, "build", "vectors")
SEPARATOR   = 0xFFFF_FFFF

# A frame with a framing error carries these in place of SYNC0 and SYNC1.
# No lane sees the 1111 0000 sync pattern in them.
BAD_SYNC0   = 0xAAAA_AAAA
BAD_SYNC1   = 0x5555_5555

# A frame with a CRC error has this payload bit flipped after the CRC.
CRC_FLIP    = (10, 0x0000_0100)


# ---- Front-end link words ----

def link_words(frames):
    """Words sent by one front end, with their events.

    Returns the sent words, the frame-word position of each in the frame
    list, and the events as (word index, kind, arg).
    """
    count = len(frames.frame)
    words = np.zeros((count, linkframe.FRAME_WORDS), dtype=np.uint64)
    for i in range(count):
        samples = []
        for c in range(linkframe.CARRIERS):
            n = int(frames.valid_count[i, c])
            iq = frames.samples[i, c, :n]
            samples.append([linkframe.sample_word(v[0], v[1]) for v in iq])
        frame_words = linkframe.build_frame(int(frames.count[i]), samples,
                                            status=int(frames.alarm[i]))
        if frames.sync_error[i]:
            frame_words[0], frame_words[1] = BAD_SYNC0, BAD_SYNC1
        if frames.crc_error[i]:
            word, flip = CRC_FLIP
            frame_words[word] ^= flip
        words[i] = frame_words

    sent = frames.words_sent.ravel()
    flat = np.nonzero(sent)[0]
    index_of_flat = np.cumsum(sent) - sent
    events = []
    for item in frames.events:
        position = item.frame * linkframe.FRAME_WORDS + item.word
        events.append((int(index_of_flat[position]), item.kind, int(item.arg)))
    events.sort(key=lambda e: e[0])
    return words.ravel()[flat], flat, events


def write_link(directory, branch, words, events):
    linkframe.write_mem(os.path.join(directory, f"fe{branch}.mem"), words)
    with open(os.path.join(directory, f"fe{branch}.ev"), "w") as handle:
        for word, kind, arg in events:
            handle.write(f"{word} {kind} {arg}\n")


# ---- Expected output ----

def write_expected(directory, result):
    for c in range(linkframe.CARRIERS):
        with open(os.path.join(directory, f"out_c{c}.mem"), "w") as handle:
            for segment_number, segment in enumerate(result.segments[c]):
                if segment_number:
                    handle.write(f"{SEPARATOR:08x}\n")
                for word in segment:
                    handle.write(f"{int(word) & 0xFFFF_FFFF:08x}\n")
        with open(os.path.join(directory, f"lat_c{c}.txt"), "w") as handle:
            handle.write("# sample fe0_word fe0_position fe0_shift_ps fe1_word fe1_position fe1_shift_ps\n")
            for point in result.latency[c]:
                handle.write(" ".join(str(int(v)) for v in point) + "\n")


def write_host(directory, accesses):
    with open(os.path.join(directory, "host.ev"), "w") as handle:
        for access in accesses:
            handle.write(access.line() + "\n")


def write_case(directory, case, result):
    keys = {
        "case":          case.name,
        "carrier_frame": case.carrier_frame,
        "duration_ns":   int(round(result.duration * 1e9)),
        "ref_ppb":       case.ref_ppb,
        "reset_ns":      case.reset_ns,
        "fe0_start_ns":  int(round(case.channel.branches[0].start_time * 1e9)),
        "fe1_start_ns":  int(round(case.channel.branches[1].start_time * 1e9)),
        "fe0_skew_ps":   ",".join(str(s) for s in case.skew_ps[0]),
        "fe1_skew_ps":   ",".join(str(s) for s in case.skew_ps[1]),
        "covers":        ",".join(case.covers) or "none",
    }
    with open(os.path.join(directory, "case.txt"), "w") as handle:
        for key, value in keys.items():
            handle.write(f"{key} {value}\n")


# ---- Monitors, capture and interrupts ----

# A read whose value changes within this time of the access is refused by
# the writer, because the model places events only to within a few samples.
READ_MARGIN     = 2e-6
C_SLACK         = 1e-6          # sample trigger placement
GO_MARGIN       = 1e-6          # Go commit to a threshold evaluation
POLL_SLACK      = 50e-6         # a POLL of anything but BUS_STATUS
HOST_BIT        = 1 << 4
BUS_SIDE        = (cases.REGISTERS["RESET"], cases.REGISTERS["BUS_STATUS"],
                   cases.REGISTERS["CAPTURE_PAGE"])
IRQ_SWITCH, IRQ_HIT, IRQ_FE, IRQ_ALARM, IRQ_FROZEN = 0, 4, 8, 10, 14
CAPTURE_KEYS    = {"CAPTURE_STATUS", "CAPTURE_CAUSE"} | set(range(capture.TRIGGER_TICK_BASE,
                                                              capture.TRIGGER_TICK_BASE + 8))
HOST_ORDERED    = set(monitor.THRESHOLDS) | {"CAPTURE_PRE", "CAPTURE_TRIGGERS", "IRQ_ENABLE",
                                             "CAPTURE_PAGE"}


def snr_updates(run, branch):
    """SNR updates of a branch: the lane's SNR unit takes the control's quality
    SNR_TAKE ticks after every frame boundary, decided or not, and the monitor
    sees the quality taken and the new average a tick later."""
    control = run["control"].inner
    updates = []
    for boundary in control.frame_boundaries:
        take = boundary + SNR_TAKE
        quality = int(control.quality[branch].at([take])[0])
        snr = int(run["lane"].snr[branch].at([take + 1])[0])
        updates.append((take + 1, quality, snr))
    return updates


def tick_time(output, tick):
    tick = min(max(int(tick), 0), len(output.time) - 1)
    return float(output.time[tick])


class TopModel:
    """Monitors, capture and interrupt register of every datapath epoch."""

    def __init__(self, case, result):
        self.case = case
        self.rx = result.receiver
        self.host = self.rx.host
        self.accesses = [a for a in case.host if a.start is not None]
        self.epochs = self.rx.epochs(self.host)
        self.readings = [monitor.Timeline() for _ in range(cases.MONITORS)]
        self.history = [monitor.Timeline() for _ in range(cases.LANES)]
        for lane in self.history:
            lane.initial = {address: None for address in range(monitor.HISTORY_WORDS)}
        self.registers = monitor.Timeline()
        self.captures = []
        self.images = []
        self.epoch_events = []
        self.capture_changes = []
        self._slack()
        self._replay_registers()
        for epoch in self.epochs:
            self._epoch(*epoch)
        self._interrupts()

    # ---- access times ----

    def _slack(self):
        """Uncertainty of each access's start, carried from line to line."""
        previous_end, previous_slack = 0.0, 0.0
        for access in self.accesses:
            head = access.trigger[0]
            if head == "T":
                slack = max(0.0, previous_end + previous_slack - int(access.trigger[1:]) * 1e-9)
            elif head == "C":
                slack = previous_slack + C_SLACK
            else:
                slack = previous_slack
            if access.op == "POLL" and access.addr != cases.REGISTERS["BUS_STATUS"]:
                slack += POLL_SLACK
            if access.op == "DMA":
                slack += receiver.DMA_SETUP
            access.slack = slack
            previous_end, previous_slack = access.end, slack

    def refused(self, access):
        return self.host.in_reset(access.start) or self.host.in_reset(access.end)

    def _epoch_of(self, time):
        for number, (begin, end) in enumerate(self.epochs):
            if begin <= time < end:
                return number
        return None

    # ---- register writes ----

    def _replay_registers(self):
        """Committed thresholds per epoch and bus-side CAPTURE_PAGE over time."""
        self.commits = []
        for access in self.accesses:
            if (access.op == "W" and access.addr == cases.REGISTERS["CAPTURE_PAGE"]):
                self.registers.set("CAPTURE_PAGE", access.end, access.data & 7)
            if access.op == "BOARD":
                self.registers.set("CAPTURE_PAGE", access.start + access.mask * 1e-9, 0)
        for begin, end in self.epochs:
            shadow = {}
            self.commits.append((begin, monitor.Thresholds()))
            for access in self.accesses:
                if access.op != "W" or not begin <= access.end < end or self.refused(access):
                    continue
                for name, (address, _, mask) in monitor.THRESHOLDS.items():
                    if access.addr == address:
                        shadow[name] = access.data & mask
                if access.addr == cases.REGISTERS["GO"] and access.data & 1:
                    self.commits.append((access.end, monitor.Thresholds.from_registers(shadow)))
        self._shadow_timeline()

    def _shadow_timeline(self):
        regs = self.registers
        writes = [a for a in self.accesses if a.op == "W" and not self.refused(a)]
        for number, (begin, end) in enumerate(self.epochs):
            if number:
                regs.set("IRQ_ENABLE", self.epochs[number - 1][1], 0)
            values = {name: default for name, (_, default, _) in monitor.THRESHOLDS.items()}
            values.update(CAPTURE_PRE=1024, CAPTURE_TRIGGERS=0, IRQ_ENABLE=0)
            for name, value in values.items():
                regs.set(name, begin, value)
            for access in writes:
                if not begin <= access.end < end:
                    continue
                for name, (address, _, mask) in monitor.THRESHOLDS.items():
                    if access.addr == address:
                        regs.set(name, access.end, access.data & mask)
                if access.addr == cases.REGISTERS["CAPTURE_PRE"]:
                    regs.set("CAPTURE_PRE", access.end, access.data & 0x7FF)
                if access.addr == cases.REGISTERS["CAPTURE_TRIGGERS"]:
                    regs.set("CAPTURE_TRIGGERS", access.end, access.data & 0xF)
                if access.addr == cases.REGISTERS["IRQ_ENABLE"]:
                    regs.set("IRQ_ENABLE", access.end, access.data & 0x7FFF)

    def limits_at(self, shift):
        times = [t + shift for t, _ in self.commits]
        values = [v for _, v in self.commits]

        def at(time):
            where = int(np.searchsorted(times, time, side="left")) - 1
            return values[max(where, 0)]
        return at

    # ---- one datapath epoch ----

    def _epoch(self, begin, end):
        lanes = []
        self.events = []
        for c in range(cases.LANES):
            run = self.rx.run_lane(c, (begin, end), self.host)
            output = run["output"]
            last = float(output.time[-1])
            for x in range(2):
                m = 2 * c + x
                events = []
                for block in run["control"].writes:
                    if block.branch == x:
                        events.append((tick_time(output, block.tick), monitor.WRITE,
                                       (block.index, block.samples, block.hole, block.restart)))
                for branch, _, close in getattr(run["lane"], "windows", []):
                    if branch == x and close < last:
                        events.append((close, monitor.LOSS, None))
                for tick, quality, snr in snr_updates(run, x):
                    if tick < len(output.time):
                        events.append((tick_time(output, tick), monitor.UPDATE, (snr, quality)))
                unit = monitor.Monitor(self.case.carrier_frame, m, timeline=self.readings[m],
                                       history=self.history[c])
                unit.reset(begin)
                monitor.run_monitor(unit, events, self.limits_at(0.0))
                for shift in (-GO_MARGIN, GO_MARGIN):
                    other = monitor.run_monitor(monitor.Monitor(self.case.carrier_frame, m),
                                                events, self.limits_at(shift))
                    if other.alarm_rises != unit.alarm_rises:
                        differ = [t for t, _ in set(other.alarm_rises) ^ set(unit.alarm_rises)]
                        raise receiver.ModelError(
                            f"monitor {m}: a Go within {GO_MARGIN * 1e6:.0f} us of an alarm "
                            f"evaluation at {min(differ) * 1e6:.2f} us decides it")
                for time, bits in unit.alarm_rises:
                    self.events.append((time, "alarm", c, bits))
            for tick, branch, hit in output.switches:
                self.events.append((tick_time(output, tick), "switch", c, (tick, bool(hit))))
            rotated = getattr(run["lane"], "rotated", ([], []))
            z = np.stack([np.concatenate(rotated[0]), np.concatenate(rotated[1])], axis=1)
            lanes.append(capture.LaneTicks(time=np.asarray(output.time, dtype=float),
                                           entries=capture.entry_words(output.state, z),
                                           starts=tuple(tick for tick, _ in output.starts)))
        for branch in range(2):
            for time in self.fe_losses(branch):
                if begin <= time < end:
                    self.events.append((time, "fe", branch, None))

        unit = capture.Capture(lanes=lanes, begin=begin, timeline=self.registers)
        stream = [(time, kind, lane, payload) for time, kind, lane, payload in self.events]
        for access in self.accesses:
            if access.op == "W" and begin <= access.end < end and not self.refused(access):
                stream.append((access.end, "write", access.addr, access.data))
        stream.sort(key=lambda item: item[0])
        for time, kind, lane, payload in stream:
            unit.write_triggers(int(self.registers.at("CAPTURE_TRIGGERS", time)))
            if kind == "write":
                if lane == cases.REGISTERS["CAPTURE_PRE"]:
                    unit.write_pre(payload)
                elif lane == cases.REGISTERS["CAPTURE_CONTROL"]:
                    unit.control(time, payload)
            elif kind == "switch":
                tick, hit = payload
                source = capture.SOURCE_SWITCH | (capture.SOURCE_HIT if hit else 0)
                unit.event(time, source, lane, tick)
            elif kind == "fe":
                unit.event(time, capture.SOURCE_FE_LOSS)
            elif kind == "alarm":
                unit.event(time, capture.SOURCE_ALARM)
        unit.finish(end)
        for time in unit.frozen_at:
            self.events.append((time, "frozen", None, None))
        self.captures.append(unit)
        self.capture_changes += unit.design_changes
        self.epoch_events.append(list(self.events))

    def fe_losses(self, branch):
        """Losses of a front end that was up, as FE_LOSSES counts them."""
        model, result = self.rx.front[branch]
        resets = {assert_time for assert_time, _ in self.rx.fe_resets[branch]}
        losses = []
        for rise, _ in result.down:
            if abs(rise - receiver.DP_START) < 1e-9 or any(abs(rise - r) < 1e-9 for r in resets):
                continue
            losses.append(rise)
        return losses

    # ---- IRQ_STATUS ----

    def _interrupts(self):
        regs = self.registers
        self.irq_events = []
        for number, (begin, end) in enumerate(self.epochs):
            items = []
            for time, kind, lane, payload in self.epoch_events[number]:
                if kind == "switch":
                    bits = 1 << (IRQ_SWITCH + lane)
                    if payload[1]:
                        bits |= 1 << (IRQ_HIT + lane)
                elif kind == "fe":
                    bits = 1 << (IRQ_FE + lane)
                elif kind == "alarm":
                    bits = 1 << (IRQ_ALARM + lane)
                else:
                    bits = 1 << IRQ_FROZEN
                items.append((time, bits, 0))
            for access in self.accesses:
                if (access.op == "W" and access.addr == cases.REGISTERS["IRQ_STATUS"]
                        and begin <= access.end < end and not self.refused(access)):
                    items.append((access.end, 0, access.data))
            status = 0
            regs.set("IRQ_STATUS", begin, 0)
            for time, bits, clear in sorted(items, key=lambda item: item[0]):
                if time >= end:
                    break
                before = status
                status = (status & ~clear) | bits
                regs.set("IRQ_STATUS", time, status)
                if bits and status != before:
                    self.irq_events.append((time, before, status))
            if end < self.rx.duration:
                regs.set("IRQ_STATUS", end, 0)
        changes = sorted({t for t, _ in regs.changes.get("IRQ_STATUS", [])}
                         | {t for t, _ in regs.changes.get("IRQ_ENABLE", [])})
        for time in changes:
            level = int(bool(regs.at("IRQ_STATUS", time) & regs.at("IRQ_ENABLE", time)))
            regs.set("IRQ_PIN", time, level)

    # ---- expected values ----

    def key_of(self, addr):
        """Timeline and key of a register address, or None."""
        if monitor.MONITOR_BASE <= addr < monitor.MONITOR_BASE + 8 * monitor.MONITOR_STRIDE:
            m, offset = divmod(addr - monitor.MONITOR_BASE, monitor.MONITOR_STRIDE)
            if offset < len(monitor.READINGS):
                return self.readings[m], monitor.READINGS[offset]
        if monitor.HISTORY_BASE <= addr < monitor.HISTORY_BASE + 4 * monitor.HISTORY_STRIDE:
            c, word = divmod(addr - monitor.HISTORY_BASE, monitor.HISTORY_STRIDE)
            return self.history[c], word
        for name in list(monitor.THRESHOLDS) + ["CAPTURE_PRE", "CAPTURE_TRIGGERS",
                                                 "CAPTURE_STATUS", "CAPTURE_CAUSE",
                                                 "IRQ_STATUS", "IRQ_ENABLE", "CAPTURE_PAGE"]:
            if addr == cases.REGISTERS[name]:
                return self.registers, name
        if capture.TRIGGER_TICK_BASE <= addr < capture.TRIGGER_TICK_BASE + 8:
            return self.registers, addr
        return None

    def window(self, access):
        return access.start - READ_MARGIN - access.slack, access.end + READ_MARGIN + access.slack

    def value(self, access, timeline, key):
        begin, end = self.window(access)
        if key in HOST_ORDERED:
            # Only the host's own writes, which come in order, and the resets
            # change these.
            begin = end = access.start
            resets = list(self.host.dp_asserts) + list(self.host.dp_releases)
            if key != "CAPTURE_PAGE" and any(abs(t - access.start) < READ_MARGIN for t in resets):
                raise receiver.ModelError(f"R {access.addr:04x} at {access.start * 1e6:.2f} us "
                                          f"is too close to a datapath reset")
        if key in ("IRQ_STATUS", "IRQ_PIN"):
            # The host's writes act in order, the design's events need the margin.
            for time, before, after in self.irq_events:
                if not begin < time <= end:
                    continue
                enable = int(self.registers.at("IRQ_ENABLE", time))
                if key == "IRQ_STATUS" or bool(before & enable) != bool(after & enable):
                    raise receiver.ModelError(
                        f"{access.op} {access.addr:04x} at {access.start * 1e6:.2f} us: an interrupt "
                        f"event at {time * 1e6:.2f} us is too close")
            begin = end = access.start
        if key in CAPTURE_KEYS:
            # Arms and host triggers act in order, triggers and freezes of the
            # design need the margin.
            for time in self.capture_changes:
                if begin < time <= end:
                    raise receiver.ModelError(
                        f"{access.op} {access.addr:04x} at {access.start * 1e6:.2f} us: the "
                        f"capture triggers or freezes at {time * 1e6:.2f} us, too close")
            begin = end = access.start
        if not timeline.stable(key, begin, end):
            raise receiver.ModelError(
                f"{access.op} {access.addr:04x} at {access.start * 1e6:.2f} us: the value changes "
                f"within {READ_MARGIN * 1e6:.0f} us (+{access.slack * 1e6:.1f} us) of the read")
        value = timeline.at(key, access.start)
        if value is None:
            raise receiver.ModelError(f"{access.op} {access.addr:04x} at "
                                      f"{access.start * 1e6:.2f} us: the value is not determined")
        return int(value)

    def fill(self):
        """Expected data of every model-valued line, and the capture images."""
        for access in self.accesses:
            if access.op == "R" and access.model:
                if self.refused(access) and access.addr not in BUS_SIDE:
                    access.data = 0
                    continue
                found = self.key_of(access.addr)
                if found is None:
                    raise receiver.ModelError(f"R {access.addr:04x}: the model gives no value")
                access.data = self.value(access, *found)
            elif access.op == "IRQ" and access.model:
                access.data = self.value(access, self.registers, "IRQ_PIN")
            elif access.op in ("DMA", "CR"):
                image = self.image_at(access)
                access.mask = image
                if access.op == "CR":
                    access.data = self.value(access, self.registers, "CAPTURE_PAGE")

    def image_at(self, access):
        """Number of the capture image read by an access, 0 when it is refused."""
        if self.refused(access):
            return 0
        number = self._epoch_of(access.start)
        if number is None:
            return 0
        status = self.value(access, self.registers, "CAPTURE_STATUS")
        if status & 3 != capture.FROZEN:
            return 0
        freeze = self.captures[number].frozen(access.start)
        for i, known in enumerate(self.images):
            if known is freeze:
                return i + 1
        self.images.append(freeze)
        return len(self.images)


def write_images(directory, images):
    """capture<k>.txt: per lane its trigger tick range and its entries.

    The ticks are given as TRIGGER_TICK numbers them.
    """
    for number, freeze in enumerate(images, start=1):
        with open(os.path.join(directory, f"capture{number}.txt"), "w") as handle:
            handle.write(f"pre {freeze.pre}\n")
            for c in range(capture.LANES):
                if not freeze.numbered(c):
                    raise receiver.ModelError(
                        f"capture {number}: the trigger range of lane {c} lies before its "
                        f"start or after a restart, where the model cannot number TRIGGER_TICK")
                origin = freeze.lanes[c].origin
                rows = freeze.entries(c)
                handle.write(f"lane {c} {freeze.low[c] - origin} {freeze.high[c] - origin} "
                             f"{freeze.first(c) - origin} {len(rows)}\n")
                for pair in rows:
                    handle.write(" ".join("xxxxxxxx" if v is None else f"{v:08x}"
                                          for v in pair) + "\n")


# ---- Residual step at aligned switches ----

class ResidualError(RuntimeError):
    pass


def switch_residuals(case, link, result):
    """Timing and phase step of the output at every switch to a READY standby.

    The steps are taken from the channel's truth at the switch tick, as the
    switch statistic takes them. A switch at which either branch is below
    the pilot SNR floor is listed but not held to the bar.
    """
    rx = result.receiver
    rows = []
    for carrier in case.channel.carriers:
        for epoch in rx.epochs(rx.host):
            run = rx.run_lane(carrier, epoch, rx.host)
            output = run["output"]
            aligned = [(tick, branch) for tick, branch, hit in output.switches if not hit]
            if not aligned:
                continue
            p = np.concatenate([block for _, block in run["lane"].positions])
            theta = np.concatenate([block for _, block in run["lane"].phases])
            for tick, branch in aligned:
                when = float(output.time[tick])
                old, new = 1 - branch, branch
                states = [measure.AlignerState(b, int(p[tick, b]), int(theta[tick, b]))
                          for b in (old, new)]
                near = [float(link.index_at_time(b, when)) - 2000.0 for b in (old, new)]
                step = measure.switch_step(link, carrier, *states, *near)
                snr = [float(link.pilot_snr_db(b, when)) for b in range(2)]
                rows.append(dict(carrier=carrier, tick=int(tick), time=when, branch=new,
                                 timing=step.timing, phase=step.phase, snr=snr,
                                 held=min(snr) >= FLOOR_DB - 0.01))
    return rows


def check_residuals(rows, enforce):
    """Report every aligned switch, and raise on a step beyond the bar if asked."""
    failures = []
    for row in rows:
        text = (f"carrier {row['carrier']} switch to branch {row['branch']} at tick "
                f"{row['tick']} ({row['time'] * 1e6:.1f} us): residual {row['timing']:+.4f} "
                f"sample, {row['phase']:+.3f} degree, pilot SNR "
                f"{row['snr'][0]:.0f}/{row['snr'][1]:.0f} dB")
        if not row["held"]:
            text += ", below the floor"
        elif abs(row["timing"]) > STEP_BAR or abs(row["phase"]) > PHASE_BAR:
            failures.append(text)
            text += ", beyond the bar"
        print(f"  {text}")
    if failures and enforce:
        raise ResidualError(f"{len(failures)} aligned switches beyond {STEP_BAR:.5f} sample "
                            f"or {PHASE_BAR:.0f} degree: " + "; ".join(failures))


# ---- Driver ----

def build(name, out_dir=OUT_DIR, draw=0):
    started = time.time()
    case = cases.load(name, draw=draw)
    link = channel.Channel(case.channel)
    directory = os.path.join(out_dir, name)
    os.makedirs(directory, exist_ok=True)

    sent = []
    for branch in range(2):
        frames = link.frames(branch)
        words, flat, events = link_words(frames)
        write_link(directory, branch, words, events)
        sent.append(receiver.SentLink(branch=branch, frames=frames, words=words,
                                      flat=flat, events=events))

    result = receiver.run(case, link, sent)
    for stale in os.listdir(directory):
        if stale.startswith("capture") and stale.endswith(".txt"):
            os.remove(os.path.join(directory, stale))
    if any(a.model or a.op in ("DMA", "CR") for a in case.host):
        top = TopModel(case, result)
        top.fill()
        write_images(directory, top.images)
    write_expected(directory, result)
    write_host(directory, result.host)
    write_case(directory, case, result)

    total = sum(len(s) for segments in result.segments for s in segments)
    print(f"{name}: {total} expected samples, {len(result.host)} host accesses, "
          f"{time.time() - started:.1f} s")
    for line in case.drawn:
        print(f"  drawn {line}")
    for branch in range(2):
        for first, delay in link.delay_segments[branch][1:]:
            frame = int(channel.frame_of_index(first))
            print(f"  fe{branch}: path delay {delay:g} samples from frame {frame} "
                  f"(index {first})")
        for first, phase in link.phase_segments[branch][1:]:
            frame = int(channel.frame_of_index(first))
            print(f"  fe{branch}: carrier phase {phase:g} degrees from frame {frame} "
                  f"(index {first})")
        for first, snr in link.snr_segments[branch][1:]:
            frame = int(channel.frame_of_index(first))
            print(f"  fe{branch}: pilot SNR {snr:g} dB from frame {frame} (index {first})")
    for line in result.report:
        print(f"  {line}")
    check_residuals(switch_residuals(case, link, result), case.residual_check)
    return result


def main():
    parser = argparse.ArgumentParser(description="write top-level test vectors")
    parser.add_argument("case", help="case name or 'all'")
    parser.add_argument("--out", default=OUT_DIR)
    parser.add_argument("--draw", type=int, default=int(os.environ.get("CASE_DRAW", "0")),
                        help="another draw of the values given as ranges (CASE_DRAW)")
    args = parser.parse_args()
    names = cases.case_names() if args.case == "all" else [args.case]
    # A residual beyond the bar is found after every vector file is written,
    # so it exits with 3 and the testbench still runs the case.
    failed = 0
    residual = 0
    for name in names:
        try:
            build(name, args.out, args.draw)
        except ResidualError as error:
            print(f"{name}: ERROR {error}")
            residual += 1
        except (cases.CaseError, receiver.ModelError) as error:
            print(f"{name}: ERROR {error}")
            failed += 1
    return 1 if failed else 3 if residual else 0


if __name__ == "__main__":
    sys.exit(main())
