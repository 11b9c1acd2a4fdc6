# ============================================================================
# step_noise.py
# Relocks on noise from the step bounds rule
# ============================================================================

import argparse
import pathlib
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import stats  # noqa: E402
from model.lane_control import (STEP_FRAMES, STEP_PHASE, STEP_QUALITY, STEP_TIMING,  # noqa: E402
                                pilot_measurement)

PAIRS     = ((90, 90), (30, 30), (25, 25), (22, 22), (21, 21), (20, 20), (17, 30), (15, 30),
             (12, 30))
OFFSETS   = (0.0, 100e3)
POSITIONS = (-0.75, -0.4, 0.0, 0.4, 0.75)


def measure(codes):
    rows = []
    for window in codes:
        z = np.stack([window.real, window.imag], axis=1).astype(np.int64) * stats.Z_GAIN
        result = pilot_measurement(z)
        rows.append((result.timing, result.phase, result.quality))
    return np.array(rows, dtype=np.int64)


def pilot_pairs(job):
    """Relative timing and phase, as the loop scales them, and both qualities."""
    active_db, standby_db, offset, position, count = job
    rng = np.random.default_rng([active_db, standby_db, int(offset), int(position * 100) + 100])
    active, data = stats.pilot_windows(rng, count, position, active_db, offset)
    standby, _ = stats.pilot_windows(rng, count, position, standby_db, offset, data=data)
    a, s = measure(active), measure(standby)
    timing = s[:, 0] - a[:, 0]
    timing = timing + (timing >> 4) + (timing >> 5)
    phase = ((s[:, 1] - a[:, 1] + (1 << 31)) % (1 << 32)) - (1 << 31)
    return job, np.stack([timing, phase, a[:, 2], s[:, 2]], axis=1)


def relocks(rows, frames, rng):
    """Returns to the relock stage and counted frames over independent frames."""
    pick = rows[rng.integers(0, len(rows), frames)]
    average, off, count, counted = 80 << 2, 0, 0, 0
    for timing, phase, quality_a, quality_s in pick:
        average += ((min(quality_a, quality_s) << 2) - average) >> 2
        if average < STEP_QUALITY << 2:
            continue
        counted += 1
        off = off + 1 if abs(timing) > STEP_TIMING or abs(phase) > STEP_PHASE else 0
        if off >= STEP_FRAMES:
            count += 1
            off = 0
    return count, counted


def main():
    parser = argparse.ArgumentParser(prog="python3 tb/lane_control/step_noise.py")
    parser.add_argument("--pairs", type=int, default=400, help="pilot pairs a point")
    parser.add_argument("--frames", type=int, default=200000)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    jobs = [(a, s, offset, position, args.pairs) for a, s in PAIRS for offset in OFFSETS
            for position in POSITIONS]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(pilot_pairs, jobs))

    rng = np.random.default_rng(2026)
    table = {}
    for (a, s, offset, _, _), rows in results:
        table.setdefault((a, s, offset), []).append(relocks(rows, args.frames, rng))
    print("SNR (dB)   offset   counted   relocks a frame")
    for (a, s, offset), runs in table.items():
        frames = args.frames * len(runs)
        print(f"{a:3d}/{s:3d}    {offset / 1e3:4.0f} kHz   {sum(c for _, c in runs) / frames:6.3f}"
              f"    {sum(n for n, _ in runs) / frames:.1e}")


if __name__ == "__main__":
    main()
