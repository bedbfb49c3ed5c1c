Run 4: four queues, the CI flow from a clean build
==================================================

``NUM_QUEUES`` was set to 4 to bring the placed count nearer the planned size. This run took the CI targets
(``make flow-ci equiv-ci``) through synthesis, every layout stage, the shift-mode constraint check, the floorplan
check with its bad case, and the equivalence check.

Size and outline
----------------

::

    outline: cells 8178.4 um2 after scan replacement, macros 12874.4 um2, core 244.080 x 162.810 um
    chain  5 core_clk    847 flops
    chain 19 core_clk    797 flops
    floorplan check: pass

==============================  ===========  ============
Figure                          8 queues     4 queues
==============================  ===========  ============
Synthesized cells               50,540       46,920
Registers                       13,621       12,783
Placed cells, taps aside        55,951       51,642
Core                            247.5x165.0  244.1x162.8
Standard-cell area, placed      9,194 um2    8,523 um2
Setup WNS, slow, placed         +48.2 ps     +38.6 ps
Hold WNS, fast, before tree     -4.2 ps      -5.0 ps
==============================  ===========  ============

The fifteen core chains hold 797 to 847 flops, each lane chain 122 and the ring chain 82, all within 1,200 and
each in its own domain.

The global placement estimate of routing demand was 0.96 of the target in the worst 1% of the die, and 0.66
horizontal and 0.86 vertical in the worst 5%, so no hot spot stands out before routing. The layout picture shows the
channel blockages empty but for the pin strips, the lane logic beside its FIFOs in the west column and the queue logic
under the banks, but only one pin mark on the north and south edges, which was the fault of run 5.

Worst paths
-----------

All meet with at least 38 ps at the slow corner. The longest are in the GFP delineator and the register file:

=======================================================================  ========  =====  ======
Path                                                                     Arrival   Cells  Slack
=======================================================================  ========  =====  ======
``u_gfp.pack_in_sync_q`` to ``u_gfp.lost_pending_q[1]``                  800 ps    23     39 ps
``u_framer.otu_period[0]`` to ``u_gmp.pserver_q[13]``                    789 ps    18     41 ps
``u_gmp.select_q[9]`` to ``u_gmp.gap_q[14]``                             778 ps    16     44 ps
``u_regs.count_q[6][0]`` to ``u_regs.count_q[6][8]``                     786 ps    19     46 ps
``u_regs.wide_carry_q[5]`` to ``u_regs.wide_hold_q[5][15]``              781 ps    19     48 ps
=======================================================================  ========  =====  ======

The pass-through pins of this run were all stacked at one point of each edge, which run 5 found and mended, so no
interface figure is given here.

Run time
--------

At eight threads the clean CI targets took 2 min 22 s: synthesis about 60 s, the nine layout stages and the shift
check 55 s, and the equivalence check 26 s. The shift constraints matched every object and left no unconstrained
endpoint, with setup slack of 93 ps in that mode.

The run before this one failed its equivalence check (exit 2, budget out), because two RTL files changed between
synthesis and the writing of the reference, so the two sides did not describe the same design. With an unchanged
checkout the check passed.

Not checked
-----------

Routing, the clock tree, hold repair, shift-mode hold and IR drop are outside these stages.
