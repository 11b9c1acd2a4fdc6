# ============================================================================
# record.py
# Records lane control stimulus and model results for the RTL check
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from harness import run_lane  # noqa: E402
from model import channel as channel_model  # noqa: E402
from model.lane_if import INDEX_MOD, TICK_LAG  # noqa: E402

MASK32 = (1 << 32) - 1
MASK57 = (1 << 57) - 1

# ---- Cases ----

CASES = {
    # name: carrier frame, duration, branch settings, switch requests (tick, branch)
    "clean": dict(frame=512, duration=0.9e-3, snr=30.0,
                  branches=[dict(delay=3.4, cfo=60e3, ppm=12, phase=40),
                            dict(delay=13.7, cfo=-30e3, ppm=-15, phase=-100)],
                  switches=[]),
    "switch": dict(frame=512, duration=1.2e-3, snr=25.0,
                   branches=[dict(delay=7.9, cfo=-20e3, ppm=-8, phase=10),
                             dict(delay=1.2, cfo=75e3, ppm=14, phase=170)],
                   switches=[(30000, 1), (36000, 0), (42000, 1)]),
    "shipping": dict(frame=2048, duration=1.0e-3, snr=20.0,
                     branches=[dict(delay=0.3, cfo=0.0, ppm=3, phase=0),
                               dict(delay=15.8, cfo=95e3, ppm=-17, phase=-60)],
                     switches=[]),
    # CRC errors: two frames on the standby, then one on the active
    "hole": dict(frame=512, duration=1.2e-3, snr=25.0,
                 branches=[dict(delay=4.4, cfo=30e3, ppm=5, phase=0,
                                failures=[("crc_error", 0.85e-3, 0.0, 1)]),
                           dict(delay=9.1, cfo=-45e3, ppm=-9, phase=80,
                                failures=[("crc_error", 0.65e-3, 0.0, 2)])],
                 switches=[]),
    # the active's clock stops after READY and comes back
    "loss": dict(frame=512, duration=1.6e-3, snr=25.0,
                 branches=[dict(delay=2.0, cfo=10e3, ppm=-4, phase=30,
                                failures=[("clock_stop", 0.7e-3, 0.1e-3, 1)]),
                           dict(delay=14.5, cfo=-70e3, ppm=11, phase=-20)],
                 switches=[]),
    # both clocks stop, so the lane is LOST and starts again
    "lost": dict(frame=512, duration=1.3e-3, snr=25.0,
                 branches=[dict(delay=6.0, cfo=0.0, ppm=1, phase=0,
                                failures=[("clock_stop", 0.6e-3, 0.08e-3, 1)]),
                           dict(delay=6.7, cfo=50e3, ppm=-2, phase=90,
                                failures=[("clock_stop", 0.6e-3, 0.08e-3, 1)])],
                 switches=[]),
    # the active fails before the standby is READY
    "unaligned": dict(frame=512, duration=1.0e-3, snr=25.0,
                      branches=[dict(delay=1.5, cfo=-25e3, ppm=6, phase=0,
                                     failures=[("clock_stop", 0.25e-3, 0.2e-3, 1)]),
                                dict(delay=11.2, cfo=40e3, ppm=-6, phase=45)],
                      switches=[]),
    # the first decision after the start comes before the next pilot is found
    "resync": dict(frame=2048, duration=0.5e-3, snr=25.0, delay=1536, offset=512,
                   branches=[dict(delay=5.2, cfo=35e3, ppm=7, phase=20),
                             dict(delay=12.6, cfo=-55e3, ppm=-9, phase=-120)],
                   switches=[]),
    # relative timing between the lock bound and the hold bound, in gear 1
    # and in TRACK
    "bounds": dict(frame=512, duration=1.0e-3, snr=13.0,
                   branches=[dict(delay=2.6, cfo=-20e3, ppm=5, phase=0),
                             dict(delay=11.3, cfo=60e3, ppm=-9, phase=80)],
                   switches=[]),
    # the step average reaches the alias limit, and the standby relocks
    "alias": dict(frame=2048, duration=0.8e-3, snr=5.0,
                  branches=[dict(delay=7.7, cfo=50e3, ppm=5, phase=0),
                            dict(delay=3.1, cfo=-10e3, ppm=-9, phase=80)],
                  switches=[]),
    # a clock ramp of the standby after READY takes it outside the hold
    # bounds, and a hole in gear 0 returns it to the relock stage again
    "relock": dict(frame=512, duration=1.3e-3, snr=25.0,
                   branches=[dict(delay=5.6, cfo=15e3, ppm=4, phase=0),
                             dict(delay=10.2, cfo=-35e3, ppm=-80, drift=1e5, phase=60,
                                  failures=[("crc_error", 0.968e-3, 0.0, 2)])],
                   switches=[]),
    # start just before the wrap of the index space and the standby set on
    # the pilot at index 0, then CRC errors after one whole pass
    "wrap": dict(frame=512, duration=1.95e-3, snr=25.0, offset=116,
                 branches=[dict(delay=3.3, cfo=25e3, ppm=6, phase=10, first_frame=4062,
                                failures=[("crc_error", 1.86e-3, 0.0, 1)]),
                           dict(delay=10.1, cfo=-35e3, ppm=-7, phase=-60, first_frame=4062,
                                failures=[("crc_error", 1.9e-3, 0.0, 2)])],
                 switches=[]),
    # a step of 0.08 sample on the READY standby returns it to the relock
    # stage, and a hole with a step of 0.06 sample does so again
    "step": dict(frame=512, duration=1.5e-3, snr=40.0,
                 branches=[dict(delay=2.2, cfo=20e3, ppm=6, phase=0),
                           dict(delay=9.45, cfo=-40e3, ppm=-7, phase=30,
                                delay_steps=[(0.75e-3, 9.53), (1.28e-3, 9.47)],
                                failures=[("crc_error", 1.279e-3, 0.0, 1)])],
                 switches=[]),
    # a carrier phase step of 1.5 degrees on the READY standby is found at
    # the least phase bound, and a switch is taken at the next READY
    "phase_step": dict(frame=512, duration=1.5e-3, snr=40.0,
                       branches=[dict(delay=3.8, cfo=-15e3, ppm=4, phase=20),
                                 dict(delay=12.35, cfo=45e3, ppm=-9, phase=-50,
                                      phase_steps=[(0.75e-3, -48.5)])],
                       switches=[(56000, 1)]),
    # at 15.5 dB no frame is tested, so a step of 0.12 sample keeps READY
    "untested": dict(frame=512, duration=1.3e-3, snr=15.5,
                     branches=[dict(delay=6.1, cfo=25e3, ppm=-5, phase=0),
                               dict(delay=2.9, cfo=-50e3, ppm=8, phase=100,
                                    delay_steps=[(1.0e-3, 3.02)])],
                     switches=[]),
    # the datapath takes no start before tick 5000, so the first request
    # ends at the write of its index + 3,072 and a later pilot starts
    "refused": dict(frame=512, duration=0.5e-3, snr=30.0, start_after=5000,
                    branches=[dict(delay=4.1, cfo=10e3, ppm=3, phase=0),
                              dict(delay=8.8, cfo=-20e3, ppm=-5, phase=70)],
                    switches=[]),
    # the standby's pilot found two indices after the wrap
    "wrap_pilot": dict(frame=512, duration=0.5e-3, snr=25.0, offset=116,
                       branches=[dict(delay=3.3, cfo=25e3, ppm=6, phase=10, first_frame=4062),
                                 dict(delay=12.1, cfo=-35e3, ppm=-7, phase=-60,
                                      first_frame=4062)],
                       switches=[]),
    # whole-sample steps of the standby in gear 0 and gear 1, and a step of
    # 0.4 sample later in gear 1, each taken into P without a rate term
    "lock_step": dict(frame=512, duration=0.5e-3, snr=30.0,
                      branches=[dict(delay=4.7, cfo=-35e3, ppm=9, phase=-20),
                                dict(delay=10.6, cfo=55e3, ppm=-12, phase=130,
                                     delay_steps=[(97e-6, 11.6), (197e-6, 10.6),
                                                  (243e-6, 10.2)])],
                      switches=[]),
    # a step of 0.05 sample on the READY standby, pulled in while the
    # timing baseline holds
    "pull_delay": dict(frame=512, duration=0.88e-3, snr=22.0,
                       branches=[dict(delay=5.3, cfo=40e3, ppm=-7, phase=70),
                                 dict(delay=12.4, cfo=-65e3, ppm=10, phase=-150,
                                      delay_steps=[(0.62e-3, 12.45)])],
                       switches=[]),
    # the same for a carrier phase step of 2 degrees
    "pull_phase": dict(frame=512, duration=0.8e-3, snr=23.0,
                       branches=[dict(delay=8.6, cfo=-55e3, ppm=11, phase=15),
                                 dict(delay=2.1, cfo=20e3, ppm=-6, phase=-95,
                                      phase_steps=[(0.62e-3, -93.0)])],
                       switches=[]),
    # hitless switches every four or five frames at the SNR floor, at
    # several points of the frame, and a phase step of 2 degrees pulled in
    # across a switch
    "switches": dict(frame=512, duration=1.2e-3, snr=20.0,
                     branches=[dict(delay=7.9, cfo=-20e3, ppm=-8, phase=10),
                               dict(delay=1.2, cfo=75e3, ppm=14, phase=170,
                                    phase_steps=[(0.659e-3, 172.0)])],
                     switches=[(23248, 1), (25428, 0), (27868, 1), (29724, 0), (32488, 1),
                               (34572, 0), (37078, 1), (38880, 0), (41698, 1), (43688, 0),
                               (46288, 1), (48468, 0), (50908, 1)]),
    # the active falls from 30 to 11 dB between two windows as the standby
    # steps by 0.1 sample, so the frames after it are not tested
    "fall": dict(frame=512, duration=0.78e-3, snr=30.0,
                 branches=[dict(delay=6.3, cfo=35e3, ppm=-9, phase=-30,
                                snr_steps=[(0.628e-3, 11.0)]),
                           dict(delay=13.1, cfo=-80e3, ppm=13, phase=65,
                                delay_steps=[(0.628e-3, 13.2)])],
                 switches=[]),
    # the same fall to 16 dB with a step of 0.06 sample, tested against the
    # least spreads while the spread still lags
    "floor": dict(frame=512, duration=0.78e-3, snr=30.0,
                  branches=[dict(delay=6.3, cfo=35e3, ppm=-9, phase=-30,
                                 snr_steps=[(0.628e-3, 16.0)]),
                            dict(delay=13.1, cfo=-80e3, ppm=13, phase=65,
                                 delay_steps=[(0.628e-3, 13.16)])],
                  switches=[]),
}


def build(name):
    case = CASES[name]
    config = channel_model.ChannelConfig(duration=case["duration"], carriers=(0,),
                                         carrier_frame=case["frame"],
                                         frame_offset=(case.get("offset", 0), 518, 1034, 1552))
    for x in range(2):
        settings = dict(case["branches"][x])
        failures = [channel_model.Failure(kind, time, duration, count)
                    for kind, time, duration, count in settings.pop("failures", [])]
        settings["delay_steps"] = [channel_model.DelayStep(time, delay)
                                   for time, delay in settings.get("delay_steps", [])]
        settings["phase_steps"] = [channel_model.PhaseStep(time, phase)
                                   for time, phase in settings.get("phase_steps", [])]
        settings["snr_steps"] = [channel_model.SnrStep(time, snr)
                                 for time, snr in settings.get("snr_steps", [])]
        config.branches[x] = channel_model.BranchConfig(snr_db=case["snr"], failures=failures,
                                                        **settings)
    return run_lane(config, delay=case.get("delay", 1024), switches=case["switches"],
                    record=False, start_after=case.get("start_after", 0))


def write_case(name, directory):
    run = build(name)
    control = run.control
    lines = [f"C {run.control.carrier_frame} {TICK_LAG}"]

    # Stimulus in the order the datapath gave it: the write blocks of each
    # tick come before that tick.
    writes = sorted(run.write_log, key=lambda b: b.tick)
    w = 0
    for block in run.tick_log:
        for i in range(block.n):
            k = block.k0 + i
            while w < len(writes) and writes[w].tick <= k:
                wb = writes[w]
                index = np.asarray(wb.index, dtype=np.int64)
                if np.any(np.diff(index) % INDEX_MOD != 1):
                    raise SystemExit(f"write block at tick {wb.tick} is not contiguous")
                samples = " ".join(f"{(int(a) & 0xFFF) << 12 | (int(b) & 0xFFF):06x}"
                                   for a, b in wb.samples)
                lines.append(f"W {wb.branch} {int(wb.restart)} {int(wb.hole)} {len(index)} "
                             f"{int(index[0])} {samples}")
                w += 1
            z = block.z[i]
            lines.append("T {} {:04x} {:04x} {:04x} {:04x} {} {} {} {} {} {}".format(
                k, int(z[0, 0]) & 0xFFFF, int(z[0, 1]) & 0xFFFF, int(z[1, 0]) & 0xFFFF,
                int(z[1, 1]) & 0xFFFF,
                int(block.valid[i, 0]) | int(block.valid[i, 1]) << 1,
                int(block.up[i, 0]) | int(block.up[i, 1]) << 1,
                int(block.active[i]), int(block.lost[i]),
                int(block.read_index[i, 0]), int(block.read_index[i, 1])))
    ticks = sum(b.n for b in run.tick_log)

    # Results of the model
    for tick, branch, index in run.start_log:
        lines.append(f"S {tick} {branch} {index}")
    for c in sorted(control.commands, key=lambda c: (c.tick, c.branch)):
        if c.tick >= ticks:
            continue
        lines.append(f"K {c.tick} {c.branch} {int(c.set)} {int(c.p) & MASK57:015x} "
                     f"{int(c.r) & MASK32:08x} {int(c.theta) & MASK32:08x} {int(c.omega) & MASK32:08x}")
    for b in control.frame_boundaries:
        if b < ticks:
            lines.append(f"B {b}")
    for kind, tracks in (("R", control.ready), ("A", control.acq_state), ("Q", control.quality)):
        for x, track in enumerate(tracks):
            for tick, value in zip(track.ticks, track.values):
                if tick < ticks:
                    lines.append(f"{kind} {tick} {x} {value}")
    lines.append(f"E {ticks}")

    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    (directory / f"{name}.txt").write_text("\n".join(lines) + "\n")
    commands = sum(1 for c in control.commands if c.tick < ticks)
    actives = np.concatenate([b.active for b in run.tick_log])
    losts = np.concatenate([b.lost for b in run.tick_log])
    switches = int(np.sum((actives[1:] != actives[:-1]) & ~losts[1:] & ~losts[:-1]))
    holes = sum(1 for b in run.write_log if b.hole)
    restarts = sum(1 for b in run.write_log if b.restart)
    print(f"{name}: {ticks} ticks, {len(run.write_log)} write blocks ({holes} after a hole, "
          f"{restarts} restarts), {commands} commands, {len(run.start_log)} starts, "
          f"{switches} switches, {int(np.sum(losts))} LOST ticks, READY changes "
          f"{list(zip(control.ready[0].ticks, control.ready[0].values))}")


def main():
    parser = argparse.ArgumentParser(description="Record lane control cases for the RTL check")
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    for name in args.cases:
        write_case(name, args.out)


if __name__ == "__main__":
    main()
