Run 24: interface checks for requests that meet
===========================================

The interface document's rules for requests that meet and for resets were
turned into bench runs, written from the interface document and the
specification and not from the RTL. The runs were made on the RTL of
release 1.1 (commit 022c153, whose RTL equals that of 32abc51) before any
change, with the simulator at 4 threads.

=====================================  =========================================  ===========================
Rule (interface document)              Runs                                       Release 1.1 RTL
=====================================  =========================================  ===========================
configuration writes near a period     ``apply_mask_boundary``,                   pass
boundary and during a resize           ``gmp_period_boundary``, ``resize_writes``
cut ring commands                      ``ring_cut`` (15 cuts)                     pass
ring and core resets that overlap      ``ring_core_resets`` (16 cases)            pass
a W3 on the ring node's reset edge     ``ring_reset_edge``                        **fail**
the edges either side of it            ``ring_reset_near_edge``                   pass
reader and writer on one bank, queue   queue unit bench, 8 cases, 4 seeds        pass
counts that move both ways
lane resets during a realignment, a    lanes unit bench, 4 cases, 4 seeds        pass
core reset over a held alarm
lane FIFO crossing with varying        lane FIFO bench, ``crossing_delays``,      pass
delays                                 16 seeds
=====================================  =========================================  ===========================

The seven interface runs are new runs of the top-level testbench (``make
interface-runs``), the queue and lanes benches are unit benches (``make
unit-benches``), and ``crossing_delays`` delays every level and pointer
of the lane FIFO handshake by up to 700 ps, drawn anew at each change,
with the clocks 1,000 ppm apart. Together they take about 2 minutes in CI.

Each check was seen to fail on a copy of the RTL with a fault written in,
with the message that its patch in tests/cases/ names: 12 patches for the
interface runs, 8 for the queue bench, 4 for the lanes bench and one for
the lane FIFO bench. The last makes the core clear its read pointer as
soon as it sees ``wr_using`` low, ignoring ``wr_ready``. It fails
``crossing_delays`` on all 16 seeds, while the 41 zero-delay cases still
pass on it::

    case crossing_delays: FAIL read pointer cleared while the lane may use it

Fault found
-----------

One rule is broken by the RTL of release 1.1. A write or read whose W3
arrives at the ring node on the edge at which the node enters reset is
answered with status 0001 (accepted), and nothing is performed. The
interface document gives status 0 and no access::

    BENCH FAIL write of SCRATCH with W3 on the edge that enters reset: W3 out 0001, expected status 0 (at 17830.0 ns, core cycle 20061)
    BENCH FAIL read of SCRATCH with W3 on the edge that enters reset: W3 out 0001, expected status 0 (at 21010.0 ns, core cycle 23639)
    BENCH FAIL write of CONTROL.apply_mask with W3 on the edge that enters reset: W3 out 0001, expected status 0 (at 21980.0 ns, core cycle 24730)
    BENCH FAIL 3 checks failed

The request register takes its reset at that edge, so the access never
reaches the core (``SCRATCH`` unchanged, ``RESIZE_COUNT`` still 0), but
the status word leaving the node on the same edge was built from the
decision before the reset. No other rule was found broken.

The fix (commit 9b37f85) gives status bit 0 only while the node's reset is
released. ``ring_reset_edge`` now passes, and
tests/cases/interface_status_at_reset_edge.patch, which puts the RTL of
release 1.1 back, makes it fail with the lines above. The sign-off
command's design check allows at most 12 bench runs (14 failed it), so the
three accesses at each of the three edges were also added to the bench's
existing ``ring_reset`` run, which the sign-off bench, mutants and coverage
run. ``ring_reset`` fails on that patch as well, with the same three lines.
The fix is made on the layout of release 1.1 in metal alone (run 26).

Not checked
-----------

- A register read through the ring returns the value of one core cycle in
  a window of about 130 ns, so the limit of 4 core cycles after a write
  near a period boundary is not checked to the cycle. Where a boundary
  falls between the reads around the write (52 of 120 ``apply_mask``
  writes, 12 of 48 ``GMP_PERIOD`` writes), either boundary passes.
- That a held ``apply_mask`` takes ``TS_MASK_NEW`` as it stands at the
  return to IDLE, that the five ``TS_MASK_NEW`` words are taken in exactly
  the cycle in which NORM is accepted, ``RESIZE_TPID`` outside RAMP_UP,
  and cut polls or op 0 commands.
- A read at the reset edge can only be judged by its status, since a read
  that is performed changes nothing that the ports see. A write performed
  twice to ``SCRATCH`` cannot be told from one performed once, so only the
  ``apply_mask`` count shows a double.
- The queue bench cannot see the writer take a page. A free and a take in
  one cycle are reached by sweeping the phase, and a lost count shows only
  through the page sum, each queue's ``PAGES`` at rest and the final state.
  ``PACKETS`` and ``PAGES`` are compared after 3 quiet cycles, not in
  every cycle. Drops, priorities and the link and descriptor arbitration
  are outside this bench.
- The lanes bench counts a lane reset as falling in a realignment only if
  the deskew stays unaligned for the next 14 core edges, and checks the
  first cycle after a core reset on the deskew's event, not on the
  register. The row on loss of lock during a core reset is not checked.
- The 700 ps bound on the lane FIFO levels is taken from the crossings
  figure for the pointer buses. One lane stands in for all four.
- The ring-only runs keep the lanes in reset and carry no traffic.
