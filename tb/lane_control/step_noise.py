# ============================================================================
# step_noise.py
# Step test of the READY gear on noisy pilot pairs
# ============================================================================

import argparse
import pathlib
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import stats  # noqa: E402
from model.lane_control import (ALIAS_SHIFT, BASELINE_SHIFT, PULL_BOUND, PULL_GEAR,  # noqa: E402
                                SPREAD_FALL, SPREAD_FLOORS, SPREAD_RISE, STEP_GATE,
                                STEP_PHASE, STEP_QUALITY, STEP_TIMING, pilot_measurement)

TURN      = 1 << 32
BAR       = np.array([1024.0, TURN / 360.0])     # 1/32 sample and 1 degree, loop units
SETTLE    = 40
STEADY    = ((30, 30), (25, 25), (22, 22), (20, 20), (17, 30), (15, 30), (15, 15))
FALLS     = (9, 11, 13, 14, 15, 16, 17, 18, 20)
STEP_SNR  = ((90, 90), (30, 30), (25, 25), (22, 22), (20, 20))
OFFSETS   = (0.0, 100e3)
POSITIONS = (-0.6, -0.3, 0.0, 0.3, 0.6)
TIMING    = (0.035, 0.04, 0.05, 0.06, 0.07, 0.08, 0.10, 0.12)
PHASE     = (1.25, 1.5, 2.0, 2.5, 3.0, 4.0, 5.0)


def wrap(value):
    return ((value + (1 << 31)) % TURN) - (1 << 31)


def measure(codes):
    rows = []
    for window in codes:
        z = np.stack([window.real, window.imag], axis=1).astype(np.int64) * stats.Z_GAIN
        result = pilot_measurement(z)
        rows.append((result.timing, result.phase, result.quality, result.step))
    return np.array(rows, dtype=np.int64)


def pilot_pairs(job):
    """Relative timing, phase and half-to-half step as the loop forms them, and both qualities."""
    active_db, standby_db, offset, position, count = job
    rng = np.random.default_rng([active_db, standby_db, int(offset), int(position * 100) + 100])
    active, data = stats.pilot_windows(rng, count, position, active_db, offset)
    standby, _ = stats.pilot_windows(rng, count, position, standby_db, offset, data=data)
    a, s = measure(active), measure(standby)
    timing = s[:, 0] - a[:, 0]
    timing = timing + (timing >> 4) + (timing >> 5)
    return job, np.stack([timing, wrap(s[:, 1] - a[:, 1]), a[:, 2], s[:, 2],
                          wrap(s[:, 3] - a[:, 3])], axis=1)


def tables(pairs, count, jobs):
    work = [(a, s, offset, position, count) for a, s in pairs for offset in OFFSETS
            for position in POSITIONS]
    with ProcessPoolExecutor(jobs) as pool:
        results = list(pool.map(pilot_pairs, work))
    rows = {}
    for (a, s, offset, _, _), block in results:
        rows.setdefault((a, s, offset), []).append(block)
    return {key: np.concatenate(blocks) for key, blocks in rows.items()}


class Loop:
    """READY gear loop of many standbys, with the lane's step test in integers.

    The loop moves the standby by 1/16 of each error, or by 1/4 when the
    test pulls. The discriminator is taken as exact, so a step reads in full
    and only the pilots' noise differs from frame to frame.
    """

    def __init__(self, runs):
        self.error = np.zeros((runs, 2))
        self.average = np.zeros(runs, dtype=np.int64)
        self.spread = np.zeros(runs, dtype=np.int64)
        self.recent = np.zeros((3, runs, 2), dtype=np.int64)
        self.recent_quality = np.full((3, runs), 80, dtype=np.int64)
        self.baseline = np.zeros((runs, 2), dtype=np.int64)
        self.quality = np.full(runs, 320, dtype=np.int64)
        self.ready = np.ones(runs, dtype=bool)
        self.returned = np.full(runs, -1)

    def frame(self, number, rows, rng, test=True):
        pick = rows[rng.integers(0, len(rows), len(self.ready))]
        measured = np.rint(self.error).astype(np.int64) + pick[:, :2]
        measured[:, 1] = wrap(measured[:, 1])
        low = np.minimum(pick[:, 2], pick[:, 3])
        self.quality += ((low << 2) - self.quality) >> 2

        residual = np.abs(wrap(pick[:, 4] - self.average))
        shift = np.where(residual > self.spread, SPREAD_RISE, SPREAD_FALL)
        self.spread += (residual - self.spread) >> shift
        self.average += (pick[:, 4] - self.average) >> ALIAS_SHIFT
        total = measured + self.recent.sum(axis=0)
        total -= self.baseline << 2
        self.baseline += (self.recent[2] - self.baseline) >> BASELINE_SHIFT
        self.recent = np.concatenate([measured[None], self.recent[:2]])

        window = np.minimum(low, self.recent_quality.min(axis=0))
        self.recent_quality = np.concatenate([low[None], self.recent_quality[:2]])
        spread = self.spread.copy()
        for below, least in SPREAD_FLOORS:
            spread = np.where(window < below, np.maximum(spread, least), spread)
        bound = np.stack([np.maximum(STEP_TIMING, (spread >> 14) + (spread >> 16) + (spread >> 17)),
                          np.maximum(STEP_PHASE, spread + (spread >> 2) + (spread >> 3))], axis=1)
        tested = (self.quality >= STEP_QUALITY << 2) & (window >= STEP_GATE)
        found = (np.abs(total) > bound << 2).any(axis=1) & tested
        pull = (np.abs(total) << 4 > (bound << 2) * PULL_BOUND) & (tested & ~found)[:, None]
        if test:
            self.returned[found & self.ready] = number
            self.ready &= ~found
        self.error -= measured / np.where(pull, 2.0 ** PULL_GEAR, 16.0)

    def over_bar(self):
        return self.ready & (np.abs(self.error) > BAR).any(axis=1)


def false_rate(rows, frames, runs, rng):
    loop = Loop(runs)
    for number in range(frames):
        loop.frame(number, rows, rng, test=number >= SETTLE)
    tested = np.where(loop.returned < 0, frames, loop.returned) - SETTLE
    return np.count_nonzero(loop.returned >= 0) / tested.sum()


def fade_rate(rows, offset, slope, runs, rng):
    """Share of standbys returned while the active fades from 30 to 10 dB."""
    loop = Loop(runs)
    frames = SETTLE + int(20 / slope) + 30
    for number in range(frames):
        level = max(10, 30 - int(max(0, number - SETTLE) * slope))
        loop.frame(number, rows[(level, 25, offset)], rng, test=number >= SETTLE)
    return np.count_nonzero(loop.returned >= 0) / runs


def fall_rate(rows, level, offset, runs, rng):
    """Share of standbys returned in 30 frames after the active falls at once from 30 dB."""
    loop = Loop(runs)
    for number in range(SETTLE + 30):
        loop.frame(number, rows[(30 if number < SETTLE else level, 30, offset)], rng,
                   test=number >= SETTLE)
    return np.count_nonzero(loop.returned >= 0) / runs


def step_misses(rows, step, runs, rng):
    """Share of standbys READY and beyond the bar after the 5th and the 8th frame."""
    loop = Loop(runs)
    over = []
    for number in range(SETTLE + 8):
        if number == SETTLE:
            loop.error += step
        loop.frame(number, rows, rng)
        if number >= SETTLE:
            over.append(loop.over_bar())
    return [float(over[first - 1].mean()) for first in (5, 8)]


def main():
    parser = argparse.ArgumentParser(prog="python3 tb/lane_control/step_noise.py")
    parser.add_argument("--pairs", type=int, default=1500, help="pilot pairs a point")
    parser.add_argument("--frames", type=int, default=1500)
    parser.add_argument("--runs", type=int, default=2000)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    rng = np.random.default_rng(2026)

    rows = tables(STEADY + STEP_SNR, args.pairs, args.jobs)
    print("Returns on noise a frame")
    print("SNR (dB)    0 kHz     100 kHz")
    for a, s in STEADY:
        rates = [false_rate(rows[(a, s, offset)], args.frames, args.runs, rng) for offset in OFFSETS]
        print(f"{a:3d}/{s:3d}   {rates[0]:8.1e}  {rates[1]:8.1e}")

    fades = tables(tuple((level, 25) for level in range(10, 31)), args.pairs // 3, args.jobs)
    print("\nReturns in a fade of the active from 30 to 10 dB, standby at 25 dB")
    for offset in OFFSETS:
        for slope in (1.0, 0.5):
            share = fade_rate(fades, offset, slope, args.runs, rng)
            print(f"{offset / 1e3:4.0f} kHz  {slope:.1f} dB a frame  {share:.4f}")

    falls = tables(tuple((level, 30) for level in FALLS + (30,)), args.pairs // 3, args.jobs)
    print("\nReturns in 30 frames after the active falls at once from 30 dB, standby at 30 dB")
    for offset in OFFSETS:
        shares = [fall_rate(falls, level, offset, args.runs, rng) for level in FALLS]
        print(f"{offset / 1e3:4.0f} kHz  " + "  ".join(f"{level}:{share:.4f}"
                                                       for level, share in zip(FALLS, shares)))

    print("\nREADY and beyond the bar after the 5th / 8th measured frame after a step")
    for a, s in STEP_SNR:
        for offset in OFFSETS:
            if a == 90 and offset:
                continue
            table = rows[(a, s, offset)]
            parts = []
            for size in TIMING:
                shares = step_misses(table, np.array([size * 32768, 0.0]), args.runs // 2, rng)
                parts.append(f"{size:.3f}:" + "/".join(f"{x:.2f}" for x in shares))
            print(f"{a}/{s} dB {offset / 1e3:3.0f} kHz timing (sample)  " + "  ".join(parts))
            parts = []
            for size in PHASE:
                shares = step_misses(table, np.array([0.0, size * BAR[1]]), args.runs // 2, rng)
                parts.append(f"{size:.2f}:" + "/".join(f"{x:.2f}" for x in shares))
            print(f"{a}/{s} dB {offset / 1e3:3.0f} kHz phase (degree)  " + "  ".join(parts))


if __name__ == "__main__":
    main()
