=======================================
Hitless Branch Switch: Specification
=======================================

.. sectnum::

Design
======

The hitless branch switch receives four carriers from each of two receiver
front ends, keeps the two copies of every carrier aligned in time, phase and
frequency, and sends one stream per carrier to the modem ASIC. The device is
the LFE5U-85F-8BG554C. A carrier moves between branches on an output sample,
so the modem sees no step in timing or phase.

Each carrier has its own lane in the datapath clock domain (``dp_clk``,
92 MHz). A lane writes both branches of its carrier into delay buffers, reads
each branch through its own aligner (fractional resampler and rotator), and
selects one aligned sample per output tick. The branch that is selected is
the active branch and the other is the standby. The active aligner holds its
settings and so defines the output timebase. The standby aligner is steered
by a tracking loop until its output matches the active output at every pilot
block. At a switch the two aligners swap roles in the same tick.

Branch 0 and branch 1 come from front ends 0 and 1. Carriers and lanes are
numbered 0 to 3.

Clocks
======

The clocks and their sources are listed below.

============== ================================================ ============= ==========================================
Clock          Source                                           Frequency     Users
============== ================================================ ============= ==========================================
fe0_eclk       front end 0 forwarded clock, PCLKT7_0, ECLKSYNCB 300 MHz       IDDRX2F
fe0_sclk       CLKDIVF of fe0_eclk                              150 MHz       alignment, deframer, CRC, FIFO write
fe1_eclk       front end 1 forwarded clock, PCLKT6_0, ECLKSYNCB 300 MHz       IDDRX2F
fe1_sclk       CLKDIVF of fe1_eclk                              150 MHz       alignment, deframer, CRC, FIFO write
ref_clk        board reference, LRC_GPLL0 input                 100 MHz       PLL inputs, clock-activity timers
tx_eclk        lower-right PLL, ECLKSYNCB in bank 3             300 MHz       ODDRX2F data
tx_fwd_eclk    same PLL, 90 degrees behind tx_eclk              300 MHz       ODDRX2F forwarded clock
tx_sclk        CLKDIVF of tx_eclk                               150 MHz       framer, CRC, FIFO read
dp_clk         second PLL from ref_clk                          92 MHz        lanes, registers, capture write, interrupt
host_clk       host bus clock pin in bank 8, global buffer      100 MHz       bus interface, DMA engine, capture read
============== ================================================ ============= ==========================================

The host bus clock runs only during an access, because the host's memory
controller drives it only then. It therefore feeds no PLL and clocks only
the bus interface itself, with the DMA engine and the read port of the
capture RAMs, which fill the read-ahead FIFO only while the host's clock
runs. The register file, the capture's write side, the interrupt and the
reset control run on ``dp_clk`` or ``ref_clk``, which always run.

Resets
======

.. include:: spec/resets.rst

Link format
===========

Both links, from the front ends and to the modem ASIC, use this format.

Lanes and words
---------------

Eight data lanes run at 600 Mb/s, double data rate on a 300 MHz forwarded
clock whose edges are centred in the data eye. The 1:4 gearing gives one
32-bit link word per 150 MHz cycle. Lane *k* carries bits 4k+3 to 4k of each
word, and bit 4k+3 is sent first.

Frame
-----

A frame is 65 link words (433.3 ns at 150 MHz). Word *w* of a frame holds
the following.

====== ========= =========================================================
Word   Name      Content
====== ========= =========================================================
0      SYNC0     ``0xFFFFFFFF``
1      SYNC1     ``0x00000000``
2      HEADER    bits 31:20 frame count, bits 19:0 four 5-bit valid counts
3      STATUS    inbound: front-end alarms; outbound: branch-state words
4-63   PAYLOAD   80 sample slots of 24 bits
64     CRC       CRC-32 over words 2 to 63
====== ========= =========================================================

Each lane therefore sees ``1111`` then ``0000`` at the start of every frame.
The frame count increments by one per frame and wraps from 4095 to 0. Valid
count *c* occupies bits 5c+4 to 5c of the header and gives the number of
samples of carrier *c* in the frame, from 0 to 20.

In the inbound status word, bit 0 is the front end's own PLL alarm and bit 1
its ADC overrange flag. The other bits are 0. In the outbound status word,
bits 8c+7 to 8c hold the branch-state word of carrier *c*
(see `Branch-state word`_).

Sample slots
------------

The 60 payload words form a 1,920-bit stream, starting with bit 31 of
word 4. Slot *s* (0 to 79) occupies stream bits 24s to 24s+23, most
significant bit first. Sample *n* of carrier *c* in a frame is carried in
slot 4n+c. Slots beyond a carrier's valid count are sent as zero.

A sample word is 24 bits. Bits 23:12 hold I and bits 11:0 hold Q, both in
two's complement.

CRC
---

The CRC is CRC-32 with polynomial ``0x04C11DB7``, initial value
``0xFFFFFFFF``, no bit reflection and a final inversion. It is computed over
words 2 to 63 in order, each word most significant bit first.

Front-end valid counts
----------------------

A front end's sample clock and link clock come from its own reference, so
each carrier delivers exactly 19.5 samples per frame on average. A front end
sends 20 samples of every carrier in frames with an even frame count and 19
in frames with an odd one. The receiver treats any other count as a frame
error. Sample *j* of the frame with count *f* therefore has the branch index

    S(f) + j,  where  S(f) = 39 * floor(f / 2) + 20 * (f mod 2)

The index runs from 0 to 79,871 and wraps with the frame count. 79,872 is 26
times the buffer length of 3,072, so ``(S(f) + j) mod 3072`` is the buffer
address of the sample on every pass. A frame that is lost therefore moves no
later sample.

Outbound valid counts
---------------------

The modem link runs on the board reference, so its counts follow the
output rate. At the start of each outbound frame, the transmitter takes
``min(20, n)`` samples of each carrier, where *n* is the number waiting in
that carrier's output FIFO.

Front-end receiver
==================

.. include:: spec/frontend.rst

Crossing FIFO entries
---------------------

Each front end has one crossing FIFO per carrier, 36 bits wide. For every
frame that passes its CRC and count checks, the receiver writes one header
entry and then the frame's samples of that carrier. A frame that fails is
not seen by the lane at all, because the write pointer is only published
once the CRC word has been checked.

====== ======================= ============================================
Bits   Header entry            Sample entry
====== ======================= ============================================
35     1                       0
34:29  0                       0
28:24  valid count             0
23:12  frame count             I
11:0   0                       Q
====== ======================= ============================================

Lane
====

.. include:: spec/lane.rst

Branch-state word
-----------------

Every output sample carries an 8-bit branch-state word for its carrier.

===== ============== ===========================================================
Bit   Name           Meaning
===== ============== ===========================================================
0     ACTIVE         branch of this sample
1     VALID0         branch 0 delivered every input sample that this tick reads
2     VALID1         branch 1 likewise
3     READY          the standby is aligned and may be switched to hitlessly
4     HIT            this sample follows an unaligned switch
5     SWITCH         the branch changed at this sample
6     LOST           neither branch is valid, and the sample is zero
7     HOST           a host force or lockout is in effect
===== ============== ===========================================================

The outbound status word carries, for each carrier, the state word of the
last sample of that carrier in the frame, with HIT and SWITCH ORed over all
of that carrier's samples in the frame. A frame with no sample of a carrier
repeats that carrier's previous state word.

Branch quality monitors
=======================

.. include:: spec/monitor.rst

Switch-event capture
====================

.. include:: spec/capture.rst

Modem link transmitter
======================

.. include:: spec/transmitter.rst

Host interface
==============

The bus protocol, the register map and the Go convention are given in the
interface specification. Their implementation is described here.

.. include:: spec/host.rst

Model and test vectors
======================

.. include:: spec/vectors.rst

Pilot SNR floor
===============

.. include:: spec/snr_floor.rst

Floorplan
=========

.. include:: spec/floorplan.rst

Budgets
=======

.. include:: spec/budgets.rst

Assumptions
===========

.. include:: spec/assumptions.rst
