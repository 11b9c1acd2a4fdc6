The host bus carries one access at a time, and every register access is
carried out in a single ``dp_clk`` cycle of the register file. Requests can
therefore meet only where an access meets a lane's own timing, an event, or
a reset. Each such case is listed here with its outcome.

Register accesses
-----------------

The cases on the register file are listed below.

========================================== =================================================
Case                                       Outcome
========================================== =================================================
Shadow write while a commit is pending     Only the shadow changes. The pending committed
                                           set is untouched, and the write goes into the
                                           next Go.
Go while lanes still wait to load          A new snapshot replaces the committed set. A
                                           lane that has not loaded takes the new set at
                                           its boundary and never the older one. Go reads 1
                                           until every lane has the new set.
Go while a lane has not loaded a manual    The new snapshot is staged, and its pulse is
request                                    sent once that lane has loaded the request. The
                                           request is carried out exactly once.
Go while a staged snapshot waits           The new snapshot replaces the staged one and
                                           keeps its manual requests.
Go in the cycle before a lane's boundary   The lane keeps the set prepared for that
decision                                   boundary and loads the new set at its next
                                           boundary. Its ``loaded`` stays low in between,
                                           so Go keeps reading 1.
Go in the cycle of a lane's boundary       The lane loads the set prepared for that
decision                                   boundary and takes the new set as pending. A
                                           ``loaded`` raised for the older set in the cycle
                                           after the pulse is not counted.
Write to a read-only register or to an     Ignored and reported as carried out. BUS_STATUS
unmapped address below 0x8000              bit 0 is not set.
Read of an unmapped address below 0x8000   Returns 0 and is reported as carried out.
Read of a shadow register after Go         The shadow value, never the committed one.
Read of GO or STATUS while lanes load      The state in the cycle the read is carried out.
Read of LANE_STATE, SWITCHES, HITS, FILL   The lane's value in the cycle the read is carried
                                           out. Each is one 16-bit register, so a read
                                           never mixes two cycles.
Interrupt event in the cycle of a write    The bit stays set, so no event is lost.
that clears its IRQ_STATUS bit
Write of IRQ_ENABLE                        Acts in the next cycle. ``host_irq`` follows two
                                           ``dp_clk`` cycles later.
========================================== =================================================

Resets
------

The cases where an access meets a reset are listed below. A refused access
ends normally, a read returns 0, and BUS_STATUS bit 0 is set.

========================================== =================================================
Case                                       Outcome
========================================== =================================================
``dp_rst`` asserted at the request or      Refused. If the register file had already carried
while it is pending                        it out, ``dp_rst`` has wiped its effect.
Request raised in the last cycles of       Either carried out or refused, never both. The
``dp_rst`` or within two ``dp_clk``        register file refuses every request it sees in
cycles after it                            the first two cycles after its reset.
Access while ``dp_rst`` is asserted        Refused at once, without a request.
``dp_rst`` with ``dp_clk`` stopped while   Refused within three bus clock edges. The
the request is pending                     request stays raised and is refused by the
                                           register file once ``dp_clk`` runs again, at the
                                           start of the next register access.
Board reset in mid-access                  WAIT is held while the bus side is in reset. The
                                           access is carried out once or not at all, and it
                                           is not reported.
First access after the board reset         Served normally, because its first two edges
                                           release the bus-side reset.
RESET or BUS_STATUS access while           Carried out. Both registers are on the bus side.
``dp_rst`` is asserted
RESET write that asserts ``dp_rst``        The bit stays set through ``dp_rst``, because
                                           RESET is cleared only by the board reset.
========================================== =================================================

Lane switch
-----------

The switch takes one decision per output tick in this order of priority:
lockout, hard failure of the active branch, forced branch, quality switch,
manual request. The cases where two causes meet in one tick are listed
below.

========================================== =================================================
Case                                       Outcome
========================================== =================================================
Forced switch and hard failure of the      The hard failure decides. The lane switches to
active branch in the same tick             the standby at once, hitless if the standby is
                                           READY and with HIT otherwise. If the standby is
                                           the forced branch, the force is then met.
Forced switch towards a branch that fails  The force is not taken while that branch is
in the same tick                           invalid. The lane stays on the active branch.
Both branches fail in the same tick        No switch is made. The lane sends zero samples
                                           at the pacer rate with LOST set and keeps its
                                           last rate.
Manual request and quality switch at one   The quality switch is taken. The manual request
boundary                                   is consumed by that switch.
========================================== =================================================

Monitors
--------

The cases on the monitors are listed below.

========================================== =================================================
Case                                       Outcome
========================================== =================================================
Threshold write while a block closes       The shadow changes only. The monitor applies the
                                           loaded thresholds, which change at a Go commit.
Go commit less than 24 cycles after the    The order is free. The alarms of that block or
write that closes a block, or after an     update are evaluated with the old or the new
SNR update                                 thresholds, each with one whole set.
Read of a reading register in the cycle    The value before the update. Each register is
its block closes                           one 16-bit register.
Read of a history word being written       The old or the new word, never a mix.
Several records due in one cycle           Written one word per cycle in a fixed order
                                           within 40 cycles, none lost.
Host read while alarms or records are      The read is served in its cycle, and the work
worked through                             waits a cycle.
Alarm rise in the cycle of a write that    The IRQ_STATUS bit stays set.
clears its IRQ_STATUS bit
========================================== =================================================

Capture and DMA
---------------

The cases on the capture and the DMA window are listed below.

========================================== =================================================
Case                                       Outcome
========================================== =================================================
Two trigger sources in the same cycle      One trigger. CAPTURE_CAUSE shows both.
Trigger while TRIGGERED or FROZEN          Ignored.
Arm while ARMED or TRIGGERED               The capture restarts in ARMED, with the entry
                                           counts from the new arm.
Arm and host trigger in one write          Armed and triggered at once, short pre-trigger.
Arm while the read-ahead FIFO holds words  The bus side empties the FIFO when it sees the
of the frozen capture                      capture leave FROZEN, before the next access.
DMA burst or direct read while the         Refused. The burst completes its 16 beats with
capture is not FROZEN                      zeros and BUS_STATUS bit 0 is set.
Capture freezes during a refused burst     The burst stays refused. The next one is served.
DMA burst at an address other than the     The FIFO is emptied and filled from that address.
FIFO's head                                WAIT is held until 16 words are in.
Direct read while the FIFO is being filled The direct read is served first, and the fill
                                           resumes without loss.
Burst ended by the host before its 16th    The 16 words are still popped.
beat
Write to the history or the direct range   Ignored, carried out as a normal access.
Write to the DMA window                    Not allowed. One beat, ignored, with AD driven
                                           against the host for one cycle.
``dp_rst`` while FROZEN                    The capture returns to IDLE and is no longer
                                           readable. Its entries are kept in RAM.
``dp_rst`` during a burst                  The burst completes from the FIFO if it was
                                           served. The next one is refused.
``dp_rst`` from the PLL while the bus      The next burst may still be served from the
clock is stopped                           FIFO with words of the frozen capture. The one
                                           after it is refused.
Bus-side reset                             The FIFO is emptied. The board reset that causes
                                           it also asserts ``dp_rst``, so the capture
                                           returns to IDLE.
========================================== =================================================
