Kemenche-GDM design review
==========================

The plan was reviewed before any design work by reading it against the
block requirements, and again later for cases that the first pass missed.
Each row gives a failing case that the reviewers worked through, its
severity, the fix that went into the specification, and the test or run
that covers it. Bench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The resize test must fit in 40,000 core cycles, about 30 OTU4
       frames, but the JC and LCR overhead of a slot recur once per
       80-frame multiframe, so the 80-slot JC is never seen.
     - high
     - ``GMP_PERIOD`` shortens the OPU4 multiframe and the GMP period to
       ``P`` frames and puts the ODTU's JC and LCR overhead in every
       frame at ``P < 80``. The specification budgets the resize in
       periods.
     - bench run ``resize`` (30,468 cycles) at ``P = 1`` (30,468 cycles, nothing lost or
       reordered); run ``standard`` at ``P = 80`` with 40 slots
   * - R2
     - MFAS is covered by the OTU scrambler with key byte ``FF``. A lane
       that reads the logical lane number from the raw byte takes lane
       ``L`` for ``3 - L`` and never locks.
     - high
     - The lane receiver inverts the MFAS byte before taking bits 1:0.
       The bench's source scrambles every byte after the FAS.
     - every bench run, since each needs lock; the model's self-check
       fails with the inversion removed (``--fault mfas-not-inverted``)
   * - R3
     - A core reset alone clears the core's toggle after a completed
       ring write, and the core replays the write after the reset. A
       ring reset alone replays the last access or shifts every later
       answer.
     - high
     - Level request and acknowledge with a four-phase handshake,
       ``core_ready`` crossing to the ring, and errors for accesses
       while the core is not ready (second review, case 2).
     - bench runs ``core_reset`` and ``ring_reset``, each with an access
       in the first cycle after the reset and a readback of the
       registers
   * - R4
     - Each lane sees the FAS only every fourth frame, so a phase
       counter started at the lane's own marker starts lane 3 1,530
       words after lane 0 and overflows the FIFO. A start request that
       reaches one lane after its phase 0 leaves it 2,040 words behind.
     - high
     - The phase counter loads ``510 * L`` at lock, so phase 0 is common.
       The deskew compares the write pointers and realigns above 48
       words of spread.
     - bench runs ``skew_lane0_first`` and ``skew_lane3_first``; run
       ``core_reset`` with the start request between two lanes' phase 0
   * - R5
     - A lane reset clears the Gray write pointer of an empty FIFO in
       several bits at once, and the deskew, which still sees the lane
       ready, reads a stale entry into the frame.
     - medium
     - Pointers are never cleared by the plain reset. A side drops its
       ready at once and clears its pointer only when the far side no
       longer uses it.
     - bench run ``lane_reset`` (each lane reset alone, no corrupted
       packet delivered); an assertion in ``lane_rx`` and ``lane_deskew``
       that a Gray pointer changes by at most one bit a clock
   * - R6
     - Lanes at +100 and -100 ppm cannot be carried without a lane
       valid, because the fast lane gains a word every 5,000.
     - medium
     - The lanes share one long-term rate up to 100 ppm from nominal,
       with per-lane phase, skew and wander. Overflow raises an alarm
       and realigns.
     - bench runs ``skew_lane0_first`` (+100 ppm) and
       ``skew_lane3_first`` (-100 ppm), both with wander; run
       ``lane_reset`` with a forced overflow
   * - R7
     - The north row did not fit: a 40 um west column and four bank
       pairs with 12 um channels are 221.8 um of 228, with no room for
       halos or for the two 256x32 macros.
     - high
     - A west column of about 30 um, 2 um halos, the 256x32 macros at the
       east end of the south band, banks in MX and R180 with their pins
       toward the logic. Derived again from the first synthesis.
     - ``make check-floorplan`` on every placed run (it refuses a
       known bad placement), and doc/layout.png
   * - R8
     - About 1,500 macro inputs need about 50 ps of hold at every
       corner, plus scan hold buffers, so a netlist of 50,000 cells
       places at 55,000 to 60,000 and the channel blockages leave the
       buffers no room.
     - medium
     - ``NUM_QUEUES`` is set against the placed count with the expected
       buffers. The pin strip of each channel stays open. SRAM clock
       pins hang on the register tree.
     - runs 1 to 9 in runs/ with cells by kind: 2,414 hold and 358 clock
       cells on the routed block of four queues, hold +12.5 ps at the
       fast corner
   * - R9
     - The 720 ps logic budget ignored the 5% late derate, so a stage
       built to it misses by about 50 ps.
     - low
     - About 665 ps of nominal SS logic a stage.
     - placed timing at SS: +39.1 ps (run 5), routed +43.8 ps
   * - R10
     - Insertion delay from a south-centre pin to sinks 240 um away is
       estimated at 340 to 400 ps against 350 ps.
     - low
     - Trunk on wide upper metal with LVT buffers, SRAM pins on the
       register tree, insertion checked after the first tree.
     - ``make clock-report``: core insertion 227 ps at SS, skew 36 ps

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The core is released while lane 0's clock is stopped. It sees the
       lane not ready, clears its pointer and raises ready. The lane then
       starts in reset, may clear its pointer only after the core's ready
       falls, and the core has no reason to drop it, so the lane waits
       forever.
     - high
     - A ``using`` level each way, high only while the far ready is seen
       high. A side clears its pointer once the far ``using`` is low,
       whatever the far ready.
     - bench run ``skew_lane3_first``, which releases the core first
       with lane 2's clock stopped, and the lane FIFO bench
       (``make lane-fifo``), which runs every order of the lane reset,
       the core reset and the lane clock start for one lane and the core
   * - 2
     - Ring toggles that follow each other during a ring reset circulate
       and repeat accesses. A core reset with a request pending makes the
       ring see a write that never happened.
     - high
     - Level request and acknowledge reset to 0, a new access only with
       acknowledge low, ``core_ready`` low after a core reset until the
       request has been seen low, and an error for an access in flight
       when ``core_ready`` falls.
     - bench runs ``core_reset``, ``ring_reset`` and ``registers``
   * - 3
     - The output of a reset synchronizer with an asynchronous reset falls
       at any point in the cycle and reaches the D logic of control
       registers untimed, so ``pt_out_ctrl`` can show a word that was
       never sent.
     - medium
     - ``reset_sync`` adds two plain flops after the asynchronous pair,
       so both edges of the reset are synchronous and timed. Scan shift
       takes the port directly.
     - timing of the reset paths in ``func`` (sign-off slack check); bench
       run ``core_reset`` checks ``pt_out_ctrl``; the four-state reset
       check (``make reset-x``)
   * - 4
     - A predicted Cm cannot stand in for an errored JC, because GMP needs
       the exact Cm. A ramp of 12.5 entities a period predicted one too
       high shifts the ODUflex by 80 bytes and loses the packets in
       flight.
     - high
     - The demapper corrects a single-bit JC error from the CRC-8
       syndrome and uses the exact Cm. The prediction is only a
       plausibility check and a fallback for an uncorrectable JC, after
       which alignment is lost and regained.
     - bench run ``framer`` with single-bit JC errors in a ramp (no
       packet lost) and an uncorrectable one (counted, alignment
       regained)
   * - 5
     - BWR overhead comes once per ODUflex frame of 15,296 bytes, about
       8 OTU4 frames at 10 slots, so the BWR steps alone take about
       31,700 cycles of the 40,000.
     - high
     - At ``P < 80`` the ODUflex frame is compressed to 4 rows of 480
       columns, and the specification budgets every step in periods.
     - bench run ``resize`` (30,468 cycles)

Closure review
--------------

A reading of the routed block at the state of run 11, before the closing
runs, found the following. Each row gives the case, the answer and the run
or test that closes it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Item
     - Case
     - Answer
     - Closed by
   * - F1
     - The IR analysis fed each rail at 24 points, one where each of four
       chip M8 straps met the block M7 strap nearest each 40 um column.
       A chip grid drops a via stack at every crossing, so the lattice
       left out about four feeds in five.
     - The specification states the chip grid in full (M8 rows, their
       position against the block's origin, vias at every crossing, the
       chip's share) and the feed points are generated at every crossing.
       The model alone took the old layout from 5.11% and 6.75% to 2.88%
       and 2.69%. The third grid attempt (M7 every 3.6 um, centred M5
       straps over the narrow macros, M6 over the banks unchanged) gives
       1.47% and 1.39%.
     - run 14; the ir check of the closing run
   * - F2
     - In shift the resets passed the test_mode bypass to about 2,500
       registers under a 700 ps bound from the ports, which made a 10 ns
       shift depend on a route across the block.
     - The tester holds every reset inactive through shift. The shift
       constraints set the resets as constants, and the crossing entry
       for shift says so.
     - ``make scan-flush-test``, whose third case pulses a core reset in
       the middle of shift and must be refused; the shift slack of the
       closing run
   * - F3
     - The lane FIFO handshake was tested at the top in one release order
       of the resets.
     - A kept bench of one lane and the core covers all six orders of
       lane reset, core reset and lane clock start from three lane
       states, clock stops, a reset of either side in mid-traffic and
       clock ratios from nominal to overflow.
     - ``make lane-fifo`` (8 seeds, 41 cases each) and ``make
       lane-fifo-test`` (two faulty copies of the RTL refused)
   * - F4
     - Five mutants survived: the reset of ``lcr_valid``, address bit 12
       of the counter snapshot, the configuration clock gate's clock
       inverted, the GFP error backlog limit and the write-ahead of a
       dropped packet.
     - Run ``registers`` now sends 66,000 packets into queue 1 and reads
       seven unmapped aliases of its counter's low half, which catches
       the snapshot bit. Run ``queues`` drops a packet at its first word
       behind a staging backlog, which catches the write-ahead. The
       backlog limit is gone with the change of the GFP counters, which a
       burst check found losing events. The ``lcr_valid`` reset can differ
       only in the first cycle of a core reset, while its only reader is
       held in reset too, so no port can show it. The inverted clock of
       the configuration gate loads a written register half a cycle early,
       in a cycle that the interface leaves free, so no check derived
       from the specification can tell it.
     - the mutants check of the closing run (``make signoff``), whose
       survivors the README lists
   * - F5
     - The branch of ``gfp_delineator`` that cuts a packet while its last
       word waits for the pFCS tail was never reached.
     - Run ``gfp`` sizes a frame so that its pFCS ends one byte past the
       last ODUflex frame before a loss of frame, and checks the outcome
       that the specification gives (``ERROR_DROPS`` + 1,
       ``GFP_PFCS_ERRORS`` unchanged, the packet never delivered).
     - bench run ``gfp``; the coverage check
   * - Resets
     - The requirements ask for each of the six resets alone in
       mid-traffic, with an access on the ports behind it in the first
       cycle after it ends.
     - Runs ``lane_reset`` (each lane reset ends on that lane's marker,
       the other lanes keep lock, no stored packet is lost),
       ``core_reset`` (a second core reset with a ring write in flight
       and packets stored, ``pkt_ready`` and a ring read in the first
       cycle after it) and ``ring_reset`` (resets inside a write and after
       an accepted read, a poll in the first cycle after each).
     - bench runs ``lane_reset``, ``core_reset``, ``ring_reset``; ``make
       reset-runs`` repeats them in four states, where an unknown output
       fails them
   * - F6
     - The CI equivalence job treated an unknown of the RTL as free to
       take the netlist's value (``golden_x: dont_care``).
     - The job runs with the checker's default, in which the netlist must
       agree with an unknown of the RTL for each of its values, and still
       proves the placed netlist equal. A copy of the netlist with one AND
       turned into an OR before ``u_pass.stage1_ctrl[0]`` must be refused.
       Two deeper faults (before ``u_deframer.state_q[0]`` and
       ``u_gfp.crc_q[0]``) end without an answer at the time budget and
       are kept as a listed miss in ``make equiv-test-deep``.
     - ``make equiv-ci``, ``make equiv-test`` (in CI)
   * - F7
     - The README credited 81 mW of the 111.5 mW to the macros' stated
       power, but the stated figures sum to 32 mW.
     - The 80.9 mW of macro power is the macros' Liberty power at the
       workload's activity (48.9 mW) plus the 32.0 mW that the
       specification adds. The README gives power by group from the
       sign-off report.
     - the power check of the closing run
   * - F8
     - The README picture drew every routed wire, which hid the
       floorplan at 640 pixels.
     - doc/floorplan.png shows the macros by name, the placement by
       unit, the pins by edge and the supply straps faintly, and the
       routed picture stays beside it.
     - ``make doc/floorplan.png``
   * - F9
     - The mode constraints source a helper from the sign-off command's
       install path, which the chip team will not have.
     - The hand-off constraints in views/ are written out from the
       project's constraints on the routed block, every clock, budget,
       load and exception as numbers, with nothing sourced. Each is read
       in a clean timing session with only the kit's libraries, the
       netlist and its SPEF, and must give the project constraints' slack
       at every port and endpoint within 1 ps.
     - ``make handoff-check`` and ``handoff-check-test`` (a changed budget
       refused); ``make timing-model-check`` (run 15); the rebuilt check
       of the closing run

Review of the 1.25 GHz grade
----------------------------

The plan's section on the 1.25 GHz grade was read against the
requirements, the limits of both grades and the built design, for what
breaks when the core clock moves from 888.8 ps to 800 ps while the lane,
ring and shift clocks stay. The twelve bench runs were also made at
``+period_ns=0.8`` on the tree with release 1.2's fix in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The bench bounds lane-side times in core cycles. At 0.8 ns four runs
       fail: ``lane_reset`` (relock 4,990 ns after the release, 6,237
       cycles against a bound of 6,000), both skew runs
       (``REALIGN_COUNT`` 1 with the OOF bit set) and ``framer``
       (``BWR_CRC_ERRORS`` not counted).
     - high
     - Every count of core cycles in the benches was checked at both
       clocks, and each lane-side bound is in frames or lane words, never
       looser in time than at 888.8 ps. The lane reset bound, the skew
       runs' count and the source's errored BW3 were the bench's faults.
       The fourth, loss of frame after 21.6 frames, was the RTL's (S2).
     - the twelve runs under both configurations in CI (``make ci``);
       unit benches, lane FIFO, reset and interface runs at both clocks;
       run 32
   * - S2
     - The framer counts a frame as 1,314 core cycles, so at 1.25 GHz loss
       of frame comes after 21.6 frames and the missing frame start
       timeout after 1.8.
     - medium
     - The frame period is the register ``FRAME_CYCLES`` (1,314 at reset,
       1,460 for 1.25 GHz), and both timers count down from it.
     - framer unit bench (``make unit-benches``), cases ``frames``,
       ``reset_value`` and ``before_write`` at both clocks; bench run
       ``framer`` at both clocks; ``make check-model``; run 33
   * - S3
     - The bank read loop of ``queue_reader`` is five cycles with five
       credits, so one more stage without a sixth credit drains 833 words
       per 1,000 cycles.
     - medium
     - A stage added inside a credit loop adds its credit and its buffer
       entry. This job changed no read path.
     - workload run at 0.8 ns in CI: 1,000 words per 1,000 cycles
   * - S4
     - The plan gave about 600 ps of logic a stage and 60 ps lost a path
       at 800 ps, where its own derivation gives 583 ps and 86 ps.
     - low
     - 583 ps a stage, and every core path under 86 ps of slack at 888.8
       ps is looked at.
     - run 34: 86.1 ps lost on every core endpoint of one placement,
       50 endpoints under it, counted by unit; clock to Q and setup take
       123 ps of the 142 ps budgeted
   * - S5
     - The plan's table gave the 1.125 GHz period as 888.9 ps, longer
       than the 0.8888 ns of the specification's limits and the
       constraints.
     - low
     - 888.8 ps throughout.
     - the constraints and the specification's clock table; the whole
       sign-off of ``kemenche_gdm`` on the 2.0 layout (run 37)

Review of the frame period register
-----------------------------------

``FRAME_CYCLES`` changes what the register map shows and in which cycle
the framer shows OOF and LOF, so the proposal was reviewed against the
specification and the interface document before it was written. The
reviewer ran the old framer beside the proposed one in a scratch bench
and timed writes during a count. The proposal was accepted with the
changes below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The proposed write rule said that only the first period of a count
       takes the old value, had no cycle bound, and missed a write in the
       cycle in which OOF changes. A write in period ``k`` gives ``k`` old
       and ``24 - k`` new periods.
     - medium
     - The interface document gives the rule with ``k`` and a bound of 4
       core cycles, as for ``GMP_PERIOD``. The design takes a write from
       2 cycles.
     - framer unit bench, case ``write_running``; faulty copies
       ``period_follows`` and ``four_flops``
   * - F2
     - The claim that the framer is unchanged at the reset value rested on
       bench runs that cannot see a one-cycle shift, and the timers took
       their reset value from another module's flops.
     - medium
     - The reset loads the constants 1,314 and 2,628. A lockstep bench
       compares the framer with release 1.x's in every cycle.
     - framer unit bench, cases ``lockstep`` and ``reset_value``; faulty
       copy ``end_at_zero``
   * - F3
     - The ``framer`` run's waits end before LOF at 1,460 (35,040 cycles).
     - medium
     - The run judges LOF in frames, with its waits in frames.
     - bench run ``framer`` at both clocks
   * - F4
     - A write in bring-up is lost at the core reset of the ``core_reset``
       run, and the partial reset check after it would read 1,460.
     - medium
     - The bench writes the register after every core reset and skips it
       in the partial check, checking 0x0522 after each reset.
     - bench runs ``core_reset`` and ``registers`` at both clocks
   * - F5
     - ``VERSION`` stayed 0x0100 though the map gains a register that the
       1.25 GHz product must write.
     - medium
     - ``VERSION`` reads 0x0200.
     - bench run ``registers``; register file unit bench
   * - F6
     - After a core reset the 1.25 GHz product runs on 1,314 until
       software writes the register.
     - medium
     - The specification, the interface document and the integration
       notes say so, with the timers' lengths before the write.
     - framer unit bench, case ``before_write``
   * - F7
     - The deskew's settle of 15 cycles and ``core_ready``'s 48 cycles
       stand for a far-side round trip in core cycles.
     - medium
     - Both are minimum waits, not timers of a far-side time. The
       specification gives each with its need at both clocks and the
       fastest core clock at which it holds (2.0 and 2.85 GHz).
     - lanes unit bench (``crossing_delays`` of the lane FIFO bench) and
       interface run ``ring_core_resets`` at both clocks
   * - F8
     - Fixed bounds of 2.002 and 24.02 frames fail at the 1.3 GHz probe.
     - low
     - The bench derives its bounds from the rounding and the lanes'
       100 ppm.
     - framer unit bench, case ``frames`` at 0.76923 ns (probe)
   * - F9
     - A mutant of the range test that looks at bit 10 alone survives the
       proposed writes.
     - low
     - The benches also write 0x0400, 0x0800 and 0x0FFF.
     - framer unit bench, case ``ignored_values``; faulty copy
       ``range_off``; bench run ``registers``
   * - F10
     - An off-by-one in either end compare moves a period by one cycle,
       which no top-level run can see.
     - low
     - The unit bench checks 2,628 and 31,536 cycles exactly.
     - framer unit bench, case ``reset_value``; faulty copy
       ``end_at_zero``

Review of the 2.0 base
----------------------

The 2.0 base at commit ec52a54 was read against the grade's limits and
the layout runs 7, 21, 34 and 35, for what stands between it and one
layout signed off at both core clocks.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The base at 888.8 ps stops at global route on two gcell edges
       over derated capacity in the GFP CRC patch, the hot spot since run
       7, where no track is left for a metal-only change.
     - high
     - The hot spot is the CRC-32 data term, which asks for three times
       the block's wire per um2. Its 1,055 cells are padded by two sites
       a side in global placement, and the routed placement must route
       again with 5 points of every layer's capacity held back.
     - ``make route-reserve`` and its test in ``make signoff``; run 36:
       no edge over derated capacity at 5 and 7.5 points of reserve
   * - V2
     - The grade starts at about zero margin: +22.2 ps placed with ideal
       clocks and +11.9 ps after the clock tree, with the worst classes
       in the queue writer and the GFP chain.
     - high
     - Synthesis and every layout stage take the 1.25 GHz constraints,
       whose setup requirements are each the tighter, and the CRC
       padding shortens the GFP chain's inputs. No RTL change was
       needed.
     - the whole sign-off of ``kemenche_gdm_1g25`` on the one layout
       (run 37); ``make grade-sdc-check`` and its test
   * - V3
     - The 1.25 GHz product runs on ``FRAME_CYCLES`` = 1,314 after a core
       reset until software writes 1,460.
     - medium
     - Kept as known behaviour. The integration notes and the README say
       that software writes the register after every core reset.
     - framer unit bench, case ``before_write``, at both clocks
   * - V4
     - The bench's 1 ps time step makes 0.8888 ns run as 0.888 ns.
     - low
     - The bench is locked, so this stays as it is and is listed.
     - listed in the open items of doc/release.rst; the framer unit bench counts
       cycles and is unaffected


Review of the power recovery
----------------------------

The power recovery of release 2.1 was reviewed by reading only, against
the requirements, the plan and release 2.0's layout, for faults in
ordinary operation, at resets and mode changes, and against the timing,
power and clock budgets (rows P1 to P5). The RTL change was then read
once against the specification and the interface document before it was
written, and the layout of the first gated netlist was read against
release 2.0's (rows G1 to G6). The change alters no latency, no register's
value in any cycle and no port, so the bench stays as it was locked.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A gate adds 20 to 40 ps to its branch, and balancing adds the same
       to every sink. A chip balanced to release 2.0's latency then sees
       ``pt_out`` later and loses hold at ``pt_in`` and ``pkt_ready``.
     - high
     - The gates stand in place of leaf buffers: a macro gate beside its
       pin, a register gate in front of at most 32 registers that it
       drives without a tree. The core tree's mean insertion must stay
       within 10 ps of release 2.0's at both corners.
     - the clock report with the mean over every sink against 212.1 ps
       (SS) and 124.3 ps (FF), in ``make signoff``, and its test; the
       timing-model check of both grades; the trial top from the 2.1
       views (run 42)
   * - P2
     - With ideal clocks the gate's lead on its sinks is not seen at
       placement, and an exact bank enable computed a cycle early would
       put ``pkt_ready`` onto a new path.
     - high
     - A bank's clock enable comes from registers: the reader's issued
       bank, the head word's bank and the bank behind it while it may be
       written ahead. ``ce_in`` and ``we_in`` are unchanged. Placement
       times every gate's enable 30 ps early.
     - assertions in ``queue_writer`` that every access lies inside its
       clock enable, in every bench run; the sign-off slack of both
       grades; the workload and resize runs at both clocks (run 42)
   * - P3
     - Hanging the macro clock pins on the register tree after the tree is
       built would clock a gated macro a gate delay late, so hold into
       some 1,500 macro inputs grows and the read data launch later.
     - medium
     - The clock tree stage leaves a gated macro pin on its gate, which
       is a sink of the register tree, and hangs only the lane FIFOs'
       write clocks on it.
     - the clock report counting all 18 macro pins; macro clock arrivals,
       hold buffers into macros and the read paths against release 2.0's
       (run 41); hold at FF in the sign-off of both grades
   * - P4
     - A power target read on the report's instances alone would count
       the macros twice or not at all.
     - medium
     - The target stands on the sign-off power figure with the fixed
       macro figures in: at most 84.1 and 92.5 mW, goals of both
       configurations.
     - sign-off power and goals of both grades, and
       ``make power-by-class`` with the table by class before and after
       (runs 39 and 42)
   * - P5
     - A gate whose enable is the load condition alone stays closed
       through a synchronous reset that comes while the load is low, and
       in four states an unknown enable keeps its registers unknown.
     - medium
     - Every register gate's enable holds its registers' synchronous
       reset. Synthesis derives it from the registers' load condition,
       which the reset is part of, and the equivalence and rtl checks
       prove it. The macros have no reset. On the 2.1 netlist synthesis
       put its 147 gates in front of registers without a reset only, so
       the configuration gate of the RTL, whose enable holds the core
       reset, is the one gate in front of registers with a reset.
     - the four-state reset check and the reset runs at both clocks, on
       the RTL with its gates; bench runs ``core_reset`` and ``registers``
       with a readback of every register on the RTL and on both netlists
       (gatesim, from three random starts and from all ones)
   * - G1
     - A macro gate closes while ``ce_in`` is unknown, where the macro
       model would have filled the memory with unknowns. Only four-state
       simulation can tell the two apart.
     - low
     - None needed. The gated macro is at least as well defined, and a
       defined ``ce_in`` gives the same cycle-by-cycle result.
     - the four-state reset check
   * - G2
     - The bank clock enable opens for the head word's bank while the
       writer waits or drops the word, which clocks a bank with no access.
     - low
     - Kept, so that the enable stays off the late write decision. It
       costs power only.
     - sign-off power (run 42)
   * - G3
     - Synthesis ties the test enable of every gate that it infers low.
       In shift those gates stay closed, so their registers neither
       shift nor capture.
     - high
     - The scan swap moves every gate's test enable onto ``scan_en``.
     - ``make clock-gating`` and its test; the scan flush of the placed
       and final netlists
   * - G4
     - With the gate cell's own drive, synthesis split sets of registers
       into gates of 5 to 7 bits (81 gates), under the eight that the
       plan asks for.
     - medium
     - Sets of 8 to 32 bits keep one gate, and the layout sizes the gate.
     - ``make clock-gating``, which fails on a register gate of fewer
       than eight registers (run 40)
   * - G5
     - With up to 64 bits a gate, a gate needed a tree behind it, and the
       core tree's mean insertion rose by 20.3 ps at SS and 14.1 ps at FF.
     - high
     - At most 32 bits a gate (row P1).
     - the clock report's mean against release 2.0's (run 41)
   * - G6
     - Chains that pass between registers of different gates, and between
       gated and free registers, need hold buffers on their scan inputs
       in shift.
     - low
     - Kept. The hold buffers are counted against release 2.0's.
     - hold at FF in mode shift in the sign-off of both grades; hold
       buffer count (run 41)
   * - G7
     - The packet stream's output and skid registers load under
       ``out_free``, which ``pkt_ready`` makes. Gated, they put
       ``pkt_ready`` onto a gate's enable, behind its 30 ps lead and 58 ps
       setup, and their clocks move off the mean: ``pkt_ready`` lost 5.3
       ps of margin and the packet outputs 10.4 ps at SS.
     - high
     - These registers keep their clock (row P2), and so does the ring
       engine, whose three gates made the ring tree 24 ps later for under
       0.05 mW.
     - the trial top's margins at every port against release 2.0's
       (run 41)
   * - G8
     - The block's margins at the core ports moved by up to 10 ps either
       way with each placement, though every target still held, while a
       chip may already spend release 2.0's margin on its wires.
     - high
     - The repairs aim at release 2.0's setup and hold margins at the
       pass-through and packet ports on top of their budgets.
     - the trial top at both grades against release 2.0's (runs 41 and
       42)
   * - G9
     - With ``scan_en`` held at 1 in shift, the open-source timer passes
       no rising edge through a clock gate, so the registers behind the
       gates go untimed there in plain timer sessions. Left free, ``scan_en``
       becomes a crossing into every other domain and fails its 700 ps
       bound.
     - medium
     - The shift constraints hold ``scan_en`` at 1. The sign-off command
       and the router's timer time the gated registers in shift. The trial
       top reads its clock arrivals with ``scan_en`` free, and the
       integration notes name the limitation.
     - the timing-model and hand-off checks of both grades in both modes;
       the sign-off slack in mode shift
