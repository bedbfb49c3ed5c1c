Run 36: one layout built at 800 ps
==================================

Release 2.0 is one netlist and one layout for both core clocks. Of the two
functional constraint files, the 1.25 GHz grade's gives every setup
requirement tighter (776 ps of period less uncertainty against 862.1 ps)
and every hold requirement the same, so synthesis and every layout stage
now take it (commit 3f5fc77). Nothing else in the flow changed, and the
outline, pins, macro placement, boundary buffers, spare cell grid, grid
and scan chains are the flow's as for release 1.3. Layout stages ran at 8
threads. Timing below is the router's timer on the flow's parasitics,
unless the sign-off command is named.

First layout
------------

Synthesis at 800 ps gave 47,548 cells, 13,068 of them registers, with
2.3% in SLVT. The flow ran from synthesis to GDS in 148 s with no change,
with no gcell edge over its derated capacity at global route and no router
violation after detailed route.

========================================  ============  ============
Figure, commit 3f5fc77                    888.8 ps      800 ps
========================================  ============  ============
setup at SS, global route                               +11.9 ps
setup at SS, detailed route                             +17.2 ps
setup at SS, sign-off (timing group)      +109.9 ps     +23.8 ps
hold at FF, sign-off                      +12.1 ps      +12.1 ps
clock skew, sign-off                      13.4 ps       13.4 ps
========================================  ============  ============

Both configurations passed every check of the sign-off command's timing
group on this layout (parasitics, electrical, slack, corners, clocks,
sdc, constrained, exceptions). The 50 core endpoints that failed when the
888.8 ps netlist was timed at 800 ps (run 34) were repaired by synthesis
and the flow's own repair under the 800 ps constraints, so no RTL change
was needed.

The GFP CRC hot spot
--------------------

The 888.8 ps base had stopped at global route on edges over derated
capacity near (169, 16) um. That database and the 800 ps one were read in
10 um windows of the south band. The hot spot is the CRC-32 data term of
the GFP delineator, the XOR tree from ``u_gfp.pop_crc_data_q`` to
``u_gfp.term_crc_q`` and ``u_gfp.term_check_q``, in which each of the 128
data bits reaches about half of the 32 outputs. The placer packs it into
about 10 by 10 um with hardly a register inside. Its wire demand (each
net's half perimeter spread over its pin box) sets it apart, while its
pin density does not:

=================================  ========  =======  ============  ===========
Window                             Cells     Density  Pins per um2  Wire, um/um2
=================================  ========  =======  ============  ===========
888.8 ps, peak (163..173, 13..23)  529       0.714    22.0          49.6
800 ps, peak (169..179, 15..25)    550       0.745    23.3          48.3
densest pins of the band           --        --       27.5          under 31
block average                      60,057    0.385    9.7           16.1
=================================  ========  =======  ============  ===========

The nearest macro face is 43 um east of the cluster (``u_desc_ram``) and
the bank row 56 um north, so the macros' channels play no part. The 800 ps
netlist has the same cluster 6 um further east. It routed, but a global
route of its routed placement with every layer's capacity cut by a further
5 points, which stands for the tracks that a metal-only change needs,
left one edge over derated capacity at (174.1, 18.0) um.

Density plan
------------

The cells of the CRC data term are found as the fan-in cone of the two
term registers, 1,055 cells, and padded in global placement only (commit
933432d). The padding was judged by that same reserve route of the global
route stage's placement (``make route-reserve``):

==========================  ==========  ==========  ==========  ===============  ==========
Placement                   5% reserve  7.5%        10%         setup at SS,     setup at SS,
                                                                global route     sign-off
==========================  ==========  ==========  ==========  ===============  ==========
no padding                  1 edge      1 edge      6 edges     +11.9 ps         +23.8 ps
2 sites each side           0           0           4 edges     +33.1 ps         +48.4 ps
4 sites each side (trial)   2 edges     1 edge      10 edges    +31.1 ps         not read
==========================  ==========  ==========  ==========  ===============  ==========

Each reserve route took the placement of the global route stage, as
routed there, with the same commands as that stage up to its first
global route. The row without padding is the analysis above on commit
3f5fc77. Two sites clear the cluster up to a 7.5 point reserve. At 10
points two edges remain at the CRC cluster, at (179.3, 16.8) and (179.8,
25.4) um, and two at the west lane FIFOs. Four sites push the cluster
against its neighbours and leave more edges than two, so two stay. The
peak wire demand of a 10 um window falls to 46.6 um/um2, and that of the
windows on a 10 um grid from 35.9 to 30.9. The shorter wires also moved
setup at SS by about +25 ps, because the CRC cluster's paths into the GFP
chain registers are among the longest of the block. Cell area grew by
0.2% (8,764.5 um2 at detailed placement).

.. image:: ../doc/crc_wire_demand.png
   :alt: the CRC data term and the wire demand of the south band
   :width: 640

doc/crc_wire_demand.png (``make doc/crc_wire_demand.png``) shows the
padded cluster on the placement of the global route stage: the CRC data
term's cells, 1,105 of them with the buffers that repair added, and the
wire demand of the south band in 1 um bins, with the peak 10 um window of
46.6 um/um2 at (175..185, 16..26) um against 15.9 for the block.

After detailed route the layout of commit 933432d reads +40.5 ps of setup
and +11.9 ps of hold at FF by the router's timer. The sign-off command's
slack check of the 1.25 GHz configuration read +48.4 ps of setup and +11.8
ps of hold on it. The whole sign-off of both configurations is run 37.

What was not done
-----------------

The reserve route is a global route of the whole placement from scratch,
not the incremental route that a metal-only change uses, and no detailed
route was made with the reserve. The 4-site trial was taken to global
route only. The analysis of the 888.8 ps database routed its final
placement again, because its clock tree stage was not kept.
