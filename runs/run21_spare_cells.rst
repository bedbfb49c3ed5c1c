Run 21: spare cells
===================

Spare cells were added to the layout of release 1.0 for release 1.1, as the
specification's section on spare cells describes: 54 clusters of ten gates,
one or two scan flops and a tie, 604 spare cells and 54 ties in all. The
flow ran from the floorplan to the final stage at commit b102728 with
``FLOW_THREADS=4``. The figures before are those of the release 1.0 layout
(commit f5e9e0d) in the same build folder and, for sign-off, run 16.

The spare check passed on the final netlist and DEF::

    54 clusters in 54 regions with rows of 96, 540 spare gates, 64 spare flops, 54 ties
    spare flops by clock: core_clk 54, ring_clk 2, rx_clk0 2, rx_clk1 2, rx_clk2 2, rx_clk3 2
    604 spare cells of 55472 cells without taps and fill, 1.09%
    SPARES PASS

``make check-spares-test`` took the first spare AOI22 out of a copy of the
netlist, and the check refused it with exit 1::

    check spares: spare_c00r0_aoi22x1_0 is missing from the netlist
    check spares: spare_c00r0_aoi22x1_0 is in the DEF but not in the netlist
    check spares: cluster c00r0: 0 AOI22x1_ASAP7_75t_R, where the mix states 1

Global route at the GFP CRC
---------------------------

With clusters of two rows at the centre of each region, global route left
two gcell edges over their derated capacity, and with the cluster moved to
the spot with the least cell area near the centre it left one. All lay at
the east edge of the GFP CRC patch (x 179 to 180 um, y 25.7 to 29.1 um),
the hot spot of run 7, 8 um and more from the nearest spare::

    violation type: Horizontal congestion
        comment: capacity:14 usage:15 congestion:1
        bbox = (179.5500, 25.6500) - (180.1200, 26.2200) on Layer -

The nets over the edge were the patch's own. The spares move the clock tree
and the repairs everywhere, and the patch has no track to spare. Choosing
the spot with the fewest signal pins instead of the least cell area still
left one edge there. Clusters of three and of four rows both routed with
no edge over the derated capacity. Four rows were kept, about 2 by 1.3 um
after legalization, because they keep each tie net shortest. A later change
of the layout can bring the hot spot back.

Slew of the scan enable tree
----------------------------

The first sign-off of the layout with spares failed the electrical check at
SS in both modes::

    fail slew/func/SS: 10 pins over; worst rebuffer463/A 0.3245 ns (at most 0.32)

All ten pins were on one net of the scan enable tree, an INVx1 that drove
nine inverters. Under the case analysis of ``scan_en`` and ``test_mode`` the
router's timer gave that pin 18 ps of slew, and 332 ps with the constants
lifted, so no repair had seen it. Nothing in the flow bounded that slew,
and the release 1.0 layout passed with the tree that it happened to get.
The global route stage now lifts both constants for one more
``repair_design`` after the timing repairs and reads the constraints again.
The pin then reads 64 ps in the flow, and the sign-off's worst slew is
0.2643 ns on another pin.

Clocking of the spare flops
---------------------------

In the first trial of the insertion the flops' clock pins were left
unconnected by a fault of the script, and the detail placement stage
stopped at its own ``check_setup``, which is the basis of sign-off's
constrained check::

    Error: place.tcl, 180 check_setup found gaps: -no_clock

A flop with a tied clock is unclocked in the same way. The flops therefore
hang on their domain's clock port before the tree is built. A tied clock
was not tried through the sign-off command itself.

Results
-------

=================================  =====================  =====================
Figure                             before                 run 21
=================================  =====================  =====================
setup WNS, SS (flow, final)        +33.8 ps               +28.6 ps
hold WNS, SS (flow, final)         +29.1 ps               +31.2 ps
setup WNS, FF (flow, final)        +248.6 ps              +254.7 ps
hold WNS, FF (flow, final)         +12.1 ps               +12.5 ps
setup, func, SS (sign-off)         +38.3 ps (run 16)      +32.4 ps
hold, FF (sign-off)                +11.9 ps (run 16)      +12.3 ps
worst slew, SS (sign-off)          passed (run 16)        0.2643 ns
core skew, insertion, SS           32.1 ps, 222.2 ps      33.7 ps, 230.9 ps
lane and ring skew, SS             29.3 ps, 7.8 ps        28.4 ps, 8.4 ps
cell area (sign-off)               8,915.66 um2           9,020.3 um2
timed endpoints                    55,920                 55,920
spare cells and ties               none                   604 and 54
gcell edges over derated capacity  0                      0
=================================  =====================  =====================

The spare flops' D pins are tied, so they add no timed endpoint. The worst
setup path at SS stays in the GFP delineator (``u_gfp.pack_broken_q[0]`` to
``u_gfp.sync_loss_count[2]``).

In the same build, ``make equiv-ci`` proved the placed netlist with spares
equal to the RTL (exit 0, 19 s), and ``make scan-flush-final`` passed all
20 chains with the 64 spare flops left out by name::

    13042 scan flops on chains, 64 spare scan flops off them, 12 flops without scan
    SCAN FLUSH PASS

``make scan-flush`` and ``make scan-flush-test`` passed on the placed
netlist as well, and so did the layout half of CI that depends on
placement (``flow-ci``, ``equiv-test`` and ``early-ci``). The sign-off command ran with ``--only
structure,crossings,electrical,constrained,clocks,slack,placement -j 4``
and passed all seven, in 31 minutes. Structure flagged no spare, so no
``[[allow]]`` entry was added. A second run with ``--only gatesim,equiv,rtl
-j 4`` passed all three in 21 minutes. Its rtl check notes that 83 of 41,400
compare points (``u_gfp.crc_q`` among them) rest on 20,000 random cycles
rather than a proof. The skew figures are from ``make clock-report``, whose
sinks include the spare flops.

Not checked
-----------

- No metal-only change was tried on this layout. That a routed change
  leaves M1 and the base layers as they are rests on the VIA12 geometry and
  on the router's use of M2 to M7, not on a comparison of two GDS files.
- The whole sign-off run was not made. The GDS and the committed hand-off
  views were not rebuilt from this layout, so the rebuilt check would fail
  until ``make views-update`` is run, and drc, lvs, antenna, ir, power,
  bench, mutants and coverage were not run on it.
- No cluster stands over the bank row, so the logic in the bank channels
  and north of the row is up to 93 um from a spare.
- The check's rule for the regions that take a cluster is the flow's own
  (30% of free rows in the flow's settings), so it cannot find a fault in
  that rule.
