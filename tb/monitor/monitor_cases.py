#!/usr/bin/env python3
# ============================================================================
# monitor_cases.py
# Random monitor stimulus and its check against the reference
# ============================================================================
#
# The stimulus is a list of operations, one a line, all fields hexadecimal:
#
#   0 idle v0 index0 sample0 flags0 v1 index1 sample1 flags1 up update snr0 snr1 q0 q1 commit
#       after `idle` quiet cycles, one cycle with these inputs (flags bit 0
#       restart, bit 1 hole; up holds until the next such line)
#   1 address checked    a read access, compared when checked is 1
#   2 address data       a write access
#   3 cycles             dp_rst for that many cycles
#   4 mark               the testbench logs its count of alarm rises
#
# The testbench logs "R address data hit checked" for every read and
# "M mark rises" for every mark.

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from monitor_model import (HISTORY_BASE, INDEX_SPAN, LIMIT_MASKS, LIMITS_BASE,  # noqa: E402
                           READINGS_BASE, LaneMonitor)

QUIET = 64              # cycles before a commit or a checked read
LEVELS = (0, 10, 84, 90, 96, 120, 300, 1400, 1440, 1460, 1500, 2000, None)


# ============================================================================
# ---- Stimulus ----
# ============================================================================

class Writer:
    """One branch's writer: window, index, holes and restarts."""

    def __init__(self, generator, frame, rate):
        self.random = generator
        self.frame = frame
        self.rate = rate
        self.up = False
        self.index = 0
        self.restart = False
        self.hole = False
        self.down_until = 0
        self.level = 90
        self.burst_until = 0

    def landing(self):
        choice = self.random.random()
        if choice < 0.3:
            block = self.random.randrange(INDEX_SPAN // self.frame)
            return block * self.frame + self.frame - self.random.randint(1, 3)
        if choice < 0.4:
            return INDEX_SPAN - self.random.randint(1, 40)
        return self.random.randrange(INDEX_SPAN)

    def sample_word(self):
        if self.level is None:
            i = self.random.choice((-2048, 2047, self.random.randint(-2048, 2047)))
            q = self.random.choice((-2048, 2047, self.random.randint(-2048, 2047)))
        else:
            i = max(-2048, min(2047, round(self.random.gauss(0, self.level))))
            q = max(-2048, min(2047, round(self.random.gauss(0, self.level))))
        return ((i & 0xFFF) << 12) | (q & 0xFFF)

    def step(self, cycle):
        """Advance one cycle. Return (valid, index, sample, flags)."""
        r = self.random
        if r.random() < 1 / 3000:
            self.level = r.choice(LEVELS)
        if not self.up:
            if cycle >= self.down_until and r.random() < 0.02:
                self.up = True
                self.index = self.landing()
                self.restart, self.hole = True, False
            return 0, 0, 0, 0
        event = r.random()
        if event < self.rate / 9000:
            self.up = False
            self.down_until = cycle + r.randint(20, 2500)
            return 0, 0, 0, 0
        if event < self.rate / 4500:
            self.index = self.landing()
            self.restart, self.hole = True, False
        elif event < self.rate / 1500:
            self.index = (self.index + r.randint(19, 160)) % INDEX_SPAN
            self.hole = not self.restart
        if cycle >= self.burst_until and r.random() < 1 / 2000:
            self.burst_until = cycle + r.randint(10, 120)
        rate = 1.0 if cycle < self.burst_until else 0.5
        if r.random() >= rate:
            return 0, 0, 0, 0
        flags = int(self.restart) | (int(self.hole) << 1)
        index = self.index
        self.restart = self.hole = False
        self.index = (self.index + 1) % INDEX_SPAN
        return 1, index, self.sample_word(), flags


def random_limits(r):
    return [
        r.choice((0, 40, 80, 128, 200, 255, r.randrange(256))),
        r.choice((0, 8, 30, 100, 255, r.randrange(256))),
        r.choice((0, 50, 64, 70, 80, 1000, 65535, r.randrange(65536))),
        r.choice((0, 1000, 11000, 16000, 16384, 17000, 30000, 65535, r.randrange(65536))),
        r.choice((0, 5, 16, 100, 20000, 65535, r.randrange(65536))),
        r.choice((0, 1, 8, 50, 400, 4095, r.randrange(4096))),
        r.choice((0, 2, 4, 50, 4095, r.randrange(4096))),
    ]


def generate(seed, frame, lane, cycles, aligned, events):
    r = random.Random(seed)
    writers = [Writer(r, frame, events), Writer(r, frame, events)]
    lines = []
    cycle = 0
    idle = 0
    next_update = r.randint(300, 3000)
    next_pause = r.randint(2000, 12000)
    marks = 0
    last_up = -1
    last_update = 0

    def access_lines(checked):
        for branch in range(2):
            base = READINGS_BASE + 0x20 * lane + 0x10 * branch
            for offset in range(16):
                lines.append(f"1 {base + offset:x} {checked:x}")
        for field in range(8):
            lines.append(f"1 {LIMITS_BASE + field:x} {checked:x}")
        other = (lane + 1 + r.randrange(3)) % 4
        lines.append(f"1 {READINGS_BASE + 0x20 * other + r.randrange(16):x} {checked:x}")
        lines.append(f"1 {HISTORY_BASE + 0x400 * other + r.randrange(1024):x} {checked:x}")
        for _ in range(12):
            lines.append(f"1 {HISTORY_BASE + 0x400 * lane + r.randrange(1024):x} {checked:x}")

    while cycle < cycles:
        if cycle >= next_pause:
            # Quiet window: checked reads, threshold writes, Go, resets
            lines.append(f"0 {idle + QUIET:x} 0 0 0 0 0 0 0 0 "
                         f"{writers[0].up | writers[1].up << 1:x} 0 0 0 0 0 0")
            idle = 0
            marks += 1
            lines.append(f"4 {marks:x}")
            access_lines(1)
            action = r.random()
            if action < 0.5:
                limits = random_limits(r)
                for field in r.sample(range(7), r.randint(1, 7)):
                    value = limits[field] if r.random() < 0.9 else r.randrange(65536)
                    lines.append(f"2 {LIMITS_BASE + field:x} {value:x}")
                if r.random() < 0.85:
                    lines.append(f"0 {QUIET:x} 0 0 0 0 0 0 0 0 "
                                 f"{writers[0].up | writers[1].up << 1:x} 0 0 0 0 0 1")
                access_lines(1)
            elif action < 0.58:
                lines.append(f"3 {r.randint(1, 8):x}")
                access_lines(1)
            next_pause = cycle + r.randint(2000, 20000)
            continue

        cycle += 1
        fields = [writers[x].step(cycle) for x in range(2)]
        if aligned:
            # Branch 1 writes the same indices in the same cycles, so that
            # both branches close their blocks together, and some SNR
            # updates fall in the cycle of a close.
            valid, index, _, flags = fields[0]
            writers[1].up = writers[0].up
            fields[1] = (valid, index, writers[1].sample_word() if valid else 0, flags)
            if (valid and index % frame == 0 and cycle >= max(next_update - 2000, last_update + 300)
                    and r.random() < 0.5):
                next_update = cycle
        update = 0
        snr = [0, 0]
        quality = [0, 0]
        if cycle >= next_update:
            update = 1
            snr = [r.choice((0, r.randrange(256))) for _ in range(2)]
            quality = [r.choice((0, r.randrange(256))) for _ in range(2)]
            last_update = cycle
            next_update = cycle + r.randint(300, 3000)

        # Host traffic that is not checked, so that the work in flight is
        # held up by accesses
        if r.random() < 1 / 150:
            lines.append(f"1 {READINGS_BASE + 0x20 * lane + r.randrange(32):x} 0")
        if r.random() < 1 / 400:
            lines.append(f"1 {HISTORY_BASE + 0x400 * lane + r.randrange(1024):x} 0")
        if r.random() < 1 / 3000:
            field = r.randrange(7)
            lines.append(f"2 {LIMITS_BASE + field:x} {random_limits(r)[field]:x}")

        up = writers[0].up | writers[1].up << 1
        active = fields[0][0] or fields[1][0] or update or up != last_up
        last_up = up
        if not active:
            idle += 1
            continue
        (v0, i0, s0, f0), (v1, i1, s1, f1) = fields
        lines.append(f"0 {idle:x} {v0:x} {i0:x} {s0:x} {f0:x} {v1:x} {i1:x} {s1:x} {f1:x} "
                     f"{up:x} {update:x} {snr[0]:x} {snr[1]:x} {quality[0]:x} {quality[1]:x} 0")
        idle = 0

    # Final check with the whole history
    lines.append(f"0 {QUIET:x} 0 0 0 0 0 0 0 0 {writers[0].up | writers[1].up << 1:x} 0 0 0 0 0 0")
    marks += 1
    lines.append(f"4 {marks:x}")
    access_lines(1)
    for address in range(1024):
        lines.append(f"1 {HISTORY_BASE + 0x400 * lane + address:x} 1")
    return lines


# ============================================================================
# ---- Check ----
# ============================================================================

def check(stimulus, log, frame, lane):
    model = LaneMonitor(frame, lane)
    results = [line.split() for line in Path(log).read_text().splitlines() if line.strip()]
    position = 0
    failures = []
    compared = skipped = marks = 0

    def next_result(kind):
        nonlocal position
        if position >= len(results):
            raise SystemExit(f"monitor_cases: log ended before a {kind} line")
        fields = results[position]
        position += 1
        if fields[0] != kind:
            raise SystemExit(f"monitor_cases: expected a {kind} line, found {' '.join(fields)}")
        return [int(field, 16) for field in fields[1:]]

    for number, text in enumerate(Path(stimulus).read_text().splitlines(), 1):
        fields = [int(field, 16) for field in text.split()]
        kind = fields[0]
        if kind == 0:
            _, _, v0, i0, s0, f0, v1, i1, s1, f1, up, update, snr0, snr1, q0, q1, commit = fields
            for x, (valid, index, sample, flags) in enumerate(((v0, i0, s0, f0), (v1, i1, s1, f1))):
                model.set_up(x, (up >> x) & 1)
                if valid:
                    model.sample(x, index, sample, flags & 1, flags >> 1 & 1)
            if update:
                model.snr_update((snr0, snr1), (q0, q1))
            if commit:
                model.commit()
        elif kind == 1:
            address, checked = fields[1:]
            got_address, data, hit, got_checked = next_result("R")
            if got_address != address or got_checked != checked:
                raise SystemExit(f"monitor_cases: line {number}: read of {address:04x} logged "
                                 f"as {got_address:04x}")
            if not checked:
                continue
            want_hit, want = model.read(address)
            if hit != int(want_hit):
                failures.append(f"line {number}: {address:04x} hit {hit}, expected {int(want_hit)}")
            if want is None:
                skipped += 1
            elif data != want:
                failures.append(f"line {number}: {address:04x} read {data:04x}, expected {want:04x}")
            compared += 1
        elif kind == 2:
            model.write(fields[1], fields[2])
        elif kind == 3:
            model.reset()
            for x in range(2):
                model.branches[x].up = False
        elif kind == 4:
            mark, rises = next_result("M")
            marks += 1
            if rises != model.rises:
                failures.append(f"mark {mark}: {rises} alarm rises, expected {model.rises}")
    if position != len(results):
        failures.append(f"{len(results) - position} log lines left over")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    totals = model.totals
    print(f"frame {frame} lane {lane}: {totals['closes']} blocks closed, {totals['full']} full, "
          f"{totals['records']} records, {totals['errors']} holes, {totals['losses']} losses, "
          f"{model.rises} alarm rises; {compared} reads compared ({skipped} unwritten history "
          f"words skipped) at {marks} marks, {len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate")
    make.add_argument("output")
    make.add_argument("--seed", type=int, required=True)
    make.add_argument("--frame", type=int, required=True)
    make.add_argument("--lane", type=int, required=True)
    make.add_argument("--cycles", type=int, required=True)
    make.add_argument("--aligned", action="store_true",
                      help="branch 1 writes the indices of branch 0 in the same cycles")
    make.add_argument("--events", type=float, default=1.0,
                      help="scale of the rates of holes, restarts and downs")
    test = commands.add_parser("check")
    test.add_argument("stimulus")
    test.add_argument("log")
    test.add_argument("--frame", type=int, required=True)
    test.add_argument("--lane", type=int, required=True)
    args = parser.parse_args()

    if args.command == "generate":
        lines = generate(args.seed, args.frame, args.lane, args.cycles, args.aligned, args.events)
        Path(args.output).write_text("\n".join(lines) + "\n")
        return 0
    return check(args.stimulus, args.log, args.frame, args.lane)


if __name__ == "__main__":
    sys.exit(main())
