Kemenche-GDM specification
==========================

Kemenche-GDM receives one OTU4 from the coherent DSP die on four 64-bit
lanes, extracts one ODUflex of up to 80 tributary slots by GMP, delineates
the GFP-F frames that the ODUflex carries and writes the Ethernet packets
into priority queues that drain on a 128-bit valid/ready stream. The
container can be resized hitlessly under the LCR and BWR protocols of
ITU-T G.7044. A 264-bit bus from the traffic manager to the mapper passes
through the block in two flop stages. Configuration and status travel on a
16-bit register ring. The block is one flat level, ``kemenche_gdm``, in
ASAP7, with 14 SRAM macros and about 50,000 placed cells. One netlist and
one layout serve two speed grades, with the core clock at 1.125 GHz
(888.8 ps) and at 1.25 GHz (800 ps). Figures in core cycles are given at
888.8 ps unless the grade is named (see `Speed grades`_).

Ports, registers and the behaviour seen at them are given in the interface
document (Kemenche-GDM interface). This document gives the formats, the
units, the clocking and the physical plan.

Conventions
-----------

Byte 0 of any bus is the first byte in time and sits in the most
significant bits of the bus (``[W-1:W-8]``). Within a byte, bit 7 is sent
first. Columns and rows of OTU and ODU frames are counted from 1, as in
ITU-T G.709. A byte of an OTU4 frame has the index
``b = 4080 * (row - 1) + (column - 1)``, from 0 to 16,319.

Data flow and rates
-------------------

==========================  ==============  ============  =========================================
Point                       Width           Clock         Rate
==========================  ==============  ============  =========================================
Lane input, each lane       64 b            rx_clkN       one word every cycle, no valid
Lane FIFO read (all four)   4 x 64 b        core_clk      at most one read in two cycles, 0.388 mean
Framer and GMP input        256 b           core_clk      as above
GMP output, ODUflex bytes   128 b           core_clk      at most one word a cycle, 0.72 at 80 slots
GFP output, queue input     128 b + flags   core_clk      at most one word a cycle
Packet stream output        128 b + flags   core_clk      one word a cycle while ``pkt_ready`` is 1
==========================  ==============  ============  =========================================

One OTU4 frame (16,320 bytes, 510 words of 32 bytes) arrives every
510 lane words, 1,167.6 ns, which is 510 / 0.3883 = 1,313.6 core cycles
at 888.8 ps and 1,459.5 at 800 ps. At 800 ps the mean read rate is 0.349
and the GMP output 0.65 words a cycle at 80 slots. The lane clock is 436.8 MHz nominal
and the lanes may run up to 100 ppm from nominal, all at one long-term
rate (see `Lanes`_).

Lanes
-----

Striping
~~~~~~~~

Frame word ``w`` (bytes ``32w`` to ``32w + 31``) is made of the lane words
``4w + j`` for ``j`` = 0 to 3, lane word ``4w + j`` holding bytes
``32w + 8j`` to ``32w + 8j + 7``. In a frame whose MFAS is ``f`` (mod 4),
lane word ``4w + j`` travels on lane ``(j + f) mod 4``. The lane that
carries the FAS word therefore changes every frame, and lane ``L`` sees the
FAS in frames with ``MFAS mod 4 = L``, every 2,040 of its own words. This is
a simplification of the OTL4.4 lane structure of ITU-T G.709, Annex C, with
64-bit rather than 16-byte rotation. Lanes must be connected in logical
order. A lane whose logical number differs from its index raises the lane
order alarm and never locks, because lane reordering is not supported.

The DSP die delivers lane words aligned on 8-byte boundaries, so a marker
always starts at byte 0 of a lane word.

Marker lock
~~~~~~~~~~~

A lane word is a marker when its bytes 0 to 5 are ``F6 F6 F6 28 28 28``.
Byte 6 is the MFAS, which the OTU scrambler covers with key byte ``FF``
(see `OTU4 frame`_), so the logical lane number is bits 1:0 of the inverted
byte 6.

The lane receiver hunts for a marker in every word. On the first marker
whose logical lane number equals the lane index ``L`` it loads its phase
counter with ``510 * L`` for that word. The phase counter counts 0 to 2,039
and wraps. Phase 0 is the first word of a frame with ``MFAS mod 4 = 0`` on
every lane, so the lanes' phase counters differ only by their skew. The
lane is locked when the next marker arrives exactly at its expected phase.
A locked lane loses lock after 5 consecutive expected markers that do not
match, and then hunts again. A marker with the wrong logical number sets
the lane order alarm and keeps the lane hunting. A locked lane takes a
marker with the wrong logical number as one that does not match, and sets
no alarm.

FIFO handshake
~~~~~~~~~~~~~~

Each lane writes a ``fakeregfile_64x64`` two-clock macro. Both pointers are
7 bits (64 entries and a wrap bit) and cross as Gray code through two-flop
synchronizers. Four levels cross for each lane:

==============  =========  ================================================
Level           From       Meaning
==============  =========  ================================================
``wr_ready``    lane       the write pointer is valid and the lane writes
``wr_using``    lane       the lane sees ``rd_ready`` high and reads the read pointer
``rd_ready``    core       the read pointer is valid and the core may read
``rd_using``    core       the core sees ``wr_ready`` high and reads the write pointer
==============  =========  ================================================

Each side sets its ``using`` level to the synchronized ``ready`` of the far
side, and uses the far pointer only while that ``ready`` is seen high. A
side that enters reset, loses lock or realigns drops its ``ready`` at once.
It clears its pointer only when it sees the far side's ``using`` low, and
raises ``ready`` again after that. The plain reset never clears a pointer,
because a pointer that jumps in several bits would cross as a false Gray
value. The ``using`` level, rather than the far ``ready``, gates the clear,
so that a side that never saw the far side ready (a lane clock that starts
late, or a core released last) cannot wait forever: its own low ``ready``
always brings the far ``using`` down.

The lane starts writing at its first phase 0 after all of these hold: it is
locked, its pointer is cleared and it sees ``rd_ready`` high. It then
raises ``wr_ready``. The lane stops writing, drops ``wr_ready`` and waits to
clear its pointer when it loses lock, when it sees ``rd_ready`` fall, or
when the FIFO would overflow (64 words ahead of the synchronized read
pointer). Overflow also sets the lane's overflow alarm.

Deskew
~~~~~~

The core clears its four read pointers and raises ``rd_ready`` once it
sees every lane's ``wr_using`` and ``wr_ready`` low, and no earlier than 15
cycles after it dropped ``rd_ready``. Waiting for ``wr_ready`` as well keeps
a stale ``wr_ready`` from starting a read of an empty FIFO after the clear.
A lane likewise waits 6 of its own cycles after dropping ``wr_ready`` before
it looks at ``rd_using``, which covers an edge still in the synchronizer.
A lane that locks on its own phase-0 marker starts at the following phase 0.
While the deskew waits for the last lane, a lane that has started may fill
its FIFO, stop with the overflow alarm and start again at its next phase 0.
The overflow alarm can therefore be set during an alignment, but never
while the deskew reads. A realignment request that arrives after the deskew has stopped and
before it clears its read pointers (16 core cycles, or 17 when a lane's
levels take their full 700 ps to cross) is ignored and not counted. One that arrives while the deskew waits for the lanes to start
again starts a new realignment and is counted. When it sees
``wr_ready`` high on all four lanes and every FIFO non-empty, it reads all
four FIFOs in the same cycle, at most once in two cycles. The read data is
registered next to the macros. The deskew counts the reads from 0 to 2,039
(the common phase) and puts lane word ``(j + f) mod 4`` at bytes ``8j`` to
``8j + 7`` of the frame word, where ``f`` is the read count divided by 510.
Read 0 of each 510 marks a frame start.

The deskew compares the four synchronized write pointers while reading,
each taken relative to lane 0 as a 7-bit signed offset. If they spread
(largest less smallest) by more than 48 words it requests a new alignment, because a
lane that saw ``rd_ready`` rise after its phase 0 lags by 2,040 words. A
realignment drops ``rd_ready`` on all four lanes, which makes each lane
stop, clear and start again at its next phase 0. The deskew also realigns
when a lane drops ``wr_ready`` while reading, when the framer reports loss
of frame, and when the register ``CONTROL.realign`` is written with 1.

FIFO depth
~~~~~~~~~~

The lanes carry up to 40 words of skew against each other, and the bench
adds up to 2 words of wander on each lane. The read starts when the last
lane has written its first word, so the earliest lane holds its skew, at
most 42 words, plus the synchronizer latency of the write pointer into the
core domain (2 to 3 core cycles, under 2 lane words) and one word in the
read pipeline. Its level stays under 46 words. The lane sees the read
pointer 2 to 3 of its own cycles late, so it declares overflow at 61 real
words at the earliest. That leaves 15 words of margin. The spread
threshold of 48 words lies above 42 words of skew and wander plus 2 words
of sampling offset between the four pointer synchronizers, and far below
the 2,040 words of a missed phase 0.

OTU4 frame
----------

The OTU4 frame has 4 rows of 4,080 columns. The block uses these fields
(ITU-T G.709, clauses 15 and 19):

=====================  =========================  =================================================
Field                  Place                      Use
=====================  =========================  =================================================
FAS                    row 1, columns 1 to 6      ``F6 F6 F6 28 28 28``, not scrambled
MFAS                   row 1, column 7            frame count mod 256
OTU and ODU overhead   columns 8 to 14            ignored
TSOH (JC1 to JC3)      rows 1 to 3, column 16     justification control of the ODTU
TSOH (RC1 to RC3)      rows 1 to 3, column 15     LCR overhead of the ODTU
PSI                    row 4, column 15           ignored
OMFI                   row 4, column 16           OPU4 multiframe indicator, 0 to P - 1
Tributary slots        columns 17 to 3,816        80 slots, byte interleaved
Fixed stuff            columns 3,817 to 3,824     ignored
FEC                    columns 3,825 to 4,080     skipped, not decoded
=====================  =========================  =================================================

Every bit after the FAS, from the first bit of the MFAS to the last FEC
bit, is added to the key of the frame synchronous scrambler of ITU-T G.709,
clause 11.2. The key ``k`` starts at the first bit of the MFAS and follows
``k[n] = 1`` for ``n < 16`` and ``k[n] = k[n-1] xor k[n-3] xor k[n-12] xor
k[n-16]`` after that, from the generator ``1 + x + x^3 + x^12 + x^16``.
Its first two bytes are therefore ``FF FF``.

Framer
~~~~~~

The deskew gives the framer aligned frame words, so the framer does not
hunt. It checks the FAS in word 0 of every frame. Five consecutive frames
with an errored FAS declare out-of-frame (OOF), and two consecutive good ones clear it at the FAS of the second, which
is in frame. A frame period is ``FRAME_CYCLES`` core cycles, a register whose value
for each grade is given below. The framer declares OOF also when no frame
start arrives for two frame periods, as happens while the lanes realign.
LOF is declared when the frame-period counter, which starts again
whenever OOF changes, has counted 24 periods since OOF was declared, and
cleared after 24 periods in frame. The counter runs on the core clock
whether frames arrive or not, because the lane clocks stop when the
signal is lost and LOF must still be reached then. The 24 frame periods
(about 28 us) stand in for the 3 ms of ITU-T G.798 so that a test can
reach LOF. When OOF is declared on errored FAS the framer requests a
realignment from the deskew once, in the frame in which OOF is declared.
An OOF declared on missing frame starts requests none, because the deskew
is already realigning. In either case the framer marks its output as not
in frame.

Both timers count down from ``FRAME_CYCLES`` (twice it for the frame
start wait) and end at a constant, so that neither compares against the
register. A period or a wait takes the value that the register holds in
the cycle in which it begins, and a write never changes one in progress.
The first period begins in the cycle in which OOF changes, and a wait at
each frame start. A core reset loads the timers with the reset value.

==========  ========  ================  ============  ==============  ================
Grade       Period    ``FRAME_CYCLES``  Frame period  LOF             Frame start wait
==========  ========  ================  ============  ==============  ================
1.125 GHz   888.8 ps  1,314 (reset)     1,167.9 ns    31,536 cycles,  2,628 cycles,
                                                      24.006 frames   2.0005 frames
1.25 GHz    800 ps    1,460             1,168.0 ns    35,040 cycles,  2,920 cycles,
                                                      24.009 frames   2.0007 frames
==========  ========  ================  ============  ==============  ================

The value for a core period ``T`` is ``ceil(1,167.70 ns / T)``, the frame
with the lanes 100 ppm slow, so that a timed period is never shorter than
a frame. The register takes 1,024 to 4,095. Twice 1,024 cycles is longer
than a frame at every core clock up to 1.75 GHz, so no value that it takes
declares OOF in steady traffic. The reset value serves the 1.125 GHz
grade, and the 1.25 GHz product writes 1,460 after every core reset.
Until that write its timers give LOF after 21.6 frames and the frame
start wait after 1.80. Words of a
frame that is not in frame are not demapped and give no period boundary
and no JC, so ``PERIOD_COUNT`` stops while OOF.

The descrambled MFAS must equal the previous frame's received MFAS plus
one, and the OMFI the successor of the previous frame's received OMFI
under the ``P`` in use. The successor of ``v`` is ``v + 1``, or 0 when
``v + 1 = P``. A received value of ``P`` or more has no successor, so the
frame after it is errored as well. A frame with either mismatch is one
errored frame, and only frames in frame are counted. Five consecutive
errored frames declare out-of-multiframe (OOM), and two good ones clear it.
The expected OMFI that the framer passes to the demapper counts on by
itself each frame and takes the successor of the received value after two
received values in sequence, so one errored OMFI moves no period boundary.
The first frame after a reset is taken as a multiframe start, and ``P`` is
sampled from ``GMP_PERIOD`` at each frame whose expected OMFI is 0.

After a loss of alignment or an OOF no frame is demapped until the
expected OMFI has taken a received value. The frame after the one that
completes the pair is the first in frame again. ``GMP_PERIOD`` replaces
the ``P`` in use when two received values are in sequence under
``GMP_PERIOD`` and either the pair before them was in sequence under the
``P`` in use and they are not, or they are the first such pair after a
loss of alignment or an OOF. The next frame then carries the new ``P``,
and the expected OMFI takes the successor under it, so a source at ``P``
of 2 or more that already runs a newly written ``P`` reaches a period
boundary within two of its multiframes. A source whose values are never
in sequence under the ``P`` in use leaves the framer counting on its own,
and a new ``P`` then takes effect at the framer's own boundary. A source
at ``P`` = 1 is such a source under any other ``P``. A planned change, written in
the period before the source changes, takes effect at the boundary,
because the source's values stay in sequence under the ``P`` in use
until the expected OMFI wraps to 0 there.

GMP period and compressed format
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register ``GMP_PERIOD`` holds ``P``, from 1 to 80, reset 80. The OPU4
multiframe is ``P`` frames long, so OMFI counts 0 to ``P - 1``, and the GMP
period is those ``P`` frames. At ``P = 80`` this is the standard format:
the JC and LCR overhead of the ODTU are read from the TSOH of the frame
with OMFI equal to the highest slot of the slot set active in that
period minus one, or 79 when no slot is active. At
``P < 80`` every frame's TSOH carries the ODTU's JC and LCR overhead, and
the sink reads them in the last frame of each period (OMFI = ``P - 1``).
At ``P < 80`` the ODUflex frame is compressed as well (see `ODUflex`_).
The compressed format exists so that a complete resize fits into a short
simulation. It is a test format and not part of any standard.

GMP demapper
------------

Tributary slots and entities
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 3,800 columns of tributary slots carry 15,200 bytes in every frame.
Counting these bytes row by row from 0, byte ``k`` belongs to tributary slot
``(k mod 80) + 1``. This byte interleave is a simplification of the OPU4
slot structure of ITU-T G.709, clause 19.3, that keeps every slot at 190
bytes a frame. The active slot set is an 80-bit mask (bit ``i - 1`` for slot
``i``) with ``ts`` bits set.

Each group of 80 bytes that starts at a multiple of 80 holds one byte of
every slot. Its ``ts`` active bytes form one GMP entity of ``M = ts`` bytes,
taken in ascending slot order. A frame holds 190 entities and a period of
``P`` frames holds ``Pserver = 190 * P`` entities, numbered ``j`` from 1.
Entity ``j`` carries data when ``(j * Cm) mod Pserver < Cm`` (ITU-T G.709,
Annex D) and stuff otherwise. The demapper keeps ``(j * Cm) mod Pserver``
as a running sum that adds ``Cm`` and subtracts ``Pserver`` when it
overflows. The running sum starts each frame at ``(190 * o * Cm) mod
Pserver`` for the frame's expected OMFI ``o``, which is ``190 * ((o * Cm)
mod P)``, so a frame after a gap or a jump is demapped at its own
position. The ODUflex byte stream is the data entities' bytes in order.

Justification control
~~~~~~~~~~~~~~~~~~~~~

JC1 holds ``Cm[13:6]``, JC2 holds ``Cm[5:0]`` followed by the II and DI
bits, and JC3 holds the CRC-8 of JC1 and JC2 with generator ``x^8 + x^3 +
x^2 + 1``, initial value 0, most significant bit first. The sink ignores II
and DI and always uses the whole ``Cm``, which the source sends complete in
every period. Cm read in period ``n`` applies to period ``n + 1``.

The CRC-8 gives each of the 24 single-bit errors of JC1 to JC3 its own
non-zero syndrome. The demapper corrects a single-bit error and uses the
corrected Cm, and counts it in ``JC_CORRECTED``. For any other non-zero
syndrome it counts ``JC_UNCORRECTABLE`` and uses the predicted Cm of the
rate loop for that period, which also stands as that period's sample of the
loop. Any error in Cm shifts the ODUflex stream, so
after an uncorrectable JC the ODUflex deframer and the GFP delineator are
expected to lose and regain alignment, and a packet cut by that is
dropped and counted by the queue writer. A packet that the shift corrupts
without cutting it is passed unless its frame carries a pFCS, because the
Ethernet FCS is not checked. When the received OMFI jumps, the two frames
before the framer takes the new position are demapped at the old one, with
the effect of a wrong Cm. A Cm above ``190 * P`` of the period in which it is read is treated as
uncorrectable, so the first Cm after ``GMP_PERIOD`` is raised can be
flagged wrongly (a case of the test format only). Cm is 0 after a reset, and a period in which no JC is read keeps the
previous Cm. A prediction above ``Pserver`` corrupts
the period in which it is used, as any wrong Cm does.

Rate loop
~~~~~~~~~

The resize controller predicts the next period's Cm as ``Cm(n) + (Cm(n) -
Cm(n-1))``, a first-order loop on the change of Cm. When the received Cm
departs from the prediction by more than ``CM_STEP_MAX`` (reset 32), the
``CM_ALARM`` counter counts one. The loop clears its history when the controller writes a pending mask,
at an accepted NORM or when ``CONTROL.apply_mask`` is taken in IDLE. The
Cm received with NORM, or the first one received after an apply_mask, is
the first sample of the new loop. With one sample the
prediction is that sample, and with none it is 0. The alarm is checked
only when two samples precede the received Cm. The first two Cm values after a
restart or a reset raise no alarm. The prediction is limited to 0 to
16,383, and an alarm is raised when the absolute error is greater than
``CM_STEP_MAX``. The prediction serves only for this check and for a period
whose JC is uncorrectable.

Output
~~~~~~

The demapper drops the bytes of inactive slots and of stuff entities,
packs the rest into 128-bit words and sends each word with a valid flag.
The slot mask and ``P`` that it uses change only at a period boundary. It
takes them from the resize controller one period before they apply.

Resize
------

The sink follows the resize protocols of ITU-T G.7044. The source of the
LCR protocol is upstream of the OTU4, and the block has no return path, so
the sink never answers and only follows. Software acknowledges ADD and
REMOVE for it, from ``RESIZE_STATE``, and the source goes on to NORM only
after that acknowledgement.

LCR overhead
~~~~~~~~~~~~

RC1 holds CTRL (2 bits) and TPID bits 6 to 1, RC2 holds TPID bit 0 and TSGS
followed by six zero bits, and RC3 holds the CRC-8 of RC1 and RC2, with the
generator of the JC. An LCR overhead with a non-zero syndrome is ignored
for that period and counted in ``LCR_CRC_ERRORS``. CTRL is 0 for IDLE, 1
for ADD, 2 for REMOVE and 3 for NORM. An overhead whose TPID differs from
``RESIZE_TPID`` is ignored.

BWR overhead
~~~~~~~~~~~~

The BWR overhead is in the OPUflex overhead of every ODUflex frame (see
`ODUflex`_): BW1 holds RP, TSCC, NCS, TSGS and BWR_IND in bits 7 to 3,
with bits 2 to 0 zero, BW2 is zero, and BW3 holds the CRC-8 of BW1 and BW2.
An errored BWR overhead is ignored and counted in ``BWR_CRC_ERRORS``.

Sink states
~~~~~~~~~~~

==============  ========================================  ================
State           Leaves on                                 To
==============  ========================================  ================
IDLE            LCR ADD                                   ADD
IDLE            BWR_IND = 1                               RAMP_DOWN
ADD             LCR NORM                                  SWITCH_UP
SWITCH_UP       the next period boundary                  WAIT_RAMP_UP
WAIT_RAMP_UP    BWR_IND = 1                               RAMP_UP
RAMP_UP         BWR_IND = 0                               WAIT_IDLE
WAIT_IDLE       LCR IDLE                                  IDLE
RAMP_DOWN       BWR_IND = 0                               WAIT_REMOVE
WAIT_REMOVE     LCR REMOVE                                REMOVE
REMOVE          LCR NORM                                  SWITCH_DOWN
SWITCH_DOWN     the next period boundary                  WAIT_IDLE
==============  ========================================  ================

LCR and BWR messages repeat in every period and every ODUflex frame, so a
message that keeps the present state is expected. The LCR messages that
keep a state are IDLE in IDLE, RAMP_DOWN and WAIT_REMOVE, ADD in ADD,
REMOVE in REMOVE, and NORM in every other state. BWR_IND is 1 in RAMP_UP
and RAMP_DOWN and 0 in every other state. Any other message, such as NORM
in IDLE or REMOVE in RAMP_UP, is unexpected. It counts in
``RESIZE_ALARM``, leaves the slot set as it is, and returns the controller
to IDLE. An unexpected message in SWITCH_UP or SWITCH_DOWN does not cancel
the switch, because the Cm of the NORM period already applies to the new
slot set. An LCR and a BWR message that reach the controller in one cycle
are taken in that order, the BWR one a cycle later, and a message in the
cycle of a switch is judged in the state after it.

The source must keep to G.7044's order with these timings, which the
models assume: the LCR overhead reaches the controller at least 2 cycles
before the boundary of its period, each change of BWR_IND is carried by
at least one ODUflex frame before the source's next step, and a frame's
BWR overhead arrives before the next period's LCR overhead.

At the LCR NORM that ends ADD or REMOVE, the controller takes
``TS_MASK_NEW`` as the slot set of the period that follows the one in
which NORM arrived, the same period to which the Cm of that overhead
applies. It hands the new mask to the demapper at the boundary where the
demapper also takes the new Cm. ``TS_MASK_NEW`` is copied when NORM is
accepted, so a later write does not change a pending switch. A write to
``CONTROL.apply_mask`` does the same outside a resize, at the next
boundary, for the first set-up. It is taken only while the controller is
in IDLE. Written during a resize, it is held and applied at the first
boundary after the return to IDLE. ``RESIZE_COUNT`` counts every switch,
including those made by ``apply_mask``.

Pipeline to the demapper
~~~~~~~~~~~~~~~~~~~~~~~~

The controller sees the JC and LCR overhead of period ``n`` a few cycles
after the demapper has read them, and must have the mask of period
``n + 1`` ready before that period's first slot byte. The JC frame is at
the latest the last frame of the period, and the overhead sits in rows 1
to 3 while the last slot byte of the frame is in row 4, so there are 246
frame words, about 560 ns, between the two (row 3 of column 16 is byte
8,175 and the last slot byte is byte 16,055). That is 634 core cycles at
888.8 ps and 704 at 800 ps. The controller writes a pending mask and
a pending flag. The demapper copies the pending mask into its active mask
at its own period boundary when the flag is set, and clears the flag with
the same cycle's acknowledge. A new pending mask can't be written while the
flag is set. The demapper acknowledges one cycle after its copy, so the
flag falls two cycles after the copy. The models in model/ check that the demapper never applies a
mask one period early or late and that a mask is never lost.

Compressed resize budget
~~~~~~~~~~~~~~~~~~~~~~~~

At ``P = 1`` a period is one OTU4 frame of 1,313.6 cycles at 888.8 ps
and 1,459.5 at 800 ps, and the resize test must fit in 40,000 core cycles,
30.4 periods at 888.8 ps and 27.4 at 800 ps. At 10 slots with Cm near
``Pserver`` the ODUflex carries about 1,800 bytes a period, so a full
ODUflex frame of 15,296 bytes would take more than 8 periods, and the BWR
steps alone would use the budget. The compressed ODUflex frame of 1,920
bytes comes about once a period at 10 slots and 7 times a period at 80.
The bench's source uses this schedule (periods):

=================================================  ==========
Step                                               Periods
=================================================  ==========
LCR ADD                                            1
LCR NORM, new slot set at the next boundary        1
BWR_IND = 1 seen in an ODUflex frame               1
ramp from 10 to 80 slots' worth of Cm              6
BWR_IND = 0                                        1
LCR IDLE                                           1
BWR_IND = 1                                        1
ramp back down                                     6
BWR_IND = 0, seen at the 10-slot rate              2
LCR REMOVE                                         1
LCR NORM, old slot set at the next boundary        1
LCR IDLE                                           1
Total                                              23
=================================================  ==========

The source may start each ramp in the period in which BWR_IND rises and
hold the end rate for a period instead, which also takes 23 periods.

23 periods are 30,213 cycles at 888.8 ps and 33,568 at 800 ps. The 9,787
and 6,432 cycles left cover the distance between the request and the
period boundaries.

ODUflex
-------

The ODUflex frame has 4 rows of 3,824 columns in the standard format, and 4
rows of 480 columns in the compressed format (``P < 80``). Both row lengths
are multiples of 16 bytes (239 and 30 words), so once found, the frame start
stays at one byte offset of the 128-bit stream.

================  ==========================  ========================================
Field             Place                       Use
================  ==========================  ========================================
FAS               row 1, columns 1 to 6       ``F6 F6 F6 28 28 28``
MFAS              row 1, column 7             selects the PSI byte
ODU overhead      columns 8 to 14             ignored
BW1 to BW3        rows 1 to 3, column 15      BWR overhead
PSI               row 4, column 15            byte 0 (at MFAS 0) is PT, 0x05 for GFP
reserved          rows 1 to 4, column 16      ignored
Payload           columns 17 to the end       GFP stream
================  ==========================  ========================================

The ODUflex is not scrambled. The deframer hunts for the FAS at all 16 byte
offsets of each word, and a FAS must match all six bytes. It is in frame
once a second FAS follows the first at exactly one frame's distance, and
out of frame after 5 consecutive errored FAS. It reads the BWR overhead
from the frame whose FAS confirms alignment onward, and does not check
the reserved bits of BW1 and BW2. A change of the frame size while in
frame costs an out-of-frame. The MFAS sequence is not checked, and
``pt_mismatch`` stays 0 until a PT has been read. PT is read only in frames
with MFAS 0, once in 256 frames in normal operation. Because the MFAS
sequence is not checked, a test source may send MFAS 0 in every frame to
have PT read in each. The first 16 bytes of each row, columns 1 to 16, are overhead,
and the rest of the row is payload, so after alignment the deframer drops
one whole word in each row and passes every other word. It reports a PT other than 0x05 as a payload mismatch, and passes the BWR
overhead of each frame to the resize controller. While out of frame it
passes nothing, and the GFP delineator returns to HUNT. A realignment of
the lanes or an OOF of the framer leaves a gap in the ODUflex stream, so
the deframer leaves SYNC at once when the deskew drops alignment or the
framer is out of frame, counts the loss in ``ODU_OOF_COUNT``, and hunts
again. ``pay_in_frame`` therefore falls, and the GFP delineator ends a
packet in progress with eop and error, which the queue writer drops and
counts in ``ERROR_DROPS``.

GFP-F
-----

The delineator follows ITU-T G.7041, clause 6.3.

Core header: PLI (2 bytes) and cHEC (2 bytes), sent XORed with
``B6 AB 31 E0``. The cHEC is the CRC-16 of the PLI with generator ``x^16 +
x^12 + x^5 + 1``, initial value 0. A PLI of 0 marks an idle frame of 4
bytes. PLI 1 to 3 are control frames, which are counted as errors and skipped.
The payload descrambler also runs over the PLI bytes of a control frame. Otherwise the payload area of PLI bytes follows.

States: in HUNT the delineator checks the cHEC at all 16 byte offsets of
each word. A correct one moves it to PRESYNC at that header, and the next
header is expected ``4 + PLI`` bytes later. A correct cHEC there moves it to
SYNC (DELTA = 1), an errored one back to HUNT. An errored cHEC in PRESYNC
or SYNC returns the delineator to HUNT, which resumes the search at the
byte after the errored header rather than after the header found first,
so that no stream buffer is needed. The frame whose header was found in
HUNT is not passed, but its payload area feeds the descrambler. Frames
are passed from the header that moves the delineator to SYNC.
``GFP_SYNC_LOSS`` also counts ``pay_in_frame`` falling in SYNC. In SYNC an errored cHEC returns it to
HUNT. Single-bit correction of the core header is not done.

The next-header pointer must pass through up to four idle headers in one
word, and a new header can start in every cycle. The delineator therefore
computes one pipeline stage ahead, for each of the 16 entry offsets, the
exit offset after chaining through the headers of the word, the header mask
and whether every cHEC in the chain held. The one-cycle loop keeps only a
16-way select of these and the count of bytes to the next header.

Payload area: the payload area of every frame is scrambled by the
self-synchronous ``x^43 + 1`` scrambler, which runs over the payload areas
only and keeps its state across frames: each payload bit is the received
bit XOR the received payload bit 43 places earlier. The descrambler's
history is zero after a reset and is fed only with payload-area bytes of
frames in PRESYNC and SYNC. It is kept through HUNT and through loss of
``pay_in_frame``, so after a loss of sync the first type header can fail
and be counted as a tHEC error. Its first 4 bytes are
the type header: PTI (3 bits), PFI, EXI (4 bits), UPI (8 bits) and tHEC,
the CRC-16 of the first two bytes with the cHEC's generator. The payload
information that follows is the Ethernet frame from the destination
address to the FCS. With PFI = 1, the last 4 bytes are the pFCS, the CRC-32
of the payload information as ITU-T G.7041 defines it, which the
delineator checks and removes.

Frames are passed as packets when PTI is 0, EXI is 0 and UPI is 0x01.
Client management frames (PTI = 4) are removed and counted. Frames with an errored tHEC, another type, or a failed pFCS are removed and
counted, as are client data frames whose payload information, without
the pFCS, is shorter than 8 or longer than 9,600 bytes (both counted in
``GFP_TYPE_DROPS``). The checks are made in the order tHEC, type, size
and pFCS, and the first that fails decides the counter. PTI 4 counts as a
management frame whatever EXI is. The 8-byte floor keeps at most one
packet start and one packet end in a word. Idle frames are
removed.

Packet words to the queue writer are 128 bits, with byte 0 of the packet
in the first word's most significant byte, ``sop`` and ``eop`` flags, an
``empty`` count of unused bytes in the ``eop`` word and an ``error`` flag on
the ``eop`` word. A packet that is cut by loss of alignment ends with
``eop`` and ``error``, and the queue writer drops it. The delineator's output has no back-pressure. It sustains any packet
length of 8 bytes or more at an input average below 0.78 words a cycle,
through a four-word output queue. At 80 slots the input averages 0.72
words a cycle at 888.8 ps and 0.65 at 800 ps. A packet whose last byte is among the
last three bytes before ``pay_in_frame`` falls is treated as cut.

Queues
------

Classification
~~~~~~~~~~~~~~

A packet with ``81 00`` in bytes 12 and 13 is tagged, and its priority is
bits 7 to 5 of byte 14 (the PCP of IEEE 802.1Q). An untagged packet has
priority 0. With ``NUM_QUEUES`` queues the packet goes to queue
``priority * NUM_QUEUES / 8``. The queue of the highest number is served
first.

Buffer
~~~~~~

The buffer holds 256 pages of 128 bytes. Word ``i`` (0 to 7) of page ``p``
is row ``p`` of bank ``i``, so a packet's words sweep the banks in order. A
packet takes whole pages, chained by the link macro, which holds the
next-page number of every page. The free pages form a list threaded through
the same macro. The descriptor macro holds one 32-bit descriptor per packet
at the address of the packet's first page: the packet's length in bytes,
and the first page of the next packet in the same queue. Each queue is a
list of descriptors with head and tail registers.

A packet is stored whole before it is queued. Pages are taken from the free
list as the packet's words arrive. The packet is dropped, its pages
returned and the drop counted when the free list runs out, when the
queue's page count would pass ``PAGE_LIMIT``, or when the packet ends
with ``error``. Packets of up to 9,600 bytes (75 pages) are accepted. A packet that needs
more than 75 pages is dropped and counted in ``NO_PAGE_DROPS``. A dropped
packet is counted once, by the first reason that applies; a page that
finds the free list empty and also passes ``PAGE_LIMIT`` counts in
``NO_PAGE_DROPS``. A packet whose
first word holds fewer than 15 bytes is taken as untagged. The descriptor
holds the length in bits 29:16 and the next packet's first page in bits
7:0, and a link entry holds the next page in bits 7:0.

Bank and macro sharing
~~~~~~~~~~~~~~~~~~~~~~

A bank reads or writes one word a cycle. When the reader and the writer
want one bank in the same cycle the reader goes first and the writer waits
a cycle. A staging FIFO of a few words ahead of the banks absorbs the
writer's waits, so no word is lost. While the head word of the staging
FIFO waits for its bank, the next word of the same page may be written to
its own bank, so that a reader that reads every other cycle cannot hold
the writer to its own rate. The writer keeps up with its input for
packets of 64 bytes or more at the GFP rate. Shorter packets arriving
faster than about one every three cycles can fill the staging FIFO, and a
packet that loses a word to a full FIFO is dropped and counted in
``ERROR_DROPS``. The order between the reader's and the
writer's accesses to the link and descriptor macros is fixed by a
round-robin arbiter inside the queue logic. Their outcomes do not depend on
that order, because a page is never on the free list and in a packet at
once, and a descriptor is never read before it is written.

Reader
~~~~~~

The reader picks the highest queue that holds a whole packet, prefetches
the descriptor of the next packet while the present one streams, and sends
one word a cycle while ``pkt_ready`` is 1. A page returns to the free list
when its last word is read from its bank into the reader's output buffer,
which holds up to five words not yet transferred. With ``pkt_ready`` at 0
the block therefore stores 256 pages of packets plus up to five words in
that buffer, for example 257 packets of 64 bytes. A packet in the output
buffer counts in ``PACKETS`` until its eop transfer, but no longer in
``PAGES`` or against ``FREE_PAGES``.

The reader commits to a packet when it takes the packet's descriptor from
its queue, and sends the packets it has taken in the order taken. It takes
a descriptor whenever its prefetch register is free, also while
``pkt_ready`` is 0, so strict priority orders only packets not yet taken.
With ``pkt_ready`` at 0 the reader holds the packets with words in its
output buffer, the packet it is reading and one prefetched descriptor, so
a packet that becomes whole in a higher queue after that can follow up to
three packets of 64 bytes from lower queues. Holding back the prefetch
would put idle cycles between back-to-back 64-byte packets. Back-to-back 64-byte packets leave with no idle cycle between them. One
word a cycle holds for packets of 64 bytes or more once the reader holds a
stored packet. The first word of a packet that arrives at an empty buffer
leaves about 10 cycles after its last word arrives. Packets shorter than
64 bytes may leave with idle cycles between them. The read data of each
bank pair (banks ``2k`` and ``2k + 1``, which share a channel) is
registered once at the foot of the channel.

Register ring
-------------

The register ring and the register map are in the interface document. The
ring engine runs on ``ring_clk``. Each access crosses to the core as held
address, data and write flag, qualified by a four-phase handshake of
request and acknowledge levels, each through a two-flop synchronizer.

Clocks, resets and modes
------------------------

=============  ==========================  ===============  =====================
Clock          Source, pin edge            Period           Setup / hold margin
=============  ==========================  ===============  =====================
core_clk       chip PLL, south centre      888.8 ps         26.7 ps / 8 ps
core_clk       1.25 GHz grade              800 ps           24 ps / 8 ps
rx_clk0 to 3   lane CDRs, west             2,289.3 ps       68.7 ps / 8 ps
ring_clk       ring, south                 10,000 ps        300 ps / 8 ps
every clock    mode ``shift``              10,000 ps        300 ps / 8 ps
=============  ==========================  ===============  =====================

All six clocks are asynchronous to each other. Resets are ``core_rst_n``,
``rx_rst_n0`` to ``rx_rst_n3`` and ``ring_rst_n``, active low and
asynchronous, one for each domain. Each passes through a ``reset_sync``
that asserts and releases its output synchronously: two flops with an
asynchronous reset are followed by two plain flops, so that neither edge
of the reset reaches the domain's logic untimed. In ``shift`` the reset
comes straight from its port, and the tester holds it inactive.

The modes are ``func`` and ``shift``. In ``shift`` ``test_mode`` and
``scan_en`` are 1, every clock runs at 100 MHz, every reset is held
inactive and the clock gates are open. The shift constraints therefore set
the resets as constants and give them no timing, and the scan flush bench
fails if a reset is asserted while it shifts. Scan chains never cross a domain: chains
0 to 3 are the lanes' and start and end on the west edge, chain 4 is the
ring's and chains 5 to 19 are the core's, on the south edge. No chain holds
more than 1,200 flops, and none ends on a synchronizer's first stage.

Crossings
~~~~~~~~~

=============  ==========  =======================================  ============================================
From           To          Signals                                  Scheme
=============  ==========  =======================================  ============================================
rx_clkN        core_clk    write pointer, 7-bit Gray                two-flop synchronizer, at most 700 ps, skew 120 ps
core_clk       rx_clkN     read pointer, 7-bit Gray                 as above
rx_clkN        core_clk    wr_ready, wr_using, lock, alarms         two-flop synchronizer
core_clk       rx_clkN     rd_ready, rd_using                       two-flop synchronizer
ring_clk       core_clk    request level                            two-flop synchronizer
ring_clk       core_clk    address, write data, write flag (held)   qualified by the synchronized request
core_clk       ring_clk    acknowledge level, core_ready            two-flop synchronizer
core_clk       ring_clk    read data and error (held)               qualified by the synchronized acknowledge
=============  ==========  =======================================  ============================================

The eight Gray pointer buses each have a ``set_max_delay`` of 700 ps with
the hold check cut, and the project's Gray bus report gives each bit's
skew and delay at the slow and fast corners. The sending register, the
FIFO macro and both synchronizers of each lane are placed together in the
west column.

Floorplan
---------

The core area is the standard-cell area after scan replacement plus the
12,874 um2 of the macros, divided by 0.53. With about 5,500 um2 of cells
this is about 34,700 um2, or 228 x 152 um at 3:2 with the long side east to
west. The flow computes the outline from the synthesized area and prints
it. The figures of the frozen netlist are given in `Outline`_.

=====================  ============================================================
Region                 Content
=====================  ============================================================
West column, ~30 um    lanes 0 (north) to 3 (south), each ``fakeregfile_64x64``
                       mirrored with its pins to the east, deskew and synchronizers
North row              eight ``fakeram_256x128`` in four facing pairs (MX and R180),
                       each pair's pins on a shared 12 um channel, pairs back to back;
                       pair ``k`` holds banks ``2k`` and ``2k + 1``, pair 0 at the west
South band, east end   two ``fakeram7_256x32`` side by side, pins to the west
South band, ~64 um     framer, GMP, ODUflex deframer, GFP and resize controller from
                       west to east, then the queue logic under the banks
Mid-height rows        pass-through stage 1 under the bank row, stage 2 beside it
=====================  ============================================================

Four bank pairs of 2 x 16.72 um with a 12 um channel are 181.8 um wide.
With 2 um halos between the pairs and at the west end the row needs about
190 um, which leaves a west column of about 30 um in 228 um. The 84 um row
and its halo leave a south band of about 64 um in 152 um. Macros keep a
halo of at least 2 um. The channels carry soft blockages, except for the
strip along the pins, which stays open for the hold buffers of the macro
inputs (about 50 ps at each corner, three to five buffers on each of about
1,500 inputs). A soft blockage one channel wide keeps the rows west of the
westmost bank clear, because logic there reaches the first channel only
across the bank's north end. The banks turned R180 and MX bring their read
data out at the north end of each channel, and the read merge crosses
between the pairs there, so the bank row stops 3.5 um short of the north
edge. That strip holds the 2 um rows halo and five rows for the
pass-through input buffers, and a soft blockage keeps other logic out of
it, so it stays a routing corridor.

The GFP delineator's CRC-32 data term, the XOR tree from the pFCS data
word to the two term registers, is the densest wiring of the block. Each
of its 128 data bits reaches about half of the 32 outputs, and at the
placement density its 1,055 cells ask for about 48 um of wire per um2,
three times the block's average. Global placement pads each of its cells
by two sites on either side, which spreads it enough for the global route
to leave 7.5% of every layer's capacity unused there. A global route of
the routed placement with every layer's capacity cut by 5 points must
still find no gcell edge over its derated capacity (``make
route-reserve``), so that a metal-only change finds tracks.

Ports and boundary buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port but the six clocks has one buffer of its own (BUFx4), fixed
beside its pin before global placement. An input drives its buffer alone,
and an output is driven by its buffer alone, so each port net is a stub of
the same length and load in every layout, and the timing model's view of
a port is exact. The clock ports stay the roots of their trees.

==========================  ============================
Rule                        Value
==========================  ============================
buffer to pin               at most 3 um, along x and y
                            from the core edge at the pin
port net wire               at most 6 um
port net load               at most 2 fF, wire and pin
==========================  ============================

The distance is measured from the point of the core edge nearest the pin
to the buffer's centre. To keep every pin beside free rows, no pin faces a
macro: each lane's pins take the parts of its quarter of the west edge
above and below its FIFO, the pass-through pins stop short of the two
256x32 macros at the south-east corner, and the packet pins lie between
the link macro and the bank row. ``make check-ports`` holds the routed
block to these rules.

The pass-through crosses the bank row on M5 and M7 and the lane-to-queue
data runs east on M4 and M6. Each pass-through flop spans about half the
outline: 888.8 - 490 - 26.7 ps leaves about 350 ps from the north pins
over 84 um of banks to stage 1, and 888.8 - 445 - 26.7 ps leaves about 380
ps from stage 2 to the south pins. Signals route on M2 to M7.

Outline
~~~~~~~

The first synthesis at four queues gives 8,178 um2 of standard cells after
scan replacement. With 12,874 um2 of macros at 53% this is 39,721 um2,
and at 3:2 a core of 244.08 x 162.81 um, which the flow computes from each
synthesis and prints. The bank row of four pairs (2 x 16.72 um and a 12 um
channel each) with 2 um between pairs is 187.8 um wide, so the west column
is 56.3 um wide rather than the plan's 30 um, and the 84 um banks leave a
south band of about 77 um. Both grew with the cell area, which is about
half as large again as the plan's estimate.

The RTL was frozen at commit adc5edd. Its synthesis gives 48,048 cells and
8,308.6 um2 of standard cells after scan replacement, so at 53% with the
macros the core is 244.836 x 163.350 um (39,994 um2, 52.98% used) and the
die, with a margin of 1.08 um on each side, is 246.996 x 165.510 um
(40,880 um2). These figures are fixed in the flow's settings. After the
freeze an RTL change needs a reason from a report, a review or a failing
test.

Power grid
~~~~~~~~~~

M1 and M2 rails, M5 straps every 5.4 um, M6 straps of 0.288 um every
5.4 um and M7 straps of 0.544 um every 3.6 um. The M7 straps are the
block's supply pins. The SRAMs' M4 supply stripes are reached by M5 straps
laid over each macro, at the core pitch over the banks, which leaves M5
tracks for the pass-through nets, and at half that pitch over the lane
FIFOs and the 256x32 macros, with one strap on each macro's centre line.
These narrow macros draw two to three times the cells' current density.

Static IR drop may not exceed 3% of the supply on each rail, with 3 mW per
bank, 1.5 mW per lane FIFO macro and 1 mW per 256x32 macro added to the
macros' own Liberty power and the cells' power. The block is fed only from
the chip grid, which is assumed as follows:

- M8 straps run east to west, one VDD and one VSS strap every 40 um, with
  the VDD and VSS straps 20 um apart.
- Each instance is placed with its centre line midway between a VDD strap
  10 um below it and a VSS strap 10 um above it, so that VDD straps lie at
  y = 32.755, 72.755, 112.755 and 152.755 um from the block's origin and
  VSS straps at y = 12.755, 52.755, 92.755 and 132.755 um.
- The chip drops a via stack at every crossing of an M8 strap with a
  block M7 strap of its own net, so each of the 68 M7 straps of a net is
  fed at every row of that net that it crosses.
- The drop of the chip grid down to M7 is the chip's share. The 3% of the
  specification's limit is the block's drop from its M7 pins.

The feed points are generated from the final DEF (``make
signoff/kemenche_gdm.sources.toml``).

Clock trees
~~~~~~~~~~~

The core tree is rooted at the south edge and reaches the west column, the
14 macro clock pins and every core register. Its farthest sinks are about
240 um from the pin, so the trunk runs on wide upper-metal wires with LVT
buffers. The SRAM clock pins are taken off before clock tree synthesis and
hung on the register tree after it, so that macros and flops are balanced.
From release 2.1 only the lane FIFOs' write clocks are hung so. Every
other macro clock pin stands behind its own clock gate, which is a sink of
the register tree like a leaf buffer, and the tree builder balances the
macro through it (`Clock gating`_). The core tree's leaf clusters hold up
to 32 sinks, so that its leaf buffers stay large and its mean insertion
stays within 10 ps of release 2.0's. Each lane tree is local to its lane.
Skew within each domain is at most 80 ps and insertion delay at most 350
ps, by the project's own script.

Timing budget
-------------

At SS, 0.63 V and 100 C the core period leaves about 720 ps after
uncertainty, clock-to-output and setup, and the 5% late derate on data and
the clock derate on unshared branches bring that to about 665 ps of nominal
logic a stage. The RTL pipelines these paths: the GMP slot mask and
compaction (two to three stages), the GFP exit-offset tables ahead of the
loop, the bank read (read data registered at the foot of the channel), the
lane FIFO read (registered next to the macros) and the per-queue counters
(split into halves with a registered carry). The 1.25 GHz grade's budget is
given under `Speed grades`_. The SRAM views are typical
only and carry a 10% derate, so SRAM timing figures are estimates. SLVT
cells may make up at most 32% of the cells.

Speed grades
------------

The block is built once and signed off at two core clocks. The 1.125 GHz
grade is the configuration ``kemenche_gdm`` and the 1.25 GHz grade
``kemenche_gdm_1g25``, each with the specification's limits in its own
file. Both read the same netlist, DEF, GDS and parasitics. The two
functional constraint files differ only in the core period, its setup
uncertainty and the core test ports' fifth of the period. Every setup
requirement of the 1.25 GHz file is tighter (776 ps of period less
uncertainty against 862.1 ps) and every hold requirement is the same, so
synthesis and every layout stage take the 1.25 GHz file, and a layout
repaired under it is repaired for both grades. ``make grade-sdc-check``
holds the two files to this. The grades differ only in these rows:

=================================  ==========================  ==========================
Item                               1.125 GHz                   1.25 GHz
=================================  ==========================  ==========================
``core_clk`` period                888.8 ps                    800 ps
setup uncertainty, 3%              26.7 ps                     24 ps
core test ports, a fifth           177.76 ps                   160 ps
macro power for IR analysis        3, 1.5 and 1 mW             3.34, 1.67 and 1.12 mW
``FRAME_CYCLES``                   1,314, the reset value      1,460, written by software
=================================  ==========================  ==========================

The lane, ring and shift clocks, the hold uncertainty, every port budget
in ns, the outline, the pins, the macro placement and the die area goal of
40,881 um2 are the same. Both grades count the port budgets from the mean
clock arrival at the block's registers. At 800 ps the pass-through output
leaves 800 - 445 - 24 = 331 ps for the port register's clock offset, its
clock-to-output, the boundary buffer and the wire, the packet stream 376 ps
out and ``pkt_ready`` 376 ps to the first register less setup, and the
pass-through input 286 ps.

Budget at 800 ps
~~~~~~~~~~~~~~~~

The derivation of `Timing budget`_ gives about 583 ps of nominal SS logic
a stage at 800 ps: 800 - 24 - 142 ps, less the 5% data derate and about
21 ps of clock derate. Every core path loses 800 - 888.8 + (26.7 - 24) =
86.1 ps of slack against 888.8 ps, so every core path with less than 86 ps
of slack at 888.8 ps is looked at. A stage added inside a credit loop adds
its credit and its buffer entry. The bank read loop of ``queue_reader`` is
five cycles with five credits, so one more stage without a sixth credit
drains 833 words per 1,000 cycles. The pass-through keeps exactly two core
flop stages and the stream one 128-bit word a cycle.

The first placement at 800 ps (run 34) bears out the loss: on one
placement every core endpoint loses 86.1 ps, and the 50 core endpoints
under 86 ps at 888.8 ps fail there by up to 44.3 ps, 22 of them in the
GFP delineator and 18 in the queue writer. The budget differs in its
register share. Clock to output and setup take about 123 ps on the worst
paths, not 142 ps, so a stage leaves about 601 ps of nominal logic after
the clock derate. 583 ps stays the budget, with about 18 ps in hand. The
grade's own synthesis and placement meet 800 ps by 22 ps with ideal
clocks, before a clock derate of about 22 ps.

Synthesized and repaired under the 800 ps constraints, with the CRC data
term padded (`Floorplan`_), the one layout meets setup at SS by 48.4 ps at
800 ps and by 134.5 ps at 888.8 ps, and hold at FF by 11.8 ps at both
(run 37). No unit needed a new stage, so every latency and credit loop is
that of release 1.x.

Core cycle counts
~~~~~~~~~~~~~~~~~

One netlist serves both clocks, so no count of core cycles may stand for a
time of the lane, frame or ring side. The framer's timers are the only
ones that did, and they take their length from ``FRAME_CYCLES``. The other
counts are core-side latencies, counts of lane words, frames or ring
cycles, or minimum waits for a far-side round trip that hold at every core
clock in the range named.

=================================  ============  ==============  ==============  =====================
Count                              Cycles        888.8 ps        800 ps          Holds at
=================================  ============  ==============  ==============  =====================
frame period, LOF, frame start     register      see `Framer`_   see `Framer`_   every grade
wait
deskew settle after ``rd_ready``   15 (clear at  13.3 ns, needs  12.0 ns, needs  up to 2.0 GHz
falls, for a lane's round trip     cycle 16)     7.3 ns          7.0 ns
``core_ready`` low after a core    48 (57 with   50.7 ns, needs  45.6 ns, needs  up to 2.85 GHz
reset, for the ring's sampling     the reset)    20 ns           20 ns
core answer to a ring access       5 to 6        5.3 ns, within  4.8 ns, within  every grade
                                                 10 ns           10 ns
deskew realignment window          16 or 17      14.2 ns         12.8 ns         every grade
``CONTROL.realign`` ignored /      under 16 /    core side       core side       every grade
counted                            32 or more
configuration write to boundary    4             core side       core side       every grade
pass-through latency               2             1.78 ns         1.60 ns         every grade
lane FIFO read rate                1 in 2        0.388 needed    0.349 needed    every grade
frame words to the demapper's      634 / 704     560 ns          560 ns          every grade
mask deadline
GFP input at 80 slots              0.78 a cycle  0.72            0.65            1.08 GHz and faster
resize ramp, 10 to 80 slots        40,000        30,173 seen     33,522 seen     every grade
and back
=================================  ============  ==============  ==============  =====================

A lane waits 6 of its own cycles after dropping ``wr_ready``, which covers
two core cycles and three lane cycles, so a faster core only widens its
margin. The crossing delays in the needs above are bounded at 700 ps by
the constraints. The resize ramp's bound is the requirement's, in core
cycles, and the figures seen are the bench's resize run at each grade (run 35).
Below 1.08 GHz, a core slower than either grade, the GFP input at 80
slots would exceed the delineator's rated 0.78 words a cycle.

Clock gating
------------

Release 2.1 stops the clocks of the macros and of the registers that load
under an enable in the cycles where nothing is loaded. Every gate is the
kit's integrated clock gate, whose latch takes the enable while the clock
is low, with ``scan_en`` on its test input, so each gate is open in shift
and the 20 chains shift as before. The gates change no latency, no
register's value in any cycle and no port.

================================  =====  ===================================================
Gate                              Count  Enable
================================  =====  ===================================================
buffer bank clock                 8      the reader's issued bank (``read_enable`` and
                                         ``read_bank``), the head word's bank while the staging
                                         FIFO holds a word, and the bank after the head's while
                                         the next word may be written ahead
descriptor macro clock            1      a commit pending or a take requested
link macro clock                  1      a prefetch requested, or a link read or free requested
                                         by the reader
lane FIFO read clock              4      ``fifo_read_enable``, registered in ``lane_deskew``
configuration registers           1      a register write, or the core reset
registers under an enable         147    their load condition, reset included, one gate for
                                         each set of 8 to 32 bits that share it (synthesis)
================================  =====  ===================================================

A macro gate's enable comes from registers and is a superset of the
macro's accesses in that cycle, while ``ce_in`` and ``we_in`` stay exact.
The late write decision of the queue writer therefore feeds no gate, and
a bank may be clocked in a cycle in which the writer waits. Assertions in
``queue_writer`` hold every access inside its clock enable. A macro holds
its read data while its clock is stopped, as it does while ``ce_in`` is
low, so the read paths see the same data in every cycle.

A register gate is inferred in synthesis from the registers' load
condition. The registers load under their synchronous reset too, so the
reset is part of the enable and every register takes its reset value
while its domain is in reset, gated or not. In the 2.1 netlist synthesis
gated only registers without a reset, so the configuration gate is the
one gate in front of registers with a reset. Registers that load in every
cycle, such as the pass-through stages, keep their clock. So do the
packet stream's output and skid registers, whose enable ``pkt_ready``
makes, because a gate would put that port onto its enable, and the ring
engine, which runs at 100 MHz and draws too little to pay for a gate. With
the configuration gate, 3,533 of the 13,132 registers stand behind a gate,
and no gate stands behind another.

A gate's clock pin leads the registers behind it by its own delay and
output net, about 30 ps. Placement, with ideal clocks, times every gate's
enable against that lead. The tree builder balances each gate's branch
against the rest, so the gates stand where leaf buffers would, and a
register gate drives its registers without a tree of its own. The core
tree's mean insertion over all its sinks, gated or not, must stay within
10 ps of release 2.0's, 212.1 ps at SS and 124.3 ps at FF, because a chip
that holds release 2.0 has balanced its own tree to it. The scan chains
keep the registers of one gate together, so that few shift paths cross
between gated branches.

A chip that holds release 2.0 may already spend the block's margin at the
core ports on its wires. The repairs of the layout therefore aim at
release 2.0's setup margin at SS and hold margin at FF at the pass-through
and packet ports, on top of their budgets (``PORT_AIM`` in the flow's
settings). The sign-off and the hand-off views read the budgets as they
stand.

In shift the constraints hold ``test_mode`` and ``scan_en`` at 1. The
open-source timer then passes no rising edge through a gate, though the
gate is open, while the sign-off command and the router's timer time the
registers behind it. Left free, ``scan_en`` would become a crossing into
every other domain. The project's own flat sessions in that timer leave
``scan_en`` free where they read clock arrivals in shift.

The power target of release 2.1 is the sign-off power figure on the
workload at TT, fixed macro figures included, at most 84.1 mW at 1.125
GHz and 92.5 mW at 1.25 GHz, 25% below release 2.0's 112.1 and 123.4 mW.
It stands as a goal of both sign-off configurations. The macros' power
rests on their abstract views, which charge every clock edge the same
energy, so the savings are estimates.

Size
----

``NUM_QUEUES`` (4 to 8, 8 planned) is the sizing parameter. It is set after
the first synthesis to come nearest 50,000 placed cells, counting the hold,
clock tree and scan shift buffers that placement and repair add.

==========  =================  ====================================
Queues      Synthesized cells  Placed and routed cells (estimated)
==========  =================  ====================================
8           50,629             58,222 (measured on the first route)
4           46,920             about 54,500
==========  =================  ====================================

The first route added about 7,600 cells to the synthesized netlist of eight
queues: 2,200 hold buffers, 2,100 repair buffers, 500 clock tree cells and
340 ties. The same growth on four queues gives about 54,500, the nearest
that the parameter reaches, so ``NUM_QUEUES`` is 4 and the planned size is
corrected to about 54,500 placed cells. Most of the rest is in the GFP
delineator (about 18,000 cells, a quarter of them flops that carry the
per-offset tables through its pipeline). Tap cells are not counted.

Spare cells
-----------

The block carries spare cells, so that a fault found after tape-out can be
mended by a change of the metal masks alone. They are added in the detailed
placement step, after the scan chains are stitched, and stand in clusters
on a grid of 12 by 8 regions over the core (20.40 by 20.42 um each). Each
cluster holds the RVT cells below. Every input of a gate and the D, SE and
SI pins of each flop are tied to the cluster's own TIELOx1, and every
output is left unconnected.

==========  ======================  ==========================================
Cell        Count in each cluster   Use in a repair
==========  ======================  ==========================================
INVx2       2                       inversion, select of the multiplexer
BUFx2       1                       buffering and delay
NAND2x1     2                       two-input logic
NOR2x1      2                       two-input logic
AOI22x1     1                       and-or-invert of two pairs
OAI22x1     1                       or-and-invert of two pairs
AO22x1      1                       2:1 multiplexer with one of the inverters
SDFHx1      1, or 2 in ten          a register of the clock domain around it
TIELOx1     1                       tie of the cluster's inputs
==========  ======================  ==========================================

The kit has no multiplexer outside the barred xp sizes. The AO22x1 serves
as one, with the select on B2 and, through a spare inverter, on A2, the
first data input on A1 and the second on B1.

A region takes a cluster when free rows, outside the placement blockages,
cover at least 30% of it. Over the bank row only the pin strips of the
channels are free (4 to 15% of a region), and two regions lie mostly over
the descriptor and link memories, so 54 of the 96 regions hold a cluster.
Within a quarter region of its region's centre, the cluster takes the spot
with the fewest signal pins around it where its four rows fit on free rows
at least 5 um from every macro (the 2 um halo and the 3 um pin strip of the
hold buffers). This keeps the clusters out of dense logic such
as the GFP CRC, whose global route has no track to spare. On the layout of
run 21, 90% of the standard cells lie within 13.2 um of a cluster. The
cells in the bank channels and in the strip north of the bank row are up to
93 um from one, because no cluster stands over the bank row.

Each spare flop's clock pin hangs on its domain's clock port before the
clock tree is built, so that the tree reaches the flop and balances it like
any other register, and a repair needs only new wires to D and QN. A flop
with its clock tied would be an unclocked register, which sign-off does not
accept, and a later clock connection could not be balanced by metal alone.
Every cluster holds a ``core_clk`` flop. Each lane clock and ``ring_clk``
has two flops, in the clusters of the two regions that hold most of its
registers, so they follow the placement. On the 2.0 layout the lanes'
stand in the west column and the ring's in the south band beside the
register ring. Each spare flop has a register of its domain within one
region pitch (20.40 um), which the region of a cluster over a macro's
edge may not hold itself. The flops are on no scan chain.

The gates, ties and tie nets are marked dont_touch, so that no repair
resizes or removes them. The flops are left free, because the tree builder
cannot connect a flop that is held. Every layout stage stops if a spare
cell that it started with is gone.

======================  =====  =======================================
Spare cells (run 37)    Count  Share of the 55,870 cells without taps
                                and fill
======================  =====  =======================================
gates                   540    0.97%
flops                   64     0.11% (``core_clk`` 54, each other 2)
together                604    1.08%
ties                    54
======================  =====  =======================================

A metal-only change may alter the layers from V1 to M7. The ASAP7 cells
have their pins and internal wiring on M1 and below (V0, the local
interconnect and the gate layers), and the block's signals are routed on M2
to M7. The router reaches a pin with a VIA12 whose M1 enclosure (18 by 22
nm) lies within the pin. Wells, implants, active, gate, V0 and M1 are
therefore left as they are, as are M8 and M9, which the block does not use.
``make check-spares`` checks the mix, the ties and the open outputs, each
flop's clock and the nearest register of its domain, the scan chains and
one cluster in each region with rows, on the final netlist and DEF.

Metal-only changes
------------------

A fix after tape-out is made on the released layout in metal alone. The
RTL change goes into the tree, whose synthesis gives the new netlist, the
reference of the equivalence check. The netlist edit is a patch file: each
existing net that the new logic reads is named with its function over
registers and ports, as the RTL gives it, and each new gate with its kind
of spare, its inputs and the pin that it drives. ``make eco-patch``
evaluates the logic cone behind every named net exhaustively and refuses a
net whose function differs. A signal given without a net takes the first
net of its cone that carries the function, so that the patch needs no
net name of a particular synthesis. It then takes the nearest free spare
of each kind and writes an edit list and the mapping of gates to spares.
An edit list may name a net by a pin (``@INST/PIN``) for the same reason.

The metal-only stage (flow/metal_eco.tcl) applies the edits to the routed
database, takes the wiring off the nets whose pins changed and routes those
nets alone, with every other net held as fixed special wiring. Their new
wiring is then written into the database, so that cells, fill and every
other wire stay as released. The stage fails on any router, rule, wiring or
antenna fault and on an M1 shape outside a pin. The patched layout then
goes through the finish stage, and ``make eco-checks`` compares it with
the base:

==========================  ===================================================
Check                       Holds
==========================  ===================================================
``metal-eco-compare``       no cell and no net outside the touched ones differs
                            from the base DEF
``gds-compare``             no GDS layer below V1 differs, and lists the
                            layers that do
``lef-compare``             every pin of the abstract is equal
``check-spares-eco``        every spare that the patch takes drives its load,
                            and every other spare is still tied and open
``eco-equiv``               the patched netlist equals the RTL
``eco-paths``               worst setup and hold through each touched net,
                            before and after, in both modes at both corners
==========================  ===================================================

Between releases these run on the tree's own routed layout with a
rehearsal patch, an AO22 spare in front of the ring node's status
register whose output ``D | (D & ring_reset_n)`` equals its next state, so
that the function is unchanged and the equivalence must hold. Each check
has a test that shows it refuse a faulty input. A release that is patched
in metal gets a sign-off configuration of its own, whose frozen check
holds the base layers, pins, outline, ports and netlist to the released
layout except the spares used, and whose goals allow no cell added,
removed, moved or resized.

Simplifications
---------------

- Lanes must arrive in logical order, and the lane rotation is by 64-bit
  words.
- FEC columns are skipped and not decoded. OTU and ODU overhead other than
  FAS, MFAS, OMFI, TSOH and the OPUflex overhead are ignored.
- Tributary slots are byte interleaved, 190 bytes of each slot in each
  frame, and an entity is one 80-byte round.
- II and DI are ignored, and Cm is always taken whole.
- The sink sends no acknowledgement upstream. Software acknowledges ADD
  and REMOVE from ``RESIZE_STATE``, and the source goes on to NORM only
  after that acknowledgement.
- LCR overhead is read only from the frame that carries the JC.
- LOF is declared after 24 frame periods of OOF, a period being
  ``FRAME_CYCLES`` core cycles.
- The compressed format (``GMP_PERIOD`` below 80) shortens the OPU4
  multiframe and the ODUflex frame, for testing only.
- Core headers are not corrected.
