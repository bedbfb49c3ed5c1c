Run 32: the bench at both core clocks
=====================================

The twelve bench runs were made at ``+period_ns=0.8`` on the 2.0 base
(release 1.2's ring status fix in the RTL, commit 52559f9), under the
1.25 GHz configuration with the sign-off groups design and bench. Eight
passed and four failed. Each failure was traced, and every count of core
cycles in the top-level bench, the unit benches and the interface runs was
then checked at both clocks. The figures below are from the bench at
commit 4bdf1c2 with the simulator at 4 threads, before the framer's
register went in (run 33).

Four failures
-------------

``lane_reset`` was a bench fault. The relock after a lane reset that ends
on the lane's marker is lane-side: the marker starts the lock and the next
one, 2,040 lane words (4,670 ns) later, confirms it. It was seen 5,027 to
5,032 ns after the release at both clocks, which the bench bounded by
6,000 core cycles, 5,333 ns at 888.8 ps but 4,800 ns at 800 ps. The bound
is now the time of the confirming marker plus two register reads, about
5,120 ns, tighter than before at both clocks::

    before, 0.8 ns: BENCH FAIL lane 0 not locked one marker period after a reset that ended on its marker (6238 cycles)
    after:          lane 0 locked 5027.1 ns (5615 / 6238 core cycles) ... limit 5118.5 ns

``skew_lane0_first`` and ``skew_lane3_first`` were a bench fault. The
bench expected ``REALIGN_COUNT`` to be 1 plus the OOF bit after one
``CONTROL.realign`` write. While the lanes realign no frame start arrives,
so the framer declares OOF on the missing frame starts, and that OOF
requests no realignment. At 888.8 ps the write happened to meet a phase 0
soon and the frames came back within 1.6 frames, with no OOF. At 800 ps
the same write, timed in core cycles, met a wait of about 4 frames. The
old check fails at both clocks when the write is placed 3.75 frames before
phase 0. The check is now ``REALIGN_COUNT`` 1, and the write is timed
against the lanes' phase 0: 0.75 frames before it in ``skew_lane0_first``,
where OOF must stay clear, and 3.75 frames before it in
``skew_lane3_first``, where OOF must be set. The specification and the
interface document now say that an OOF on missing frame starts starts no
realignment::

    before, 0.8 ns: BENCH FAIL REALIGN_COUNT 1 after one realign request, FRAMER_ALARMS 0001
    after:          FRAMER_ALARMS 0000 (skew_lane0_first), 0001 (skew_lane3_first), both clocks

``framer``, ``BWR_CRC_ERRORS``, was a fault of the bench's source, not of
the wait. The source builds a whole OTU4 frame, about eight ODUflex frames,
at once and counted its errored-BW3 request down at the end of each
ODUflex frame. A request set after the BW3 of the frame being built was
used up with no error sent, and at 800 ps that happened every time. The
request is now counted down where the errored BW3 is written, and the
wait after it is 3 frames::

    before, 0.8 ns: BENCH FAIL BWR_CRC_ERRORS did not count
    after:          passes at both clocks

``framer``, loss of frame, is the RTL's. The framer timed a frame as 1,314
core cycles, so LOF came after 24.0 frames at 888.8 ps and 21.6 frames at
800 ps. The bench judged LOF in 1,314-cycle periods and so followed the
RTL. It now judges LOF and its clearing at 24 frames, less and more one
frame and 250 ns of polling, which is slightly tighter in time than
before, and fails at 800 ps until the register of run 33::

    after, 0.8 ns: BENCH FAIL LOF 21.76 frames after OOF, expected 24

Counts of core cycles
---------------------

Every wait and bound in the top-level bench that stands for a lane-side
time is now given in OTU4 frames (510 lane words, 1,167.5 ns) and counted
in the run's own core cycles. Where the specification gives no figure, a
bound (something must happen by then) is its time at 888.8 ps rounded down
to a quarter frame, so that no bound is looser in time than before, and a
quiet window or a stimulus is rounded up. The main ones:

==========================================  ==============  ===================  =====================
Count                                       Before          After                Cycles at 888.8 / 800
==========================================  ==============  ===================  =====================
in sync after a realignment, an overflow,   40,000 cycles   30.25 frames         39,737 / 44,148
a lane reset, a JC or OMFI error
in sync after bring-up at P = 1 / 80        60,000 /        45.5 / 190.25        53.1 / 222.1 us
                                            250,000         frames
counted or stored within                    3,000 cycles    2.25 frames          2,956 / 3,284
relock after a lane reset                   6,000 cycles    marker + 2 reads     about 5,120 ns
loss of frame and its clearing              23 to 25        24 frames,           26,604 to 29,439 ns
                                            periods ± 300   ± 1 frame + 250 ns
resize 10 to 80 slots and back              40,000 cycles   30 frames and        39,409 / 43,783 and
                                                            40,000 cycles        40,000
n periods of one frame at P = 1             n x 1,314       n frames             1 cycle shorter
==========================================  ==============  ===================  =====================

The resize keeps the requirement's bound of 40,000 core cycles at either
grade beside the bound of 30 frames. Counts that stay in core cycles are
core-side: poll intervals, the reset lengths and synchronizer edges,
``core_ready``'s 48 cycles, the pass-through and reset-edge windows, the
drain-rate figure and the interface's 4-, 16- and 32-cycle rules.

In the unit benches the period bench's frames now arrive every 510 lane
words at the run's period, in place of every 1,313.6 cycles. In the lanes
bench a lane reset is taken to reach the deskew three lane edges and six
core edges after it falls, in place of 14 core cycles, the random
``CONTROL.realign`` offsets reach 2.5 frames, and the start delays are 0
to 21 lane words. The lane FIFO bench's limits were already in lane edges
or ns. The register file, queue and GFP counter benches have no lane or
ring clock.

The unit benches, the lane FIFO bench and the four-state reset check take
``+period_ns``, their runners and the interface runs' runner take
``--period-ns``, and ``make unit-benches lane-fifo reset-x reset-runs
interface-runs`` run each at 0.8888 and 0.8 ns. Their faulty copies still
run at 0.8888 ns. The GFP run's idle frames now fall on every byte of a
word whatever the timing, because waits in frames had moved the four
offsets that it covered and let a mutant of the type header start survive.

Results
-------

===========================================  ==========  =====================================
Check                                        0.8888 ns   0.8 ns
===========================================  ==========  =====================================
twelve runs (sign-off groups design, bench)  12 pass     11 pass, ``framer`` fails (LOF, RTL)
unit benches, 5 benches x 4 seeds            pass        pass
lane FIFO bench, 8 seeds x 42 cases          pass        pass
four-state reset check, reset runs           pass        pass
interface runs, 7                            pass        pass
mutants                                      27 of 30,   not run
                                             20 of 20
coverage, lines / branches                   99.91% /    not run
                                             99.66%
===========================================  ==========  =====================================

The twelve runs took 23.7 s together at 0.8888 ns and 29.2 s at 0.8 ns,
both under the 40 s of the sign-off command's bench rule. The lock,
gatesim and the grade's mutants and coverage were not run here.
