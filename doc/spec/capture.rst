The capture keeps 2,048 entries of eight streams around a trigger, for the
host to read by DMA bursts or by direct access. Stream *s* = 2c + x is
branch *x* of lane *c* after its aligner. The capture is written in
``dp_clk`` and read in ``host_clk``, through the second port of its block
RAMs.

Entries
-------

Each lane writes one entry per stream at every tick's decision, whether
the lane is LOST, has no active branch or is disabled. The entry of stream
2c + x at tick *k* of lane *c* is a 32-bit word laid out like an output
word.

====== ====================================================================
Bits   Content
====== ====================================================================
31:24  state word of lane *c* at tick *k*
23:12  I of branch *x*, ``sat12((zI + 8) >> 4)``
11:0   Q of branch *x*, ``sat12((zQ + 8) >> 4)``
====== ====================================================================

*z* is the rotated sample that the aligner of branch *x* delivers to the
switch, which is zero while the branch is not VALID. The entry of the
active branch therefore equals the output sample, except while the tick is
LOST. Each lane writes its own entries at its own ticks into a circular
buffer of 2,048 entries per stream, held in four DP16KD per stream (32 in
all).

Each lane also counts its ticks from the release of ``dp_rst``, in 32 bits.
The first tick after the release is tick 0, as in the model.

States
------

The capture is in one of the states below.

========= ======================================================= ===============
State     Content                                                 Entries written
========= ======================================================= ===============
IDLE      after ``dp_rst``, nothing to read                       no
ARMED     waiting for a trigger                                   yes
TRIGGERED each lane writes its remaining entries                  yes
FROZEN    the capture is complete and can be read                 no
========= ======================================================= ===============

A write of CAPTURE_CONTROL with bit 0 set arms the capture from any state.
The write pointers are not reset, and each lane counts the entries it
writes from the arm on, up to 2,048. In ARMED the capture takes the first
trigger. For each lane *c* the trigger entry is the first entry that the
lane writes in or after the cycle in which the trigger reaches the capture,
and its tick number is kept in TRIGGER_TICK. A switch or HIT of lane *c*
reaches the capture in the cycle in which lane *c* writes the entry of the
switching tick, so that tick is the trigger entry of lane *c*.

After its trigger entry each lane writes 2,047 - PRE more entries and then
stops. When all four have stopped the capture is FROZEN and IRQ_STATUS bit
14 is set. The buffer of lane *c* then holds its ticks T - PRE to T + 2,047
- PRE, where T is its trigger tick. If a lane had written fewer than PRE
entries since the arm when its trigger entry came, CAPTURE_STATUS bit 3 is
set, and the oldest entries of that lane are left from before the arm.
PRE is read at the arm and kept until the next arm.

Triggers
--------

The trigger sources are listed below. Each can be enabled in
CAPTURE_TRIGGERS, except the host trigger, which is always on. The sources
seen in the trigger cycle are kept in CAPTURE_CAUSE.

====== ================================= ======================================
Bit    Source                            Event
====== ================================= ======================================
0      switch                            SWITCH of any lane
1      unaligned switch                  HIT of any lane
2      front-end loss                    loss of either front end (as FE_LOSSES)
3      monitor alarm                     rise of any monitor alarm
4      host                              write of CAPTURE_CONTROL with bit 1 set
====== ================================= ======================================

A host trigger while the capture is IDLE, TRIGGERED or FROZEN is ignored.
An arm and a host trigger in the same write arm the capture and trigger it
at once, so the capture holds PRE entries at most from before the write,
with CAPTURE_STATUS bit 3 set.

Reading
-------

The host reads sample *n* of stream *s* (n = 0 to 2,047, entry n - PRE
after the trigger entry) as two 16-bit words, the low half of the entry at
word 2n and the high half at word 2n + 1. The DMA window holds all eight
streams, stream *s* at window words ``0x1000 s`` to ``0x1000 s + 0xFFF``
(bus word addresses ``0x8000`` to ``0xFFFF``). Direct access reads one
stream, chosen by the bus-side register CAPTURE_PAGE, at bus word addresses
``0x7000`` to ``0x7FFF``, and is served by the bus side without a transfer
to ``dp_clk``. Both read only while the capture is FROZEN. At any other
time a DMA burst or a direct read is refused: it completes with zeros and
sets BUS_STATUS bit 0.

The state of the capture crosses to ``host_clk`` through a two-flop
synchronizer. The per-lane start addresses that the bus side needs to order
the entries are held in ``dp_clk`` from the freeze until the next arm or
``dp_rst``, so they travel unsynchronized beside the state, like the fields
of the register handshake.

DMA engine
----------

The DMA engine on the bus side keeps a read-ahead FIFO of 32 words filled
with consecutive words of the window, from the second port of the capture
RAMs, while the capture is seen FROZEN and the bus clock runs. It starts
from window word 0 when the capture is seen FROZEN, and a burst at another
address empties the FIFO and restarts the fill at that address. The bus
protocol of a burst is given in the host bus section. When the capture is
seen leaving FROZEN the FIFO is emptied at the end of any burst under way,
which was served whole from the FIFO, and the bus-side reset empties it at
once.

Because the host bus carries one access at a time, a register write that
arms the capture can never meet a burst. The bus clock runs for at least
five edges after the register file has carried out the arm (assumed host
setting H6 and the access cycles), which is enough for the bus side to see
the capture leave FROZEN before the next access begins.
