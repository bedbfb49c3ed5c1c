Run 12: static IR drop
======================

The first whole sign-off run failed the IR check on both rails, against the
specification's 3% (21 mV at 0.7 V):

::

    fail drop/VDD: 5.17 % (at most 3), 36.2 mV at u_lane_fifo0.u_macro
    fail drop/VSS: 6.83 % (at most 3), 47.8 mV at u_lane_fifo0.u_macro

The grid is fed only at the 24 M7 points of each rail where the chip's M8
straps cross, 40 um apart, so about 5 to 7 mA enters each point. The per-segment
currents of that run put 40% of the grid's I2R loss in M7 and 31% in M6, where
a single 0.544 um M7 strap carried up to 6.1 mA away from each feed point and
met an M6 strap only every 5.4 um. Another 12% was lost in the two-cut M5 to M6
vias, which passed up to 1.5 mA each next to the macros. The analysis draws a
macro's current at its centre line, and the lane FIFOs and 256x32 macros had
their nearest VDD M5 strap 2.4 to 3 um away, along M4 pin stripes 0.096 um
wide. Both the spreading from each feed point and the macro connections had to
change.

Changes
-------

=====================  ================================  ============================================
Item                   before                            after
=====================  ================================  ============================================
M6 straps              0.288 um, pitch 5.4 um            0.544 um, pitch 2.5 um, a VSS and a VDD
                                                         strap 0.625 um either side of each feed row
M7 straps              0.544 um, pitch 10.8 um           0.544 um, pitch 3.6 um
M5 to M6 vias          1 x 2 cuts                        8 x 2 cuts (follows the M6 width)
M6 to M7 vias          4 x 7 cuts                        7 x 7 cuts
lane FIFO and 256x32   M5 pitch 5.4 um, VDD 2.4 um from  M5 pitch 2.7 um, VDD on the centre line
macros                 the centre line
banks                  M5 pitch 5.4 um                   unchanged
=====================  ================================  ============================================

Before the flow was run, each grid was rebuilt on the routed layout of the
failing run and solved with the sign-off's own IR script and the regenerated
feed points. That rebuild read 5.00% and 6.59% on the old grid, close to the
sign-off figures. The tries, worst drop on VDD and VSS:

=========================================================  ===========  ===========
Grid                                                       VDD          VSS
=========================================================  ===========  ===========
as built                                                   5.00%        6.59%
M6 0.544 um at 5.4 um                                      4.08%        5.01%
M6 0.544 um at 5.0 um, pair at +-0.32 um, M7 at 5.4 um     3.81%        7.11%
same, pair at +-0.6 um, narrow macros at 2.7 um            3.51%        3.61%
M6 at 4.0 um                                               3.14%        3.09%
M6 0.288 um at 2.0 um, pair at +-0.5 um                    2.86%        2.81%
M6 0.416 um at 2.0 um, M7 at 3.6 um                        2.20%        2.76%
M6 0.544 um at 2.5 um, pair at +-0.625 um, M7 at 3.6 um    2.19%        2.37%
=========================================================  ===========  ===========

With the M6 vias 0.32 um from a feed point (third row), the analysis merged
the feed node into the via, and 12 of the 24 VSS feed points carried no
current. At 0.5 um this still happened for 4 VSS points on two of the grids.
At 0.6 um and more every point carried current on every grid tried. The fourth
row was run through the whole flow and signed off at 3.65% and 3.75%, both at
``u_lane_fifo1.u_macro``, so the rebuild reads about 4% low. A denser M7 alone
gained little (3.14 to 2.89% on VDD). The lane FIFOs stayed the worst point
on every grid until the M6 pitch came down to 2.5 um, because their current
crosses 15 um of M6 from the feed column at x = 20 um.

Result
------

The last grid ran through the flow from the pins checkpoint to the GDS, and
the sign-off's grid, power and IR checks passed on it (111.8 mW)::

    drop/VDD: 2.3221 % (at most 3), 16.3 mV at u_lane_fifo1.u_macro (5.26, 103.104)
    drop/VSS: 2.4776 % (at most 3), 17.3 mV at u_lane_fifo0.u_macro (5.26, 143.952)

The sign-off then reports its pending rows for ``drop/VDD`` and ``drop/VSS``
as stale, and they must be removed.

=============================  ======================  ======================
Figure                         before (sign-off run)   after
=============================  ======================  ======================
IR drop VDD                    5.17%, 36.2 mV          2.32%, 16.3 mV
IR drop VSS                    6.83%, 47.8 mV          2.48%, 17.3 mV
setup WNS slow (ps)            43.8                    34.1
hold WNS slow / fast (ps)      29.9 / 12.2             29.3 / 12.2
setup WNS fast (ps)            242.9                   233.1
gcell edges over derated       5, none short           66, none short
capacity
router violations              0                       0
global route wire length (um)  583,250                 610,617
=============================  ======================  ======================

The M6 straps now cover 44% of their layer and the M7 straps 30%, against
about 11% each before. Global route found the M6 resource down by half. It ended with no edge short of tracks, but with its tightest area at
(119.7, 150.5) um over the second bank pair, at 111% of what detailed routing
can fill, where the pass-through nets cross. Detailed routing and the ECO
finished with no violation.

The feed points move with the M7 straps: the strap nearest each 40 um column
is now at x = 18.2, 61.4, 101.0, 140.6, 180.2 and 219.8 um on VDD, so
``signoff/kemenche_gdm.sources.toml`` must be regenerated from the final DEF.
The M6 offset is tied to the feed rows at die y = 20 + 40k um and must change
with the core margin or the die height.

This run started from the pins checkpoint and scripts of the previous
outline. On the frozen outline, with the current scripts, whose route stage
stops on any gcell edge over its derated capacity, the same grid stopped at
global route::

    route: 3 gcell edges over their derated capacity
    Error: route.tcl, 124 global route left 3 gcell edges over their derated capacity (congestion.rpt)

All three are on M6, the tightest area at (119.7, 161.9) um on the north edge
above the second bank pair, at 105%. The grid therefore cannot be taken as it
is. Its M6 share has to come down over the bank row, or the pass-through
nets there have to leave M6.

Not checked
-----------

The full DRC deck and LVS were not run on this layout. The router's own
checker and the sign-off's routing check found no violation. The sign-off's
slack check failed in mode ``shift`` at SS by 84 ps, on the ``core_rst_n``
max-delay paths. The flow's own shift check on the placement reads -141 ps
with the old grid as well, so that miss does not come from the grid. PDN-0195
warnings (48) report M5 to M6 vias removed where an M6 strap ends on a macro
edge. Every supply pin stays connected.

The main flow keeps its grid until the M6 share over the bank row comes
down, so the IR rows stay in signoff/pending at the whole run's figures.
The whole sign-off run of the main flow's own layout at commit 536267a
(run 11) passed slack in both modes, so the shift miss above belongs to
this trial layout.
