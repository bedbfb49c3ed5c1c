Run 20: the abstract in a trial top
===================================

A trial top was built by ``make trial-top`` from the hand-off views and the
kit's files alone. It was run twice: first on the closing layout (build/views
of commit 9f2cf09, equal to views/ at release 1.0), then on the layout of
commit b41b1c9, which has a fixed buffer beside every non-clock pin, the
lane pins off the FIFO-covered spans, the pass-through pins short of the
south-east macros, the packet pins between the link macro and the bank row
and the bank row 3.5 um below the north edge (build/views of that commit,
not yet copied to views/). Each figure below names its layout. It holds three instances of the block: two
side by side on one strap row, the second mirrored about the y axis (MY),
and the third on the next row above the first. Every signal pin of each
instance has a port of its own on the top's die edge (3,024 ports). The
chip's M8 straps run east to west, one VDD and one VSS every 40 um and 20
um apart, each instance's centre line 10 um above a VDD strap, and M9
straps join the rows. The router routed the signals on M2 to M7 against
the abstract, and OpenSTA timed the top with the Liberty models under
constraints written from the hand-off SDCs, each mode and corner in a
session of its own. From an empty build/trial_top the target took 236 s
(first layout) and 380 s (second) on 4 threads, most of it in the sessions
that read the block's netlist for the reference arrivals.

Results on the layout of commit b41b1c9
---------------------------------------

================================  =========================================
Item                              Result
================================  =========================================
die                               513.992 x 415.510 um (0.214 mm2), margin
                                  5 um, channel 10 um
instance origins                  (5.040, 5.040) R0, (262.020, 5.040) MY,
                                  (5.040, 245.040) R0
M8 to M7 crossings of one net     1,632, every one with a via array,
                                  every strap on its row
global route                      no gcell edge over capacity
detailed route                    0 violations, 0 unrouted nets
router's wiring and rule checks   0 opens, 0 violations
signal wire                       217.2 mm, on M2 to M7 (M4 85.4, M5 21.4,
                                  M6 39.6, M7 68.5)
================================  =========================================

The packet pins now stand 0.192 to 0.24 um apart between y = 45.2 and
74.9 um, where they were spread over 1.6 to 76 um. With the first trial's
2 um margin and 6 um channel the router left 846 violations at the mouth of
the channel (shorts and V4 spacing among the packet nets at the south
edge), and with 2 um and 20 um 486. A 5 um margin with a 10 um channel, a
2 um margin with a 12 um channel and a 10 um margin with a 20 um channel
routed clean, and the first of these is kept.

=====  ======  ===============  ===============  ===============
Mode   Corner  worst setup      worst hold       setup / hold
               (ps)             (ps)             without the
                                                 top's wires
=====  ======  ===============  ===============  ===============
func   SS      -160.1           +10.0            +83.9 / +35.7
func   FF      +116.3           +2.2             +251.9 / +10.2
shift  SS      +6,890.5         +10.0            +7,041.9 / +35.7
shift  FF      +7,313.1         +2.2             +7,387.1 / +10.2
=====  ======  ===============  ===============  ===============

These figures are from the corrected reference arrivals (see `Lanes hold
against run 15`_). The groups that set them::

    u_gdm0:pt_in   setup  -160.055 ps  (+153.008 without the top's wires)
    u_gdm2:pkt_in  setup   -48.757 ps  (+83.948)
    u_gdm1:pt_in   setup    -2.289 ps  (+153.008)
    u_gdm2:pt_in   hold     +9.957 ps at SS, +2.183 ps at FF  (+42.837, +15.089)

As in the first trial, the misses are the top's own port nets. Those of
``u_gdm0`` run from its north pins along the channel between rows to the
west edge, up to about 300 um, and take 313 ps of the 490 ps chip's share.
``u_gdm2:pkt_ready`` runs about 260 um to the east edge through the empty
quarter of the die and takes 133 ps of the 400 ps share. The third
instance's core clock pin is reached through the same channel, which costs
the pass-through inputs 33 ps of hold at SS.

Repeaters
~~~~~~~~~

``make trial-top-repeaters`` builds the same top with rows for its own
cells outside the instances (a 15 um band along the instances' north and
south edges and the margins left free), the block's M1 to M7 grid on them
fed from the M8 straps, and the router's ``repair_design``,
``repair_clock_nets`` and ``repair_timing -setup`` at SS under the top's
functional constraints, then legalization. pdngen left none of that grid
over an instance, which the plan now checks. The repair put 1,837 buffers
on the top's nets. On the placement estimate (M4 and M5 wire values) the
worst setup at SS went from -250.7 to -108.2 ps::

    u_gdm2:pkt_ready     -114.9 ps  top's wire 180 ps of the 400 ps share
    u_gdm0:pt_in_ctrl[5]  -28.9 ps  top's wire 179 ps of the 490 ps share
    u_gdm1:pt_in_data     -18.6 ps  top's wire 162 ps of the 490 ps share

So even repeated, the top's 260 to 300 um from a port to a pin take 35 to
45% of the chip's share, and the inputs that meet without the top's wires
by 84 ps (``pkt_ready``) and 153 ps (``pt_in``) cannot absorb it. The
constraints were left as the hand-off SDC gives them. The cause is the
trial's floorplan, which brings every pin to a die edge, and not the
block: in a chip the pass-through bus runs from one instance's south pins
to the next one's north pins across the 74.49 um channel.

The repeated top does not route clean: the router left 1,232 violations
and 2 wiring faults (shorts on M2 and M4 among the repeaters' nets in the
channel between rows, where about 600 nets run west). A cell padding of
24 sites and a 200 um wire limit brought that to 933, a larger die (margin
10 um, channel 20 um) to 1,366, and the same repeaters without the cells'
grid to 1,095, so the repeaters' pin access within the bundle, not the
grid alone, is at fault. ``make trial-top-repeaters`` therefore fails at
its route check, a listed miss, and the routed timing with repeaters was
not obtained.

Results on the closing layout (commit 9f2cf09)
----------------------------------------------

================================  =========================================
Item                              Result
================================  =========================================
die                               503.992 x 409.510 um (0.206 mm2)
instance origins                  (2.016, 2.016) R0, (255.012, 2.016) MY,
                                  (2.016, 242.016) R0
M8 to M7 crossings of one net     1,632, every one with a via array,
                                  every strap on its row
global route                      no gcell edge over capacity
detailed route                    0 violations, 0 unrouted nets
router's wiring and rule checks   0 opens, 0 violations
signal wire                       209.6 mm, on M2 to M7 only (M4 87.3,
                                  M5 77.4, M6 40.0)
================================  =========================================

The die was sized by its margins. Rows of instances stand 240 um apart
(see below), which fixes the height. Around that, a margin of 2 um on
every side and a channel of 6 um between the two instances of the lower
row routed clean, while a margin of 1 um with a 4 um channel, and a margin
of 2 um with a 3 um channel, left global routing over capacity at the
channel's mouth (up to 405% of what detailed routing can fill). A first
version with a 10 um margin and a 20 um channel (533.992 x 425.510 um)
routed clean as well.

=====  ===============  ===============  ===============  ===============
Mode   Corner           worst setup      worst hold       setup / hold
                        (ps)             (ps)             without the
                                                          top's wires
=====  ===============  ===============  ===============  ===============
func   SS               -145.7           +23.8            +67.5 / +47.5
func   FF               +92.8            +7.9             +242.1 / +17.7
shift  SS               +6,873.6         +23.8            +7,039.9 / +47.5
shift  FF               +7,313.5         +7.9             +7,388.6 / +17.7
=====  ===============  ===============  ===============  ===============

These figures were taken before the arrival correction below, which lowers
hold by about 12 ps at SS and 6 ps at FF and raises setup by 9 to 18 ps.

The worst setup in ``func`` is on the pass-through inputs of the first
instance (``u_gdm0``), whose north pins face the second row. Their ports
lie on the west edge of the channel between rows, up to about 300 um of
unbuffered M4 to M6 away, and the BUFx2 of the constraints drives 53 fF
there with a 600 ps slew at the pin::

    u_gdm0:pt_in   setup  -145.650 ps  (+123.038 without the top's wires)
    u_gdm2:pt_out  setup   -51.672 ps  (+149.890)
    u_gdm1:pt_in   setup   -34.200 ps  (+123.038)

The worst hold, at both corners, is on the pass-through inputs of the
third instance, whose core clock pin is reached through the same channel,
with the 4 ps margin of run 15 already taken off. Without the top's wires
the figures differ from run 15's model alone, which counted each budget
from the clock port with the flat block's whole arrival: the lanes' hold
reads 47.5 ps here against 35.6 there, and ``pkt_ready`` setup 67.5
against 76.8 ps. The wiring is the top's, not the views', so it is
reported and the budgets were left as they are. The notes now say that the
chip's share includes its wiring to the pin and that nets of that length
need repeaters.

Lanes hold against run 15
-------------------------

The top counts each budget from the block's clock pin, whose arrival holds
the top's own clock driver (the BUFx2 of the constraints) and wire. The
reference arrivals behind that pin were the register's less the clock
port's, but the timer keeps a clock port at the clock's edge and puts the
driving cell's delay on the port's net, so the port read 0 and the flat
session's own driver (15.5 ps early, 19.1 ps late at SS on the second
layout) stayed in. The driver was counted twice, which made input hold
optimistic and setup pessimistic by the driver's delay. Run 15 counted its
budgets from the ideal clock edge at the port and was right. Derates, the
model's arcs and the input slews played no part: both sessions read the
same hand-off derates, and the 4 ps margin touches the pass-through inputs
only.

trial_top/arrivals.tcl now takes off the arrival at the clock port's one
load. On the second layout, at SS::

    rx_data0[50] hold   flat 42.6 ps, top without wires 41.7 (34.0 with no driver on the clock ports)
    pkt_ready setup     flat 83.9 ps, top without wires 83.9 (90.7 with no driver on the clock ports)
    rx_clk0 arrival     54.7 / 65.7 ps early / late behind the pin, 70.2 / 84.8 from the port's edge

A first fix, shown in brackets, dropped the driving cell from the clock
ports. The tree's root then saw an ideal slew and its arrivals came 7.6 ps
early at SS, so that fix was not kept.

What was wrong and what changed
-------------------------------

**Strap rows.** The notes said that the strap rule puts rows of instances
on the chip's 40 um strap pitch. The pins must also stay on the M4 and M5
tracks (0.048 um apart), and 40 um is not a multiple of that pitch. With
the rows 200 um apart, ``place_macro`` kept the second row's pins on their
tracks and its straps 32 nm off their rows, which the trial's grid check
refused:

======================  =====================  ==============================
Row pitch               pins on tracks         straps on the notes' rows
======================  =====================  ==============================
200 um (5 x 40)         yes                    second row 32 nm off
240 um (2 x 120)        yes                    yes
======================  =====================  ==============================

Rows must stand a multiple of 120 um apart, the least common multiple of
the two pitches, which for this block leaves a 74.49 um channel between
rows. doc/integration.rst ("Twelve instances") now says so and gives the
track offsets of the origins of a plain and of an MY copy.

**Mirroring.** The notes said that mirroring alternate instances keeps the
lanes and the packet stream of each on the outer edges, in place of a
channel. An MY copy next to a plain one puts the two packet streams face
to face, and the lanes of neighbouring pairs face each other, so a channel
is still needed. In the trial a 6 um channel carried both packet streams
(272 nets). ``place_macro`` put the MY copy's pins on their tracks by
itself (origin 0.036 um past a multiple of 0.048 um in x), and every pin
of the three instances was found on a track of its layer. The notes now
say this, that a mirrored copy reverses the order of its north and south
pins, and that an MX copy, which also meets the rows' rule, brings VDD to
rows that the IR analysis fed with VSS and is not analysed.

**Budgets.** The notes said that the Liberty models carry the budgets'
clock arrival in their arcs. The models' arcs count from the clock pin,
and the budgets from a register behind it, so a top must add that
register's arrival, as run 15 did for the model alone. The notes now say
so and give the arrivals of each clock at both corners, read from the
hand-off netlist and parasitics. Their table also lacked the scan chains'
budgets (a fifth of each chain's period) and the shift mode's (2,000 ps
at 10 ns).

**Abstract.** The abstract needed no change. The router reached every
pin, which lies inside the layer's obstruction at the die edge, from
outside the block with no violation, and the M8 via arrays dropped onto
every M7 supply pin through the opened M7 obstruction (21 x 7 cuts of
V7 at a pitch of 0.078 um, set as the cut pitch). scripts/handoff_view.py
is unchanged.

The trial top itself needed two things that the notes do not cover. The
pin placer goes by straight distance and put the ports of sides that face
another instance on an edge behind that instance, which left global
routing with 69,000 gcell edges short. Each side's ports are now held to
the edge that it faces, and those of facing sides to the end of their
channel. The grid's strap offset places a strap's centre line, not its
edge, and a grid that starts with VDD loses a VSS row below the first VDD
strap. Both were caught by the grid check, the second once it counted the
rows that each supply pin must cross.

Checks
------

``make trial-top-test`` shows the checks refuse broken inputs: the
straps moved 20 um off the rows (refused, every strap off its row), an
abstract whose west pins lie 12 nm off the M4 tracks (refused, two track
offsets among the M4 pins), and a hand-off SDC with a command that the
constraint writer does not know (refused, ``set_input_transition is not
understood``).

Not checked
-----------

- Shift mode was timed with the functional models, because the views hold
  no shift model. Those models have no scan arcs, so the shift figures
  above cover the functional ports at 10 ns only. The Makefile takes
  build/views/kemenche_gdm_shift_slow.lib and _fast where ``make views``
  lists them (VIEW_FILES), and the summary names the model of each run.
- The routed top with repeaters (``make trial-top-repeaters``) fails the
  router's checks, so its timing rests on the placement estimate at SS in
  ``func`` alone. Hold after repeaters was not read at FF.
- The reference pin of a budget takes no clock reconvergence credit, so
  the top's own clock path to the pin is read late at launch and early at
  capture: up to 14 ps of pessimism at SS where that path was buffered.
- The spare cells that are being added will change the views once more.
  ``make trial-top`` reads build/views and names no pin, so it needs only
  a rerun.
- The resets' group ends at the models' setup arcs (+688 ps at SS), which
  stand in for the block's own bound and are not trusted (run 15).
- No KLayout DRC, LVS or antenna check of the top was run. The router's
  own checks cover its rules only. The abstract has no antenna values, and
  the kit's deck has V7 rules for wide M8 (``V7.M8.AUX.2``) that were not
  tried on the via arrays.
- The top's parasitics are the router's extraction with the kit's rules,
  one file for both corners. The M8 and M9 straps are not extracted, and
  no IR analysis of the top was made.
- The abstract declares no ``SYMMETRY``. The router placed the MY copy
  without it, and no other tool was tried.
- The sign-off command was not run on the top.
