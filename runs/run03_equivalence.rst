Run 3: equivalence of the placed netlist
========================================

The CI netlist is the one after detailed placement, with its scan chains stitched and its scan outputs taken off. It
is compared with a word-level reference written from the RTL, which has the scan outputs taken off too, while
``scan_en`` is held at 0 and every domain starts from its reset.

The first attempts asked the checker to match every value that the reference leaves open (``golden_x: free``). They
ended without an answer, so they fail:

::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the wall budget ran out
    hints data only. With them: ladder: budget-exhausted: 56854 compare points are not decided

The same happened for the synthesized netlist before placement, so the layout was not the cause. A check that pairs
the registers by name pointed at the cause within 81 s:

::

    Verdict: INCONCLUSIVE (exit 2): golden-x a difference at u_bank0.u_macro.ce_in rests on an open bit of the golden

The reference's findings list the open values: ``head_sop``, ``head_eop``, ``head_error``, ``head_queue`` and
``head_empty`` in the queue writer, which read six-entry staging arrays with an index that can pass their end, and
the type data read in the GFP delineator. Synthesis warns of the same reads (SV-276). In the RTL these values are x,
and the netlist may take any of them, so the job now lets an x of the reference take the netlist's value
(``golden_x: dont_care``), as the reference writer advises for such findings.

============================  =====================  ==================
Netlist                       Verdict                Wall time of check
============================  =====================  ==================
placed, golden_x free         inconclusive (exit 2)  600 s, budget out
synthesized, golden_x free    inconclusive (exit 2)  300 s, budget out
placed, golden_x dont_care    equivalent (exit 0)    26 s
placed, one AND2 made an OR2  not equivalent (1)     within the budget
============================  =====================  ==================

The last row is the check on a bad input: one gate of the placed netlist was changed by hand, and the job failed as it
must.

The pass rests on these assumptions, which the checker prints: ``scan_en`` held at 0, all six resets asserted together
at the start, an x of the reference free to take the netlist's value, no glitch check on clocks and resets (several
clocks), and the fourteen macros compared at their pins. Scan shift is not compared, and the out-of-range reads stay
a matter for the RTL.
