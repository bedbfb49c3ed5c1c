Run 29: the last interface rules, and CI of the frozen design with its ECO
==========================================================================

The interface document's rules on ``PAGE_LIMIT`` and ``CONTROL.realign``
writes, and its limit of 4 core cycles after a ``GMP_PERIOD`` or
``CONTROL.apply_mask`` write near a period boundary, were written into
unit benches, which see the core's cycles where the top-level bench sees
the core only through the ring. The figures below are from CI
(``.ci/run``) of commit 738dba3 on a clean clone with an empty HOME, which
passed in 498 s on the idle machine, with the simulator at 4 threads and
4 seeds for each unit bench.

==========================================  ======================================  ==============================
Rule (interface document)                   Case                                    Frozen RTL
==========================================  ======================================  ==============================
``PAGE_LIMIT`` written while a packet of    queue bench ``page_limit_in_packet``:   pass
its queue is stored: each page checked      the write swept to the cycle over the
against the limit in force in the cycle     takes of packets of two and three
in which ``PAGES`` would count it           pages
a limit below ``PAGES``: stored packets     queue bench ``page_limit_below_pages``  pass
stay, new ones dropped at their first
page
``CONTROL.realign`` during a realignment:   lanes bench ``realign_in_realignment``  pass: 18 writes taken in, up
under 16 cycles taken in and not counted,   (each realignment started by a loss     to 15 cycles; 37 counted,
from 32 counted, every lane restarts        of frame, one lane 40 words late)       from 16 cycles on
``GMP_PERIOD`` near a boundary: effect at   period bench ``gmp_period_boundary``,   pass: new P from a write up
a boundary, at the latest the first that    P = 1 to 3 and 3 to 1, 14 writes each   to 3 cycles before a
begins 4 or more cycles after the write     way                                     boundary
``CONTROL.apply_mask`` in IDLE near a       period bench ``apply_mask_boundary``,   pass: new slot set from a
boundary: the same limit                    14 writes                               write up to 4 cycles before
                                                                                    a boundary, no margin
==========================================  ======================================  ==============================

From the period bench's log (seed 1)::

    period: P took effect at the boundary of the write up to an offset of -3 edges (1 to 3) and -3 (3 to 1)
    case gmp_period_boundary PASS 14 writes each way, the new P at the boundary of the write up to an offset of -3 and -3 edges
    period: the slot set switched at the boundary of the write up to an offset of -4 edges
    case apply_mask_boundary PASS 14 writes, the switch at the boundary of the write up to an offset of -4 edges

and the lanes bench's::

    case realign_in_realignment PASS 18 writes taken into the realignment, up to an offset of 15, 37 counted, from 16; 0 and 16 between the bounds, 21 beyond, 10 with some lanes writing

The period bench is new: the framer, the GMP demapper, the resize
controller and the register file, fed with frame words in place of the
lanes and the deskew. Two rules were rewritten in the interface document
as what a user of the register sees: the ``PAGE_LIMIT`` rule names the
cycle by what ``PAGES`` and a read of ``PAGE_LIMIT`` show, and the
``CONTROL.realign`` rule gives bounds in core cycles, with the order
between 16 and 32 cycles left free.

Faulty copies
-------------

Each new check was seen to fail on a copy of the RTL with a fault written
in (``make unit-benches-test``, in the same CI run)::

    case page_limit_in_packet: FAIL PAGE_LIMIT written at edge 22, pages taken at 15, 23 and 31: PAGES peaked at 6 with 1 drops, where the packet must be dropped at its second page
    case page_limit_below_pages: FAIL 0 packets taken and 1 queued never left
    case realign_in_realignment: FAIL CONTROL.realign performed 5079 cycles after a realignment began: lane 2 did not start writing again before bit 8 of LANE_STATUS rose
    case realign_in_realignment: FAIL CONTROL.realign performed 32 cycles after a realignment began was not counted
    case realign_in_realignment: FAIL CONTROL.realign performed 0 cycles after a realignment began was counted
    case apply_mask_boundary: FAIL CONTROL.apply_mask performed -4 edges from a boundary: the slot set changed at edge 446825, after the boundary at 445512 that begins 4 edges after the write
    case apply_mask_boundary: FAIL CONTROL.apply_mask performed -10 edges from a boundary: TS_MASK_ACTIVE changed at edge 421861, where no boundary begins
    case gmp_period_boundary: FAIL GMP_PERIOD 1 to 3 performed -4 edges from a boundary: P 3 took effect at edge 176224, after the boundary at 174910 that begins 4 edges after the write
    case gmp_period_boundary: FAIL GMP_PERIOD 3 to 1 performed -2 edges from a boundary: the period that begins at edge 249785 is 2 frames long

from the patches ``unit_queue_limit_late``, ``unit_queue_limit_holds_stored``,
``unit_lanes_realign_ignored_waiting`` (the first realign line),
``unit_lanes_realign_counted_only``, ``unit_lanes_realign_while_stopped``,
``unit_period_apply_mask_late``, ``unit_period_apply_mask_mid``,
``unit_period_gmp_period_late`` and ``unit_period_gmp_period_mid`` in
tests/cases/. The frozen RTL passed every case, so tests/cases/unit_benches.expected
stays empty and no fault went into the ECO.

CI of the arrangement
---------------------

The same CI run covered both designs:

- the sign-off command's ``lock,design,bench,mutants,coverage`` on
  signoff/kemenche_gdm.toml and on signoff/kemenche_gdm_eco.toml (the
  patched copy), each SIGNOFF PARTIAL with everything run passing; lock
  was not applicable, as the clone had no specification folder beside it;
- the interface runs on the frozen RTL: 6 passed and 1 expected failure,
  ``ring_reset_edge``, with its three BENCH FAIL lines; on the patched
  copy: 7 passed and 0 expected failures;
- the runners' own tests: a listed failure that passes is refused, and a
  mended fault left on the list is refused;
- the flow through placement, its equivalence with the RTL and the early
  sign-off on the placed DEF, and the project's quick checks.

Not covered
-----------

- The unit benches run without the ring engine, with ``NUM_QUEUES`` = 4.
- The realign case starts its realignments by a loss of frame only; a
  lane stop or the spread is not swept against the write.
- Between 16 and 32 cycles the realign case records the outcome and
  judges nothing.
