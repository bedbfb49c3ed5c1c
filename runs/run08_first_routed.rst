Run 8: first routed block
=========================

The back end ran from the detailed placement to the hand-off views in one pass:
clock trees, global route with repair, detailed route and fill, a hold ECO on
the routed database, and the final views. The placement came from the
placement stages of the eight-queue netlist, with the pass-through pins spread
as in run 5, and every stage from the clock trees on aimed at a hold margin of
10 ps. Every stage ran on six threads.

Stages
------

=============  ========  ============  ===========  ============  ===========  ========================
Stage          time (s)  setup slow    hold slow    setup fast    hold fast    parasitics
                         WNS (ps)      WNS (ps)     WNS (ps)      WNS (ps)
=============  ========  ============  ===========  ============  ===========  ========================
placement      47        35.9          15.6         236.0         -5.1         placement, ideal clocks
clock trees    110       34.1          14.6         225.0         10.0         placement
global route   87        31.8          24.4         236.5         10.0         global routes
detail route   77        36.1          9.2          241.2         1.6          extracted
hold ECO       68        35.9          29.6         241.2         12.3         extracted
=============  ========  ============  ===========  ============  ===========  ========================

No stage had a negative total slack. The global route ended with three gcell
edges over their derated capacity and none short of tracks, and the detailed
route, like the one inside the ECO, ended with no violations::

    route: 3 gcell edges over their derated capacity, none short of tracks
    [INFO DRT-0199]   Number of violations = 0.

The router has no antenna rules for ASAP7, and check_antennas found nothing.

The ECO is there for the hold margin: the routed layout met hold at the fast
corner by only 1.6 ps, and the repair to 10 ps added 864 hold buffers and
rerouted 2,136 nets.

Cells
-----

=============  ======  =======  ======  =====  ======  ======
Stage          logic   buffers  scan    hold   clock   taps
=============  ======  =======  ======  =====  ======  ======
placement      39,578  2,134    13,609  8      1       5,568
clock trees    39,388  2,133    13,609  1,010  506     5,568
global route   39,367  2,172    13,609  1,350  506     5,568
hold ECO       39,367  2,172    13,609  2,214  506     5,568
=============  ======  =======  ======  =====  ======  ======

Clock cells are the tree's buffers, the 18 macro clock buffers and the one
clock gate. Ties (342) and the 12 reset flops without a scan twin are left out
of the table. Fill and decap cells number 94,425. SLVT cells are 2.9% of the
58,222 standard cells.

Clock trees and Gray buses
--------------------------

From the final extraction, without derates:

=========  ===============  ===============  ===============  ===============
Clock      skew slow (ps)   insertion slow   skew fast (ps)   insertion fast
=========  ===============  ===============  ===============  ===============
core_clk   30.3             224.9            21.9             135.9
rx_clk0    26.7             91.0             14.0             50.1
rx_clk1    31.1             105.3            17.0             57.7
rx_clk2    28.5             103.2            15.6             58.5
rx_clk3    20.7             95.7             10.0             52.1
ring_clk   7.5              70.2             3.8              38.3
=========  ===============  ===============  ===============  ===============

The lane FIFO clock pins are the latest sinks of both their trees. The eight
Gray pointer buses arrive within 77.5 ps at the slow corner (lane 1 read
pointer) and 36.6 ps at the fast one, with at most 149.8 ps of datapath delay,
against 120 ps and 700 ps.

Views
-----

The final stage wrote the DEF, netlist, abstract LEF and one SPEF for each
corner, and a timing model for each corner in a session of its own (the fast
model gives ``pkt_valid`` a clock-to-output of 212 ps against 401 ps in the
slow one). The GDS was streamed with the cell layouts merged in and the three
SRAM masters left empty, since the platform ships no layout for them.

Sign-off timing
---------------

Sign-off's own extraction and timing of the final layout (``--only`` with
placement, routing, parasitics, slack, electrical and clocks) passed every
item, in both modes and at all three corners, with no router violation, a clock
slew of 31.9 ps at the registers and the port registers within 6.8 ps of their
clocks' mean arrival. The clock check alone took 39 minutes. Its worst slacks
in ``func`` agree with the flow's within 7 ps:

=============  ===============  ===============
Check          sign-off (ps)    flow (ps)
=============  ===============  ===============
setup, SS      42.1             35.9
hold, SS       29.2             29.6
setup, FF      236.0            241.2
hold, FF       11.9             12.3
=============  ===============  ===============

In ``shift`` the worst setup slack was 42.4 ps (SS) and the worst hold slack
11.9 ps (FF). Read with sign-off's parasitics, the ECO stage found both corners
within their margins and kept the layout as it was.

Not checked here
----------------

The flow's own stages time the functional mode only, and the shift mode was
timed by sign-off alone. DRC and LVS of the GDS were not run. SRAM timing rests on
typical-only views with a 10% derate and is an estimate.
