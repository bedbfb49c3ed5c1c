Run 1: first placement of the full design
=========================================

The whole RTL, with all fourteen macros and ``NUM_QUEUES`` at 8, was taken through synthesis, floorplan, macro and pin
placement, power grid, scan swap, global placement, scan stitch, repair and detailed placement. Every stage passed its
checks on the second attempt, after the three faults below were mended in the flow.

Size and outline
----------------

Synthesis gave 50,540 cells, of which 13,621 are registers, and 7,517 um2 of standard cells. The register count is
well above the plan, so the cells after scan replacement (8,771 um2) set a larger outline than the planned
228 x 152 um:

::

    outline: cells 8770.7 um2 after scan replacement, macros 12874.4 um2, core 247.482 x 164.970 um (40827.1 um2),
    utilization 53.02%

The bank row still fits with 12 um channels. The west column is 59.6 um wide and the south band about 81 um tall,
against 30 um and 64 um in the plan.

Faults found and fixed
----------------------

- The scan swap makes each flop anew, because ``swapMaster`` refuses a twin with two more pins. The new flops had no
  supply connection, and the supply check after global placement found 27,218 open supply pins. The swap now runs
  ``global_connect`` once it is done.
- ``check_power_grid`` after global placement reported 35,252 islands on VDD, because unlegalized cells do not sit on
  the rails. Global placement now checks only that every supply pin has a net, and the grid is checked after detailed
  placement.
- ``check_setup`` after global placement counted 13,609 unconstrained endpoints, all of them scan inputs that are
  stitched only in the next stage. That check moved to the stage after the stitch, where it finds none.
- The floorplan check lost chains 5 to 19 after repair, because the resizer put inverter pairs on some scan nets.
  Its trace now follows inverters as well as buffers, and all twenty chains are found.

Timing
------

Global placement ended 37.6 ps short at the slow corner. Repair and detailed placement closed it:

=================  ======================  ==========================
Figure             After global placement  After detailed placement
=================  ======================  ==========================
Setup WNS, slow    -37.6 ps                +38.0 ps
Setup TNS, slow    -84.8 ps                0
Hold WNS, fast     -9.4 ps                 -10.4 ps
Cell area          9,070 um2               9,089 um2
=================  ======================  ==========================

The worst register paths after detailed placement are all in the core clock:

=========================================================================  ========  =====  ======
Path                                                                       Arrival   Cells  Slack
=========================================================================  ========  =====  ======
``u_queue_writer.commit_queue`` to ``g_queue[7].waiting_q``                792 ps    17     38 ps
``u_gfp.head_ok_q`` to ``u_gfp.chain_hunt_exit_q``                         772 ps    26     47 ps
``u_queue_reader.tx_packet`` to ``u_queue_writer.g_queue[0].packets_q``    781 ps    14     50 ps
``u_gfp.crc_q`` to ``u_gfp.gfp_error``                                     779 ps    19     52 ps
=========================================================================  ========  =====  ======

Hold is read before any clock tree and is repaired after it. The resizer also reported that 159 outputs had no buffer
and no slew limit, the slowest ``pt_out_data[16]`` at 490 ps, because the second pass-through stage sits at mid height
and drives the south pins over the whole south band. Run 2 adds port buffers.

Cells by kind
-------------

======  =====  ======  =====  =====  ====  =====  ====  =====
Stage   Logic  Buffer  Flop   Scan   Hold  Clock  Tie   Taps
======  =====  ======  =====  =====  ====  =====  ====  =====
Synth   36826  90      13621  0      0     1      2     0
Placed  39275  1460    12     13609  27    1      343   5568
======  =====  ======  =====  =====  ====  =====  ====  =====

The twelve flops left without a scan twin are the release stages of the six reset synchronizers, which have an
asynchronous reset. The tie count grew because the resizer gives each lane FIFO's write mask its own ties.

Not checked
-----------

Routing, the clock tree, shift-mode hold and IR drop were not run. The equivalence check of this netlist did not
finish within its 600 s budget (run 2).
