# ============================================================================
# channel.py
# Two receive branches of four carriers, with truth
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from model import signal

# ---- Link and index constants ----

WORD_RATE         = 150.0e6
FRAME_WORDS       = 65
FRAME_PERIOD      = FRAME_WORDS / WORD_RATE
SAMPLES_PER_FRAME = 19.5
CARRIERS          = 4
SLOTS             = 20
FRAME_COUNT_SPAN  = 4096
INDEX_SPAN        = 79_872
ADC_LIMIT         = 2047
SAMPLE_PERIOD     = 1.0 / signal.SAMPLE_RATE
CLOCK_LIMIT_PPM   = 20.0

# Frame phase at which a frame's first word leaves the front end, counted
# from the sampling of its first sample. Every sample of frame G is taken
# in frame phase [G, G + 1).
LINK_LATENCY      = 1.25

# Frequency steps of a drifting clock fall on multiples of this many link
# frames, so that a word-level testbench can replay them as PPM events.
CLOCK_STEP_FRAMES = 64


def frame_first_index(frame):
    """Absolute branch index of the first sample of frame G."""
    frame = np.asarray(frame, dtype=np.int64)
    return 39 * (frame // 2) + 20 * (frame % 2)


def frame_valid_count(frame):
    frame = np.asarray(frame, dtype=np.int64)
    return 20 - (frame % 2)


def frame_of_index(index):
    """Frame G that carries absolute branch index m."""
    index = np.asarray(index, dtype=np.int64)
    return 2 * (index // 39) + ((index % 39) >= 20)


def unwrap_index(index, near):
    """Absolute index congruent to index modulo 79,872 nearest to near."""
    index = np.asarray(index, dtype=np.float64)
    near = np.asarray(near, dtype=np.float64)
    turns = np.round((near - index) / INDEX_SPAN)
    return index + turns * INDEX_SPAN


# ---- Configuration ----

@dataclass
class Fade:
    time:     float              # start, s
    duration: float              # s
    depth_db: float              # attenuation at the centre


@dataclass
class Failure:
    """Link failure of one front end.

    clock_stop: no clock and no words from time for duration.
    framing_loss: clock running, sync words corrupted for frames starting
    in [time, time + duration).
    crc_error: count consecutive frames from the one in flight at time
    are sent with a payload bit flipped.
    glitch: count extra short clock pulses at the word in flight at time.
    alarm: status bit 0 (front-end PLL alarm) set for the interval.
    """
    kind:     str
    time:     float
    duration: float = 0.0
    count:    int = 1


KINDS = ("clock_stop", "framing_loss", "crc_error", "glitch", "alarm")


@dataclass
class DelayStep:
    """New path delay from the first link frame that starts at or after time."""
    time:  float                 # s
    delay: float                 # samples


@dataclass
class PhaseStep:
    """New carrier phase from the first link frame that starts at or after time.

    The phase replaces BranchConfig.phase from the first sample of that frame,
    so a phase step and a delay step given the same time act on the same
    sample.
    """
    time:  float                 # s
    phase: float                 # degrees


@dataclass
class SnrStep:
    """New pilot Es/N0 from the first link frame that starts at or after time.

    The noise takes the new level from the first sample of that frame, as a
    delay or phase step given the same time would, with no ramp.
    """
    time:   float                # s
    snr_db: float                # dB


@dataclass
class BranchConfig:
    delay:         float = 0.0   # propagation delay, samples
    phase:         float = 0.0   # carrier phase at t = 0, degrees
    cfo:           float = 0.0   # carrier frequency offset, Hz
    ppm:           float = 0.0   # sampling and link clock offset at t = 0
    drift:         float = 0.0   # clock drift, ppm per second
    snr_db:        float = 40.0  # pilot Es/N0 at unity gain
    first_frame:   int = 0       # absolute frame number of the first frame sent
    start_time:    float = 0.0   # first word of the first frame at the pins, s
    carrier_phase: tuple = (0.0, 0.0, 0.0, 0.0)   # extra phase per carrier, degrees
    carrier_cfo:   tuple = (0.0, 0.0, 0.0, 0.0)   # extra offset per carrier, Hz
    fades:         list = field(default_factory=list)
    failures:      list = field(default_factory=list)
    delay_steps:   list = field(default_factory=list)
    phase_steps:   list = field(default_factory=list)
    snr_steps:     list = field(default_factory=list)


@dataclass
class ChannelConfig:
    duration:      float = 1.0e-3                  # s of link traffic per branch
    carrier_frame: int = signal.CARRIER_FRAME
    order:         int = 64
    level:         float = 512.0                   # ADC codes per unit symbol amplitude
    seed:          int = 1
    carriers:      tuple = (0, 1, 2, 3)            # carriers computed, others sent as zero
    frame_offset:  tuple = (0, 518, 1034, 1552)    # transmit frame start per carrier, even samples
    branches:      list = field(default_factory=lambda: [BranchConfig(), BranchConfig()])


# ---- Branch clock ----

class BranchClock:
    """Sampling and link clock of one front end.

    The clock runs at a fractional offset that holds for CLOCK_STEP_FRAMES
    frames and is rounded to 1 ppb, so the phase is piecewise linear in time.
    Phase is counted in link frames, and sample m is taken at phase m / 19.5.
    """

    def __init__(self, config, duration):
        self.first_frame = int(config.first_frame)
        origin_phase = self.first_frame + LINK_LATENCY
        count = int(np.ceil((duration / FRAME_PERIOD + 4) / CLOCK_STEP_FRAMES)) + 2
        phases = origin_phase + CLOCK_STEP_FRAMES * np.arange(count + 1, dtype=np.float64)
        times = np.empty(count + 1)
        ppb = np.empty(count, dtype=np.int64)
        times[0] = config.start_time
        for k in range(count):
            offset = config.ppm + config.drift * (times[k] - config.start_time)
            offset = min(max(offset, -CLOCK_LIMIT_PPM), CLOCK_LIMIT_PPM)
            ppb[k] = int(round(offset * 1000.0))
            period = FRAME_PERIOD / (1.0 + ppb[k] * 1e-9)
            times[k + 1] = times[k] + CLOCK_STEP_FRAMES * period
        self.phases = phases
        self.times = times
        self.ppb = ppb

    def time_of_phase(self, phase):
        phase = np.asarray(phase, dtype=np.float64)
        time = np.interp(phase, self.phases, self.times)
        first_period = FRAME_PERIOD / (1.0 + self.ppb[0] * 1e-9)
        last_period = FRAME_PERIOD / (1.0 + self.ppb[-1] * 1e-9)
        time = np.where(phase < self.phases[0],
                        self.times[0] + (phase - self.phases[0]) * first_period, time)
        return np.where(phase > self.phases[-1],
                        self.times[-1] + (phase - self.phases[-1]) * last_period, time)

    def phase_of_time(self, time):
        time = np.asarray(time, dtype=np.float64)
        phase = np.interp(time, self.times, self.phases)
        first_period = FRAME_PERIOD / (1.0 + self.ppb[0] * 1e-9)
        last_period = FRAME_PERIOD / (1.0 + self.ppb[-1] * 1e-9)
        phase = np.where(time < self.times[0],
                         self.phases[0] + (time - self.times[0]) / first_period, phase)
        return np.where(time > self.times[-1],
                        self.phases[-1] + (time - self.times[-1]) / last_period, phase)


# ---- Channel output ----

@dataclass
class LinkEvent:
    frame:  int                  # position in the frame list
    word:   int                  # word in that frame, 0 to 64
    kind:   str                  # PPM, STOP or GLITCH
    arg:    int                  # ppb, ns of no clock, or pulse count


@dataclass
class BranchFrames:
    """Link frames of one front end in send order."""
    branch:      int
    frame:       np.ndarray      # (n,) absolute frame number G
    count:       np.ndarray      # (n,) frame count, G mod 4096
    valid_count: np.ndarray      # (n, 4) samples per carrier
    samples:     np.ndarray      # (n, 4, 20, 2) int16 I and Q, unused slots zero
    start_time:  np.ndarray      # (n,) first word at the pins, s
    end_time:    np.ndarray      # (n,) end of the CRC word at the pins, s
    words_sent:  np.ndarray      # (n, 65) bool, False while the clock is stopped
    crc_error:   np.ndarray      # (n,) bool, payload corrupted
    sync_error:  np.ndarray      # (n,) bool, sync words corrupted
    alarm:       np.ndarray      # (n,) inbound status bits 1:0
    events:      list            # LinkEvent list in send order

    @property
    def arrived(self):
        """Frames that reach the receiver whole and intact."""
        return self.words_sent.all(axis=1) & ~self.crc_error & ~self.sync_error


# ---- Channel ----

class Channel:
    """Transmitted carriers and both receive branches.

    Times are physical seconds from the start of the run. Branch indices are
    absolute (never wrapped) unless a function says otherwise.
    """

    def __init__(self, config):
        self.config = config
        self.rng = np.random.default_rng(config.seed)
        self.clocks = [BranchClock(b, config.duration) for b in config.branches]
        self.frame_span = [self._frame_span(b) for b in range(2)]
        self.delay_segments = [self._delay_segments(b) for b in range(2)]
        self.phase_segments = [self._phase_segments(b) for b in range(2)]
        self.snr_segments = [self._snr_segments(b) for b in range(2)]
        self._build_symbols()
        self._branch_cache = {}

    # ---- timing truth ----

    def sample_time(self, branch, index):
        """Instant at which branch took sample index (fractional allowed)."""
        phase = np.asarray(index, dtype=np.float64) / SAMPLES_PER_FRAME
        return self.clocks[branch].time_of_phase(phase)

    def index_at_time(self, branch, time):
        """Fractional branch index sampled at time."""
        return self.clocks[branch].phase_of_time(time) * SAMPLES_PER_FRAME

    def step_index(self, branch, time):
        """First absolute index of the first link frame that starts at or after time."""
        frame = int(np.ceil(self.clocks[branch].phase_of_time(time) - LINK_LATENCY - 1e-9))
        return int(frame_first_index(frame))

    def _delay_segments(self, branch):
        """(first absolute index, delay) of each stretch of one path delay."""
        setting = self.config.branches[branch]
        segments = [(None, setting.delay)]
        for step in sorted(setting.delay_steps, key=lambda item: item.time):
            segments.append((self.step_index(branch, step.time), step.delay))
        return segments

    def _phase_segments(self, branch):
        """(first absolute index, degrees) of each stretch of one carrier phase."""
        setting = self.config.branches[branch]
        segments = [(None, setting.phase)]
        for step in sorted(setting.phase_steps, key=lambda item: item.time):
            segments.append((self.step_index(branch, step.time), step.phase))
        return segments

    def _snr_segments(self, branch):
        """(first absolute index, dB) of each stretch of one pilot Es/N0."""
        setting = self.config.branches[branch]
        segments = [(None, setting.snr_db)]
        for step in sorted(setting.snr_steps, key=lambda item: item.time):
            segments.append((self.step_index(branch, step.time), step.snr_db))
        return segments

    def branch_snr_db(self, branch, index):
        """Pilot Es/N0 in dB, before any fade, at branch sample index."""
        index = np.asarray(index, dtype=np.float64)
        segments = self.snr_segments[branch]
        snr = np.full(index.shape, float(segments[0][1]))
        for first, value in segments[1:]:
            snr = np.where(index >= first, value, snr)
        return snr

    def branch_phase(self, branch, index):
        """Carrier phase in degrees, before the per-carrier part, at branch sample index."""
        index = np.asarray(index, dtype=np.float64)
        segments = self.phase_segments[branch]
        degrees = np.full(index.shape, float(segments[0][1]))
        for first, value in segments[1:]:
            degrees = np.where(index >= first, value, degrees)
        return degrees

    def path_delay(self, branch, index):
        """Path delay in samples that applies to branch sample index."""
        index = np.asarray(index, dtype=np.float64)
        segments = self.delay_segments[branch]
        delay = np.full(index.shape, segments[0][1])
        for first, value in segments[1:]:
            delay = np.where(index >= first, value, delay)
        return delay

    def transmit_time(self, branch, index):
        """Transmit instant represented by branch sample index."""
        if len(self.delay_segments[branch]) == 1:
            delay = self.config.branches[branch].delay * SAMPLE_PERIOD
        else:
            delay = self.path_delay(branch, index) * SAMPLE_PERIOD
        return self.sample_time(branch, index) - delay

    def transmit_sample(self, branch, index):
        """Represented transmit instant in samples of the ideal 45 Msps grid."""
        return self.transmit_time(branch, index) * signal.SAMPLE_RATE

    def index_of_transmit_sample(self, branch, position):
        """Fractional branch index that represents transmit sample position.

        After a delay step a transmit position can be represented twice (the
        later index is given) or not at all (the first index after the step).
        """
        position = np.asarray(position, dtype=np.float64)
        segments = self.delay_segments[branch]
        result = None
        for first, value in segments:
            time = position * SAMPLE_PERIOD + value * SAMPLE_PERIOD
            index = self.index_at_time(branch, time)
            if result is None:
                result = index
                continue
            result = np.where(index >= first, index, np.minimum(result, first))
        return result

    def carrier_phase(self, branch, carrier, index):
        """Channel carrier phase in radians applied to branch sample index."""
        setting = self.config.branches[branch]
        time = self.sample_time(branch, index)
        frequency = setting.cfo + setting.carrier_cfo[carrier]
        degrees = self.branch_phase(branch, index) + setting.carrier_phase[carrier]
        return np.deg2rad(degrees) + 2.0 * np.pi * frequency * time

    def gain_db(self, branch, time):
        time = np.asarray(time, dtype=np.float64)
        gain = np.zeros(time.shape)
        for fade in self.config.branches[branch].fades:
            inside = (time >= fade.time) & (time < fade.time + fade.duration)
            shape = 0.5 * (1.0 - np.cos(2.0 * np.pi * (time - fade.time) / fade.duration))
            gain -= np.where(inside, fade.depth_db * shape, 0.0)
        return gain

    def pilot_snr_db(self, branch, time):
        """True pilot Es/N0 of branch at time, dB."""
        if len(self.snr_segments[branch]) == 1:
            snr = self.config.branches[branch].snr_db
        else:
            snr = self.branch_snr_db(branch, self.index_at_time(branch, time))
        return snr + self.gain_db(branch, time)

    def frame_start_position(self, carrier):
        """Transmit sample position of carrier frame 0 of carrier."""
        return self.config.frame_offset[carrier]

    # ---- transmitter ----

    def _frame_span(self, branch):
        first = self.config.branches[branch].first_frame
        frames = int(np.ceil(self.config.duration / FRAME_PERIOD)) + 1
        return first, first + frames

    def _build_symbols(self):
        carrier_frame = self.config.carrier_frame
        per_frame = carrier_frame // signal.SAMPLES_PER_SYMBOL
        margin = signal.PULSE_SPAN + 8
        low, high = np.inf, -np.inf
        for branch in range(2):
            first, last = self.frame_span[branch]
            indices = np.array([frame_first_index(first), frame_first_index(last + 1)])
            positions = self.transmit_sample(branch, indices)
            low = min(low, positions.min())
            high = max(high, positions.max())
        self.symbols, self.is_data, self.first_symbol = [], [], []
        for carrier in range(CARRIERS):
            offset = int(self.config.frame_offset[carrier])
            if offset % signal.SAMPLES_PER_SYMBOL:
                raise ValueError(f"frame offset {offset} of carrier {carrier} is not on a symbol")
            origin = offset // signal.SAMPLES_PER_SYMBOL
            first_frame = int(np.floor((low / 2 - margin - origin) / per_frame))
            last_frame = int(np.ceil((high / 2 + margin - origin) / per_frame))
            frames = last_frame - first_frame + 1
            carrier_rng = np.random.default_rng([self.config.seed, carrier])
            symbols, is_data = signal.frame_symbols(carrier_rng, frames, carrier_frame,
                                                    self.config.order)
            self.symbols.append(symbols)
            self.is_data.append(is_data)
            self.first_symbol.append(origin + first_frame * per_frame)

    def transmitted(self, carrier, position):
        """Noiseless matched-filtered carrier at transmit sample positions."""
        t = np.asarray(position, dtype=np.float64) / signal.SAMPLES_PER_SYMBOL
        return signal.shaped_samples(self.symbols[carrier], t, self.first_symbol[carrier])

    def symbol_at(self, carrier, position):
        """Symbol and data flag at integer-symbol transmit positions."""
        n = np.round(np.asarray(position) / signal.SAMPLES_PER_SYMBOL - self.first_symbol[carrier])
        n = np.asarray(n, dtype=np.int64)
        inside = (n >= 0) & (n < self.symbols[carrier].size)
        safe = np.clip(n, 0, self.symbols[carrier].size - 1)
        return self.symbols[carrier][safe] * inside, self.is_data[carrier][safe] & inside

    # ---- receive branches ----

    def branch_samples(self, branch, carrier):
        """Quantized samples of one branch and carrier over the run.

        Returns the absolute index of the first sample, the (n, 2) int16 I and
        Q codes and the (n,) clip flags.
        """
        key = (branch, carrier)
        if key in self._branch_cache:
            return self._branch_cache[key]
        first, last = self.frame_span[branch]
        index0 = int(frame_first_index(first))
        index1 = int(frame_first_index(last + 1))
        index = np.arange(index0, index1, dtype=np.int64)
        if carrier not in self.config.carriers:
            codes = np.zeros((index.size, 2), dtype=np.int16)
            result = (index0, codes, np.zeros(index.size, dtype=bool))
            self._branch_cache[key] = result
            return result

        time = self.sample_time(branch, index)
        clean = self.transmitted(carrier, self.transmit_sample(branch, index))
        gain = 10.0 ** (self.gain_db(branch, time) / 20.0)
        rotation = np.exp(1j * self.carrier_phase(branch, carrier, index))
        noise = self._noise(branch, carrier, index.size)
        if len(self.snr_segments[branch]) > 1:
            # Scaled after the filter, so the new level holds from the step's
            # first sample. A case without steps keeps its noise bit for bit.
            base = self.config.branches[branch].snr_db
            noise = noise * 10.0 ** ((base - self.branch_snr_db(branch, index)) / 20.0)
        value = clean * gain * rotation + noise

        scaled = value * self.config.level
        codes = np.stack([np.round(scaled.real), np.round(scaled.imag)], axis=1)
        clipped = np.any(np.abs(codes) > ADC_LIMIT, axis=1)
        codes = np.clip(codes, -ADC_LIMIT - 1, ADC_LIMIT).astype(np.int16)
        result = (index0, codes, clipped)
        self._branch_cache[key] = result
        return result

    def _noise(self, branch, carrier, count):
        """Front-end noise after the matched filter, variance 1 / (Es/N0)."""
        snr = 10.0 ** (self.config.branches[branch].snr_db / 10.0)
        taps = signal.rrc_taps()
        noise_rng = np.random.default_rng([self.config.seed, 1000 + branch, carrier])
        total = count + taps.size - 1
        white = (noise_rng.standard_normal(total)
                 + 1j * noise_rng.standard_normal(total)) * np.sqrt(0.5 / snr)
        return np.convolve(white, taps, mode="valid")

    def frames(self, branch):
        """Link frames of one branch with failures applied."""
        setting = self.config.branches[branch]
        clock = self.clocks[branch]
        first, last = self.frame_span[branch]
        frame = np.arange(first, last + 1, dtype=np.int64)
        count = len(frame)
        valid = frame_valid_count(frame)
        start = frame_first_index(frame) - frame_first_index(first)

        samples = np.zeros((count, CARRIERS, SLOTS, 2), dtype=np.int16)
        overrange = np.zeros(count, dtype=bool)
        slot = np.arange(SLOTS)
        used = slot[None, :] < valid[:, None]
        offsets = np.where(used, start[:, None] + slot[None, :], 0)
        for carrier in range(CARRIERS):
            _, codes, clipped = self.branch_samples(branch, carrier)
            samples[:, carrier] = np.where(used[..., None], codes[offsets], 0)
            overrange |= np.any(clipped[offsets] & used, axis=1)

        word_phase = frame[:, None] + LINK_LATENCY + np.arange(FRAME_WORDS)[None, :] / FRAME_WORDS
        word_time = clock.time_of_phase(word_phase)
        word_period = FRAME_PERIOD / FRAME_WORDS
        start_time = word_time[:, 0]
        end_time = clock.time_of_phase(frame + LINK_LATENCY + 1.0)

        words_sent = np.ones((count, FRAME_WORDS), dtype=bool)
        crc_error = np.zeros(count, dtype=bool)
        sync_error = np.zeros(count, dtype=bool)
        alarm = overrange.astype(np.int64) << 1
        glitches = []
        for failure in setting.failures:
            if failure.kind not in KINDS:
                raise ValueError(f"unknown failure kind {failure.kind!r}")
            begin, end = failure.time, failure.time + failure.duration
            if failure.kind == "clock_stop":
                words_sent &= ~((word_time >= begin) & (word_time < end))
            elif failure.kind == "framing_loss":
                sync_error |= (start_time >= begin) & (start_time < end)
            elif failure.kind == "crc_error":
                hit = int(np.searchsorted(start_time, begin, side="right")) - 1
                crc_error[max(hit, 0):max(hit, 0) + failure.count] = True
            elif failure.kind == "glitch":
                flat = int(np.searchsorted(word_time.ravel(), begin, side="right")) - 1
                flat = max(flat, 0)
                glitches.append((flat // FRAME_WORDS, flat % FRAME_WORDS, failure.count))
            elif failure.kind == "alarm":
                alarm |= ((end_time > begin) & (start_time < end)).astype(np.int64)

        events = self._link_events(clock, frame, word_time, words_sent, word_period, glitches)
        return BranchFrames(branch=branch, frame=frame, count=frame % FRAME_COUNT_SPAN,
                            valid_count=np.repeat(valid[:, None], CARRIERS, axis=1),
                            samples=samples, start_time=start_time, end_time=end_time,
                            words_sent=words_sent, crc_error=crc_error,
                            sync_error=sync_error, alarm=alarm, events=events)

    def _link_events(self, clock, frame, word_time, words_sent, word_period, glitches):
        events = []
        step = np.searchsorted(clock.times, word_time[:, 0], side="right") - 1
        step = np.clip(step, 0, clock.ppb.size - 1)
        ppb = clock.ppb[step]
        events.append(LinkEvent(0, 0, "PPM", int(ppb[0])))
        for position in np.nonzero(np.diff(ppb))[0] + 1:
            events.append(LinkEvent(int(position), 0, "PPM", int(ppb[position])))

        # A stop is reported at the first word that is not sent and lasts until
        # the slot of the next word that is, rounded to 1 ns.
        flat = words_sent.ravel()
        times = word_time.ravel()
        edges = np.nonzero(np.diff(flat.astype(np.int8)))[0] + 1
        for position in edges:
            if flat[position]:
                continue
            after = position + int(np.argmax(flat[position:])) if flat[position:].any() else flat.size
            resume = times[after] if after < flat.size else times[-1] + word_period
            nanoseconds = int(round((resume - times[position]) * 1e9))
            events.append(LinkEvent(int(position // FRAME_WORDS), int(position % FRAME_WORDS),
                                    "STOP", nanoseconds))
        for frame_position, word, pulses in glitches:
            events.append(LinkEvent(int(frame_position), int(word), "GLITCH", int(pulses)))
        events.sort(key=lambda event: (event.frame, event.word))
        return events


# ---- Self-check ----

def main():
    config = ChannelConfig(duration=200e-6, carriers=(0,))
    config.branches[0] = BranchConfig(delay=3.4, cfo=25e3, ppm=12.0, drift=-40.0,
                                      snr_db=20.0, first_frame=100)
    config.branches[1] = BranchConfig(delay=15.7, cfo=-60e3, ppm=-18.0, drift=40.0,
                                      snr_db=20.0, first_frame=3001, start_time=101e-9,
                                      failures=[Failure("clock_stop", 80e-6, 5e-6)])
    channel = Channel(config)
    for branch in range(2):
        frames = channel.frames(branch)
        print(f"branch {branch}: {len(frames.frame)} frames, {frames.arrived.sum()} arrive, "
              f"{len(frames.events)} link events, first count {frames.count[0]}")


if __name__ == "__main__":
    main()
