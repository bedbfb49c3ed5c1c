Run 9: four queues, routed
==========================

The back end of run 8 ran again on the placement of run 5 (four queues, the
pass-through pins spread), with the same scripts and a hold margin of 10 ps from
the clock trees on. It reached the hand-off views with no router violation.

=============  ========  ============  ===========  ============  ===========  ========================
Stage          time (s)  setup slow    hold slow    setup fast    hold fast    parasitics
                         WNS (ps)      WNS (ps)     WNS (ps)      WNS (ps)
=============  ========  ============  ===========  ============  ===========  ========================
placement      run 5     39.1          16.6         239.8         -4.2         placement, ideal clocks
clock trees    111       21.5          11.8         227.1         10.0         placement
global route   57        69.6          18.1         229.1         10.1         global routes
detail route   58        72.2          11.3         244.6         -2.3         extracted
hold ECO       46        71.9          26.4         244.6         12.5         extracted
final views    46 + 68   71.9          26.4         244.6         12.5         extracted
=============  ========  ============  ===========  ============  ===========  ========================

The detailed route left one hold miss at the fast corner (-2.3 ps, TNS -2.3 ps),
which the ECO mended with the rest of the margin: 831 hold buffers, 1,085 cells
new or resized and 2,122 nets routed again, again with no violation at the end.
The final views include the two timing models, written in 31 and 37 s.

Global route ended with eleven gcell edges over their derated capacity and none
short of tracks::

    route: 11 gcell edges over their derated capacity, none short of tracks

=============  ======  =======  ======  =====  ======  ==========
Stage          logic   buffers  scan    hold   clock   area (um2)
=============  ======  =======  ======  =====  ======  ==========
placement      36,422  2,038    12,771  10     1       8,514
clock trees    36,746  2,024    12,771  1,158  358     8,737
global route   36,746  2,025    12,771  1,583  358     8,788
hold ECO       36,746  2,025    12,771  2,414  358     8,854
=============  ======  =======  ======  =====  ======  ==========

The clock cells are 339 tree buffers, 18 macro clock buffers and the clock gate.
SLVT cells are 3.4% of the 54,669 standard cells. The latest sinks are again the
macro clock pins:

=========  ===============  ===============  ===============  ===============
Clock      skew slow (ps)   insertion slow   skew fast (ps)   insertion fast
=========  ===============  ===============  ===============  ===============
core_clk   44.3             228.5            26.3             136.8
rx_clk0    30.9             121.4            18.2             67.4
rx_clk1    30.2             103.6            16.9             56.9
rx_clk2    28.9             100.6            15.4             55.0
rx_clk3    29.4             97.7             15.3             53.5
ring_clk   6.8              82.4             3.6              45.2
=========  ===============  ===============  ===============  ===============

The Gray pointer buses arrive within 84.4 ps at the slow corner (lane 0 read
pointer) and 40.5 ps at the fast one, with at most 132.5 ps of datapath delay.

Sign-off
--------

Sign-off ran on the final DEF and GDS with the checks that need no workload.
Placement, grid (fed at the M7 feed points, 24 for each supply), macros,
routing, parasitics, slack, electrical, clocks, DRC and LVS all passed, and
antenna is not applicable on this kit. The clock slew at the registers was
32.5 ps, and the port registers lay within 7.8 ps of their clocks' mean
arrival. The clock check alone took 32 minutes. Its worst slacks:

=====  ===============  ===============  ===============  ===============
Mode   setup SS (ps)    hold SS (ps)     setup FF (ps)    hold FF (ps)
=====  ===============  ===============  ===============  ===============
func   76.5             26.3             238.5            12.1
shift  132.6            26.3             394.2            12.1
=====  ===============  ===============  ===============  ===============

The DRC deck ran on 85 of the 425 windows of the die and found only markers of
the rules that stock blocks break too. LVS traced the GDS metal to every cell
pin, with the SRAMs as black boxes. Power and IR drop were not run, because
they need the workload from the testbench.
