# ============================================================================
# step_study.py
# READY and output timing after small path delay steps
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

BAR = 1 / 32

# Channels: branch 1 delay, clocks (ppm), carrier offsets (Hz)
CHANNELS = [
    (16.0, (10, 10), (0, 0)),
    (6.3, (15, -15), (60e3, -40e3)),
    (12.7, (-8, 12), (-25e3, 30e3)),
    (9.55, (4, -18), (90e3, 0)),
]
STEPS = (-0.12, -0.10, -0.08, -0.06, -0.05, -0.04, 0.04, 0.05, 0.06, 0.08, 0.10, 0.12)


def one(job):
    frame, channel, step, snr = job
    delay, ppm, cfo = channel
    frame_time = frame / TICK_RATE
    step_time = 2.4e-3 if frame == 2048 else 1.3e-3
    config = channel_model.ChannelConfig(duration=step_time + 50 * frame_time, carriers=(0,),
                                         carrier_frame=frame,
                                         frame_offset=(0, 518, 1034, 1552))
    config.branches[0] = channel_model.BranchConfig(snr_db=snr, delay=0.0, ppm=ppm[0],
                                                    cfo=cfo[0])
    config.branches[1] = channel_model.BranchConfig(
        snr_db=snr, delay=delay, ppm=ppm[1], cfo=cfo[1], phase=40.0,
        delay_steps=[channel_model.DelayStep(step_time, delay + step)])
    run = run_lane(config, delay=512, tick_ppm=-19.0)
    timing, _ = alignment_error(run)
    ticks = np.arange(len(timing))
    ready = run.control.ready[1].at(ticks).astype(bool)
    # The step's first read, from the output timing itself
    moved = np.abs(timing - timing[int((step_time - 2e-6) * TICK_RATE)]) > abs(step) / 2
    step_tick = int(np.flatnonzero(moved & (ticks > int((step_time - 2e-6) * TICK_RATE)))[0])
    first = ticks >= step_tick
    before = ready[:step_tick].any()
    drop = np.flatnonzero(first & ~ready)
    back = np.flatnonzero(first & ready & (ticks > (drop[0] if drop.size else 0)))
    shown = first & ready
    if drop.size:
        blind = shown & (ticks < drop[0])
        after = shown & (ticks > drop[0])
    else:
        blind = shown
        after = np.zeros_like(shown)
    worst = lambda mask: float(np.max(np.abs(timing[mask]))) if mask.any() else 0.0  # noqa: E731
    return dict(frame=frame, channel=channel, step=step, snr=snr, ready_before=bool(before),
                drop=(int(drop[0] - step_tick) / frame) if drop.size else None,
                back=(int(back[0] - step_tick) / frame) if back.size else None,
                blind=worst(blind), after=worst(after))


def main():
    parser = argparse.ArgumentParser(prog="python3 tb/lane_control/step_study.py")
    parser.add_argument("--snr", type=float, default=80.0)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    jobs = [(frame, channel, step, args.snr) for frame in (1024, 2048)
            for channel in CHANNELS for step in STEPS]
    with ProcessPoolExecutor(args.jobs) as pool:
        rows = list(pool.map(one, jobs))
    print("frame  delay   step   ready  drop   back   blind    after")
    for r in rows:
        drop = f"{r['drop']:5.2f}" if r["drop"] is not None else "    -"
        back = f"{r['back']:5.2f}" if r["back"] is not None else "    -"
        print(f"{r['frame']:5d} {r['channel'][0]:6.2f} {r['step']:+6.2f}  {int(r['ready_before'])}"
              f"     {drop}  {back}  {r['blind']:.4f}  {r['after']:.4f}")
    for frame in (1024, 2048):
        part = [r for r in rows if r["frame"] == frame and r["ready_before"]]
        over = sum(r["after"] > BAR for r in part)
        print(f"F = {frame}: {len(part)} runs READY before the step, largest error at READY "
              f"after the drop {max(r['after'] for r in part):.4f} sample ({over} over 1/32), "
              f"largest before the drop {max(r['blind'] for r in part):.4f}")


if __name__ == "__main__":
    main()
