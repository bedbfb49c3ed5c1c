Run 5: stacked pass-through pins
================================

The first global route after the clock tree stopped on the placement of runs 1 to 4, because all 264 ``pt_in`` pins
stood at one point of the north edge and all 264 ``pt_out`` pins at one point of the south edge (GRT-0080). The pin
script took each bit's slot from ``lsearch`` on the list of port names, which matches by glob, so ``[132]`` was read
as a character class, no name matched itself and every bit got slot -1. The pin placer had warned of it on every pin
(PPL-0217, 526 warnings), and the first picture showed a single pin mark on the north edge, but neither was read as a
fault at the time.

The slot is now counted in the loop. The floorplan check had passed the stacked pins, since each ``pt_out`` bit was
indeed under its ``pt_in`` bit. It now also fails when two pins share a place, and was seen to fail on the DEF of
run 4:

::

    FAIL: 264 pins share M5 at (62.124, 0.2): pt_out_ctrl[0], pt_out_ctrl[1], pt_out_ctrl[2], pt_out_ctrl[3]
    FAIL: 264 pins share M5 at (62.124, 164.77): pt_in_ctrl[0], pt_in_ctrl[1], pt_in_ctrl[2], pt_in_ctrl[3]
    floorplan check: 2 failures

Its bad case in ``tests/cases`` now holds a stacked pin as well.

===================================  ===============  ===============
Figure                               Run 4, stacked   Run 5, spread
===================================  ===============  ===============
PPL-0217 warnings                    526              0
Setup WNS, slow                      +38.6 ps         +39.1 ps
Setup TNS, slow                      0                0
Hold WNS, fast, before tree          -5.0 ps          -4.2 ps
``pt_in_data`` to first stage        not comparable   +124 ps
Second stage to ``pt_out_data``      not comparable   +146 ps
``pkt_data`` output                  +149 ps          +151 ps
Standard-cell area                   8,523 um2        8,514 um2
===================================  ===============  ===============

The interface slacks quoted for runs 1 to 4 rest on the stacked pins, which pulled the first pass-through stage into
one column, and do not compare. With the pins spread at 0.672 um along the bank row, the first stage spreads under
the row and the second along the south band, as the picture shows.

The worst register paths moved into the queue logic once the pass-through flops left the column they had been
pulled into:

=============================================================================  ========  =====  ======
Path                                                                           Arrival   Cells  Slack
=============================================================================  ========  =====  ======
``u_queue_reader.cur_remaining[1]`` to ``u_queue_writer.g_queue[2].pages_q``   792 ps    23     39 ps
``u_queue_writer.stage_sop[3]`` to ``u_queue_writer.free_count[8]``            784 ps    26     54 ps
``u_queue_writer.stage_sop[3]`` to ``u_queue_writer.stage_count[3]``           771 ps    27     63 ps
=============================================================================  ========  =====  ======

The CI targets took 1 min 45 s with synthesis unchanged, and the equivalence check passed again. From a copy of
the tree with no build folder, ``make ci`` (synthesis, every layout stage, the shift check, the floorplan check and
its bad case, and equivalence) took 2 min 40 s at eight threads, and a second call that found every input unchanged
took 15 s.

Cells by kind after placement: logic 36,422, buffers 2,038, flops 12, scan 12,771, hold 10, clock 1, ties 343 and
5,513 taps.

The early sign-off run on this DEF, which reads both modes' constraints with ideal clocks, passed in 4 min 11 s:

::

    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n, rx_rst_n0, ...
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          27 of 27 items passed
    figures: timed_endpoints=54854 exceptions=32 excepted_endpoints=10550 max_delays_ns=0.7

Not checked
-----------

The route of this placement was not run in these stages, nor the crossing check, which needs the final netlist.
