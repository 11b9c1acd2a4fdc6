# ============================================================================
# monitor_model.py
# Reference of the branch quality monitors of one lane
# ============================================================================

INDEX_SPAN = 79872
RING_RECORDS = 64

LIMIT_NAMES = ("snr_low", "snr_hyst", "power_low", "power_high", "power_hyst",
               "clip_limit", "clip_hyst")
LIMIT_MASKS = (0xFF, 0xFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFF, 0xFFF)
LIMITS_RESET = (72, 4, 64, 16384, 16, 8, 4)

LIMITS_BASE = 0x0280
READINGS_BASE = 0x0200
HISTORY_BASE = 0x4000

SNR_LOW, POWER_LOW, POWER_HIGH, CLIPPING = range(4)


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


class Branch:
    def __init__(self):
        self.seen = False
        self.last_block = 0
        self.open = False
        self.open_block = 0
        self.sum = 0
        self.clips = 0
        self.samples = 0
        self.snr = 0
        self.quality = 0
        self.power = 0
        self.clip = 0
        self.samples_value = 0
        self.block = 0
        self.errors = 0
        self.losses = 0
        self.up = False
        self.alarm = [False] * 4
        self.count = [0, 0]


class LaneMonitor:
    """The two monitors of lane `lane`, as the specification defines them.

    Events are given in the order the lane makes them. Thresholds are
    committed only where no evaluation is under way, and reads are taken
    only when every record and alarm due has been worked through.
    """

    def __init__(self, frame, lane):
        self.frame = frame
        self.log2_frame = frame.bit_length() - 1
        self.lane = lane
        self.ram = {}
        self.totals = {"closes": 0, "full": 0, "records": 0, "errors": 0, "losses": 0}
        self.reset()

    def reset(self):
        self.branches = [Branch(), Branch()]
        self.shadow = list(LIMITS_RESET)
        self.limits = list(LIMITS_RESET)
        self.rises = getattr(self, "rises", 0)

    # ---- Inputs ----

    def set_up(self, x, level):
        branch = self.branches[x]
        if branch.up and not level:
            branch.losses = (branch.losses + 1) & 0xFFFF
            self.totals["losses"] += 1
        branch.up = bool(level)

    def sample(self, x, index, word, restart, hole):
        branch = self.branches[x]
        if hole:
            branch.errors = (branch.errors + 1) & 0xFFFF
            self.totals["errors"] += 1
        block = index >> self.log2_frame
        first = (not branch.seen) or restart or block != branch.last_block
        branch.seen = True
        branch.last_block = block

        i = signed12(word >> 12)
        q = signed12(word)
        power = i * i + q * q
        clipped = int(i in (-2048, 2047) or q in (-2048, 2047))

        if first:
            if branch.open:
                self.close(x)
            branch.open = True
            branch.open_block = block
            branch.sum, branch.clips, branch.samples = power, clipped, 1
        else:
            branch.sum += power
            branch.clips += clipped
            branch.samples += 1

    def close(self, x):
        branch = self.branches[x]
        branch.samples_value = branch.samples & 0xFFF
        self.totals["closes"] += 1
        if branch.samples != self.frame:
            return
        self.totals["full"] += 1
        branch.power = branch.sum >> (self.log2_frame + 8)
        branch.clip = branch.clips
        branch.block = branch.open_block & 0xFF
        self.evaluate(x, POWER_LOW, branch.power)
        self.evaluate(x, POWER_HIGH, branch.power)
        self.evaluate(x, CLIPPING, branch.clip)
        self.record(x, 0, [branch.power, branch.clip, None, branch.block])

    def snr_update(self, snr, quality):
        for x in range(2):
            branch = self.branches[x]
            branch.snr = snr[x]
            branch.quality = quality[x]
            self.evaluate(x, SNR_LOW, branch.snr)
            self.record(x, 1, [branch.snr, branch.quality, None, 0])

    def evaluate(self, x, kind, reading):
        snr_low, snr_hyst, power_low, power_high, power_hyst, clip_limit, clip_hyst = self.limits
        threshold, hysteresis, low = {
            SNR_LOW:    (snr_low, snr_hyst, True),
            POWER_LOW:  (power_low, power_hyst, True),
            POWER_HIGH: (power_high, power_hyst, False),
            CLIPPING:   (clip_limit, clip_hyst, False),
        }[kind]
        branch = self.branches[x]
        raised = branch.alarm[kind]
        margin = hysteresis if raised else 0
        if low:
            now = reading < threshold + margin
        else:
            now = reading > threshold - margin
        if now and not raised:
            self.rises += 1
        branch.alarm[kind] = now

    def record(self, x, ring, words):
        branch = self.branches[x]
        number = branch.count[ring]
        slot = number % RING_RECORDS
        for word, value in enumerate(words):
            if value is None:
                value = number
            self.ram[(x << 9) | (ring << 8) | (slot << 2) | word] = value & 0xFFFF
        branch.count[ring] = (number + 1) & 0xFFFF
        self.totals["records"] += 1

    # ---- Registers ----

    def write(self, address, data):
        if LIMITS_BASE <= address < LIMITS_BASE + 7:
            field = address - LIMITS_BASE
            self.shadow[field] = data & LIMIT_MASKS[field]

    def commit(self):
        self.limits = list(self.shadow)

    def read(self, address):
        """Return (hit, value). The value is None for a history word never written."""
        if LIMITS_BASE <= address < LIMITS_BASE + 7:
            if self.lane == 0:
                return True, self.shadow[address - LIMITS_BASE]
            return False, 0
        if READINGS_BASE <= address < READINGS_BASE + 0x80:
            lane = (address >> 5) & 3
            offset = address & 0xF
            if lane != self.lane or offset > 8:
                return False, 0
            branch = self.branches[(address >> 4) & 1]
            alarm = sum(1 << k for k in range(4) if branch.alarm[k])
            return True, (branch.snr, branch.power, branch.clip, branch.samples_value,
                          branch.errors, branch.losses, alarm, branch.count[0],
                          branch.count[1])[offset]
        if HISTORY_BASE <= address < HISTORY_BASE + 0x1000:
            if (address >> 10) & 3 != self.lane:
                return False, 0
            return True, self.ram.get(address & 0x3FF)
        return False, 0
