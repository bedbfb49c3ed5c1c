Kemenche-GDM interface
======================

This document gives what is seen at the ports and registers of
``kemenche_gdm``, register map version 0x0200. Formats of the OTU4, ODUflex and GFP layers, which the lane inputs
carry, are in the Kemenche-GDM specification.

Ports
-----

=====================  ====  =====  ===========  ==========================================
Port                   Dir   Width  Clock        Function
=====================  ====  =====  ===========  ==========================================
rx_clk0 to rx_clk3     in    1                   lane clocks, 436.8 MHz
rx_rst_n0 to 3         in    1      async        lane resets, active low
rx_data0 to rx_data3   in    64     rx_clkN      lane words, byte 0 in bits 63:56
core_clk               in    1                   core clock, 1.125 or 1.25 GHz
core_rst_n             in    1      async        core reset, active low
ring_clk               in    1                   ring clock, 100 MHz
ring_rst_n             in    1      async        ring reset, active low
ring_in                in    16     ring_clk     ring words in
ring_in_frame          in    1      ring_clk     first word of a command
ring_out               out   16     ring_clk     ring words out
ring_out_frame         out   1      ring_clk     first word of a command
pt_in_data             in    256    core_clk     pass-through data in
pt_in_ctrl             in    8      core_clk     pass-through control in
pt_out_data            out   256    core_clk     pass-through data out
pt_out_ctrl            out   8      core_clk     pass-through control out
pkt_data               out   128    core_clk     packet word, byte 0 in bits 127:120
pkt_valid              out   1      core_clk     word valid
pkt_sop                out   1      core_clk     first word of a packet
pkt_eop                out   1      core_clk     last word of a packet
pkt_empty              out   4      core_clk     unused bytes in the last word
pkt_ready              in    1      core_clk     the receiver takes the word
test_mode              in    1      static       1 in scan shift
scan_en                in    1      static       scan enable
scan_in                in    20     per chain    scan chain inputs
scan_out               out   20     per chain    scan chain outputs
=====================  ====  =====  ===========  ==========================================

In functional mode ``test_mode`` and ``scan_en`` must be 0. In scan
shift both are 1 and every reset port must be held at 1.

Pass-through
~~~~~~~~~~~~

``pt_out_data`` and ``pt_out_ctrl`` are ``pt_in_data`` and ``pt_in_ctrl``
of exactly two core cycles earlier. While the core is in reset
``pt_out_ctrl`` is 0, and it follows ``pt_in_ctrl`` again two cycles after
the reset ends. The control of the ``pt_in`` words of the two cycles before
the reset begins and of every cycle in the reset is therefore lost.
``pt_out_data`` goes on following ``pt_in_data`` two cycles late.

Packet stream
~~~~~~~~~~~~~

A word is transferred in a cycle where ``pkt_valid`` and ``pkt_ready`` are
both 1. Once ``pkt_valid`` is 1 it stays 1, with the word unchanged, until
the word is transferred or the core goes into reset. ``pkt_sop`` marks the
first word of a packet, ``pkt_eop`` the last, and ``pkt_empty`` (0 to 15)
counts the unused bytes at the end of the last word. It is 0 on other words.
A packet is sent only after it has been stored whole, and its words follow
each other with no idle cycle while ``pkt_ready`` is 1. Packets of one queue
leave in the order they arrived. ``pkt_valid`` is 0 while the core is in
reset, so a packet that is being sent when the reset begins is cut without
its eop, and the first word after the reset is the sop of a packet stored
after it.

Lanes
~~~~~

``rx_dataN`` is sampled at every rising edge of ``rx_clkN``. There is no
valid flag. The four lanes must have the same long-term rate, up to 100
ppm from nominal, with up to 40 words of skew between them and up to 2
words of wander on each.

Register ring
-------------

Every node registers the ring: ``ring_out`` and ``ring_out_frame`` are
``ring_in`` and ``ring_in_frame`` one ``ring_clk`` cycle later, changed only
as below. A command is four consecutive words, and ``ring_in_frame`` is 1 on
the first word (W0) only.

====  =======  ================================================================
Word  Bits     Meaning
====  =======  ================================================================
W0    15:14    op: 0 none, 1 write, 2 read, 3 poll
W0    13       taken, set by the addressed node
W0    12:8     reserved, passed unchanged
W0    7:0      hop count
W1    15:0     register address
W2    15:0     write data; in a poll, replaced by the last read data
W3    15:0     status, replaced by the addressed node
====  =======  ================================================================

A node that receives W0 with taken 0 and hop count 0 is addressed. It
forwards W0 with taken set, and acts on the command. With taken 0 and a
non-zero hop count it forwards the hop count less one. With taken 1 it
forwards W0 as it came. Words of a command addressed elsewhere pass
unchanged. The addressed node writes W3 in every command, including op 0,
which starts nothing:

===  ====================================================================
Bit  Status
===  ====================================================================
0    accepted: the write or read was taken and will be performed
1    busy: an earlier access is still in flight, the command was refused
2    error: the core is not ready (command refused), or in a poll, the last access failed
3    done: the last accepted access has completed
===  ====================================================================

Bits 15 to 4 are 0. Bit 0 is never set together with bit 1 or bit 2, and a
refused command can have both bit 1 and bit 2 set. A poll starts nothing. An
op 0 command addressed to the node returns the poll's status in W3 and
leaves W2 unchanged. A poll or an op 0 command is never refused, and its
status bit 1 is 0. In a poll W2 returns the read data of the last access
once it has completed, 0 after a write, and 0 while the access is in flight.
Its status reports done only when W2 carries the completed result. The last
access failed when its address is not mapped or when the core went into
reset before it completed. An access takes at most 12 ring cycles from its
W0 to its completion, so a poll sent 16 cycles after a command sees it done.

A write is performed exactly once, and a read returns the register's value
at one core cycle between the command and its completion. While the core is
in reset, and until the core has come back and seen the ring's request
level low, the node answers every write or read with error and accepts
nothing. An access in flight when the core goes into reset completes with
error. A write that ends so may have been performed before the reset, which
then returns the register to its reset value.

Register map
------------

Addresses are 16-bit register numbers. Every register is 16 bits, and
unused bits read 0. A read or write of an address that is not listed
completes with error and changes nothing. RO registers ignore writes
without error. Counters are 16 bits, stop at 0xFFFF and are cleared by a
write of any value. Per-queue packet counters are 32 bits: reading the low
half copies the high half into a holding register that the read of the
high half returns, and writing the low half clears both. They wrap at 2^32.
No register changes on a read, except for this copy.

Global
~~~~~~

=======  ================  ====  =======  ==============================================
Address  Name              Acc   Reset    Fields
=======  ================  ====  =======  ==============================================
0x0000   ID                RO    0x4B47   block identifier
0x0001   VERSION           RO    0x0200   register map version
0x0002   CONTROL           RW    0        bit 0 realign: write 1 to realign the lanes, reads 0;
                                          bit 1 apply_mask: write 1 to apply TS_MASK_NEW at the
                                          next period boundary (a write during a resize is held
                                          until IDLE), reads 1 from the cycle after the write
                                          until applied
0x0003   NUM_QUEUES        RO    4        the number of queues
0x0004   SCRATCH           RW    0        no function
=======  ================  ====  =======  ==============================================

Lanes
~~~~~

=======  ================  ====  =======  ==============================================
Address  Name              Acc   Reset    Fields
=======  ================  ====  =======  ==============================================
0x0010   LANE_STATUS       RO    0        bits 3:0 lane locked; bits 7:4 lane writing
                                          (``wr_ready`` seen); bit 8 aligned (the deskew reads)
0x0011   LANE_ALARMS       W1C   0        bits 3:0 lane order; bits 7:4 overflow; bits 11:8
                                          loss of lock; bit 12 spread above 48 words; bit 13
                                          a lane stopped while aligned
0x0012   REALIGN_COUNT     CNT   0        realignments started
0x0013   LANE_SPREAD       RO    0        bits 6:0 last spread of the write pointers, words
=======  ================  ====  =======  ==============================================

W1C bits are set by their event and cleared by writing 1. Lane status and
alarms are seen in the core domain through synchronizers, a few cycles
after the event. The alignment that follows a core reset is not counted in
``REALIGN_COUNT``. A lane's bits of ``LANE_STATUS`` and ``LANE_ALARMS`` are
undefined until the lane has been reset on its running clock, so software
clears ``LANE_ALARMS`` once every lane has locked.

Framer, GMP and resize
~~~~~~~~~~~~~~~~~~~~~~~

=======  ================  ====  =======  ==============================================
Address  Name              Acc   Reset    Fields
=======  ================  ====  =======  ==============================================
0x0020   FRAMER_STATUS     RO    0x0003   bit 0 OOF; bit 1 LOF; bit 2 OOM; bits 15:8 MFAS
0x0021   FRAMER_ALARMS     W1C   0        bit 0 OOF seen; bit 1 LOF seen; bit 2 OOM seen
0x0022   OMFI              RO    0        bits 6:0 OMFI of the last frame
0x0023   FRAME_CYCLES      RW    1314     bits 11:0 core cycles in one frame period, 1,024
                                          to 4,095; a written word outside this range,
                                          judged on all 16 bits, is ignored without error
0x0030   GMP_PERIOD        RW    80       bits 6:0 P, 1 to 80; a written word outside this
                                          range, judged on all 16 bits, is ignored without
                                          error
0x0031   TS_MASK_NEW0      RW    0        slots 1 to 16 (bit 0 is slot 1)
0x0032   TS_MASK_NEW1      RW    0        slots 17 to 32
0x0033   TS_MASK_NEW2      RW    0        slots 33 to 48
0x0034   TS_MASK_NEW3      RW    0        slots 49 to 64
0x0035   TS_MASK_NEW4      RW    0        slots 65 to 80
0x0036   TS_MASK_ACTIVE0   RO    0        active slots 1 to 16
0x0037   TS_MASK_ACTIVE1   RO    0        active slots 17 to 32
0x0038   TS_MASK_ACTIVE2   RO    0        active slots 33 to 48
0x0039   TS_MASK_ACTIVE3   RO    0        active slots 49 to 64
0x003A   TS_MASK_ACTIVE4   RO    0        active slots 65 to 80
0x003B   CM_CURRENT        RO    0        bits 13:0 Cm of the present period
0x003C   CM_PREDICTED      RO    0        bits 13:0 the loop's prediction for the next
0x003D   CM_STEP_MAX       RW    32       bits 13:0 alarm bound on the prediction error
0x003E   JC_CORRECTED      CNT   0        JC with a corrected single-bit error
0x003F   JC_UNCORRECTABLE  CNT   0        JC that could not be corrected
0x0040   CM_ALARM          CNT   0        Cm further than CM_STEP_MAX from the prediction
0x0041   PERIOD_COUNT      CNT   0        GMP periods completed
0x0050   RESIZE_STATE      RO    0        bits 3:0 state; bits 5:4 last LCR CTRL; bit 6 last BWR_IND
0x0051   RESIZE_TPID       RW    0        bits 6:0 the TPID that the sink follows
0x0052   RESIZE_ALARM      CNT   0        unexpected LCR or BWR messages
0x0053   LCR_CRC_ERRORS    CNT   0        LCR overhead with a CRC error
0x0054   BWR_CRC_ERRORS    CNT   0        BWR overhead with a CRC error
0x0055   RESIZE_COUNT      CNT   0        slot-set switches made
=======  ================  ====  =======  ==============================================

The resize states are numbered IDLE 0, ADD 1, SWITCH_UP 2, WAIT_RAMP_UP 3,
RAMP_UP 4, WAIT_IDLE 5, RAMP_DOWN 6, WAIT_REMOVE 7, REMOVE 8 and
SWITCH_DOWN 9.

``FRAME_CYCLES`` is the framer's frame period in core cycles, the unit of
loss of frame (24 periods) and of the frame start wait (2 periods). Its
reset value serves the 1.125 GHz grade. The 1.25 GHz grade writes 1,460
after every core reset, before the lanes come in frame, and until then
declares LOF after 21.6 frames and OOF on missing frame starts after 1.80
frames. The value for each grade is given in the specification (Framer).

ODUflex and GFP
~~~~~~~~~~~~~~~

=======  ================  ====  =======  ==============================================
Address  Name              Acc   Reset    Fields
=======  ================  ====  =======  ==============================================
0x0060   ODU_STATUS        RO    0        bit 0 in frame; bit 1 PT mismatch; bits 15:8 PT
0x0061   ODU_OOF_COUNT     CNT   0        losses of ODUflex frame
0x0070   GFP_STATUS        RO    0        bits 1:0 state: 0 HUNT, 1 PRESYNC, 2 SYNC
0x0071   GFP_CHEC_ERRORS   CNT   0        errored core headers in PRESYNC and SYNC
0x0072   GFP_THEC_ERRORS   CNT   0        frames dropped for an errored tHEC
0x0073   GFP_PFCS_ERRORS   CNT   0        frames dropped for a failed pFCS
0x0074   GFP_TYPE_DROPS    CNT   0        control frames, other types and oversize frames
0x0075   GFP_MGMT_FRAMES   CNT   0        client management frames removed
0x0076   GFP_SYNC_LOSS     CNT   0        returns from SYNC to HUNT
0x0077   GFP_PACKETS       CNT   0        client data frames passed to the queues whole and
                                          without error
=======  ================  ====  =======  ==============================================

Queues
~~~~~~

=======  ================  ====  =======  ==============================================
Address  Name              Acc   Reset    Fields
=======  ================  ====  =======  ==============================================
0x0080   FREE_PAGES        RO    256      bits 8:0 pages on the free list
0x0081   ERROR_DROPS       CNT   0        packets dropped because they ended with error,
                                          including frames that failed their pFCS
0x0082   NO_PAGE_DROPS     CNT   0        packets dropped for lack of a free page
=======  ================  ====  =======  ==============================================

Queue ``q`` (0 to ``NUM_QUEUES - 1``) has the nine registers below at
``0x0100 + 16q`` plus the offset. Offsets 9 to 15, and the blocks of queues
``NUM_QUEUES`` to 7, are not mapped.

======  ================  ====  =======  ==============================================
Offset  Name              Acc   Reset    Fields
======  ================  ====  =======  ==============================================
0       PAGE_LIMIT        RW    256      bits 8:0 most pages the queue may hold
1       PAGES             RO    0        bits 8:0 pages the queue holds
2       PACKETS           RO    0        bits 8:0 packets stored and not yet sent completely
3       RX_PACKETS_LO     CNT   0        packets queued, low half
4       RX_PACKETS_HI     RO    0        high half, as copied by the low half's read
5       DROP_PACKETS_LO   CNT   0        packets dropped by the page limit, low half
6       DROP_PACKETS_HI   RO    0        high half
7       TX_PACKETS_LO     CNT   0        packets sent (at the eop transfer), low half
8       TX_PACKETS_HI     RO    0        high half
======  ================  ====  =======  ==============================================

Requests that meet
------------------

Where two requests meet on one register, counter, memory, page or
handshake, the outcome is the one given below. Where the order is free, no
result seen at a port or register depends on it.

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - A counter read in the cycle of its increment
     - The read returns the value before the increment.
   * - A counter written in the cycle of its increment
     - The counter is cleared and counts the events of that cycle, so it
       reads 1 for a single event.
   * - Several events of one counter in one cycle
     - ``ERROR_DROPS`` counts both of two drops that fall in one cycle, the
       second a cycle later. ``GFP_CHEC_ERRORS``, ``GFP_THEC_ERRORS``,
       ``GFP_TYPE_DROPS``, ``GFP_MGMT_FRAMES`` and ``GFP_SYNC_LOSS`` add
       every event of a cycle at once, up to 7, one cycle later. Every event
       is counted, also while GFP frames shorter than 12 bytes follow each
       other, such as client management frames of 8 bytes.
   * - A W1C write in the cycle of an alarm event
     - The bit stays set.
   * - A W1C bit cleared while its condition lasts, such as a lane held in
       lane order alarm or the framer in OOF
     - The bit stays 0 until the condition ends and begins again, because
       the bits are set by events and not by levels.
   * - The low half of a 32-bit counter read in the cycle that it wraps
     - The low half that is read and the high half that is copied are the
       counter's value in that cycle.
   * - A high half read with no read of its low half since the low half
       was written
     - The read returns the copy made by the last read of the low half,
       which the write does not clear. After a core reset the copy is 0.
   * - Registers read in separate accesses, such as the five words of
       ``TS_MASK_ACTIVE``, or ``FREE_PAGES`` and the ``PAGES`` of each queue
     - Each read returns the value of its own cycle, so the five words can
       come from both sides of a switch, and the pages read need not add up
       to 256. ``FREE_PAGES`` and the ``PAGES`` of every queue add up to 256
       in every cycle.

Configuration and operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - ``GMP_PERIOD``, or ``CONTROL.apply_mask`` in IDLE, written near a
       period boundary
     - The new period or slot set takes effect at a period boundary and
       never in the middle of a period, at the latest at the first boundary
       that begins 4 or more core cycles after the core performs the write.
       A boundary begins in the cycle in which ``PERIOD_COUNT`` counts it,
       and ``TS_MASK_ACTIVE`` reads the slot set of the new period from that
       cycle. A write taken in IDLE switches at the next boundary even if a
       resize has begun by then.
   * - ``GMP_PERIOD`` written to the ``P`` that the source already sends,
       while the framer runs another
     - The framer takes the new ``P`` as the specification's Framer section
       states, so at ``P`` of 2 or more a period boundary with it comes
       within two multiframes of the write. A source at ``P`` = 1 is never
       in sequence under another ``P``, so the new ``P`` takes effect at the
       framer's own boundary, up to the old ``P`` frames after the write,
       and OOM may be declared before it.
   * - ``FRAME_CYCLES`` written while the framer's timers run
     - Each frame period, and each wait for a frame start, has the length
       that ``FRAME_CYCLES`` holds in the cycle in which it begins, and a
       write never changes one in progress. The first period of a count
       begins in the cycle in which OOF changes, and a wait at each frame
       start. A write applies to every period or wait that begins 4 or
       more core cycles after the core performs it. A write in period
       ``k`` of a count gives LOF after ``k`` old and ``24 - k`` new
       periods.
   * - ``TS_MASK_NEW`` written while a resize reaches its LCR NORM
     - The switch takes the five words as they stand in the cycle in which
       NORM is accepted. A later write serves only a later switch, so all
       five words must be written before the source sends NORM.
   * - ``CONTROL.apply_mask`` written during a resize (``RESIZE_STATE`` not
       IDLE)
     - It is held. The switch is made at the first boundary after the
       return to IDLE, also a return on an unexpected message, and takes
       ``TS_MASK_NEW`` as it stands at that return. Several writes during
       one resize make one switch.
   * - ``CONTROL.apply_mask`` written while an earlier one waits for its
       boundary
     - A second switch is made at the boundary after that one, and
       ``RESIZE_COUNT`` counts both.
   * - ``RESIZE_TPID`` written during a resize
     - Each LCR overhead is compared with the value in force when it
       arrives. The state is kept, and overhead with the old TPID is
       ignored from then on.
   * - ``PAGE_LIMIT`` written while a packet of its queue is being stored
     - Each page is checked against the limit in force in the cycle in
       which ``PAGES`` would count it, which is the value that a read of
       ``PAGE_LIMIT`` performed in that cycle returns. The packet can
       therefore be dropped at its next page and counted in
       ``DROP_PACKETS``. Packets already stored stay, also when ``PAGES`` is
       above the new limit, and every new packet of the queue is dropped at
       its first page until ``PAGES`` falls below the limit.
   * - ``CONTROL.realign`` written during a realignment, while bit 8 of
       ``LANE_STATUS`` reads 0
     - Every lane starts writing after the write, and bit 8 reads 1 only
       after that, so the lanes are aligned afresh. A write that the core
       performs less than 16 core cycles after the realignment began is
       taken into it and is not counted in ``REALIGN_COUNT``. One performed
       32 or more core cycles after it began starts it again and counts one.
       Between the two, it may count or not. A realignment begins in the
       cycle in which ``REALIGN_COUNT`` counts it, which for a
       ``CONTROL.realign`` write is the cycle after the core performs it.
   * - Several causes of a realignment in one cycle (``CONTROL.realign``, a
       lane that stops, the spread and the framer's OOF on errored FAS)
     - There is one realignment, and ``REALIGN_COUNT`` counts one.
       ``LANE_ALARMS`` sets the bit of each cause that has one. An OOF on
       missing frame starts sets bit 0 of ``FRAMER_ALARMS`` and starts no
       realignment, because one is already under way.
   * - A loss of frame or a realignment during a resize
     - The controller moves only on overhead that is read, and none is
       read from frames that are missing or out of frame, so
       ``RESIZE_STATE`` is kept through the gap. A switch that is already
       decided is made at the first period boundary after the OTU4 is in
       frame again.

Register ring
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - A ring access while the core is in reset
     - The access is refused with error, and nothing is performed.
   * - A write or read while an access is in flight
     - It is refused with busy, and its words are not taken. An access is
       in flight until the core's acknowledge has returned low, so a write
       or read whose W0 comes 16 or more ring cycles after the W0 of the
       last accepted access is never refused with busy.
   * - A W0 that arrives before the W3 of the command ahead of it
     - A new command begins. The cut command starts nothing, and its words
       that have already passed leave as they were forwarded.
   * - Ring and core resets that overlap
     - Commands in transit during the ring reset are lost. After it, every
       write or read is refused with error until the core is ready.
   * - A write or read whose W3 arrives on the rising edge of ``ring_clk``
       at which the node enters reset (the third after ``ring_rst_n``
       falls, Resets)
     - Nothing is performed. W3 leaves with bit 0 clear, and bits 1 and 2
       are set as for any command (busy while an access is in flight, error
       while the core is not ready). With the core in reset it leaves with
       0004. The command must be sent again. A W3 that arrives
       one edge earlier is answered as usual, and an access that it starts
       is performed once. A W3 that arrives one edge later, during the
       reset, passes unchanged, because the reset has cut its command.
       Release 1.1 differs here: its W3 on that edge leaves with status
       0001, accepted, although nothing is performed.

Queues
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - The reader and the writer on one bank in one cycle
     - The reader goes first. The writer's word waits in the staging FIFO,
       and nothing is lost.
   * - The reader and the writer on the link or descriptor macro in one
       cycle
     - They are served one at a time, and the side served last waits when
       both ask again. The order is free, because a page is never on the
       free list and in a packet at once, and a descriptor is never read
       before it is written.
   * - A page freed and a page taken in one cycle
     - Both happen, and ``FREE_PAGES`` counts both.
   * - A page or a packet of one queue added and removed in one cycle
     - Both count, so ``PAGES`` or ``PACKETS`` is unchanged.
   * - A packet stored whole in the cycle in which the reader takes the
       last waiting packet of the same queue
     - The new packet is queued behind the one taken and leaves after it.
   * - A packet's first page, which holds its descriptor, freed and taken
       by a new packet while the old packet is still being sent
     - The old packet leaves unchanged. Its descriptor was read when the
       reader took it, and each of its words was read before its page was
       freed.

Lanes and resets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - A lane reset during a realignment, also a second lane reset before
       the realignment that the first one started has ended
     - No further realignment is started or counted, and bit 13 of
       ``LANE_ALARMS`` is not set again. The realignment ends once every
       lane has locked and started again.
   * - A core reset that ends while a lane holds its lane order alarm, or is
       stopped by an overflow and has not started again
     - The lane's order or overflow bit of ``LANE_ALARMS`` is set again at
       the end of the first cycle after the reset.
   * - A lane that loses lock while the core is in reset
     - No loss-of-lock bit is set.

Resets
------

Each domain has its own reset, and any reset can come alone at any time.
Both edges of a reset pass through the domain's reset synchronizer. The
domain's logic enters reset at the third rising edge of its clock after
the port falls, and its outputs take their reset values after that edge, and leaves it at the fourth rising edge after the port
rises. The reset of a domain ends at that fourth edge, and "during the
reset" below means the interval between the two edges. The first cycle
after a reset ends is the one that ends at the fifth rising edge after the
port rises. A reset must be held for at least eight cycles of its
domain's clock.

=============  ===================================================================================
Reset          Effect
=============  ===================================================================================
core_rst_n     The data path, the queues and every register return to their reset values, and
               the stored packets are lost. ``pkt_valid`` and ``pt_out_ctrl`` are 0 during the
               reset. The lanes see ``rd_ready`` fall, stop writing and wait. After the reset
               the core clears its read pointers, raises ``rd_ready`` and the lanes start again at
               their next phase 0. The ring node answers accesses with error until the core is
               ready again.
rx_rst_nN      Lane N drops ``wr_ready`` and hunts again. If it was locked it drops lock, which
               sets its loss-of-lock alarm. If the deskew was reading, it drops alignment of all
               lanes, which sets bit 13 of ``LANE_ALARMS`` and counts one in ``REALIGN_COUNT``,
               and realigns once lane N locks again. Packets cut by this are dropped and
               counted, and packets already stored still leave. Registers are unchanged.
ring_rst_n     ``ring_out_frame`` is 0 during the reset, so commands in transit are lost,
               including one whose first word arrives before the reset ends.
               Registers and traffic are unchanged. An access in flight is performed once by the
               core and its result is not reported.
=============  ===================================================================================

The first cycle after a reset ends:

=============  ===================================================================================
Reset          An access or transfer in the first cycle after it ends
=============  ===================================================================================
core_rst_n     A ring command addressed to the block is refused with error. The core keeps
               ``core_ready`` low for 48 core cycles after its reset ends and until it has seen
               the request level low, so the ring node sees it low during and after every core
               reset, however short. ``pkt_ready`` is ignored, because ``pkt_valid`` is 0.
               ``pt_in`` words are carried normally.
rx_rst_nN      The lane word is taken by the marker hunt. Nothing is written to the FIFO before
               lock.
ring_rst_n     A ring command is handled normally: it is accepted if the core is ready and its
               acknowledge has returned low, and answered busy otherwise.
=============  ===================================================================================
