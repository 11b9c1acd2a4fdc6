# ============================================================================
# step_study.py
# READY and alignment after small timing and phase steps
# ============================================================================

import argparse
import pathlib
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from harness import TICK_RATE, alignment_error, run_lane  # noqa: E402
from model import channel as channel_model  # noqa: E402

BARS = {"timing": 1 / 32, "phase": 1.0}

# Channels: branch 1 delay, clocks (ppm), carrier offsets (Hz)
CHANNELS = [
    (16.0, (10, 10), (0, 0)),
    (6.3, (15, -15), (60e3, -40e3)),
    (12.7, (-8, 12), (-25e3, 30e3)),
    (9.55, (4, -18), (90e3, 0)),
]
TIMING_STEPS = (-0.12, -0.10, -0.08, -0.06, -0.05, -0.04, 0.04, 0.05, 0.06, 0.08, 0.10, 0.12)
PHASE_STEPS = (-2.5, -2.0, -1.5, 1.5, 2.0, 2.5)


def one(job):
    frame, channel, kind, step, snr, seed, first = job
    delay, ppm, cfo = channel
    frame_time = frame / TICK_RATE
    step_time = 2.4e-3 if frame == 2048 else 1.3e-3
    config = channel_model.ChannelConfig(duration=step_time + 50 * frame_time, carriers=(0,),
                                         carrier_frame=frame, seed=seed,
                                         frame_offset=(0, 518, 1034, 1552))
    config.branches[0] = channel_model.BranchConfig(snr_db=snr, delay=0.0, ppm=ppm[0],
                                                    cfo=cfo[0])
    moves = {}
    if kind == "timing":
        moves["delay_steps"] = [channel_model.DelayStep(step_time, delay + step)]
    else:
        moves["phase_steps"] = [channel_model.PhaseStep(step_time, 40.0 + step)]
    config.branches[1] = channel_model.BranchConfig(snr_db=snr, delay=delay, ppm=ppm[1],
                                                    cfo=cfo[1], phase=40.0, **moves)
    run = run_lane(config, delay=512, tick_ppm=-19.0)
    timing, phase = alignment_error(run)
    error = timing if kind == "timing" else phase
    ticks = np.arange(len(error))
    ready = run.control.ready[1].at(ticks).astype(bool)

    # The step's first read, from the alignment error itself
    before = int((step_time - 2e-6) * TICK_RATE)
    moved = np.abs(error - error[before]) > abs(step) / 2
    step_tick = int(np.flatnonzero(moved & (ticks > before))[0])
    after = ticks >= step_tick
    drop = np.flatnonzero(after & ~ready)
    back = np.flatnonzero(after & ready & (ticks > (drop[0] if drop.size else 0)))
    shown = after & ready
    late = shown & (ticks >= step_tick + first * frame)
    if drop.size:
        late &= ticks < drop[0]
    worst = lambda mask: float(np.max(np.abs(error[mask]))) if mask.any() else 0.0  # noqa: E731
    return dict(frame=frame, channel=channel, kind=kind, step=step, snr=snr, seed=seed,
                ready_before=bool(ready[:step_tick].any() and ready[step_tick - 1]),
                drop=(int(drop[0] - step_tick) / frame) if drop.size else None,
                back=(int(back[0] - step_tick) / frame) if back.size else None,
                late=worst(late), after=worst(shown & (ticks > (drop[0] if drop.size else len(ticks)))))


def main():
    parser = argparse.ArgumentParser(prog="python3 tb/lane_control/step_study.py")
    parser.add_argument("--kind", choices=("timing", "phase"), default="timing")
    parser.add_argument("--snr", type=float, default=80.0)
    parser.add_argument("--steps", type=str, default=None, help="comma list, samples or degrees")
    parser.add_argument("--seeds", type=int, default=1, help="noise seeds a channel")
    parser.add_argument("--first", type=int, default=4,
                        help="frames after the step's first read from which READY must be right")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    steps = ([float(v) for v in args.steps.split(",")] if args.steps
             else TIMING_STEPS if args.kind == "timing" else PHASE_STEPS)
    bar = BARS[args.kind]
    jobs = [(frame, channel, args.kind, step, args.snr, seed + 1, args.first)
            for frame in (1024, 2048) for channel in CHANNELS for step in steps
            for seed in range(args.seeds)]
    with ProcessPoolExecutor(args.jobs) as pool:
        rows = list(pool.map(one, jobs))
    print("frame  delay   step   seed  ready  drop   back   late     after")
    for r in rows:
        drop = f"{r['drop']:5.2f}" if r["drop"] is not None else "    -"
        back = f"{r['back']:5.2f}" if r["back"] is not None else "    -"
        print(f"{r['frame']:5d} {r['channel'][0]:6.2f} {r['step']:+6.3f} {r['seed']:4d}   "
              f"{int(r['ready_before'])}     {drop}  {back}  {r['late']:.4f}  {r['after']:.4f}")
    for frame in (1024, 2048):
        part = [r for r in rows if r["frame"] == frame and r["ready_before"]]
        late = sum(r["late"] > bar for r in part)
        print(f"F = {frame}: {len(part)} runs READY before the step, {late} READY beyond the bar "
              f"from frame {args.first} after the step (largest {max(r['late'] for r in part):.4f}), "
              f"largest at READY after the drop {max(r['after'] for r in part):.4f}")


if __name__ == "__main__":
    main()
