Kemenche-GDM integration notes
==============================

Kemenche-GDM is a hard block of 246.996 x 165.510 um in the ASAP7 kit,
delivered as GDS, an abstract LEF, Liberty timing models at the slow and
fast corners, the final netlist with SPEF, and stand-alone constraints for
each mode and corner. The chip places twelve instances, one for each 100G
tributary. Release 2.2 is one netlist and one layout for two products, the
1.125 GHz grade (core clock 888.8 ps) and the 1.25 GHz grade (800 ps), as
releases 2.0 and 2.1 were, with release 2.1's clock gating.
Both grades share the GDS, the abstract, the netlist and the SPEF. Each
has its own constraints and timing models: ``make views`` builds the
1.125 GHz grade's views into build/views/ and ``make grade-views`` the
1.25 GHz grade's into build/views_1g25/, named ``kemenche_gdm_1g25``. The
small text views are also kept in views/, and the whole sign-off run of
each grade checks that they equal what the committed sources build.
Figures below come from the 2.2 layout (run 44), the clock figures from
``make clock-report`` on it, unless a run is named.

Release 2.2 and release 2.1
---------------------------

Release 2.2 mends four faults of release 2.1's framer and GMP demapper
(doc/release.rst, section Release 2.2). It keeps release 2.1's outline,
pins, macro placement, boundary buffers, supply straps, spare cell
clusters and scan chain ports, and its abstract LEF equals release 2.0's
and 2.1's byte for byte. The register map (0x0200) and every latency are
unchanged. The netlist, the placement, the GDS below M8, the SPEF and the
timing models are new. A chip that holds release 2.1 must:

- replace the GDS, netlist, SPEF, timing models and constraints with those
  of its grade, and time the block again from them;
- take the new clock arrivals below. The core tree's mean insertion is
  208.6 ps at SS and 124.1 ps at FF, against release 2.1's 210.6 and 124.9
  ps and release 2.0's 212.1 and 124.3 ps;
- check its wires at the packet stream outputs, whose hold margin at SS is
  145.4 ps, against 157.0 ps in release 2.1 and 151.0 ps in release 2.0,
  and at the pass-through inputs, whose setup margin at 1.25 GHz is 2.2 ps
  smaller than release 2.1's (`Wiring to the pins`_).

Release 2.1 and release 2.0
---------------------------

Release 2.1 keeps release 2.0's outline, pins, macro placement, boundary
buffers, supply straps, spare cell clusters and scan chain ports, and its
abstract LEF equals release 2.0's byte for byte (``make release-layout``
compares the layout with release 2.0's). The function, the register map
(0x0200) and every latency are release 2.0's. Inside, 14 macro clock gates
and 147 register clock gates stop the clocks of what does not load, so the
netlist, the placement, the GDS below M8, the SPEF and the timing models
are new. A chip that holds release 2.0 must:

- replace the GDS, netlist, SPEF, timing models and constraints with those
  of its grade, and time the block again from them;
- take the new clock arrivals below. The core tree's mean moved by 1.5
  ps (210.6 ps at SS against 212.1, 124.9 ps at FF against 124.3) and its
  reference register's arrival by at most 3.7 ps, so a chip tree balanced
  to release 2.0 stays within a few ps there. ``rx_clk2`` now arrives 15.9
  ps earlier at SS, as early as the other lanes;
- check its wires at the pass-through outputs, whose setup margin at SS is
  5.2 ps smaller than release 2.0's (`Wiring to the pins`_);
- take the lower power of `Power`_ for its own budgets. The IR analysis
  still takes the specification's fixed macro power, so the chip's grid
  needs no change.

Release 2.0 and release 1.3
---------------------------

Release 2.0 keeps release 1.3's outline, site, every pin's name, layer,
position and size, the macro placement, the boundary buffers, the supply
straps and the 20 scan chains. Its abstract LEF equals release 1.3's byte
for byte, so a chip floorplanned and routed with release 1.x takes release
2.0 in the same place with the same pins and straps (``make
release-layout`` compares the layout with release 1.3's). Everything
inside the block is new: a new RTL (register map 0x0200, with the ring
status fix in the logic and ``FRAME_CYCLES``, see `Resets`_), a new
netlist and placement, and so a new GDS below M8, new SPEF and new timing
models. A chip that holds release 1.3 must therefore:

- replace the GDS, netlist, SPEF, timing models and constraints with those
  of its grade, and time the block again from them;
- balance its clock tree to the block's clock pins against the new
  arrivals below, which moved by up to 17 ps (``rx_clk2``);
- on the 1.25 GHz product, write ``FRAME_CYCLES`` after every core reset,
  and keep the chip's wire to the pass-through and packet inputs within
  the block's smaller margin (`Wiring to the pins`_);
- take the 1.25 GHz grade's macro power for its own IR analysis (`Power`_).

The spare cell clusters stand in the same 54 regions with the same cells,
at spots up to 9.8 um from release 1.3's, and two spare flops of the lane
and ring clocks moved to other clusters with the registers that they
serve.

Outline
-------

The die is 246.996 x 165.510 um with its origin at the lower-left corner,
and the core is inset by 1.08 um on each side. The block uses M1 to M7.
M8 and above are free for the chip, apart from the via stacks that feed
the block's supply (see `Power`_). Signal pins lie on the die edge, 0.4
um long, on M4 on the west and east edges and on M5 on the north and south
edges.

Pins
----

========  ==================================  =====  ================  ======================
Edge      Pins                                Layer  Pitch             Faces
========  ==================================  =====  ================  ======================
west      ``rx_data0`` to ``rx_data3``,       M4     0.096 to 0.144    DSP lanes
          ``rx_clk0`` to 3, ``rx_rst_n0``            um, lane 0 at
          to 3, scan chains 0 to 3                   the north
north     ``pt_in_data``, ``pt_in_ctrl``      M5     0.576 um          traffic manager
south     ``pt_out_data``, ``pt_out_ctrl``    M5     0.576 um          mapper
south,    ``ring_*``, ``core_clk``,           M5     0.576 um          register ring, test
centre    ``core_rst_n``, ``test_mode``,
          ``scan_en``, scan chains 4 to 19
east      ``pkt_*``                           M4     0.192 to 0.240    packet sink
                                                     um
========  ==================================  =====  ================  ======================

The pass-through pins in and out are at the same x positions (60.828 to
212.316 um), so a chain of blocks north to south lines them up. Lane
``L`` keeps to its quarter of the west edge, about 41 um from y = 1.2 um
(lane 3) to 164.4 um (lane 0), but its pins leave out the 32 um beside
its FIFO macro: half of them lie above it, with the clock and reset
last, and half below it. The packet stream lies on the east edge between
the link macro and the bank row, from y = 45.2 to 74.9 um. The core, ring
and test pins lie midway between pass-through pins on the south edge,
from x = 102.6 to 143.5 um, with ``core_clk`` at x = 123.324 um.

Every pin but the six clocks drives, or is driven by, one BUFx4 of the
block's own that stands within 3 um of the pin, so each port net is a
stub of at most 3 um and 0.35 fF. The clock pins lead straight to the
roots of their trees.

Clocks
------

=========  ==================  =====================  =====================  =====================
Clock      Period              Insertion at SS (ps)   Insertion at FF (ps)   Skew SS / FF (ps)
=========  ==================  =====================  =====================  =====================
core_clk   888.8 ps or 800 ps  185.6 to 219.0         112.1 to 132.9         33.4 / 20.8
rx_clk0    2289.3 ps           70.5 to 98.0           38.4 to 52.8           27.5 / 14.4
rx_clk1    2289.3 ps           76.9 to 103.1          42.3 to 56.0           26.2 / 13.7
rx_clk2    2289.3 ps           74.6 to 102.4          40.9 to 55.8           27.8 / 14.9
rx_clk3    2289.3 ps           69.9 to 97.0           38.3 to 53.0           27.1 / 14.7
ring_clk   10 ns               87.2 to 95.3           51.1 to 55.2           8.1 / 4.1
=========  ==================  =====================  =====================  =====================

The core tree's mean insertion over all its 12,645 sinks, registers and
macro clock pins, gated or not, is 208.6 ps at SS and 124.1 ps at FF,
against release 2.0's 212.1 and 124.3 ps. The 14 gated macro clock pins
stand behind their own gates, which the tree balances like leaf buffers,
and the 3,561 gated registers behind 149 gates of 8 to 172 registers each.

Insertion runs from the clock pin to the registers' and macros' clock
pins. The port budgets below count from the mean arrival at the
registers, which the Liberty models carry in their arcs, so the chip
balances its own tree to each clock pin against these figures. The six
clocks are asynchronous to each other and need no balancing between them.
The core clock pin is at the middle of the south edge because the
tree's farthest sinks are about 240 um away.

Port budgets
------------

The budgets are delays outside the block, counted from the mean clock
arrival at the block's registers, with a BUFx2 driving every input and 10
fF on every output.

The chip's shares in ns are the same in both grades, so the block's
share of a core clock interface is 86.1 ps smaller at 1.25 GHz (88.8 ps of
period and 2.7 ps less setup uncertainty).

===================  =========  ==================  ==================
Interface            Clock      Chip's share (ps)   Block's share (ps)
===================  =========  ==================  ==================
lane inputs          rx_clkN    920 in              the rest of 2,289.3
pass-through in      core_clk   490 in              the rest of 888.8
                                                    or 800
pass-through out     core_clk   445 out             the rest
``pkt_ready``        core_clk   400 in              the rest
packet stream out    core_clk   400 out             the rest
ring in and out      ring_clk   4,000 each way      the rest of 10,000
``test_mode``,       core_clk   177.76 in, or 160   the rest
``scan_en``                     at 1.25 GHz
``scan_in``,         the         a fifth of the      the rest
``scan_out``         chain's     period each way
                     clock       (457.86 lanes,
                                 2,000 ring,
                                 177.76 or 160
                                 core)
===================  =========  ==================  ==================

Hold at every input assumes no delay outside (``-min 0``). The ring runs
below the core's speed by design. In shift every clock has a period of 10
ns and every budget is 2,000 ps. The stand-alone constraint files in
views/, one for each mode and corner, hold every clock, budget, load and
exception as numbers, and each budget counts from a named register at the
mean clock arrival of that corner.

There is a Liberty model for each grade, mode and corner (Hand-off views,
section "Timing model"). The models have no inner pins, so a top that
times them counts each budget from the block's clock pin and adds the
arrival of the reference register behind that pin, late for ``-max`` and
early for ``-min`` (taken off for outputs). The arrival behind the pin excludes the
delay of whatever drives the pin, because the top's arrival at the pin
already holds its own driver. The models carry the clock tree in their
arcs but not the 5% derates on their clock-to-output arcs, which a top
applies to the model as to its own cells. The arrivals below were read
from the hand-off netlist and parasitics of release 2.2 with the derates of
the hand-off SDC, from the clock port's load to the reference register,
and are the same for both grades (run 44). ``make trial-top`` and ``make
grade-trial-top`` write them for the current views in
build/trial_top/timing/ and build/trial_top_1g25/timing/.

=========  ===================  ===================
Clock      SS early / late      FF early / late
           (ps)                 (ps)
=========  ===================  ===================
core_clk   177.1 / 208.8        107.5 / 124.9
rx_clk0    53.6 / 64.2          30.3 / 35.7
rx_clk1    56.9 / 67.5          32.2 / 37.6
rx_clk2    55.9 / 66.6          31.5 / 36.9
rx_clk3    53.7 / 64.6          30.6 / 36.0
ring_clk   74.2 / 87.1          44.2 / 51.2
=========  ===================  ===================

Timed under the hand-off constraints of its grade, every port of each
model lies within 2% of its clock's functional period below the flat
block's slack (17.8 ps on ``core_clk`` at 1.125 GHz and 16.0 ps at
1.25 GHz, 45.8 ps on the lanes, 200 ps on ``ring_clk``) and at most 2 ps
above it, in both modes and at both corners (``make timing-model-check``
and ``make grade-view-checks``, run 46). The shift-mode models are
written with the resets as free inputs that have no arcs, where the shift
constraints hold them at 1: with them held, the model writer gave the ports
whose paths pass a synchronous-reset gate setup arcs up to 2.25 ps short.
A top's shift mode may hold the resets at 1 with these models.
Every port but the clocks has a fixed buffer beside its pin, so the model
sees each port net as it is.

Wiring to the pins
------------------

The budgets assume the driving BUFx2 at the pin, so the chip's share
includes its own wire to the pin. With no such wire the block meets them
with the margins below (trial top without the top's wires, runs 39 and
44), and the chip's wire must fit in the setup margin at SS. Release
2.0's margins are in brackets. The hold margins are the same at both
grades.

=====================  ===============  ===============  ===============  ===============
Interface              setup at SS,     setup at SS,     hold at SS       hold at FF
                       1.125 GHz        1.25 GHz
=====================  ===============  ===============  ===============  ===============
pass-through inputs    142.1 (138.7)    56.0 (52.6)      71.2 (42.5)      26.2 (17.1)
``pkt_ready``          144.3 (136.6)    58.2 (50.5)      84.5 (62.2)      43.5 (27.7)
pass-through outputs   203.2 (202.7)    117.1 (116.6)    140.5 (102.1)    65.1 (50.4)
packet stream out      239.5 (223.5)    153.4 (137.4)    145.4 (151.0)    68.0 (65.8)
=====================  ===============  ===============  ===============  ===============

The layout's repairs aim at release 2.0's margins at these four
interfaces. Every margin in the table is at or above release 2.0's except
the packet stream outputs' hold at SS, which is 5.6 ps below it, while at
FF it is 2.2 ps above.

The trial top of run 20 measured the cost of wire driven by a BUFx2,
unbuffered unless said otherwise, at SS on the layout of commit b41b1c9:

=============================================  ===========  ===========  ==========
Wire                                           Length (um)  Cost (ps)    per 100 um
=============================================  ===========  ===========  ==========
to pass-through inputs, straight, in the open  125          61 to 68     48 to 55
to pass-through inputs, in the open            245          144 to 161   59 to 66
to ``pkt_ready``, in the open                  262          133          51
to ``pkt_ready``, in a 10 um packet channel    55 to 61     31 to 75     56 to 123
to pass-through inputs, in a bundle of 600     66 to 223    58 to 339    67 to 159
repeated, on the placement estimate            217 to 262   162 to 180   66 to 83
=============================================  ===========  ===========  ==========

Repeaters gained nothing on open wire of these lengths and halved the
cost in the bundle. At 1.125 GHz a pass-through input or ``pkt_ready`` may
therefore lie about 200 um of open wire from its driver, which leaves 20
to 40 ps of the block's margin at SS. At 1.25 GHz the margin allows only
about 80 um. The trial top of three instances at 1.25 GHz, whose wire
from a top port to a pass-through input costs up to 42.5 ps at SS, with
the input's slower slew on top, missed setup there by 7.7 ps at SS (5.2
ps on release 2.1, 6.0 ps on release 2.0), and met it at every other port,
in both modes and at both corners (run 44). At 1.125 GHz it meets setup by
78.4 ps and hold by 36.5 ps. Wire in a dense bundle or a
narrow channel costs up to twice as much and must be kept short.

The budgets alone, without the block's margin, leave 490 + 445 - 888.8 =
46.2 ps at 1.125 GHz, and 135 ps at 1.25 GHz, for the wire from one
instance's pass-through output to the next one's input, together with the
skew between their core clock pins.
Chained instances should stand in one column in the same orientation, the
pass-through outputs on the south edge of one straight above the
pass-through inputs on the north edge of the next, so that each net
crosses only the channel between rows (74.49 um at rows 240 um apart,
about 40 ps unbuffered). That leaves about 6 ps for the skew, and
anything more rests on the block's own margin, which the budgets do not
promise. No pass-through edge should face an instance that it does not
connect to, because its nets then run along the channel, where the
trial's first arrangement lost up to 339 ps (run 20).

The clock net to the clock pin sets the slew that the model's setup and
hold arcs see, so each clock pin should be driven from close by. A core
clock pin 125 um of unbuffered wire from its driver lost its pass-through
inputs 14 ps of hold at SS and 7 ps at FF (run 20).

Resets
------

Each domain has its own asynchronous, active-low reset, which may come
alone at any time and must last eight cycles of its clock. A reset is
taken in at the third rising edge of the domain's clock after the port
falls and released at the fourth after it rises. What each reset does
alone, and what the other domains see, is given in the interface
document, section "Resets". In short, a lane reset drops that lane's
lock and the core realigns without it, a core reset stops the data path,
empties the queues and refuses ring accesses until ``core_ready`` returns,
and a ring reset loses the commands in transit. A write or read whose W3
meets the ring node's reset edge is not performed, and its W3 leaves
with bit 0 clear (interface document, Register ring), so ring software
sends a command again whenever bit 0 is clear. From release 2.0 on, the 1.25 GHz product writes
``FRAME_CYCLES`` with 1,460 after every core reset, before the lanes come
in frame, because the register returns to the 1.125 GHz grade's 1,314.
Until that write its loss of frame comes after 21.6 frames and its frame
start wait after 1.80. The chip may release the
six resets in any order, and a lane clock may start before or after its
reset ends.

The chip times nothing on the reset ports. In mode ``func`` each one
reaches only the asynchronous clear of its domain's release synchronizer,
whose two stages and two more retiming stages take the edge in on the
domain's clock, so the chip need not align it with any clock:

===================  ============  ===================  ==========================
Port                 Domain clock  Chip's timing        In mode ``shift``
===================  ============  ===================  ==========================
``core_rst_n``       core_clk      none                 held at 1
``ring_rst_n``       ring_clk      none                 held at 1
``rx_rst_n0`` to 3   rx_clk0 to 3  none                 held at 1
===================  ============  ===================  ==========================

Inside the block each reset port reaches its synchronizer within 700 ps,
with clock latency ignored, which the block's own sign-off holds. The
models have no arc on the reset pins. The hand-off constraints give the
ports no input delay and no hold check and keep the block's 700 ps bound,
which ends inside the block, so a top that reads them around the model
leaves that bound out and finds nothing to time there.

Power
-----

The block has one supply, VDD at 0.7 V, and ground VSS. Its supply pins
are 68 M7 straps of each net, 0.544 um wide, every 3.6 um across the
width, running the full height of the core. The chip must provide:

- M8 straps east to west, one VDD and one VSS every 40 um, with VDD and
  VSS 20 um apart;
- each instance placed with its centre line 10 um above a VDD strap and
  10 um below a VSS strap, which puts VDD straps at y = 32.755, 72.755,
  112.755 and 152.755 um and VSS straps at y = 12.755, 52.755, 92.755 and
  132.755 um from the block's origin;
- a via array at every crossing of those M8 straps with the block's M7
  straps of the same net.

With that grid, and the chip's drop down to M7 counted in the chip's
share, the block's own static drop is 0.91% on VDD and 0.87% on VSS at
1.125 GHz, and 0.95% and 0.91% at 1.25 GHz with the macro power scaled
with the clock (run 44), against 1.49% and 1.40%, and 1.61% and 1.52%, in
release 2.0. With the M8 rows at 20 and 40 um from the origin
instead, the same grid read 1.20% and 2.33% on the layout of run 14. The
specification's limit is 3%.

On the workload run of the testbench at TT, each grade at its own core
clock, the block draws, by class of cell, with release 2.0's figures in
brackets (run 44):

================================  ===============  ===============
Class                             1.125 GHz (mW)   1.25 GHz (mW)
================================  ===============  ===============
8 buffer banks                    2.2 (25.3)       2.1 (27.9)
4 lane FIFOs                      8.3 (17.4)       8.3 (18.7)
descriptor and link macros        0.8 (6.3)        0.8 (7.0)
clock gates                       0.5 (0.0)        0.5 (0.0)
scan flops                        15.6 (18.9)      17.0 (20.8)
clock tree buffers                7.1 (7.0)        7.9 (7.7)
other buffers and logic           5.4 (5.3)        5.7 (5.5)
fixed macro power                 32.0             35.6
total                             71.9 (112.1)     77.9 (123.4)
twelve instances                  about 0.86 W     about 0.93 W
================================  ===============  ===============

The macros' figure is their Liberty power at the workload's activity and
the power that the specification adds for each macro (3 mW a bank, 1.5 mW
a lane FIFO, 1 mW a 256x32 macro at 1.125 GHz, and 3.34, 1.67 and 1.12 mW
at 1.25 GHz). The Liberty views charge every clock edge the same energy,
so the saving on the stopped macro clocks is an estimate. The workload's
packets of 64 bytes use banks 0 to 3 only, so a traffic mix of longer
packets clocks more banks. Leakage is 1.8 mW in both grades.

SRAM views
----------

The SRAMs are the kit's fakeram macros (``fakeram_256x128`` for the eight
banks, ``fakeregfile_64x64`` for the lane FIFOs and ``fakeram7_256x32`` for
the descriptor and link memories). Their Liberty views are typical only,
so every path through a macro carries a 10% derate each way in place of
5%, and their power is an estimate. The kit has no layout for any of the
three, so the GDS holds each macro as an empty cell of its name, which the
chip replaces with the memory's layout or treats as a black box in DRC and
LVS. The block's own DRC and LVS runs treat them so.

Scan
----

Twenty chains, each within one clock domain. Chains 0 to 3 are the lanes'
(122 flops each, rx_clk0 to 3, ports on the west edge), chain 4 is the
ring's (82 flops) and chains 5 to 19 are the core's (682 to 903 flops),
ports on the south edge. The scan flops have QN outputs, so a chain
inverts its data an odd or even number of times; the flush test in the
project knows each chain's parity. In functional mode ``test_mode`` and
``scan_en`` must be 0. In shift both are 1, every clock runs at 100 MHz
at most and every reset port must be held at 1. ``scan_en`` is the test
enable of every clock gate, so in shift every gate is open and the chains
shift as in release 2.0. The registers of one gate follow each other in
their chain.

The open-source timer passes no rising edge through a clock gate whose
test enable is held at 1. A top that times the block flat in mode shift,
from its netlist and the shift constraints, therefore sees the 3,561
gated registers without a clock. The timing models and hand-off
constraints were written by a timer that times them, and so does the
block's sign-off, so a top that takes the models is unaffected. A flat
session in that timer may leave ``scan_en`` free in shift, as the trial
top does for its clock arrivals.

Routing keep-outs
-----------------

The block uses M1 to M7 over its whole area, and the chip must not route
over it below M8. On M8 the chip's supply straps and their via arrays down
to M7 may lie anywhere over the block, and chip signals may use the M8
tracks between them. The pins are the only connections on the die edge.
There is no keep-out ring, so the chip needs no channel between
instances for the block's sake, but the pass-through and lane pins face
their neighbours directly and should be abutted or routed straight.

Twelve instances
----------------

Twelve instances take about 0.49 mm2. Each needs its own six clocks and
resets. The instances share nothing inside the block, so any number can
be reset or stopped on its own.

Placed side by side in a row, the east-edge packet stream of one faces the
west-edge lanes of the next. Mirroring alternate instances about the y
axis (MY) pairs like with like instead: the packet streams of a pair face
each other, and the lanes of one pair face those of the next. Either way
the facing edges need a routing channel for the sink's and the DSP's
wiring. In the trial top of run 20 a channel of 10 um between a mirrored
pair, with 5 um round the instances, carried both packet streams (272
nets) to the south edge. The packet pins stand 0.192 to 0.24 um apart on
the layout of commit b41b1c9, and a 6 um channel no longer routed clean. A
channel of 5 um between the lanes of an MY copy and those of a plain copy
to its east carried 544 lane nets, with the top's ports three tracks
apart, and 3 um did not route clean. A mirrored copy reverses the order of
its north and south pins along the edge (``pt_in_data[0]`` moves to the
east end), so mirrored and unmirrored copies in one column do not line up
their pass-through pins.

MY leaves y unchanged, so a mirrored copy stays on the M8 strap rows of
`Power`_. Mirroring about the x axis (MX) also meets the rows' rule, but
brings the chip's VDD straps to the block's own y = 12.755 + 40k um, where
the IR analysis fed VSS, so the drop of an MX copy has not been analysed.

The origin of every instance lies 32.755 um below a chip VDD strap. The
pins must also stay on the chip's M4 and M5 tracks, 0.048 um apart and
0.012 um from the chip's origin as in the kit, so the origin of an
unmirrored copy lies on a multiple of 0.048 um in x and y, and that of an
MY copy 0.036 um past such a multiple in x, because the block is 246.996
um wide. Rows of instances therefore stand a multiple of 120 um apart, the
least common multiple of the strap pitch and the track pitch: 240 um for
this block where the rows overlap in x, which leaves a channel of 74.49 um
between rows, and 120 um for an instance that stands clear in x of the row
below. At 200 um, the nearest pitch on the strap rows alone, a row holds
either its pins on the tracks or its straps on the rows, and the trial top
of run 20 found its second row's straps 32 nm off. Flat timing of a top
with twelve instances should allow about 5 ps of hold margin beyond the
block's own, for the difference between block and flat extraction.
