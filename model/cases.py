# ============================================================================
# cases.py
# Top-level test case loader
# ============================================================================

"""Load and check a top-level test case from tests/cases/<name>.yaml.

A case fixes the channel of both branches, their link failures and the host
bus traffic. Unknown keys and malformed values raise CaseError, so a case
that cannot be read never turns into an empty test.
"""

import os
from dataclasses import dataclass, field

import numpy as np
import yaml

from model import capture, channel, monitor

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        "tests", "cases")

# ---- Register map ----

REGISTERS = {
    "GO":           0x0000,
    "STATUS":       0x0001,
    "ID":           0x0002,
    "VERSION":      0x0003,
    "RESET":        0x0004,
    "BUS_STATUS":   0x0005,
    "CAPTURE_PAGE": 0x0006,
    "IRQ_STATUS":   0x0008,
    "IRQ_ENABLE":   0x0009,
    **{name: address for name, (address, _, _) in monitor.THRESHOLDS.items()},
    **capture.REGISTERS,
    "FE0_STATUS":   0x0100,
    "FE0_CRC_ERRORS": 0x0101,
    "FE0_LOSSES":   0x0102,
    "FE1_STATUS":   0x0110,
    "FE1_CRC_ERRORS": 0x0111,
    "FE1_LOSSES":   0x0112,
    "TX_DROPS":     0x0120,
}

# TRIGGER_TICK of lane c at 0x0038 + 2c, bits 31:16 at the next address
TICK_REGISTERS = {"TRIGGER_TICK": 0, "TRIGGER_TICK_HIGH": 1}

LANE_REGISTERS = {
    "LANE_CONTROL": 0x0,
    "DELAY":        0x1,
    "MARGIN":       0x2,
    "HOLD":         0x3,
    "LANE_STATE":   0x4,
    "SWITCHES":     0x5,
    "HITS":         0x6,
    "FILL":         0x7,
}

LANE_BASE   = 0x0010
LANE_STRIDE = 0x0010
LANES       = 4

OPS         = ("W", "R", "POLL", "RESET", "UNLOCK", "DMA", "CR", "IRQ", "BOARD")
MONITORS    = 8
DMA_BURST   = 16
DOMAINS     = {"fe0": 0, "fe1": 1, "dp": 2, "tx": 3}
REVIEW_ROWS = {f"R{n}" for n in range(1, 10)} | {f"L{n}" for n in range(1, 5)}


def register_address(name, lane=None, unit=None):
    if name in monitor.READINGS:
        if unit is None or not 0 <= unit < MONITORS:
            raise CaseError(f"register {name} needs a monitor 0 to 7")
        return monitor.reading_address(unit, name)
    if unit is not None:
        raise CaseError(f"register {name} has no monitor")
    if name in TICK_REGISTERS:
        if lane is None or not 0 <= lane < LANES:
            raise CaseError(f"register {name} needs a lane 0 to 3")
        return capture.TRIGGER_TICK_BASE + 2 * lane + TICK_REGISTERS[name]
    if name in REGISTERS:
        if lane is not None:
            raise CaseError(f"register {name} has no lane")
        return REGISTERS[name]
    if name in LANE_REGISTERS:
        if lane is None or not 0 <= lane < LANES:
            raise CaseError(f"register {name} needs a lane 0 to 3")
        return LANE_BASE + LANE_STRIDE * lane + LANE_REGISTERS[name]
    raise CaseError(f"unknown register {name}")


class CaseError(ValueError):
    pass


# ---- Case objects ----

@dataclass
class HostAccess:
    trigger: str
    op:      str
    addr:    int
    data:    int = 0
    mask:    int = 0xFFFF
    note:    str = ""
    model:   bool = False        # expected data from the model
    count:   int = 1             # bursts of a DMA line, words of a CR line
    start:   float = None        # model time of the access
    end:     float = None

    def line(self):
        return f"{self.trigger} {self.op} {self.addr:04x} {self.data:04x} {self.mask:04x}"


@dataclass
class Case:
    name:          str
    title:         str
    covers:        list
    scaling:       str
    carrier_frame: int
    duration:      float
    channel:       channel.ChannelConfig
    host:          list = field(default_factory=list)
    skew_ps:       list = field(default_factory=lambda: [[0] * 8, [0] * 8])
    drawn:         list = field(default_factory=list)
    long:          bool = False
    ref_ppb:       int = 0
    reset_ns:      int = 200
    residual_check: bool = False


# ---- Parsing helpers ----

def _take(table, key, kind, default=None, where=""):
    if key not in table:
        if default is None:
            raise CaseError(f"{where}: missing key {key}")
        return default
    value = table[key]
    if kind is float and isinstance(value, int) and not isinstance(value, bool):
        value = float(value)
    if not isinstance(value, kind) or isinstance(value, bool) and kind is not bool:
        raise CaseError(f"{where}: {key} must be {kind.__name__}, not {value!r}")
    return value


def _check_keys(table, allowed, where):
    if not isinstance(table, dict):
        raise CaseError(f"{where}: expected a mapping, not {table!r}")
    unknown = set(table) - set(allowed)
    if unknown:
        raise CaseError(f"{where}: unknown keys {sorted(unknown)}")


BRANCH_KEYS = ("delay", "phase", "cfo", "ppm", "drift", "snr_db", "first_frame",
               "start_ns", "skew_ps", "fades", "delay_steps", "phase_steps", "snr_steps")
FADE_KEYS = ("at_us", "duration_us", "depth_db")
DELAY_STEP_KEYS = ("at_us", "delay")
PHASE_STEP_KEYS = ("at_us", "phase")
SNR_STEP_KEYS = ("at_us", "snr_db")
SNR_STEP_RANGE = (0.0, 100.0)
FAILURE_KEYS = ("branch", "kind", "at_us", "duration_us", "count")
HOST_KEYS = ("at", "op", "reg", "lane", "monitor", "addr", "data", "mask", "note", "count")
CASE_KEYS = ("title", "covers", "scaling", "carrier_frame", "duration_us", "seed",
             "order", "level", "snr_db", "branches", "failures", "host", "ref_ppb",
             "reset_ns", "frame_shift", "long", "residual_check")


def _frame_shift(value, rng, where, drawn):
    """Shift of every carrier's transmit frame start, an even sample or an even draw.

    The lanes keep their frame offsets to each other, on which the cases'
    host triggers rely, and their pilots move against the ticks together.
    """
    if value is None:
        return 0
    if isinstance(value, int) and not isinstance(value, bool):
        shift = value
    elif (isinstance(value, list) and len(value) == 2
          and all(isinstance(v, int) and not isinstance(v, bool) for v in value)
          and 0 <= value[0] <= value[1]):
        shift = 2 * int(rng.integers((value[0] + 1) // 2, value[1] // 2 + 1))
        drawn.append(f"frame shift {shift} samples from {value}")
    else:
        raise CaseError(f"{where}: frame_shift must be an even sample or [low, high], "
                        f"not {value!r}")
    if shift % 2 or shift < 0:
        raise CaseError(f"{where}: frame_shift {shift} is not an even sample")
    return shift


def _branch(table, default_snr, index):
    where = f"branches[{index}]"
    _check_keys(table, BRANCH_KEYS, where)
    config = channel.BranchConfig(
        delay=_take(table, "delay", float, 0.0, where),
        phase=_take(table, "phase", float, 0.0, where),
        cfo=_take(table, "cfo", float, 0.0, where),
        ppm=_take(table, "ppm", float, 0.0, where),
        drift=_take(table, "drift", float, 0.0, where),
        snr_db=_take(table, "snr_db", float, default_snr, where),
        first_frame=_take(table, "first_frame", int, 0, where),
        start_time=_take(table, "start_ns", float, 0.0, where) * 1e-9)
    for number, row in enumerate(_take(table, "fades", list, [], where)):
        place = f"{where}.fades[{number}]"
        _check_keys(row, FADE_KEYS, place)
        fade = channel.Fade(time=_take(row, "at_us", float, where=place) * 1e-6,
                            duration=_take(row, "duration_us", float, where=place) * 1e-6,
                            depth_db=_take(row, "depth_db", float, where=place))
        if fade.duration <= 0.0 or not 0.0 <= fade.depth_db <= 60.0:
            raise CaseError(f"{place}: a fade needs a length and a depth of 0 to 60 dB")
        config.fades.append(fade)
    if not 0.0 <= config.delay <= 16.0:
        raise CaseError(f"{where}: delay {config.delay} outside 0 to 16 samples")

    # Whole-sample steps only, as a front end that drops or repeats a sample
    previous = config.delay
    for number, row in enumerate(_take(table, "delay_steps", list, [], where)):
        place = f"{where}.delay_steps[{number}]"
        _check_keys(row, DELAY_STEP_KEYS, place)
        step = channel.DelayStep(time=_take(row, "at_us", float, where=place) * 1e-6,
                                 delay=_take(row, "delay", float, where=place))
        if config.delay_steps and step.time <= config.delay_steps[-1].time:
            raise CaseError(f"{place}: steps must come in time order")
        if not 0.0 <= step.delay <= 16.0:
            raise CaseError(f"{place}: delay {step.delay} outside 0 to 16 samples")
        if step.delay == previous:
            raise CaseError(f"{place}: the delay does not change")
        config.delay_steps.append(step)
        previous = step.delay

    # Carrier phase steps
    previous = config.phase
    for number, row in enumerate(_take(table, "phase_steps", list, [], where)):
        place = f"{where}.phase_steps[{number}]"
        _check_keys(row, PHASE_STEP_KEYS, place)
        step = channel.PhaseStep(time=_take(row, "at_us", float, where=place) * 1e-6,
                                 phase=_take(row, "phase", float, where=place))
        if config.phase_steps and step.time <= config.phase_steps[-1].time:
            raise CaseError(f"{place}: steps must come in time order")
        if not -360.0 <= step.phase <= 360.0:
            raise CaseError(f"{place}: phase {step.phase} outside -360 to 360 degrees")
        if (step.phase - previous) % 360.0 == 0.0:
            raise CaseError(f"{place}: the phase does not change")
        config.phase_steps.append(step)
        previous = step.phase

    # Pilot SNR steps
    previous = config.snr_db
    low, high = SNR_STEP_RANGE
    for number, row in enumerate(_take(table, "snr_steps", list, [], where)):
        place = f"{where}.snr_steps[{number}]"
        _check_keys(row, SNR_STEP_KEYS, place)
        step = channel.SnrStep(time=_take(row, "at_us", float, where=place) * 1e-6,
                               snr_db=_take(row, "snr_db", float, where=place))
        if config.snr_steps and step.time <= config.snr_steps[-1].time:
            raise CaseError(f"{place}: steps must come in time order")
        if not low <= step.snr_db <= high:
            raise CaseError(f"{place}: snr_db {step.snr_db} outside {low:g} to {high:g} dB")
        if step.snr_db == previous:
            raise CaseError(f"{place}: the SNR does not change")
        config.snr_steps.append(step)
        previous = step.snr_db
    if abs(config.ppm) > channel.CLOCK_LIMIT_PPM:
        raise CaseError(f"{where}: ppm {config.ppm} outside 20 ppm")
    skew = table.get("skew_ps", [0] * 8)
    if not (isinstance(skew, list) and len(skew) == 8 and all(isinstance(s, int) for s in skew)):
        raise CaseError(f"{where}: skew_ps needs 8 integers")
    if max(abs(s) for s in skew) > 200:
        raise CaseError(f"{where}: skew beyond the 200 ps assumed at the pins")
    return config, skew


def _failure(table, index):
    where = f"failures[{index}]"
    _check_keys(table, FAILURE_KEYS, where)
    branch = _take(table, "branch", int, where=where)
    kind = _take(table, "kind", str, where=where)
    if branch not in (0, 1):
        raise CaseError(f"{where}: branch must be 0 or 1")
    if kind not in channel.KINDS:
        raise CaseError(f"{where}: kind {kind} is not one of {channel.KINDS}")
    failure = channel.Failure(kind=kind,
                              time=_take(table, "at_us", float, where=where) * 1e-6,
                              duration=_take(table, "duration_us", float, 0.0, where) * 1e-6,
                              count=_take(table, "count", int, 1, where))
    return branch, failure


def _trigger(text, where):
    if not isinstance(text, str) or len(text) < 2:
        raise CaseError(f"{where}: bad trigger {text!r}")
    head, rest = text[0], text[1:]
    try:
        if head in "T+":
            int(rest)
        elif head == "C":
            carrier, count = rest.split(":")
            if not 0 <= int(carrier) < LANES or int(count) < 0:
                raise ValueError
        elif head == "R":
            if rest not in DOMAINS:
                raise ValueError
            return "R" + str(DOMAINS[rest])
        else:
            raise ValueError
    except ValueError:
        raise CaseError(f"{where}: bad trigger {text!r}") from None
    return text


def _host(table, index):
    where = f"host[{index}]"
    _check_keys(table, HOST_KEYS, where)
    op = _take(table, "op", str, where=where)
    if op not in OPS:
        raise CaseError(f"{where}: op {op} is not one of {OPS}")
    trigger = _trigger(table.get("at"), where)
    note = table.get("note", "")
    model = table.get("data") == "model"
    if model and op not in ("R", "IRQ"):
        raise CaseError(f"{where}: only R and IRQ take their data from the model")
    data = 0 if model else _take(table, "data", int, 0, where)
    mask = _take(table, "mask", int, 0xFFFF, where)
    count = _take(table, "count", int, 1, where)
    if op in ("DMA", "CR", "IRQ") and "mask" in table:
        raise CaseError(f"{where}: {op} takes no mask")
    if op == "BOARD":
        addr = 0
    if op == "IRQ":
        addr, mask = 0, 1
        if data not in (0, 1):
            raise CaseError(f"{where}: IRQ checks a level of 0 or 1")
    lanes = [None]
    if "lane" in table:
        lanes = list(range(LANES)) if table["lane"] == "all" else [table["lane"]]
    units = [None]
    if "monitor" in table:
        units = list(range(MONITORS)) if table["monitor"] == "all" else [table["monitor"]]
    accesses = []
    for lane in lanes:
        for unit in units:
            if op in ("RESET", "UNLOCK"):
                addr = _take(table, "addr", int, where=where)
            elif "reg" in table:
                addr = register_address(table["reg"], lane, unit)
            elif op not in ("IRQ", "BOARD"):
                addr = _take(table, "addr", int, where=where)
            if not (0 <= addr <= 0xFFFF and 0 <= data <= 0xFFFF and 0 <= mask <= 0xFFFF):
                raise CaseError(f"{where}: address, data and mask must fit 16 bits")
            if op == "DMA":
                if not (0x8000 <= addr and addr % DMA_BURST == 0
                        and 1 <= count and addr + DMA_BURST * count <= 0x10000):
                    raise CaseError(f"{where}: DMA needs whole bursts inside the window")
                accesses.append(HostAccess(trigger, op, addr, count, 0, note, count=count))
            elif op == "CR":
                if not (0x7000 <= addr and addr + count <= 0x8000 and count >= 1):
                    raise CaseError(f"{where}: CR reads inside the direct range")
                for i in range(count):
                    accesses.append(HostAccess(trigger, op, addr + i, 0, 0, note))
                    trigger = "+0"
            else:
                accesses.append(HostAccess(trigger, op, addr, data, mask, note, model=model))
            trigger = "+0"
    return accesses


# ---- Loader ----

def case_names(long=False):
    """Every case, or only those that run in CI (long: false) by default."""
    names = sorted(name[:-5] for name in os.listdir(CASE_DIR) if name.endswith(".yaml"))
    if long:
        return names
    return [name for name in names if not _is_long(name)]


def _is_long(name):
    with open(os.path.join(CASE_DIR, name + ".yaml")) as handle:
        table = yaml.safe_load(handle)
    return isinstance(table, dict) and table.get("long") is True


def short_case_names():
    """The cases that tb/top/run.sh all runs, those not marked long."""
    return [name for name in case_names() if not load(name).long]


def load(name, directory=CASE_DIR, draw=0):
    """Load a case. draw picks another set of the values given as ranges."""
    path = os.path.join(directory, name + ".yaml")
    with open(path) as handle:
        table = yaml.safe_load(handle)
    where = name
    _check_keys(table, CASE_KEYS, where)

    covers = table.get("covers")
    if not isinstance(covers, list) or set(covers) - REVIEW_ROWS:
        raise CaseError(f"{where}: covers must list design-review rows, got {covers}")

    snr = _take(table, "snr_db", float, 30.0, where)
    seed = _take(table, "seed", int, where=where)
    rows = _take(table, "branches", list, where=where)
    if len(rows) != 2:
        raise CaseError(f"{where}: two branches are needed")
    branches, skews = zip(*(_branch(row, snr, i) for i, row in enumerate(rows)))
    for i, row in enumerate(_take(table, "failures", list, [], where)):
        branch, failure = _failure(row, i)
        branches[branch].failures.append(failure)

    carrier_frame = _take(table, "carrier_frame", int, where=where)
    if carrier_frame not in (512, 1024, 2048):
        raise CaseError(f"{where}: carrier_frame {carrier_frame} is not 512, 1024 or 2048")
    duration = _take(table, "duration_us", float, where=where) * 1e-6
    drawn = []
    shift = _frame_shift(table.get("frame_shift"), np.random.default_rng([seed, draw]),
                         where, drawn)
    offsets = tuple(offset + shift for offset in channel.ChannelConfig().frame_offset)

    config = channel.ChannelConfig(duration=duration, carrier_frame=carrier_frame,
                                   order=_take(table, "order", int, 64, where),
                                   level=_take(table, "level", float, 512.0, where),
                                   seed=seed, frame_offset=offsets,
                                   branches=list(branches))
    host = []
    for i, row in enumerate(_take(table, "host", list, [], where)):
        host.extend(_host(row, i))

    _take(table, "long", bool, False, where)
    return Case(name=name, title=_take(table, "title", str, where=where), covers=covers,
                scaling=_take(table, "scaling", str, "none", where),
                carrier_frame=carrier_frame, duration=duration, channel=config,
                host=host, skew_ps=list(skews), ref_ppb=_take(table, "ref_ppb", int, 0, where),
                reset_ns=_take(table, "reset_ns", int, 200, where), drawn=drawn,
                long=_take(table, "long", bool, False, where),
                residual_check=_take(table, "residual_check", bool, False, where))
