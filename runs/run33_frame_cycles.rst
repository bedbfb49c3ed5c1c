Run 33: the framer's frame period as a register
===============================================

The framer timed a frame period as 1,314 core cycles, so one netlist gave
loss of frame after 24.0 frames at 888.8 ps and 21.6 frames at 800 ps, and
OOF on missing frame starts after 2.0 and 1.8 frames. The lane clocks stop
when the signal is lost, and LOF must still come then, so the timers stay
on the core clock and take their length from a register,
``FRAME_CYCLES`` (0x0023, 1,314 at reset for 1.125 GHz, 1,460 for
1.25 GHz). Both timers count down from it and end at a constant, so that
no compare against the register is added. ``VERSION`` reads 0x0200.

The change alters what the register map shows and in which cycle the
framer shows OOF and LOF, so the specification and the interface document
were written first (commit 84835cb) and the proposal was reviewed against
them before the RTL was written. The review accepted it with ten changes,
which are in the design review (rows F1 to F10). The RTL is commit
a298e85: 29 lines in the framer, the register file and the top. The
figures below are from commit 14d5233 with the simulator at 4 threads.

Framer unit bench
-----------------

The new unit bench drives the framer and the register file with frames as
the deskew delivers them, at the run's core period, with the lanes up to
100 ppm slow or fast, and converts what it measures in core cycles to
frames. Its six cases pass on 4 seeds at 0.8888 and 0.8 ns in ``make
unit-benches``. The figures are equal on every seed:

============================  ============  ===================  ========================
Core period                   FRAME_CYCLES  OOF after the last   LOF after OOF, and its
                                            frame start          clearing
============================  ============  ===================  ========================
0.8888 ns, no write           1,314         2,629 cycles,        31,536 cycles,
                                            2.0013 frames        24.0062 frames
0.8 ns, the grade's value     1,460         2,921 cycles,        35,040 cycles,
                                            2.0014 frames        24.0086 frames
0.8 ns, after a core reset,   1,314         2,629 cycles,        31,536 cycles,
no write                                    1.80 frames          21.6 frames
1.0 ns (probe)                1,168         2,337 cycles,        28,032 cycles,
                                            2.0016 frames        24.0086 frames
0.76923 ns (probe)            1,519         3,039 cycles,        36,456 cycles,
                                            2.0022 frames        24.018 frames
============================  ============  ===================  ========================

OOF is counted from the cycle of the frame start to the first cycle that
shows it, one cycle more than the wait of ``2 x FRAME_CYCLES``. The
``lockstep`` case runs release 1.x's framer beside the new one with the
register at its reset value, through random frames, gaps, errored FAS
runs, moved frame starts and core resets, and compares every output in
every cycle: 4.6 to 5.5 million cycles a seed, no difference. The
``write_running`` case finds a write in period 1, 12 and 23 of a count
giving 34,894, 33,288 and 31,682 cycles, that is ``k`` old and ``24 - k``
new periods, and a write 2 or more cycles before OOF changes taken in,
within the interface document's 4. The ``ignored_values`` case finds
0x0000, 0x03FF, 0x1000 and 0xFFFF ignored without error and 0x0400,
0x0800 and 0x0FFF taken.

Seven faulty copies each fail the bench with their own message in ``make
unit-benches-test``:

=====================  ================================================================================
Fault                  Message
=====================  ================================================================================
``period_constant``    a write of 1460 performed 1 cycle before OOF was cleared: LOF cleared 31536
                       cycles after OOF, where it must be 34894 or 35040
``wait_once``          the frame start wait is 1314 cycles at the reset value with no write, where
                       2 x 1314 = 2628
``period_follows``     a write of 1460 in period 1 of the count after OOF was cleared: LOF cleared
                       35040 cycles after OOF, where it must be 34894
``range_off``          FRAME_CYCLES reads 0x0000 after a write of 0x0000, where it must read 0x0522
``end_at_zero``        LOF cleared 31560 cycles after OOF cleared at the reset value with no write,
                       where 24 x 1314 = 31536
``four_flops``         a write of 1314 performed 4 cycles before OOF was declared: LOF declared 31682
                       cycles after OOF, where it must be 31536
``release_1``, 0.8 ns  LOF cleared 21.6055 frames of the slowest lane (31536 cycles), below 24
=====================  ================================================================================

The register file's unit bench models the range and the new ``VERSION``,
and a copy whose range test looks at bit 10 alone fails its
``frame_cycles_range`` case.

Top-level bench and model
-------------------------

The top-level bench writes ``FRAME_CYCLES`` with ``ceil(1,167.70 ns /
T)`` after every core reset and in the registers run, checks 0x0522 after
each core reset of the ``core_reset`` run, and writes the taken and
ignored values in the registers run. The ``framer`` run saw LOF 24.10
frames after OOF and its clearing 24.10 frames after in frame at 0.8888,
0.8, 1.0 and 0.76923 ns, inside its window of 22.786 to 25.214 frames,
which is no wider in time than the old one of 22.78 to 25.23. Copies of
the RTL with the range test off, with bit 10 alone, with ``VERSION``
0x0100, with the output held at 1,314 and with a reset value of 1,460 each
failed the runs or the register file bench. These were scratch copies and
are not kept as patches, apart from the bit 10 case.

The reference model takes the core period as a parameter and
``FRAME_CYCLES`` from the same rule. Its self-check runs loss of frame and
a frame start wait case at both grades, in cycles and in frames, with the
lanes slow and fast, and ``make check-model`` refuses two new faulty
copies: the period held at 1,314 at every clock (LOF after 21.6 frames at
0.8 ns) and each period one cycle long.

Results
-------

===========================================  ==========  ==========
Check                                        0.8888 ns   0.8 ns
===========================================  ==========  ==========
twelve runs (sign-off groups design, bench)  12 pass     12 pass
unit benches, 6 benches x 4 seeds            pass        pass
lane FIFO, reset-x, reset and interface      pass        pass
runs
mutants                                      27 of 30,   not run
                                             20 of 20
coverage, lines / branches                   99.91% /    not run
                                             99.66%
===========================================  ==========  ==========

The twelve runs took 24.3 s together at 0.8888 ns and 26.6 s at 0.8 ns.
The three surviving mutants are those of run 30. Synthesis at 888.8 ps
gave 47,068 cells, 236 more than the same RTL without the register: the
framer and the register file alone grow by 9 cells and 14 flops, and the
rest is the flat netlist optimized anew. Not run: gatesim, and the mutants
and coverage of the 1.25 GHz configuration.
