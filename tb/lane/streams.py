# ============================================================================
# streams.py
# Synthetic branch streams and lane testbench files
# ============================================================================

import argparse
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from model import lane as lane_model                      # noqa: E402
from model.lane_if import INDEX_MOD                       # noqa: E402
from stub_control import StubControl                      # noqa: E402

DP_CLOCK     = lane_model.DP_CLOCK
FRAME_PERIOD = lane_model.FRAME_PERIOD
BAND         = 0.30
AMPLITUDE    = 500.0
DETECT_FRAMES = 10                 # clock stop to branch_down
RESYNC_FRAMES = 2                  # branch_down release to the first frame


# ---- Cases ----

@dataclass
class Case:
    name:          str
    frames:        int = 700
    carrier_frame: int = 512
    delay:         int = 1024
    offset:        tuple = (0.0, 0.0)
    phase:         tuple = (0, 0)
    ppm:           tuple = (0.0, 0.0)
    first_frame:   tuple = (4000, 4000)     # frame count of each branch's first frame
    start_time:    tuple = (2.0e-6, 4.0e-6)
    quality:       tuple = ((40, 40), (30, 30))
    quality_frame: int = 1 << 30
    quality_steps: tuple = ()                           # per-frame levels, cycled
    drop:          list = field(default_factory=list)    # (branch, frame, count) lost
    down:          list = field(default_factory=list)    # (branch, stop frame, release frame)
    commits:       list = field(default_factory=list)    # (frame, LaneConfig)
    check_offset:  bool = False                          # offset average against the truth


CASES = {
    "clean": Case("clean", quality=((40, 40), (30, 60)), quality_frame=14,
                  commits=[(180, lane_model.LaneConfig(delay=1024, force_branch=2, hold=2)),
                           (260, lane_model.LaneConfig(delay=1024, hold=2))]),
    "fraction": Case("fraction", offset=(0.0, 3.37), phase=(0, 0x3000_0000),
                     ppm=(0.0, 15.0), quality=((40, 20), (30, 50)), quality_frame=10,
                     commits=[(4, lane_model.LaneConfig(delay=1024, hold=3, margin=8))]),
    # The quality moves every frame, so that the median takes each of its
    # three inputs, and branch 1 stays 4 below branch 0.
    "hole": Case("hole", offset=(2.5, 0.0), phase=(0x1000_0000, 0),
                 drop=[(0, 250, 3)], ppm=(-10.0, 10.0),
                 quality_steps=tuple((20 + (37 * n) % 41, 16 + (37 * n) % 41) for n in range(41))),
    "loss": Case("loss", offset=(0.0, 7.75), phase=(0, 0x8000_0000),
                 down=[(0, 250, 400)], ppm=(12.0, -8.0)),
    "unaligned": Case("unaligned", offset=(1.25, 0.0), down=[(0, 120, 300)]),
    "host": Case("host", offset=(0.0, 0.5), phase=(0x4000_0000, 0),
                 commits=[(260, lane_model.LaneConfig(delay=1024, lockout=1, hold=2)),
                          (380, lane_model.LaneConfig(delay=1024, manual=True, quality_en=False,
                                                      hold=2)),
                          (470, lane_model.LaneConfig(delay=1024, margin=0, hold=0)),
                          (620, lane_model.LaneConfig(delay=1024, enable=False))]),
    # Branch 1 runs 5.3 frames behind, so each header pair joins an even and an odd count.
    "parity": Case("parity", offset=(0.0, 1.5), start_time=(2.0e-6, 2.0e-6 + 5.3 * FRAME_PERIOD),
                   check_offset=True),
    # The request waits for the standby through a later set without it.
    "manual": Case("manual", offset=(0.75, 0.0), phase=(0, 0x2000_0000), down=[(1, 150, 330)],
                   commits=[(240, lane_model.LaneConfig(delay=1024, manual=True, quality_en=False,
                                                        hold=2)),
                            (300, lane_model.LaneConfig(delay=1024, quality_en=False, margin=20,
                                                        hold=2))]),
}

OFFSET_TOLERANCE = 32              # mean, 1/256 sample
SPREAD_LIMIT     = 384             # pair differences, 1/256 sample


# ---- Streams ----

def carrier(length, seed):
    """Band-limited complex noise, as a spectrum over length samples."""
    rng = np.random.default_rng(seed)
    spectrum = rng.normal(size=length) + 1j * rng.normal(size=length)
    frequency = np.fft.fftfreq(length)
    spectrum[np.abs(frequency) > BAND] = 0
    level = np.sqrt(np.mean(np.abs(np.fft.ifft(spectrum)) ** 2))
    return spectrum * AMPLITUDE / level, frequency


def branch_samples(spectrum, frequency, offset, phase):
    delayed = np.fft.ifft(spectrum * np.exp(-2j * np.pi * frequency * offset))
    turned = delayed * np.exp(2j * np.pi * phase / 2 ** 32)
    iq = np.stack([turned.real, turned.imag], axis=1)
    return np.clip(np.rint(iq), -2048, 2047).astype(np.int64)


def build(case):
    """Model inputs, FIFO entries per branch, branch_down changes and commits."""
    frames = np.arange(case.frames)
    length = 1 << int(np.ceil(np.log2(20 * case.frames + 64)))
    spectrum, frequency = carrier(length, seed=sum(map(ord, case.name)))

    inputs, fifo, downs = [], [], []
    for x in range(2):
        counts = (case.first_frame[x] + frames) % 4096
        sizes = np.where(counts & 1, 19, 20)
        start_u = lane_model.frame_index(case.first_frame[x] + frames)
        start_u = start_u - start_u[0]
        period = FRAME_PERIOD * (1.0 + case.ppm[x] * 1e-6)
        times = case.start_time[x] + frames * period
        samples = branch_samples(spectrum, frequency, case.offset[x], case.phase[x])

        # Frames lost, and frames missing around a front-end restart
        keep = np.ones(case.frames, dtype=bool)
        for branch, first, count in case.drop:
            if branch == x:
                keep[first:first + count] = False
        down = []
        for branch, rise, fall in case.down:
            if branch == x:
                keep[rise:fall + RESYNC_FRAMES] = False
                down.append((float(times[rise + DETECT_FRAMES]), float(times[fall])))

        frame_samples = [samples[start_u[f]:start_u[f] + sizes[f]] for f in range(case.frames)]
        chosen = np.flatnonzero(keep)
        inputs.append(lane_model.BranchInput(
            time=times[chosen], count=counts[chosen], size=sizes[chosen],
            samples=np.concatenate([frame_samples[f] for f in chosen]), down=down))

        entries = []
        for f in chosen:
            cycle = int(np.ceil(times[f] * DP_CLOCK))
            entries.append((cycle, (1 << 35) | (int(sizes[f]) << 24) | (int(counts[f]) << 12)))
            for i, q in frame_samples[f]:
                entries.append((cycle, ((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF)))
        fifo.append(entries)
        for rise, fall in down:
            downs.append((int(np.ceil(rise * DP_CLOCK)), x, 1))
            downs.append((int(np.ceil(fall * DP_CLOCK)), x, 0))

    # Settings of the case, committed before the first frame
    commits = [lane_model.Commit(time=0.5e-6, cfg=lane_model.LaneConfig(delay=case.delay, hold=2))]
    commits += [lane_model.Commit(time=case.start_time[0] + frame * FRAME_PERIOD, cfg=cfg)
                for frame, cfg in case.commits]
    return inputs, fifo, sorted(downs), commits


def run_model(case):
    inputs, fifo, downs, commits = build(case)
    control = StubControl(case.carrier_frame, case.delay, offset=case.offset, phase=case.phase,
                          quality=case.quality, quality_frame=case.quality_frame,
                          quality_steps=case.quality_steps)
    lane = lane_model.Lane(case.carrier_frame, control=control)
    end = min(float(inputs[x].time[-1]) for x in range(2)) - 4.0e-6
    output = lane.run(inputs, commits, end_time=end)
    return output, control, fifo, downs, commits


# ---- Testbench files ----

def config_bits(cfg):
    return ((int(cfg.enable) << 34) | (cfg.force_branch << 32) | (cfg.lockout << 30)
            | (int(cfg.manual) << 29) | (int(cfg.quality_en) << 28) | (cfg.delay << 16)
            | (cfg.margin << 8) | cfg.hold)


def write_case(case, directory):
    output, control, fifo, downs, commits = run_model(case)
    directory.mkdir(parents=True, exist_ok=True)
    if not output.starts:
        raise RuntimeError(f"{case.name}: the lane never started")
    origin = output.starts[0][0]

    for x in range(2):
        (directory / f"fifo{x}.txt").write_text(
            "".join(f"{cycle} {data:09x}\n" for cycle, data in fifo[x]))
    (directory / "down.txt").write_text("".join(f"{c} {x} {v}\n" for c, x, v in downs))
    (directory / "commit.txt").write_text("".join(
        f"{int(np.ceil(c.time * DP_CLOCK))} 0 {config_bits(c.cfg):09x}\n" for c in commits))

    lines = [f"Q -1 {x} {control.quality[x].initial}" for x in range(2)]
    for record in control.log:
        kind = record[0]
        if kind == "START" and not any(line.startswith("S ") for line in lines):
            lines.append(f"S {record[2]} {record[3]}")
        elif kind == "CMD":
            _, tick, x, set_, p, r, theta, omega = record
            lines.append(f"C {tick - origin} {x} {set_} {p % (1 << 57):015x} {r & 0xFFFFFFFF:08x} "
                         f"{theta & 0xFFFFFFFF:08x} {omega & 0xFFFFFFFF:08x}")
        elif kind == "BOUNDARY":
            lines.append(f"B {record[1] - origin}")
        elif kind in ("READY", "QUALITY"):
            lines.append(f"{kind[0]} {record[1] - origin} {record[2]} {record[3]}")
    (directory / "replay.txt").write_text("\n".join(lines) + "\n")

    # Averaged SNR by tick from the start, for the check at every strobe
    (directory / "snr_ticks.txt").write_text("".join(
        f"{max(tick - origin, 0)} {x} {value}\n" for x in range(2)
        for tick, value in zip(output.snr[x].ticks, output.snr[x].values)))

    # What the control must see for every tick from the start on
    rows = []
    for block in control.seen:
        for i in range(block.n):
            tick = block.k0 + i
            if tick < origin:
                continue
            z = block.z[i]
            valid = int(block.valid[i, 0]) | int(block.valid[i, 1]) << 1
            read = [int(block.read_index[i, x]) if block.valid[i, x] else -1 for x in range(2)]
            allowed = (3 if block.allowed is None
                       else int(block.allowed[i, 0]) | int(block.allowed[i, 1]) << 1)
            rows.append(f"{tick - origin} {z[0, 0] & 0xFFFF:04x} {z[0, 1] & 0xFFFF:04x} "
                        f"{z[1, 0] & 0xFFFF:04x} {z[1, 1] & 0xFFFF:04x} {valid} "
                        f"{int(block.active[i])} {int(block.lost[i])} {allowed} "
                        f"{read[0]} {read[1]}\n")
    (directory / "ticks.txt").write_text("".join(rows))

    # Offset expected from arrival times and aligned positions
    if case.check_offset:
        lag = 19.5 * (case.start_time[0] - case.start_time[1]) / FRAME_PERIOD
        expected = int(round(256 * (lag - (case.offset[1] - case.offset[0]))))
        (directory / "offset.txt").write_text(f"expect {expected} {OFFSET_TOLERANCE} {SPREAD_LIMIT}\n")
    else:
        (directory / "offset.txt").write_text("none\n")

    # Averaged SNR changes up to the last word that the testbench compares
    last = int(np.flatnonzero(output.sent)[-1])
    (directory / "snr.txt").write_text("".join(
        f"{x} {value}\n" for x in range(2)
        for tick, value in zip(output.snr[x].ticks, output.snr[x].values) if tick <= last))

    words = output.word[output.sent]
    first = int(np.flatnonzero((words >> 30) & 1 == 0)[0])
    (directory / "expected.txt").write_text("".join(f"{w:08x}\n" for w in words[first:]))
    (directory / "case.txt").write_text(
        f"carrier_frame {case.carrier_frame}\ndelay {case.delay}\n"
        f"switches {output.switches}\nstarts {output.starts}\nloads {[l[0] for l in output.loads]}\n")
    return output


def main():
    parser = argparse.ArgumentParser(description="Write lane testbench files from the model")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    parser.add_argument("--out", default=str(ROOT / "build" / "lane_dp" / "cosim"))
    args = parser.parse_args()
    for name in args.cases:
        output = write_case(CASES[name], pathlib.Path(args.out) / name)
        print(f"{name}: {len(output.word)} ticks, switches {output.switches}")


if __name__ == "__main__":
    main()
