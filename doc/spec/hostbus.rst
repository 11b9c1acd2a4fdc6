The host reaches the registers over a synchronous multiplexed 16-bit bus
with a 100 MHz clock. The host drives the clock only while an access runs,
so the bus interface works from that clock alone and hands every register
access over to ``dp_clk``. Every bus pin is registered in its I/O cell.
Inputs are sampled on the rising edge of ``host_clk`` and outputs are
launched on its falling edge.

Pins
----

The bus pins are listed below. Word addresses are used throughout.

============= ========= ==========================================================
Pin           Direction Function
============= ========= ==========================================================
host_clk      in        bus clock, runs only during an access
host_cs_n     in        chip select, low for the whole access
host_adv_n    in        low for the address phase
host_oe_n     in        low while the host reads
host_we_n     in        low while the host writes
host_ad[15:0] inout     word address in the address phase, then data
host_wait     out       1 holds the host, 0 lets one beat complete
host_irq      out       1 while an enabled interrupt cause is pending
============= ========= ==========================================================

``host_irq`` is a level driven from ``dp_clk``, so it can rise while the
bus clock is stopped.

Protocol
--------

Edges are numbered from the address edge E0, the rising edge at which
``host_cs_n`` and ``host_adv_n`` are both low. ``host_ad`` then holds the
word address. Bit 15 selects the DMA window.

From E1 on, the host samples ``host_wait`` at every rising edge. When it
samples 0 at edge E\ *n*, one beat completes at E\ *n*\ +1. In a read the
host samples ``host_ad`` at that edge. In a write the host keeps the beat on
``host_ad`` from the falling edge after the previous beat up to that edge.
At all other edges, and while the interface is in reset, ``host_wait`` is 1.

A burst continues with the next word address after each beat, for as long
as the host keeps ``host_cs_n`` low. The interface drives ``host_ad`` only
from one and a half cycles before a read beat to half a cycle after it.

The interface serves a beat at an edge X of its own sequencer. The table
below gives what the pins show around it.

======= =============================== ===================================
Edge    Pins                            Interface
======= =============================== ===================================
X                                       beat served, WAIT and data
                                        registered
X+1     ``host_wait`` 0                 rising-edge launch in the I/O cell
X+1.5   ``host_ad`` driven (read)       falling-edge launch in the I/O
                                        cells
X+2     host samples ``host_wait`` 0    ``host_wait`` 1 launched
X+3     host samples the read data or   beat complete
        ends the write beat
X+3.5   ``host_ad`` released
X+6                                     next beat or end of access decided
======= =============================== ===================================

WAIT is low for exactly one cycle per register beat, so the host samples it
inside a window one cycle wide. It is therefore launched from a rising-edge
I/O register one edge before the host samples it. The data is held for two
cycles and keeps the falling-edge launch, with a falling-edge register in
the fabric between X and X+1.5. The bus pins lie at both ends of the bottom
edge, and the routes to their I/O cells take up to about 5 ns, so every
route from the fabric to an I/O register is given a whole cycle.

While ``host_wait`` is 0 at consecutive edges, one beat completes at each
of the following edges. A register access never does this, because its
WAIT returns to 1 after every beat. Only a DMA burst holds WAIT at 0 across
its beats.

Access cycles
-------------

A register access at an address below ``0x8000`` other than RESET and
BUS_STATUS is carried out in ``dp_clk``. The cycles of a single read are
listed below. A write has the same cycles, with the data of beat 0 taken
from the bus at E3.

======= ================================ =====================================
Edge    Host                             Interface
======= ================================ =====================================
E0      address phase                    address captured in the I/O cells
E1      ``host_oe_n`` low, ``host_ad``   reset released if it was pending
        released, samples WAIT 1
E2      samples WAIT 1                   address seen
E3      samples WAIT 1                   access decoded, data of a write taken
E4      samples WAIT 1                   request raised towards ``dp_clk``
E5-E8   samples WAIT 1                   register file answers, answer
                                         synchronized
E9 = X  samples WAIT 1                   beat served
E10     samples WAIT 1                   WAIT 0 launched
E11     samples WAIT 0
E12     samples the data
======= ================================ =====================================

The answer takes about five edges after E4, depending on the phase of
``dp_clk``, so a single register read completes at E12 or E13.

The bus-side registers RESET and BUS_STATUS are served at E3 without a
transfer, so their beat completes at E6. They work while ``dp_clk`` is in
reset or stopped.

Direct capture access (``0x7000`` to ``0x7FFF``) and CAPTURE_PAGE are
also served on the bus side, without a transfer. A direct read is decoded
at E3 like a bus-side register and takes its word from the capture RAM's
second port. Its beat is served at E8 and completes at E11, five edges
after a bus-side register read. A direct read that the
capture cannot serve because it is not FROZEN is refused at E3, with its
beat complete at E6.

DMA bursts
----------

The DMA window is read only, and every access to it is a burst of exactly
16 beats (32 bytes). Its read is committed from the address in the input
I/O registers at E1, one stage ahead of a register access, and the burst
ends after its 16th beat without a decision. The cycles of one burst are
listed below.

=========== ================================= =====================================
Edge        Host                              Interface
=========== ================================= =====================================
E0          address phase                     address captured in the I/O cells
E1          ``host_oe_n`` low, ``host_ad``    window decoded, WAIT 0 and beat 0
            released, samples WAIT 1          registered
E2          samples WAIT 1                    WAIT 0 launched, beat 0 launched
                                              at E2.5
E3 - E18    samples WAIT 0                    beats 1 to 15 launched, one per cycle
E4 - E19    samples beats 0 to 15             WAIT 1 launched at E18
E20         ``host_cs_n`` and ``host_oe_n``   ``host_ad`` released since E19.5,
            high                              ready for an address
E21 = E0    address phase of the next burst
=========== ================================= =====================================

A burst therefore takes 21 cycles, and back-to-back bursts carry 32 bytes
per 210 ns, or 152.4 MB/s at 100 MHz. The requirement of 150 MB/s allows
213.3 ns per burst, so 3.3 ns remain. A first beat at E3 would need WAIT
launched at E1, before the address is known in the fabric, and a next
address at E20 would meet the last beat on ``host_ad``. A burst of 21
cycles is therefore the shortest that this interface can give.

The DMA engine keeps the read-ahead FIFO filled with consecutive words of
the window, starting from the word after the last one popped, or from word
0 after a reset or a new capture. A burst whose address is the FIFO's head
address is served from the FIFO. A burst at any other address of the window
empties the FIFO and restarts the prefetch at that address. WAIT is held at
1 until 16 words are in the FIFO, so it never rises inside a burst, and a
non-sequential burst or one that finds the FIFO short starts later than E4.
A burst that the host ends before its 16th beat still pops 16 words, and
the interface still drives its beats, so the host must not begin another
access before E21.

A beat of a burst is on ``host_ad`` for one cycle only and is sampled one
and a half cycles after its falling-edge launch. The next beat must
therefore arrive after the host's hold time, which needs ``t_clk + t_out``
of at least 5.0 ns (5.0 + 1.0 (A) - 0.5 (A) - 0.5 (A)), besides the
11.0 ns at most that a register read allows. The unit testbench's host model
sees the outputs 7.0 ns after its clock edge, flights included.

The direction of an access is known only from E2, a cycle after a window
access has registered its first beat. A write to the window is therefore
answered as one beat that completes at E4 and is ignored, but ``host_ad``
is driven against the host from E2.5 to E3.5 and one word leaves the FIFO.
The host must never write to the window.

The DMA path decodes the address at E1, before a bus-side reset that
waits for the bus clock has been released. The first access after the
board reset must therefore be a register access.

Resets and refused accesses
---------------------------

A register access that cannot be carried out still ends, and is never held
or repeated. Its beat is served at the usual point, a read returns 0, and
BUS_STATUS bit 0 is set. This happens when ``dp_rst`` is asserted at the
request or while it is pending, and when the register file refuses a
request that may have been raised before its reset ended. An access of
either kind is not carried out, or was carried out before ``dp_rst`` wiped
its effect.

The bus-side reset is the board reset. Because the bus clock is stopped
between accesses, the reset is released by the first two edges of the next
access, and the input pipeline is deep enough that this access is served
normally. An access that is already running when the bus-side reset ends
is ended with WAIT released, a read returns 0, and nothing is carried out.
BUS_STATUS bit 0 is not set in that case, because the bus-side reset has
cleared it.

Assumed host settings
---------------------

The figures below are assumed for the host's memory controller. Each one
is an assumption until it is taken from the host's data sheet.

==== ========================================================================
Item Assumed setting
==== ========================================================================
H1   Synchronous multiplexed mode, 16-bit data, 100 MHz clock.
H2   One address cycle, with ``host_cs_n`` and ``host_adv_n`` low at E0.
H3   ``host_oe_n`` or ``host_we_n`` low from E1 to the last beat.
H4   WAIT monitored with active-high polarity at every rising edge from E1,
     one cycle ahead of the data.
H5   Burst addresses increase by one word per beat. DMA bursts are 16 beats.
H6   After the last beat of a register access, ``host_cs_n`` is high at the
     next two rising edges, and the clock runs at least until the second.
     After a DMA burst it is high at the next rising edge, and the next
     address phase may follow at the edge after.
H7   Outputs launched on the falling edge, valid at most 4.0 ns after it and
     held at least 1.0 ns after it.
H8   Input setup 3.0 ns and hold 1.0 ns to the rising edge.
H9   Board flight of 0.5 ns each way, for the clock and for every signal.
==== ========================================================================

Timing budgets
--------------

Every budget is written against the host's clock edge at the host's pins.
The clock reaches the FPGA's I/O registers ``t_clk`` after its own pin,
through the input buffer, general routing to a global buffer and the clock
tree. ``t_in`` is the path from a pin to its input register, and ``t_out``
the clock-to-output of an output register through its LVCMOS33 buffer.
These three are taken from the routed design. The register of the WE
input sits in the fabric beside its pin, because the I/O register of that
pin's tile (AD3) has no configuration in the bitstream database, so its
``t_in`` includes a route. The allowances that they must meet are listed
below, with the host figures of H7 to H9 marked (A).

=================== ====================================== ======================================
Path                Setup                                  Hold
=================== ====================================== ======================================
inputs, launched    5.0 - 4.0 (A) + t_clk - t_in > t_su,   5.0 + 1.0 (A) - t_clk + t_in > t_h,
at the falling      so t_clk - t_in > t_su - 1.0 ns        so t_clk - t_in < 6.0 ns - t_h
edge, sampled at
the next rising
``host_wait``,      10.0 - 0.5 (A) - 0.5 (A) - 3.0 (A)     0.5 (A) + 0.5 (A) + t_clk + t_out
X+1 to X+2          > t_clk + t_out, so below 6.0 ns       > 1.0 (A), met by any delay
``host_ad`` data,   15.0 - 0.5 (A) - 0.5 (A) - 3.0 (A)     released at X+3.5, met by any delay
X+1.5 to X+3        > t_clk + t_out, so below 11.0 ns
=================== ====================================== ======================================

The input registers see the clock late by ``t_clk - t_in``, which helps
setup and uses up hold. If the routed skew reaches 6.0 ns less the
register's hold time, a DELAYG is placed on every input and set to restore
at least 1.0 ns of hold, because the setup side keeps about 7 ns of room.
WAIT has the tightest path. Its allowance of 6.0 ns must hold the clock's
whole route through the fabric, the I/O register and the output buffer,
and it is confirmed from routed delays before the pins are released.
