Run 10: overflow at the north edge of the bank row
==================================================

On the four-queue netlist, global route ended with five gcell edges over
their derated capacity and none short of tracks. Four of them lay in the top
gcell row (y 164.73 to 165.51 um), which is the 1.1 um strip between the
banks' north edge and the die edge. The fifth lay over bank 0 at y 158.5 um.
The congestion was horizontal in every case::

    violation type: Horizontal congestion
        comment: capacity:31 usage:33 congestion:2
        bbox = (57.5700, 164.7300) - (58.1400, 165.5100) on Layer -

The banks obstruct M1 to M4. Over the row, M6 is the only east-west layer,
and the strip above it adds M2 and M4. The route guides showed the strip
full on all three layers along the whole row, and M6 over the banks full in
the top 15 um of the row.

Two groups of nets filled it. The first was the pass-through input. The
port buffers are added after global placement and are legalized beside
their ports. For the north ports, the nearest free rows are the tops of the
bank channels and the rows west of bank 0, so 229 of the 264 ``pt_in`` nets
ran east or west along the strip to reach their buffer. The nets then ran
back and down to stage 1 under the bank row. For example, ``pt_in_data[132]``
has its port at (152.3, 165.1), its buffer was at (172.1, 163.8), and its
register is at (153.6, 77.9). The second group was the read data of bank
pair 0. Of the 128 registers of ``u_queue_reader.channel_data[0]``, 101 were
placed west of bank 0 at y 150 to 164 um, while their input mux lies in the
first channel and their loads lie in the first two channels. Their nets
therefore crossed bank 0 at its north end.

Each change below was judged at global route and kept only if it helped.

==============================================  ====================  ==========================================
Change                                          edges over derated    where
                                                capacity at the end
==============================================  ====================  ==========================================
none                                            5                     strip above the row at x 57.6, 86.1,
                                                                      168.7 and 216.0 um, and over bank 0
pass-through input buffers moved beside the     2                     west end of bank 0, over the bank at
registers they feed                                                   y 160.7 um and in the strip above it
the same, with an M6 adjustment of 0.15 in      4                     west end of bank 0, tightest area at 107%
place of 0.25
soft blockage as wide as a channel west of      6                     channel mouths in the strip above the row
bank 0, alone
the buffers moved and the blockage              0
==============================================  ====================  ==========================================

Moving the buffers took the pass-through out of the strip. Every ``pt_in``
net now runs straight down over the banks on M5 to a buffer beside its
register, as the floorplan intends. The M6 adjustment was dropped. The
placer reads the adjustments too, so the placement changed, and the overflow
at the west end of bank 0 grew. The blockage west of bank 0 keeps the rows
against the bank's pinless side clear during global placement. With it, 46
of the pair's read registers are placed in the first channel (27 before),
and the rest lie 12 um further west. The blockage alone does not help,
because the pass-through buffers still fill the channel mouths.

Both changes together reached detailed routing with no edge over its
derated capacity. The router left no violation and no antenna fault. Timing
is read on the extracted layout at the slow corner for setup and at the fast
corner for hold:

=============  ===============  ===============  ===============  ===============
Stage          setup WNS (ps)   hold WNS (ps)    setup WNS (ps)   hold WNS (ps)
               before           before           after            after
=============  ===============  ===============  ===============  ===============
placement      55.5             -4.2             28.3             -4.4
global route   34.7             10.0             29.2             10.2
detail route   43.9             4.2              42.3             5.8
hold ECO       43.8             12.2             42.3             12.3
=============  ===============  ===============  ===============  ===============

Setup TNS is 0 at every stage. At the hold ECO, 1,196 cells were new or
resized and 2,361 nets were routed again, again with no violation.

=============  ======  =======  ======  =====  ======  ==========
Cells          logic   buffers  scan    hold   clock   area (um2)
=============  ======  =======  ======  =====  ======  ==========
before, GR     37,185  2,333    13,047  1,525  460     8,884
after, GR      37,344  2,127    13,047  1,823  409     8,921
before, ECO    37,185  2,333    13,047  2,430  460     8,953
after, ECO     37,344  2,127    13,047  2,751  409     8,997
=============  ======  =======  ======  =====  ======  ==========

There are 104 more hold buffers ahead of the stage 1 registers than before
(306 against 202), because the pass-through path from the north pins is now
shorter. The clock and Gray bus reports pass on the final layout (core_clk
skew 42.1 ps at the slow corner and 25.9 ps at the fast one), and SLVT cells
are 2.9% of the standard cells.

The route script now stops the stage when the final global route leaves any
gcell edge over its derated capacity. It keeps the layout aside as
``global_route_overflow.odb``. On the placement of the previous runs it
stopped with five edges, as it must.

The margin at the west end of bank 0 is thin. The top gcell row there
carries 27 to 28 of its 31 tracks, and M6 over the bank is full at y 160 um.
A netlist change that adds read logic to the first pair may bring the
overflow back there. Sign-off was not run on this layout. All stages ran
with six threads. Global placement with six threads gave the same checkpoint
as the flow's default of eight.
