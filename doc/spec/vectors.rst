The top-level testbench drives ``hbs_top`` with the link words of both front
ends and the host bus accesses of a test case, receives the modem link bit
by bit and compares every output sample with the model. A case is written
once in ``tests/cases/<case>.yaml``. The model turns it into the vector
files of ``build/vectors/<case>/`` (``python3 -m model.vectors
<case|all>``), and ``tb/top/run.sh <case|all>`` builds the testbench once
per carrier frame length and runs the cases side by side.

Cases
-----

A case file holds the keys below. An unknown key or a malformed value stops
the vector writer with an error, so a case is never run half read. Host
accesses use the triggers of the host bus file, with a reset domain named
(``Rdp``), and an access with ``lane: all`` is written once per lane.

============== ================================================================
Key            Content
============== ================================================================
title          one line describing the scenario
covers         design-review rows that the case covers (R1 to R9, L1 to L4),
               possibly none
scaling        how a time of the full-size design is scaled to short frames
carrier_frame  ``CARRIER_FRAME`` of the build, 512, 1,024 or 2,048
duration_us    link traffic per front end
seed           seed of the data symbols and the noise, and of the drawn values
frame_shift    shift of every carrier's transmit frame start in samples, even,
               or a range [low, high] to draw it from
long           true for a case that ``tb/top/run.sh all`` leaves out
snr_db         pilot Es/N0 of both branches unless a branch sets its own
ref_ppb        offset of the 100 MHz board reference
branches       two entries: delay (samples), phase (degrees), cfo (Hz), ppm,
               drift (ppm/s), snr_db, first_frame, start_ns, skew_ps (8 lanes),
               fades (at_us, duration_us, depth_db, a raised-cosine dip),
               delay_steps (at_us, delay, see below), phase_steps (at_us,
               phase), snr_steps (at_us, snr_db)
failures       branch, kind (clock_stop, framing_loss, crc_error, glitch,
               alarm), at_us, duration_us, count
host           bus accesses: at (trigger), op, reg and lane, monitor or addr,
               data, mask, count, note
long           true for a case that runs only when named, never in ``all``
residual_check true for a case that fails on a residual step beyond the bar
               at an aligned switch (see Checks)
============== ================================================================

A delay step gives a branch a new path delay from the first link frame that
starts at the front end's pins at or after *at_us*. The front end then sends
its samples earlier (delay lower) or later by the change, so a step of a
whole sample skips or repeats one sample at that frame and a fractional
step moves the sampling instants. The new delay must lie in 0 to 16
samples and differ from the one before, and steps come in time order. Only
the represented transmit time moves, and the carrier phase still follows
the sampling instant.

A phase step gives a branch a new carrier phase in degrees, in place of its
*phase*, from the first sample of the same link frame that a delay step at
*at_us* would start from. The samples keep their instants and are turned by
the change, and the switch residual is taken from the same carrier phase. The
new phase must lie in -360 to 360 degrees and differ from the one before by
other than whole turns, and steps come in time order.

An SNR step gives a branch a new pilot Es/N0 in dB, in place of its
*snr_db*, from the first sample of the link frame that a delay step at
*at_us* would start from. The noise takes the new level at that sample,
whereas a fade is a raised-cosine dip that spends several frames near its
bottom. The pilot SNR that the residual check compares with the floor
follows the step. The new value must lie in 0 to 100 dB and differ from the
one before, and steps come in time order.

The carriers' transmit frames start at samples 0, 518, 1,034 and 1,552 plus
the frame shift, so the lanes keep their offsets to each other and the host
triggers that rely on them hold, while the pilots of all lanes move against
the datapath's ticks together. A case that gives the shift as a range
draws it from its seed, so its vectors are the same in every run. The
writer prints the drawn value, and ``python3 -m model.vectors <case>
--draw N`` (or ``CASE_DRAW=N`` for ``tb/top/run.sh``) draws another one.
A case that draws its shift draws it over a whole carrier frame, because
the lane control decides the start and the pairing of pilots in the branch
index domain and no pilot arrival needs a margin from a boundary. Note that
the receiver model restarts a front end one link frame apart from the design
after a glitch of more than two pulses, so a draw that puts a pilot at the
search's fill time after such a glitch fails (``glitch_clock`` with
``CASE_DRAW=2``).

A register is named with ``reg``. Lane registers and TRIGGER_TICK
(TRIGGER_TICK_HIGH for bits 31:16) take ``lane``, and monitor registers take
``monitor`` (0 to 7 or ``all``). An R or IRQ line with ``data: model`` takes
its expected value from the model of the monitors, the capture and the
interrupt register. The writer accepts it only where the value is
determined, that is when no event of the design changes it within 2 us of
the access, widened by the uncertainty of the access's own start (1 us
after a C trigger, 50 us after a POLL of anything but BUS_STATUS, 1.5 us
after a DMA line). Changes made by the host's own writes come in order and
need no margin. A history word that was never written since the power-up
is not determined, and neither is a value that a Go within 1 us of a
threshold evaluation decides. Each stops the writer with an error, so a
case moves its read rather than losing the check.

Front-end link files
--------------------

``fe0.mem`` and ``fe1.mem`` hold the link words of each front end in the
order they are sent, eight hex digits a line. Words that are not sent while
a clock is stopped are left out. A frame with a framing error carries
``0xAAAAAAAA`` and ``0x55555555`` in place of its sync words, and a frame
with a CRC error has bit 8 of word 10 flipped after its CRC was computed.

``fe0.ev`` and ``fe1.ev`` hold lines ``<word> <kind> <arg>``, sorted by word
index. An event acts just before its word is sent, as listed below.

====== ======================================================================
Kind   Action
====== ======================================================================
PPM    the link clock runs *arg* ppb off 300 MHz from this word on
STOP   the clock and data stop for *arg* ns, then the word is sent
GLITCH *arg* extra pulses on the forwarded clock inside the first bit of the
       word
====== ======================================================================

Every bit is sent for one unit interval of the current rate, and the
forwarded clock toggles in the middle of each bit. A lane can be delayed by
a fixed skew of up to 200 ps (``fe0_skew_ps``, ``fe1_skew_ps``).

Host bus file
-------------

``host.ev`` holds lines ``<trigger> <op> <addr> <data> <mask>``, with the
last three fields in hexadecimal. The lines are run in order, and each line
waits for its trigger and then for the line before it to finish. The
triggers are listed below.

========== ==================================================================
Trigger    Start of the access
========== ==================================================================
T\ *n*     at *n* ns of simulated time
+\ *n*     *n* ns after the previous line started
C\ *c*:*n* when expected sample *n* of carrier *c* has been received
R\ *d*     when reset domain *d* (0 fe0, 1 fe1, 2 dp, 3 tx) is released, at
           once if that happened after the previous line started
========== ==================================================================

The operations are listed below.

====== ======================================================================
Op     Action
====== ======================================================================
W      write *data* to *addr*
R      read *addr*, the value under *mask* must equal *data* under *mask*
POLL   read *addr* until the value under *mask* equals *data*, at most 1,000
       times, 1 us apart
RESET  set (*data* 1) or clear (*data* 0) the bits *addr* of the RESET
       register by a write
UNLOCK after *mask* ns, hold the lock output of PLL *addr* (0 datapath, 1
       modem link) low for *data* ns, while the next lines go on
DMA    read *data* back-to-back 16-beat bursts from window address *addr*
       and compare every word with capture image *mask* (0: the bursts
       must be refused and read zeros)
CR     direct capture read of *addr*, whose stream *data* is the one that
       CAPTURE_PAGE selects, compared with capture image *mask* (0: refused)
IRQ    ``host_irq`` must be at level *data* when the line starts
BOARD  after *mask* ns, hold ``rst_n`` low for *data* ns, while the next lines
       go on
====== ======================================================================

A DMA burst is the host model's 16-beat read with ``host_cs_n`` high for a
single edge after its last beat, so that the next address phase follows at
once. The testbench prints the bus cycles of every burst and, for two or
more served bursts, the throughput from the end of the first to the end of
the last, which must reach 150 MB/s. The first burst is left out because it
waits for the read-ahead FIFO to fill after the freeze.

The image gives each lane a range of trigger ticks. A lane whose trigger
entry is its own switch has exactly one, and a lane that the model places
by time has 65. The window word of stream *s*, sample *n* and half *h* is
the entry of lane *c* = *s* / 2 at tick *T* - PRE + *n*, where *T* is the
trigger tick. Every word read from an image must fit one tick *T* of each
lane's range, and TRIGGER_TICK of the lane, which the first DMA or CR line
of the image reads, must be that tick. The content and TRIGGER_TICK are
therefore reported apart. ``+trace_host`` prints every word read.

Capture images
--------------

``capture<k>.txt`` holds one frozen capture, numbered from 1 in the order
the host lines first read it. It begins with ``pre <PRE>``. Each lane then
has a line ``lane <c> <low> <high> <first> <count>`` followed by *count*
lines of two entries, of streams 2c and 2c + 1, for the ticks *first*
onwards. The ticks are numbered as TRIGGER_TICK numbers them, from the
lane's start, and the model refuses an image whose trigger range lies before
the start or after a second start of a lane. ``xxxxxxxx`` marks an entry that the model does not determine,
one written before the arm that began the capture's writing, and every
window word taken from it is counted and reported by the testbench.

Expected output
---------------

``out_c0.mem`` to ``out_c3.mem`` hold the lane output words ``{state[7:0],
I[11:0], Q[11:0]}`` of each carrier, from the first sample whose LOST bit is
clear. Samples of a disabled lane are left out, because they are not sent.
The word ``0xFFFFFFFF`` separates segments. A segment ends at a datapath
reset, at a reset of the modem link side and before a lane starts again
after it had no active branch, because the first sample after each depends
on arrival times.

The modem link carries the state word of each carrier once per frame. The
testbench therefore checks every sample's I and Q, and per frame the state
word of the carrier's last sample with HIT and SWITCH gathered over the
frame's samples. A frame with no sample of the carrier must repeat the
previous state word. At a separator the testbench waits for a frame that is
LOST or has no sample of the carrier, then for a frame whose state is not
LOST, and takes the first slot from which the frame matches the next
segment, with only zero samples before it. After a reset of the modem link
side the frames stop and the frame count restarts, which is not an error.
The rest of the segment under way is skipped, because its samples were
dropped, and the first frame after the restart must equal a run of the next
segment that starts within its first 8,192 samples.

``lat_c0.txt`` to ``lat_c3.txt`` hold latency points, lines ``<sample>
<word0> <position0> <shift0> <word1> <position1> <shift1>``. For every
fourth expected sample they give, for each branch, the front-end link word
that holds the last bit of the input sample at the integer part of that
branch's aligner position, the bit's time position in the word (0 to 3), and
the fractional part of the position in picoseconds at 45 Msps. The word is
-1 when the branch is not valid.

A delay step moves the samples of its branch against the link, which is
not a fault of the design. The points of that branch are
therefore left out (word -1) from the first tick that reads a sample after
the step to the next rise of READY, while the loop follows the step. After
that the shift also holds the branch's path delay at the start minus the
one in effect, so that the latency is counted as before the step.

``case.txt`` holds ``key value`` lines for the testbench: ``case``,
``carrier_frame``, ``duration_ns``, ``ref_ppb``, ``reset_ns``,
``fe0_start_ns``, ``fe1_start_ns``, ``fe0_skew_ps``, ``fe1_skew_ps`` and
``covers``.

Checks
------

A case passes when every check below holds and the testbench ends on its
own. It prints ``PASS <case>`` or ``FAIL <case>`` and exits non-zero on any
failure, after the first 40 errors with their sample, frame and time. A case
listed as ``tb/top/<case>`` in ``tests/known_failures.txt`` is reported as
``MISS`` while it fails and fails the run once it passes.

==================== ==============================================================
Check                Condition
==================== ==============================================================
Modem link framing   SYNC0, SYNC1 and the CRC of every frame after the first lock,
                     frame count up by one, valid counts at most 20, unused slots
                     zero
Samples              every expected sample equal in I and Q, in order
State words          per frame, as described above
Completeness         every expected sample received, every link word sent and every
                     host line run by the end of the run
Latency at a switch  for each branch, the mean over the 256 points before a hitless
                     switch and over the 256 points after it within one sample
                     (22.2 ns)
Latency drift        per segment and branch, the means over windows of 512 points
                     within one sample of each other, and every point under 80 us
Host reads           every R and POLL as the case gives it, and no error of the bus
                     model
DMA and direct reads the words of each lane fitting one trigger tick of its range,
                     TRIGGER_TICK equal to that tick, throughput at least 150 MB/s
Interrupt pin        ``host_irq`` at every IRQ line as given
Refused in reset     every access that lies wholly inside ``dp_rst`` to anything
                     but RESET, BUS_STATUS and CAPTURE_PAGE reads 0, and the next
                     read of BUS_STATUS shows bit 0. The same holds after a DMA
                     or CR line with image 0. A case places a register access
                     between a ``dp_rst`` and a DMA line, because the first
                     burst after a PLL unlock with the bus clock stopped may
                     still be served from the read-ahead FIFO.
Modem link in reset  no frame ends more than 1 us after ``tx_rst`` rose while it
                     is still asserted
Files                every vector file present and every line parsed
==================== ==============================================================

The latency of a point is the time from the last bit of the branch's input
sample on its front-end link, plus the fractional position, to the last bit
of the output sample on the modem link. Both links carry samples in bursts,
which moves single points by up to a frame (19.5 samples), so only means are
compared. The points of both branches are measured whichever branch is
active, so a switch that moved the output timebase shows as a step in them.
A switch with HIT set is unaligned and is not checked for a step.

The vector writer prints the residual step of the output at every switch
to a READY standby (SWITCH without HIT). It takes the timing and phase step
from the channel's truth at the switch tick, as the switch statistic does,
with the interpolator's 1/64-sample steps. A case with ``residual_check``
fails when both branches are at or above the 20 dB pilot SNR floor and a
step exceeds 1/32 sample or 1 degree. The writer then exits with code 3
after it has written every vector file. ``tb/top/run.sh`` still runs the
testbench on the case, for the comparison with the model and for coverage,
and reports the case as failed with the figures and the testbench's own
result.

Timing model
------------

The lanes run in output ticks, but three kinds of input reach the design at
times set by the clocks: link frames, host commands and resets. The model
places them as follows, and the vector writer stops with an error when an
arrival falls too close to the edge that decides it.

* A front-end receiver's sequencer leaves reset 2.005 us after the board
  reset (the datapath PLL's lock) or three ``dp_clk`` cycles after a RESET
  command ends. It counts forwarded-clock edges in windows of 256 ``dp_clk``
  cycles from then and releases its gearing 82 cycles after two good windows
  in a row. The first sync pattern seen after that is a candidate, and the
  frame after it is the first one published.
* Two bad sync checks in a row lose the lock and report the branch down. A
  lock loss of 2,048 cycles, a bad window, or a clock stop of 50 ns or more
  restarts the sequencer, the stop within 12 cycles. While the clock is
  stopped nothing is checked. A frame is published only if the clock runs on
  after its CRC word, so a case may not stop a clock within 150 ns after the
  end of a frame.
* The restart clears the crossing FIFOs, so a branch may not go down within
  40 ns of the lane's read-out of a published frame, which lasts from its
  publication to five ``dp_clk`` cycles plus its sample count later. How
  much of a cut frame is read cannot be predicted.
* After a glitch, the glitch frame fails its CRC, the next two frames fail
  their sync check, and the frame after the new candidate is published, so
  four frames are lost.
* A frame is published 105 ns after its CRC word ends, and a branch that was
  down comes up in the cycle in which its first frame is published. After a
  datapath reset a frame reaches the lane only if it started at least 30 ns
  after the release.
* A host write takes 80 ns and a read 250 ns. After a C trigger the access
  starts 1 us after the lane issued the sample.
* A POLL reads every 1.25 us. A POLL of LANE_STATE ends with the first read
  whose middle falls after a tick whose state word and acquisition states
  match, and a POLL of any other register but GO and BUS_STATUS is taken to
  match at its first read.
* A Go must reach every lane whose settings it changes at least 256 ticks
  from that lane's frame boundaries.
* The lane's ticks restart one period after each datapath reset release.
* No expected sample is taken from the last 4 us of link traffic or from the
  3 us before a datapath reset, because the time at which the design issues
  a tick is known only to a few samples.

The front-end figures were taken from the receiver design and agree with it
on the clock-loss, framing-loss and two-pulse glitch cases. The other
figures are estimates. A difference between them and the design moves an
arrival by a small fraction of the margins, which the writer checks.

Case list
---------

The cases below run with ``CARRIER_FRAME`` 1,024 and ``DELAY`` 1,024. A
carrier frame of 512 would leave no room for the 256-tick arrival margin of
the tick domain rules, so 1,024 is the shortest frame that keeps it. The
standby is READY about 0.9 ms after the start at this frame length, so every
switch and every failure of the active branch comes after 1 ms.

================ ========================================================== ======
Case             Scenario                                                   Covers
================ ========================================================== ======
steady_drift     front ends 20 ppm apart and drifting 8 ppm/ms apart, board L1, R8
                 reference 15 ppm off, lane skew up to 150 ps, no switch
clock_loss       41.7 us clock stop on the active branch at 1.15 ms,        R3, R2
                 hitless switch within the delay window, rejoin and READY
                 again, interrupt and counter reads
framing_loss     30 us of bad sync words with the clock running on the      R3
                 active branch, longer than the lock timeout, so the branch
                 restarts
glitch_clock     two extra clock pulses on branch 0 while it is active,     R3, L2
                 then three, twice, while it is the standby
forced_offset16  branches 16 samples apart, four forced switches on lanes 0 R2, L1
                 and 2, one on lanes 1 and 3, latency held within one
                 sample
second_failure   forced switch, force released, clock loss on the new       R2
                 active branch 22 carrier frames later, switched back
                 without a hit
cfo_100k         branches 100 kHz apart in carrier frequency, forced        R1
                 switches
go_multiwrite    eight updates whose writes straddle a lane boundary at     R5, L4
                 spans of 150 to 1,200 samples, Go near mid-frame, Go and
                 Status polled, counters read
dp_reset_unlock  datapath PLL unlock 15 ns into a write and into a read,    R4, L3
                 accesses in the first cycle after each release, the
                 frozen capture lost, DMA and direct reads refused
dp_reset_host    RESET bit 2 right behind a write, a read refused during    R4, L3
                 the reset, accesses in the first cycle after release,
                 DMA and direct reads refused, monitor counts restarted
fe_reset_host    RESET bit 0 for 25 us while front end 0 is active, switch, R3, L3
                 rejoin, then RESET bit 1 likewise, each release followed
                 at once by register, DMA and direct capture reads
tx_reset         RESET bit 3 for 10 us and a 2 us link PLL unlock in        none
                 mid-traffic, register, DMA and direct reads at once after
                 each release
board_reset      ``rst_n`` low for 2 us in mid-traffic, register, DMA and   L3
                 direct reads at once after the release, bus-side registers
                 cleared
quality_fade     25 dB fade of branch 0 while it is active, quality switch  R2
                 on every lane, monitor alarms, readings and interrupts
lockout_force    lockout of branch 0, then of branch 1, then a force to     R2
                 branch 1 and its release
capture_switch   manual switch on lane 1 triggers the capture, DMA bursts,  none
                 direct reads, capture and monitor registers
irq_sources      ``host_irq`` for a switch, a hit, a front-end loss, each   R3
                 monitor alarm kind and a frozen capture, with enables and
                 write-one-to-clear
capture_sources  captures triggered by an SNR alarm and, re-armed, by a     none
                 front-end loss, each read by DMA
capture_collide  re-arm, switch and hit in one tick, DMA refused while      R5
                 triggered and after a re-arm, non-sequential bursts,
                 direct reads between bursts, writes to read-only ranges,
                 shadow write with a commit pending
standby_skip     skips of 10 and 11 frames on front end 1 by CRC errors,    L2
                 the first while branch 1 is aligned, the second while it
                 holds no alignment, each counted in LOSSES
taps_meet_reset  RESET bit 2 released where branch 1's taps, which run      none
                 without an alignment, meet the rows that its writer fills
taps_meet_hole   board reset, then a hole of four frames on front end 1     L2
                 cleared over the rows that branch 1 reads without an
                 alignment
lockout_restart  branch 1 locked out, 10 us clock stop of front end 0, the  R3
                 lanes start again on branch 0 while aligner 1 holds its
                 alignment, then a clock stop of front end 1 and the
                 lockout lifted
ready_small_step 0.1-sample step of front end 1's path delay after READY,   R2
                 manual switch six frames later, switch at the next READY
                 with the residual checked
ready_floor_step both branches at the pilot SNR floor, -0.1-sample step of  R2
                 front end 1's path delay after READY, manual switch five
                 frames later, switch at the next READY with the residual
                 checked
ready_phase_step 2-degree step of front end 1's carrier phase after READY,  R2
                 manual switch six frames later, switch at the next READY
                 with the residual checked
================ ========================================================== ======

The cases below check the lane control after steps and fades of one
branch and in a series of switches. They run with DELAY 512, the first two
with ``CARRIER_FRAME`` 2,048 and the others with 1,024.

====================== ================================================== ======
Case                   Scenario                                           Covers
====================== ================================================== ======
lock_step_gear0        whole-sample step of front end 1's path delay      R2
                       while the standby is in loop gear 0, manual switch
                       at READY with the residual checked
lock_step_gear1        the same step in loop gear 1                       R2
ready_active_fade      front end 0's pilot SNR drops at once from 90 to   R2
                       9 dB while it is active, quality switch to the
                       READY standby 11 frames later
switch_series_floor    both branches at the pilot SNR floor, eight        R2
                       manual switches on every lane five frames apart,
                       each at the next boundary
ready_floor_small_step both branches at the pilot SNR floor, 0.06-sample  R2
                       step of front end 1's path delay one frame after
                       READY, manual switch six frames later with the
                       residual checked
ready_floor_phase_step the same with a 2-degree step of front end 1's     R2
                       carrier phase
====================== ================================================== ======

The case below is long and runs only when named (``bash tb/top/run.sh
dma_full``).

================ ========================================================== ======
Case             Scenario                                                   Covers
================ ========================================================== ======
dma_full         host-triggered capture read whole by 2,048 back-to-back    none
                 DMA bursts, throughput printed
================ ========================================================== ======

The case ``ready_after_step`` runs with DELAY 512. Both front ends send the
same carrier at 90 dB with their clocks at +10 ppm, front end 1 16 samples
late, and the board reference runs at -19 ppm. Front end 1's clock starts
20,011 ns after front end 0's, about half a sample off its sampling grid,
and the frame shift is fixed at 200 samples. The standby is READY at about
0.91 ms, and front end 1's path delay steps to 15 samples at 950 us. The
standby returns to LOCK and is READY again 38 to 40 frames after the step,
between 1.81 and 1.85 ms. The host polls LANE_STATE for READY, before the
step from 900 us on every lane and after it on lane 0, the last to be
READY again. The second poll starts mid-frame on lanes 0 and 2, so that the
Go after it lands mid-frame whether READY is already shown or comes in a
later frame. The host then requests a manual switch on lanes 0 and 2 and,
10 us later, on lanes 1 and 3, so that each Go lands mid-frame on the lanes
whose settings it changes and reaches lanes 0 and 2 again before they load
the first. Lanes 0 and 2 switch at their next boundary and lanes 1 and
3 at theirs, up to three frames after their READY. The case asks for the
residual check. The switches read +0.0039 sample on lanes 0 and 2 and
-0.0118 sample on lanes 1 and 3, with no phase step (model of 462cb4f),
and the RTL matches the model in every sample, state word and host read.
Before the relock stage of the tracking loop (model of 92ebc6d) they read
-0.0274 sample on lane 0 and -0.0430 sample on lanes 1 to 3, and the case
failed.

The residual of this case depends on the sampling phase and the frame
shift, through the interpolator's 1/64-sample steps and the frames that
gear 1 needs, and the case's clock start and frame shift were chosen where
the loop without the relock stage missed the bar. The model of 92ebc6d,
without the relock stage, was run on variants of the case with
the switch placed at the first boundary after READY. In 27 variants with
front end 1 on front end 0's sampling grid (other step times, frame shifts,
seeds and whole-sample clock starts), the standby came READY again 0.005 to
0.015 sample off, at most 0.022 sample after the interpolator's steps. In
75 variants at other sampling phases it came READY up to 0.029 sample off,
and the step after the interpolator exceeded the bar in 4 of them, by up to
0.043 sample.

The case ``ready_small_step`` runs with DELAY 512 at 90 dB. Front end 1 is
9.63 samples late, and its path delay steps by 0.1 sample at 942 us, about
one frame after READY. The manual switch is written six frames after the
step, after the standby has returned to the relock stage, so the switch
waits for READY and checks the residual there.

The cases ``ready_floor_step`` and ``ready_phase_step`` take the same
channel with DELAY 512 (front end 1 6.37 samples late, clocks at +7 and
-12 ppm, carrier offsets of +21 and -34 kHz). In ``ready_floor_step`` both
branches are at the pilot SNR floor of 20 dB, the last lane is READY at
942 us and front end 1's path delay steps by -0.1 sample at 965 us. The
manual switch is written 5.1 frames after the step on lanes 0 and 2 and 5.5
frames after it on lanes 1 and 3. In ``ready_phase_step`` at 90 dB the
last lane is READY at 919 us, front end 1's carrier phase steps by +2
degrees at 942 us and the switch is written 6.1 and 6.5 frames after the
step. In both cases READY must fall after the step and return 36 to 40
frames later, so every lane switches once at its next READY within the bar.
The reads of LANE_STATE, SWITCHES and HITS come 60 frames after the first
Go.

The cases ``lock_step_gear0`` and ``lock_step_gear1`` run at the shipping
carrier frame, whose gears are long enough to place a step inside one of
them on every lane. Both front ends run at +15 ppm on one reference, front
end 1 ten samples late with its clock started about 0.55 sample off front
end 0's sampling grid, without carrier offsets or noise, and the board
reference runs at -5 ppm. The standby is set at 107 to 142 us, and front
end 1's path delay steps from 10 to 11 samples at 240 us, in gear 0, or at
600 us, in gear 1. The host polls LANE_STATE for READY on every lane and
then requests a manual switch on lanes 0 and 1 and, 14 us later, on lanes
2 and 3. At 2,048 samples the two pairs have their boundaries half a frame
apart, so each Go lands mid-frame on its own lanes, and the second reaches
lanes 0 and 1 before they load the first. Every lane must switch at its
next boundary within the bar.

The case ``ready_active_fade`` runs at 90 dB with the front ends at -7 and
+3 ppm, the board reference at -19 ppm, front end 1 0.713 sample late and
carrier offsets of +34.0 and -10.1 kHz. Once every standby is READY, the
host turns quality switching off with HOLD 1 and MARGIN 12. Each update
takes two Go's, for lanes 0 and 2 and then for lanes 1 and 3, because at
1,024 samples no tick lies 256 ticks from the boundaries of all four lanes.
At 990 us, 1.5 frames after the second Go, front end 0's pilot SNR steps
to 9 dB (130 codes rms of noise in I and Q). Eleven frames later quality
switching is turned on again, and every lane must switch to branch 1 at
its next boundary without a hit. LANE_STATE is polled for branch 1 active
4 us after the last of these boundaries, and the traffic ends 33 us later,
long before a standby that the fade returned to LOCK could be READY again.

The case ``switch_series_floor`` takes both branches at the pilot SNR
floor of 20 dB, the front ends at +10 and -14 ppm with the board reference
at +4 ppm, front end 1 6.829 samples late and carrier offsets of -7.3 and
+43.3 kHz. The last lane is READY at 976 us. From 1,005 us the host
requests a manual switch on every lane eight times, five frames apart, and
every lane must switch at its next boundary without a hit. A request writes
lanes 0 and 2 with one Go and lanes 1 and 3 with a second 5.7 us later. The
first Go comes 2.8 us after the boundary of lanes 1 and 3, because the
model keeps the manual bit in the shadow and the stale bit that it commits
there must be replaced before those lanes load it. SWITCHES and LANE_STATE
are read after each request, and the last LANE_STATE read is a poll that a
lane held back by a returned standby cannot meet before the traffic ends.

The cases ``ready_floor_small_step`` and ``ready_floor_phase_step`` take
both branches at the pilot SNR floor of 20 dB, the front ends at -15 and
+19 ppm with the board reference at +10 ppm, front end 1 4.46 samples late
and carrier offsets of +16.3 and -27.1 kHz. The last lane is READY at 919
us, and at 941.5 us front end 1's path delay steps by +0.06 sample or its
carrier phase by +2 degrees, steps that the step test cannot tell from
the pilots' noise at the floor within a few frames. The manual switch is written 6.0 frames after the step
on lanes 0 and 2 and 6.4 frames after it on lanes 1 and 3. Every lane must
switch within the bar, at once or at its next READY, and the reads come 39
frames after the first Go. ``ready_floor_phase_step`` is a listed miss.

Only cases with ``residual_check`` fail on the residual, because
``second_failure`` does not meet the bar. Its front-end clocks drift apart
by 4 ppm/ms, 40 times the 0.1 ppm/ms that two front ends within the
assumed 50 ppm/s reach, and the READY standby in gear 4
trails them by about 0.04 sample. Up to the model of e16024d its switch
back to branch 0 after the clock loss read +0.0427 sample on every lane.
The standby is now returned to the relock stage once it trails by more
than the step bound for three counted frames, which lane 2 reaches before
the clock loss, so that lane's switch back is a hit and the case fails on
its HITS read. ``steady_drift``, whose clocks drift 8 ppm/ms apart, fails
in the same way on a LANE_STATE read that expects READY. Both are listed
misses.

The case ``shipping_frame`` runs the shipping carrier frame of 2,048 samples
with the reset DELAY of 2,560: a forced switch of lane 0 to branch 1 about
2.2 ms after the start, when the standby has had time to become READY, the
force released, and a 50 us clock stop of branch 1 that switches lane 0
back without a hit. It is marked long and is left out of ``tb/top/run.sh
all`` and CI. It is run on its own as ``tb/top/run.sh shipping_frame``.

The second failure of the design review comes 1 ms after a switch at the
full carrier frame of 2,048 samples, which is 22 carrier frames. The case
keeps the 22 frames, so at 1,024 samples it runs 500 us after the switch.

A mid-read datapath reset by the host is not possible on one bus, because
the host cannot write RESET while its own read waits. The mid-read reset is
therefore covered by the PLL unlock. No row of the design review concerns
the modem link side, so ``tx_reset`` covers the requirement that every reset
be tested alone in mid-traffic.

Testbench self-test
-------------------

``tb/top/run.sh selftest``, which ``tb/top/run.sh all`` runs first, runs the
checker on front end 0's own link, looped back to the modem link input. The
good vectors must pass, and six damaged copies must fail: a wrong sample, a
wrong state word, a CRC error, a missing sample at the end, an unparsed
event line and a latency step of a frame.
