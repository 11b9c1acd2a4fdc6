# ============================================================================
# lane_if.py
# Objects passed between lane datapath and lane control
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

# ---- index space and aligner formats ----

INDEX_MOD    = 79_872            # branch index modulo, 26 buffer lengths
BUFFER_LEN   = 3_072             # delay buffer words per branch
FRAC_BITS    = 40                # fraction bits of P and R
P_ONE        = 1 << FRAC_BITS    # one sample in P units
P_MOD        = INDEX_MOD << FRAC_BITS
PILOT_LEN    = 128

# The RTL shows the control the values of tick k at the strobe of tick
# k + TICK_LAG, because the aligner pipeline is longer than a tick. A command,
# a frame boundary or a status change that the control derives from tick k
# can therefore land at tick k + TICK_LAG + 1 at the earliest.
TICK_LAG     = 8


# ---- control to datapath ----

@dataclass
class Command:
    """Aligner command for one branch, applied in the advance from tick to tick + 1.

    A set command loads P, R, THETA and OMEGA as the values used at tick + 1.
    A relative command sets R and OMEGA, then advances P by 2^40 + r + p and
    THETA by omega + theta. p is a signed count of 2^-40 samples when relative
    and an unsigned P value (index << 40 | fraction) when set.
    """
    tick:   int
    branch: int
    set:    bool
    p:      int
    r:      int
    theta:  int
    omega:  int


@dataclass
class Start:
    """Start of output on a branch while the lane has no active branch.

    The datapath takes it at the first tick, no earlier than a Command
    could land, at which the branch's fill (lim - index) has reached DELAY.
    That tick reads P = index << 40 with R, THETA and OMEGA zero, it is an
    output frame boundary, and the other branch loses its alignment.

    The datapath takes it only while the loaded set allows its branch, its
    branch's aligner holds no alignment and the other branch's aligner holds
    none or is locked out, and while the fill is at most the samples written
    in the window. The request is held while the control's start_issued is
    this object, as start_valid is held in the RTL. The datapath drops it
    before its next block once the control has withdrawn or replaced it,
    and sets taken when it takes it.
    """
    branch: int
    index:  int
    taken:  bool = False


# ---- datapath to control ----

@dataclass
class WriteBlock:
    """Samples of one branch in write order, usually one link frame.

    restart marks the first sample written since the branch came up. hole
    marks that valid bits were cleared for skipped frames just before the
    first sample. tick is the first tick the datapath issues after the block
    was written, the arrival time in the tick domain.
    """
    branch:  int
    index:   np.ndarray          # (m,) branch index of every sample, modulo INDEX_MOD
    samples: np.ndarray          # (m, 2) signed I and Q, 12 bits
    restart: bool = False
    hole:    bool = False
    tick:    int = 0


@dataclass
class TickBlock:
    """Ticks k0 to k0 + n - 1 as the datapath computed them.

    Everything that on_ticks returns for this block, and every Track change
    or frame boundary that it appends, must be for a tick of at least
    k0 + n + TICK_LAG.

    active is the branch selected at the tick, after that tick's switch
    decision. lost is set where neither branch was selectable, and active
    then keeps the last selected branch. allowed is set for a branch that
    the set loaded at the tick does not lock out, all set when not given.
    """
    k0:         int
    z:          np.ndarray       # (n, 2, 2) int64: tick, branch, I/Q, 16-bit rotated samples
    valid:      np.ndarray       # (n, 2) bool, VALID0 and VALID1
    up:         np.ndarray       # (n, 2) bool, branch window open
    active:     np.ndarray       # (n,) int
    lost:       np.ndarray       # (n,) bool
    read_index: np.ndarray       # (n, 2) int64, integer part of P
    delay:      np.ndarray       # (n,) int, loaded DELAY
    allowed:    np.ndarray = None  # (n, 2) bool, branch not locked out by the loaded set

    @property
    def n(self):
        return len(self.active)


# ---- piecewise-constant status ----

@dataclass
class Track:
    """Value over ticks that changes at listed ticks.

    values[i] holds from ticks[i] on and is what the RTL signal shows at the
    strobe of that tick. Changes are appended in tick order.
    """
    initial: int = 0
    ticks:   list = field(default_factory=list)
    values:  list = field(default_factory=list)

    def set(self, tick, value):
        if self.ticks and tick < self.ticks[-1]:
            raise ValueError(f"change at tick {tick} before tick {self.ticks[-1]}")
        if self.ticks and tick == self.ticks[-1]:
            self.values[-1] = value
            return
        last = self.values[-1] if self.values else self.initial
        if value != last:
            self.ticks.append(tick)
            self.values.append(value)

    def at(self, ticks):
        ticks = np.asarray(ticks, dtype=np.int64)
        table = np.array([self.initial] + list(self.values), dtype=np.int64)
        where = np.searchsorted(np.array(self.ticks, dtype=np.int64), ticks, side="right")
        return table[where]
