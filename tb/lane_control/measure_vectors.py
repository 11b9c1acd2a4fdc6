# ============================================================================
# measure_vectors.py
# Window sums and their model results for lane_measure
# ============================================================================

import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import lane_control, signal, snr  # noqa: E402

LEVEL        = 512                # output sample code of a unit symbol
SAMPLE_RATE  = 45e6
ROW_HERTZ    = SAMPLE_RATE / lane_control.HALF_LEN * 2.0 ** -snr.FRACTION_BITS
OFFSET_LIMIT = 200e3              # beyond both clamped ends of the gain table
DELAY_LIMIT  = 1.2                # beyond both timing ends of the gain table
QUALITIES    = range(1, snr.QUALITY_LIMIT)
PILOT_LIMIT  = 20000


# ---- Window sums ----

def random_sums(rng, n, branch):
    """Unrelated window sums, which reach the corners of the arithmetic."""
    scale = 2 ** rng.uniform(8, 19) / (4 if (n + branch) % 3 == 0 else 1)
    sums = [int(v) for v in rng.normal(0, scale, 8)]

    # halves hold 64 terms of at most 4096, the full sums 128
    for i in range(8):
        limit = 1 << (18 if 2 <= i <= 5 else 19)
        sums[i] = int(np.clip(sums[i], -limit, limit))
    energy = min(int(abs(rng.normal(0, 1)) * 2 ** rng.uniform(16, 31)), (1 << 32) - 1)
    return sums, energy


def pilot_sums(rng, snr_db, offset_hz, delay, data=60):
    """Window sums of a shaped pilot between 64-QAM data, with noise and carrier offset."""
    points = signal.qam_constellation(64)
    symbols = np.concatenate([points[rng.integers(0, 64, data)], signal.pilot_symbols(),
                              points[rng.integers(0, 64, data)]])
    ticks = np.arange(lane_control.WINDOW_TICKS)
    lag = (ticks - 1 - delay)[:, None] / signal.SAMPLES_PER_SYMBOL \
        - (np.arange(symbols.size) - data)[None, :]
    wave = (signal.rc_pulse(lag) * symbols[None, :]).sum(axis=1)
    wave = wave * np.exp(1j * (rng.uniform(0, 2 * np.pi) + 2 * np.pi * offset_hz * ticks / SAMPLE_RATE))

    taps = signal.rrc_taps()
    white = rng.standard_normal(ticks.size + taps.size - 1) \
        + 1j * rng.standard_normal(ticks.size + taps.size - 1)
    wave = wave + np.convolve(white * math.sqrt(0.5 / 10 ** (snr_db / 10)), taps, mode="valid")

    codes = np.stack([np.round(LEVEL * wave.real), np.round(LEVEL * wave.imag)], axis=1)
    z = np.clip(codes, -2048, 2047).astype(np.int64) << lane_control.WINDOW_SHIFT
    m = lane_control.pilot_measurement(z)
    return [*m.early, *m.half1, *m.half2, *m.late], m.energy


# ---- Vector lines ----

def fields_of(sums, energy):
    m = lane_control.measure_sums((sums[0], sums[1]), (sums[2], sums[3]),
                                  (sums[4], sums[5]), (sums[6], sums[7]), energy)
    gain = snr.signal_gain(m.step, m.timing)
    row, _, column, _ = snr.gain_position(m.step, m.timing)
    fields = [f"{v & 0x1FFFFF:06x}" for v in sums]
    fields += [f"{energy:08x}", f"{m.timing & 0xFFFF:04x}", f"{m.phase:08x}",
               f"{m.step & 0xFFFFFFFF:08x}", f"{m.quality:02x}", f"{gain:04x}"]
    return fields, m.quality, row, column


def main():
    parser = argparse.ArgumentParser(description="Write lane_measure test vectors")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=400)
    args = parser.parse_args()
    rng = np.random.default_rng(5)
    lines = []

    for n in range(args.count):
        fields = []
        for branch in range(2):
            fields += fields_of(*random_sums(rng, n, branch))[0]
        lines.append(" ".join(fields))

    # Longest quality: largest shift of the magnitudes, and a noise of 1
    # that takes every normalization step.
    edge = [(1 << 19) - 1, 0, 1 << 18, 1 << 18, 1 << 18, -(1 << 18), 0, (1 << 19) - 1]
    for energy in (0, 1, (1 << 32) - 1):
        lines.append(" ".join(fields_of(edge, energy)[0] + fields_of(edge[::-1], energy)[0]))

    # Pilots over the quality range, every row and every column of the gain
    # table. A row is aimed at through the carrier offset, a column through
    # the delay, and the SNR is swept so that the qualities follow from the
    # channel, not from chosen sums.
    rows = snr.GAIN_ROWS - 1
    columns = snr.GAIN_COLUMNS - 1
    missing_rows = set(range(rows))
    missing_columns = set(range(columns))
    missing_qualities = set(QUALITIES)
    pilots = 0
    pending = []
    while missing_rows or missing_columns or missing_qualities:
        if pilots == PILOT_LIMIT:
            sys.exit(f"measure_vectors: {pilots} pilots leave rows {sorted(missing_rows)}, "
                     f"columns {sorted(missing_columns)} and qualities "
                     f"{sorted(missing_qualities)} uncovered")
        offset = rng.uniform(-OFFSET_LIMIT, OFFSET_LIMIT)
        delay = rng.uniform(-DELAY_LIMIT, DELAY_LIMIT)
        snr_db = rng.uniform(-1, 30)
        if (missing_rows or missing_columns) and pilots % 2 == 0:
            if missing_rows:
                target = sorted(missing_rows)[(pilots // 2) % len(missing_rows)]
                offset = (target - snr.STEP_NODES + 0.5) * ROW_HERTZ
                if target in (0, rows - 1):
                    offset = math.copysign(OFFSET_LIMIT, offset)
            if missing_columns:
                target = sorted(missing_columns)[(pilots // 2) % len(missing_columns)]
                delay = (target - snr.TIMING_NODES + 0.5) / snr.TIMING_NODES
                if target in (0, columns - 1):
                    delay = math.copysign(DELAY_LIMIT, delay)
                offset = 0.0 if not missing_rows else offset
            snr_db = rng.uniform(20, 35)
        fields, quality, row, column = fields_of(*pilot_sums(rng, snr_db, offset, delay))
        missing_rows.discard(row)
        missing_columns.discard(column)
        missing_qualities.discard(quality)
        pending.append(fields)
        pilots += 1
        if len(pending) == 2:
            lines.append(" ".join(pending[0] + pending[1]))
            pending = []
    if pending:
        lines.append(" ".join(pending[0] + pending[0]))

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} vectors to {args.out}: {args.count} random, 3 longest, "
          f"{pilots} pilots over qualities 1 to {max(QUALITIES)}, gain rows 0 to {rows - 1} "
          f"and columns 0 to {columns - 1}")


if __name__ == "__main__":
    main()
