# ============================================================================
# snr.py
# Pilot quality gain, per-pilot quality and its average
# ============================================================================

import argparse
import pathlib

import numpy as np

from model import signal

ROOT = pathlib.Path(__file__).resolve().parent.parent
GAIN_FILE = ROOT / "rtl" / "lane" / "quality_gain.hex"

# ---- Quality ----

CORDIC_STEPS  = 16
LOG_TABLE     = [int(round(64 * np.log2(1 + m / 64))) for m in range(64)]
SIDE_WEIGHT   = 3                # early and late weight in the signal energy
SIGNAL_SHIFT  = 24
QUALITY_MUL   = 771              # 0.25 dB steps per 1/64 of log2, 2^-12
QUALITY_SHIFT = 12
QUALITY_LIMIT = 80               # 20 dB, above which the estimate scatters
ENERGY_FIRST  = 4                # window energy over prompt ticks 4 to 123
ENERGY_TICKS  = signal.PILOT_SAMPLES - 2 * ENERGY_FIRST

# ---- Gain table ----

# Nodes every 2^-6 turn of step around STEP_CENTRE and every 1/8 of the
# timing result. A row of the ROM holds one step node, 17 timing nodes used
# of 32 addresses.
STEP_CENTRE   = 1 << 23          # near the step of a pilot without carrier offset, 2^32 a turn
STEP_SHIFT    = 20               # step in 2^-12 turn
TIMING_SHIFT  = 6                # timing in 1/512
FRACTION_BITS = 6
STEP_NODES    = 12               # rows -12 to +12, 0.1875 turn (132 kHz)
TIMING_NODES  = 8                # columns -8 to +8, timing -1 to +1
GAIN_ROWS     = 2 * STEP_NODES + 1
GAIN_COLUMNS  = 2 * TIMING_NODES + 1
ROW_STRIDE    = 32
GAIN_WORDS    = GAIN_ROWS * ROW_STRIDE
GAIN_BITS     = 15
GAIN_LIMIT    = (1 << GAIN_BITS) - 1

# ---- Average ----

AVERAGE_SHIFT = 4                # exponential average of 2^-4 per pilot
AVERAGE_BITS  = 8                # fraction bits of the average


def wrap32(value):
    return ((int(value) + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def log_fixed(value):
    """64 * log2(value) for value >= 1, with a 6-bit mantissa table."""
    exponent = int(value).bit_length() - 1
    mantissa = ((int(value) << 6) >> exponent) & 63
    return 64 * exponent + LOG_TABLE[mantissa]


# ============================================================================
# ---- Gain table ----
# ============================================================================

def _noiseless(turns, delays):
    """Step (turns), timing and window energy per weighted square of noiseless pilots.

    turns and delays are arrays of the same length: the carrier offset in
    turns per tick and the pilot delay in samples, late positive.
    """
    from model.lane_control import REF_I, REF_Q
    reference = REF_I - 1j * REF_Q
    gain = np.prod(np.sqrt(1.0 + 2.0 ** (-2 * np.arange(CORDIC_STEPS))))
    ticks = np.arange(-1, signal.PILOT_SAMPLES + 1)
    half = signal.PILOT_HALF
    t = (ticks[None, :] - np.asarray(delays, dtype=float)[:, None]) / signal.SAMPLES_PER_SYMBOL
    wave = signal.shaped_samples(signal.pilot_symbols(), t.ravel()).reshape(t.shape)
    wave = wave * np.exp(2j * np.pi * np.asarray(turns, dtype=float)[:, None] * ticks[None, :])
    lags = [np.abs(wave[:, lag:lag + signal.PILOT_SAMPLES] @ reference) * gain for lag in range(3)]
    first = wave[:, 1:1 + half] @ reference[:half]
    second = wave[:, 1 + half:1 + 2 * half] @ reference[half:]
    weighted = lags[1] ** 2 + SIDE_WEIGHT * (lags[0] ** 2 + lags[2] ** 2)
    energy = np.sum(np.abs(wave[:, 1 + ENERGY_FIRST:1 + ENERGY_FIRST + ENERGY_TICKS]) ** 2, axis=1)
    timing = (lags[2] - lags[0]) / (lags[2] + lags[0])
    step = np.angle(second / first) / (2 * np.pi)
    return step, timing, energy / weighted


def derive_gain_table(spacing=0.01, reach=1.25, rows=None):
    """Window energy per weighted square at every node, 2^-24, rows by step.

    For each step node the carrier offset is solved at every delay of a fine
    grid, and the ratio is interpolated at the timing nodes along the
    monotonic part of the timing curve around zero delay. Nodes beyond the
    timing that a pilot can give continue the last slope, so that the
    interpolation stays smooth at the edge of the lane's range. rows, if
    given, picks the rows to derive.
    """
    rows = np.arange(GAIN_ROWS) if rows is None else np.asarray(rows)
    delays = np.arange(-reach, reach + spacing / 2, spacing)
    nodes = (rows - STEP_NODES) * 2.0 ** -FRACTION_BITS
    target = np.repeat(nodes + STEP_CENTRE / 2.0 ** 32, delays.size)
    delay = np.tile(delays, nodes.size)
    turns = target / signal.PILOT_HALF
    for _ in range(4):
        step, _, _ = _noiseless(turns, delay)
        moved, _, _ = _noiseless(turns + 1e-6, delay)
        turns = turns + (target - step) * 1e-6 / (moved - step)
    _, timing, ratio = _noiseless(turns, delay)
    timing = timing.reshape(nodes.size, delays.size)
    ratio = ratio.reshape(timing.shape)

    columns = (np.arange(GAIN_COLUMNS) - TIMING_NODES) / float(TIMING_NODES)
    table = np.zeros((rows.size, GAIN_COLUMNS))
    centre = int(np.argmin(np.abs(delays)))
    for row in range(rows.size):
        curve = timing[row]
        low = high = centre
        while low > 0 and curve[low - 1] < curve[low]:
            low -= 1
        while high < curve.size - 1 and curve[high + 1] > curve[high]:
            high += 1
        reached = (columns >= curve[low]) & (columns <= curve[high])
        table[row, reached] = np.interp(columns[reached], curve[low:high + 1],
                                        ratio[row, low:high + 1])
        for column in np.flatnonzero(columns < curve[low])[::-1]:
            table[row, column] = 2 * table[row, column + 1] - table[row, column + 2]
        for column in np.flatnonzero(columns > curve[high]):
            table[row, column] = 2 * table[row, column - 1] - table[row, column - 2]
    table = np.round(table * 2 ** SIGNAL_SHIFT)
    return np.clip(table, 1, GAIN_LIMIT).astype(np.int64)


def gain_lines(table):
    rule = "// " + "=" * 76
    lines = [rule, "// quality_gain.hex", "// Quality gain by step and timing, generated by model/snr.py",
             rule]
    for row in range(GAIN_ROWS):
        for column in range(ROW_STRIDE):
            value = int(table[row, column]) if column < GAIN_COLUMNS else 0
            lines.append(f"{value:04x}")
    return lines


def load_gain_table(path=GAIN_FILE):
    words = [int(line, 16) for line in pathlib.Path(path).read_text().splitlines()
             if line.strip() and not line.startswith("//")]
    if len(words) != GAIN_WORDS:
        raise RuntimeError(f"{path} holds {len(words)} words, {GAIN_WORDS} expected")
    table = np.array(words, dtype=np.int64).reshape(GAIN_ROWS, ROW_STRIDE)
    return table[:, :GAIN_COLUMNS]


GAIN_TABLE = load_gain_table() if GAIN_FILE.exists() else None


# ============================================================================
# ---- Per-pilot quality ----
# ============================================================================

def gain_position(step, timing):
    """Row, step fraction, column and timing fraction of the gain interpolation."""
    position = wrap32(int(step) - STEP_CENTRE) >> STEP_SHIFT
    reach = STEP_NODES << FRACTION_BITS
    position = max(-reach, min(reach - 1, position)) + reach
    column = (int(timing) >> TIMING_SHIFT) + (TIMING_NODES << FRACTION_BITS)
    mask = (1 << FRACTION_BITS) - 1
    return (position >> FRACTION_BITS, position & mask,
            column >> FRACTION_BITS, column & mask)


def _lerp(near, far, fraction):
    return near + (((far - near) * fraction) >> FRACTION_BITS)


def signal_gain(step, timing, table=None):
    """Bilinear gain at the measured step and timing, 2^-24."""
    table = GAIN_TABLE if table is None else table
    if table is None:
        raise RuntimeError(f"{GAIN_FILE} is missing, run python3 -m model.snr")
    row, across, column, along = gain_position(step, timing)
    near = _lerp(int(table[row, column]), int(table[row, column + 1]), along)
    far = _lerp(int(table[row + 1, column]), int(table[row + 1, column + 1]), along)
    return _lerp(near, far, across)


def quality_of(early, prompt, late, energy, step, timing):
    """Pilot SNR in 0.25 dB steps from the three CORDIC magnitudes, energy, step and timing."""
    shift = max(0, max(int(early), int(prompt), int(late)).bit_length() - 17)
    early, prompt, late = (int(v) >> shift for v in (early, prompt, late))
    weighted = prompt * prompt + SIDE_WEIGHT * (early * early + late * late)
    signal_part = (weighted * signal_gain(step, timing)) >> SIGNAL_SHIFT
    total = int(energy) >> (2 * shift)
    noise_part = max(total - signal_part, 1)
    signal_part = max(signal_part, 1)
    difference = log_fixed(signal_part) - log_fixed(noise_part)
    return max(0, min(QUALITY_LIMIT, (difference * QUALITY_MUL) >> QUALITY_SHIFT))


# ============================================================================
# ---- Average ----
# ============================================================================

class Average:
    """Median of the last three pilots, then an exponential average, one branch."""

    def __init__(self, shift=AVERAGE_SHIFT):
        self.shift = shift
        self.history = [0, 0]
        self.total = 0

    @property
    def value(self):
        return (self.total + (1 << (AVERAGE_BITS - 1))) >> AVERAGE_BITS

    def update(self, quality):
        quality = int(quality)
        middle = sorted([quality] + self.history)[1]
        self.history = [quality, self.history[0]]
        self.total += ((middle << AVERAGE_BITS) - self.total) >> self.shift
        return self.value


# ============================================================================
# ---- Spread and equal-branch study ----
# ============================================================================

STUDY_OFFSETS = (-100e3, -50e3, 0.0, 50e3, 100e3)
STUDY_REACH   = 0.8              # pilot position range in the window, samples
LANE_TIMING   = 0.83             # timing result at the slip plus one frame of drift
SWITCH_MARGIN = 12
SWITCH_HOLD   = 4


def _shared_data(rng):
    from model import stats
    data = signal.qam_constellation(64)[rng.integers(0, 64, (1, 2 * stats.GUARD
                                                              + signal.PILOT_SYMBOLS))]
    data[:, stats.GUARD:stats.GUARD + signal.PILOT_SYMBOLS] = signal.pilot_symbols()
    return data


def pilot_pair(rng, snr_db, delay, cfo_hz, measure=None):
    """Quality of two branches that share data, position and offset, independent noise."""
    from model import stats
    from model.lane_control import pilot_measurement
    measure = measure or (lambda z: pilot_measurement(z).quality)
    data = _shared_data(rng)
    result = []
    for _ in range(2):
        codes, _ = stats.pilot_windows(rng, 1, -delay, snr_db, cfo_hz, data=data)
        z = np.stack([codes.real, codes.imag], axis=-1)[0].astype(np.int64) * stats.Z_GAIN
        result.append(measure(z))
    return result


def spread_point(arguments):
    """Per-pilot figures of one SNR and offset, positions uniform over the lane's range."""
    snr_db, cfo_hz, count, seed = arguments
    rng = np.random.default_rng([seed, int(snr_db), int(cfo_hz) + 200000])
    pairs = np.array([pilot_pair(rng, snr_db, rng.uniform(-STUDY_REACH, STUDY_REACH), cfo_hz)
                      for _ in range(count)]) / 4.0
    apart = np.abs(pairs[:, 0] - pairs[:, 1]) >= SWITCH_MARGIN / 4.0
    return (snr_db, cfo_hz, float(pairs.mean()), float(pairs[:, 0].std()),
            float(pairs.min()), float(np.percentile(pairs, 1)), float(apart.mean()))


def equal_branches(arguments):
    """Quality switches between two aligned branches of equal SNR over frames."""
    snr_db, frames, seed = arguments[:3]
    shift = arguments[3] if len(arguments) > 3 else AVERAGE_SHIFT
    rng = np.random.default_rng([seed, int(snr_db)])
    averages = [Average(shift), Average(shift)]
    active, hold, switches = 0, 0, 0
    raw_active, raw_hold, raw_switches = 0, 0, 0
    raw_apart = 0
    largest = 0
    segment = frames // len(STUDY_OFFSETS)
    for frame in range(frames):
        cfo_hz = STUDY_OFFSETS[min(frame // segment, len(STUDY_OFFSETS) - 1)]
        phase = (frame % 1000) / 1000.0
        delay = STUDY_REACH * (4.0 * abs(phase - 0.5) - 1.0)
        pair = pilot_pair(rng, snr_db, delay, cfo_hz)
        raw_apart += abs(pair[0] - pair[1]) >= SWITCH_MARGIN
        raw_better = pair[1 - raw_active] >= pair[raw_active] + SWITCH_MARGIN
        raw_hold = raw_hold + 1 if raw_better else 0
        if raw_hold >= SWITCH_HOLD:
            raw_switches += 1
            raw_active, raw_hold = 1 - raw_active, 0
        values = [averages[x].update(pair[x]) for x in range(2)]
        standby = 1 - active
        largest = max(largest, abs(values[0] - values[1]))
        better = values[standby] >= values[active] + SWITCH_MARGIN
        hold = hold + 1 if better else 0
        if hold >= SWITCH_HOLD:
            switches += 1
            active, hold = standby, 0
    return snr_db, frames, switches, raw_apart, largest, raw_switches


def gain_error(step_hz=5e3, spacing=0.01):
    """Largest gain error against the noiseless pilot's own ratio in the lane's range.

    The range runs out from zero delay while the timing result rises and
    stays within LANE_TIMING, at offsets up to 100 kHz.
    """
    delays = np.arange(-1.0, 1.0 + spacing / 2, spacing)
    centre = int(np.argmin(np.abs(delays)))
    worst = 0.0
    for cfo_hz in np.arange(-100e3, 100e3 + step_hz / 2, step_hz):
        step, timing, ratio = _noiseless(np.full(delays.size, cfo_hz / signal.SAMPLE_RATE), delays)
        low = high = centre
        while low > 0 and timing[low - 1] < timing[low] and abs(timing[low - 1]) <= LANE_TIMING:
            low -= 1
        while (high < delays.size - 1 and timing[high + 1] > timing[high]
               and abs(timing[high + 1]) <= LANE_TIMING):
            high += 1
        for i in range(low, high + 1):
            gain = signal_gain(int(round(step[i] * 2 ** 32)), int(np.trunc(timing[i] * 32768)))
            worst = max(worst, abs(gain / (ratio[i] * 2 ** SIGNAL_SHIFT) - 1.0))
    return worst


def study(jobs, seed, count, frames, shift=AVERAGE_SHIFT):
    import multiprocessing
    points = [(snr_db, cfo_hz, count, seed) for snr_db in (15, 20, 25, 30)
              for cfo_hz in STUDY_OFFSETS]
    with multiprocessing.Pool(jobs) as pool:
        spread = pool.map(spread_point, points) if count else []
        equal = pool.map(equal_branches, [(snr_db, frames, seed, shift) for snr_db in (20, 25, 30)])
    print(f"gain error in the lane's range, offsets to 100 kHz: {gain_error() * 100:.2f}% at most")
    if spread:
        print(f"per-pilot quality, {count} pilot pairs a point, position uniform over "
              f"+-{STUDY_REACH} sample")
        print("  SNR  offset    mean    std     min     p1   pairs 3 dB apart")
    for snr_db, cfo_hz, mean, std, low, p1, apart in spread:
        print(f"  {snr_db:3.0f} {cfo_hz / 1e3:+5.0f} kHz {mean:6.2f} {std:6.2f} {low:6.2f} "
              f"{p1:6.2f}   {apart * 100:5.2f}%")
    print(f"equal branches, MARGIN {SWITCH_MARGIN}, HOLD {SWITCH_HOLD}, average 2^-{shift} "
          f"after a median of three")
    for snr_db, count_frames, switches, raw_apart, largest, raw_switches in equal:
        print(f"  {snr_db:3.0f} dB  {count_frames} frames  {switches} switches  "
              f"largest difference {largest / 4.0:.2f} dB  "
              f"per-pilot pairs 3 dB apart {raw_apart}, "
              f"{raw_switches} switches on the per-pilot quality")
    return sum(item[2] for item in equal)


# ============================================================================
# ---- Fade scenarios of the switch statistic ----
# ============================================================================

def fade_scenarios(count, seed, jobs, carrier_frame=signal.CARRIER_FRAME):
    """Run the statistic's quality scenarios among its first count draws."""
    import multiprocessing
    from model import stats
    scenarios = [stats.draw_scenario(n, seed, carrier_frame) for n in range(count)]
    scenarios = [item for item in scenarios if item["kind"] == "quality"]
    with multiprocessing.Pool(jobs) as pool:
        records = pool.map(stats.run_scenario, scenarios, chunksize=1)
    print(f"fade scenarios     {len(records)} of the first {count} draws (seed {seed})")
    rows, failures = [], 0
    for record in records:
        if record["error"] or not record["switches"]:
            failures += 1
            print(f"  scenario {record['number']}: {record['error'] or 'no switch'}")
            continue
        for item in record["switches"]:
            old = 1 - item["branch"]
            miss = (item["hit"] or abs(item["timing"]) > stats.STEP_BAR
                    or abs(item["phase"]) > stats.PHASE_BAR)
            rows.append((record["number"], item["snr"][old], item["snr"][item["branch"]],
                         item["timing"], item["phase"], miss))
            print(f"  scenario {record['number']:4d}  active {item['snr'][old]:5.1f} dB  "
                  f"standby {item['snr'][item['branch']]:5.1f} dB  timing {item['timing']:+.4f}  "
                  f"phase {item['phase']:+.3f}{'  MISS' if miss else ''}")
    if not rows:
        print("RESULT FAIL: no switch")
        return 1
    active = np.array([row[1] for row in rows])
    standby = np.array([row[2] for row in rows])
    above = active >= stats.FLOOR_DB - 0.01
    print(f"switches           {len(rows)}, scenarios without one {failures}")
    print(f"active at switch   median {np.median(active):.1f} dB, lowest {active.min():.1f}, "
          f"highest {active.max():.1f}")
    print(f"standby at switch  median {np.median(standby):.1f} dB, lowest {standby.min():.1f}")
    print(f"active at or above the {stats.FLOOR_DB:.0f} dB floor  {above.sum()} of {len(rows)} "
          f"({above.mean() * 100:.1f}%)")
    print(f"misses             {sum(row[5] for row in rows)}")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description="Write the quality gain ROM")
    parser.add_argument("--out", default=str(GAIN_FILE))
    parser.add_argument("--check", action="store_true",
                        help="fail if the file differs from what the derivation gives")
    parser.add_argument("--study", action="store_true",
                        help="print the per-pilot spread and the equal-branch switch count")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--pairs", type=int, default=1000)
    parser.add_argument("--frames", type=int, default=10000)
    parser.add_argument("--shift", type=int, default=AVERAGE_SHIFT,
                        help="average weight 2^-shift in the equal-branch runs")
    parser.add_argument("--equal-only", action="store_true",
                        help="run the equal branches alone")
    parser.add_argument("--fades", type=int, default=0,
                        help="run the quality scenarios among this many statistic draws")
    args = parser.parse_args()
    if args.fades:
        raise SystemExit(fade_scenarios(args.fades, args.seed, args.jobs))
    if args.study:
        switches = study(args.jobs, args.seed, 0 if args.equal_only else args.pairs, args.frames,
                         args.shift)
        raise SystemExit(1 if switches else 0)
    text = "\n".join(gain_lines(derive_gain_table())) + "\n"
    path = pathlib.Path(args.out)
    if args.check:
        if not path.exists() or path.read_text() != text:
            raise SystemExit(f"{path} is not what model/snr.py writes")
        print(f"{path} matches the model")
        return
    path.write_text(text)
    print(f"wrote {path}")


if __name__ == "__main__":
    main()
