Run 7: global route congestion at the GFP CRC
=============================================

On the eight-queue netlist with the pass-through pins spread, the first
complete global route ended with two gcell edges in the south band over their
derated capacity, by one track each, while raw tracks were free. The router
accepted the route, and its congestion report listed both edges::

    violation type: Horizontal congestion
        comment: capacity:17 usage:17 congestion:1
        bbox = (168.7200, 25.0800) - (169.2900, 25.6500) on Layer -

Both edges lie at (168.7, 25.1) um, in an 18 by 18 um patch of 1,210 cells of
the GFP pFCS and pop logic (``u_gfp.pop_crc_data_q``, ``u_gfp.pop_residue_q``).
Full adders (76), XOR2x2 (49) and AO32x1 (49) make up most of it, and the
congestion is horizontal. The detailed route of that run ended with no
violations.

Three changes were tried against the hot spot, each from the same placement
except the last:

=============================================  ====================  ===============================
Run                                            edges over derated    where
                                               capacity at the end
=============================================  ====================  ===============================
no change                                      2                     CRC patch
padding of one site on FAx1, XOR2x2 and        33                    CRC patch and around it
XNOR2x2 while legalizing after the tree
global route with 100 rounds in place of the   19                    spread over the south band
early end (no timing)
padding of one site on every XOR, XNOR and     2                     north edge, above the banks
full adder during global placement
=============================================  ====================  ===============================

Padding while legalizing only pushes the adders into their neighbours (0.7 um
at most), which crowds the patch further. More rounds of global routing do not
converge. Padding during global placement clears the CRC patch, and two other
edges at the north edge take its place, at 30 ps less setup slack at global
route (34.2 against 64.0 ps at the slow corner).

None of these was kept. The router itself stops when a gcell edge is short of
tracks, and the route script now relies on that, counting the edges over the
derated capacity in its log (``route: N gcell edges over their derated
capacity``). Every run since has reached its detailed route with no edge short
of tracks, and none of them left a router violation.
