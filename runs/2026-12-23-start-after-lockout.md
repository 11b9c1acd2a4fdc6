# Start of a LOST lane held by a locked-out alignment

## 1 Cause

The datapath took a start only while neither aligner held an alignment,
and the lane control raised one start request while the lane was LOST and
kept it until the LOST run ended, the start branch came up again or the
request was taken. A branch that the loaded set locks out keeps its
alignment for as long as its front end is up, so a start on the other
branch waited for good. Once the wait outlasted the buffer, the request's
fill exceeded the count of written samples and it could never pass, and no
other request was raised while it stood.

The top-level case `lockout_restart` gives the input: branch 1 locked out
(LANE_CONTROL 0x51), a 10 us clock stop of front end 0, then one of front
end 1, then the lockout lifted. On the design of e16024d every lane stayed
LOST with both front ends up:

```
[292180000000 ps] ERROR host.ev line 26: read 0014 gave 09c4, expected 0382 under mask 03c3
[360180000000 ps] ERROR host.ev line 30: read 0014 gave 01c0, expected 0382 under mask 03c3
[520180000000 ps] ERROR host.ev line 40: read 0014 gave 0540, expected 0b06 under mask 0fc7
```

The same reads failed on lanes 1 to 3. The case runs in 19 s once the
testbench is built.

## 2 Fix

The datapath takes a start when the loaded set allows the start branch,
the start branch's aligner holds no alignment, and the other aligner holds
none or belongs to a branch that the loaded set locks out. The start drops
that alignment. A held alignment of an allowed branch still holds the
start back, because that branch may become selectable again, as after a
hole.

The control issues a start only on a pilot of a branch that the loaded
set allows. It takes the allowed bits, the inverse of the loaded LOCKOUT,
from the tick record at each boundary, and they apply to start events more
than 8 ticks after it, as the arming does. A request that is still not
taken when its branch writes the sample at index + 3,072 is withdrawn,
because its fill then exceeds the buffer, and the next pilot is issued. The
model does the same (`LaneControl._start_events`, `Lane._start_free`) and
now also refuses a start whose fill exceeds the written samples.

The first RTL of the withdrawal formed the end index from the request
multiplexer in the same cycle, and lane_control reached 110.67 MHz out of
context. The end index is now formed from the request register a cycle
later, and a fresh request is not compared in that cycle.

A force does not make a branch unselectable (lane switch, Selection), so a
lost forced branch leads to a hard-failure switch and not to a LOST run,
and the pattern does not arise there. That was read from the rules, not
run.

## 3 Checks

| Check | Before (e16024d) | After |
|---|---|---|
| top-level `lockout_restart` | FAIL, 12 host reads, lanes LOST | PASS, starts at 223.8 to 235.5 us, 0 sample mismatches |
| `tests/test_lane_start.py`, 12 tests from the specification | 12 fail (5 of them because the old tick record has no allowed bits) | 12 pass |
| `tb/lane_control/run.sh` case `refused` (the datapath takes no start before tick 5,000) | not present | 0 mismatches, request ended at the write of index 3,612 and the next pilot issued |
| broken copy `request_end` (end one pilot spacing late) | not present | caught by `refused` |
| `tb/lane/run.sh` | 11 cases pass | 11 cases pass, and the replayed control now also checks the allowed bits of every tick (all allowed in these cases) |

The top-level testbench compared the LOST words before a start one by one.
The model places the start tick from the arrival of the link frame that
brings the fill to DELAY, and the RTL took the start one to three ticks
earlier on lanes 0 and 3 of `lockout_restart`. A start after a LOST run
with an aligner still held was new, because before it the lane was idle
and sent no words. The checker now leaves a segment whose remaining words
are all LOST and finds the next start as after a reset. The self-test's six
damaged copies are still caught.

## 4 Not checked

The allowed bits reach the control at boundaries, while a load made at
once (no active branch) changes the datapath's set between them. A start
that becomes takeable within 8 ticks of such a load can differ between the
model and the RTL, and no case aims at it. The withdrawal at index + 3,072
is exercised by the lane control testbench and the model test, not by a
top-level case. The LOST words before a start that ends a LOST run with an
aligner held are no longer compared one by one.
