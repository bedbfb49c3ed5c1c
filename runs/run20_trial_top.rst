Run 20: the abstract in a trial top
===================================

A trial top was built by ``make trial-top`` from the hand-off views and the
kit's files alone. It holds three instances of the block: two side by side
on one strap row, the second mirrored about the y axis (MY), and the third
on the next row. Every signal pin of each instance has a port of its own
on the top's die edge (3,024 ports). The chip's M8 straps run east to
west, one VDD and one VSS every 40 um and 20 um apart, each instance's
centre line 10 um above a VDD strap, and M9 straps join the rows. The
router routed the signals on M2 to M7 against the abstract, and OpenSTA
timed the top with the Liberty models under constraints written from the
hand-off SDCs, each mode and corner in a session of its own.

The trial first stood the third instance above the first (the stacked
arrangement, now ``make trial-top TRIAL_ARRANGEMENT=stacked``). It ran
there on the closing layout (build/views of commit 9f2cf09, equal to
views/ at release 1.0) and on the layout of commit b41b1c9, which has a
fixed buffer beside every non-clock pin, the lane pins off the FIFO-covered
spans, the pass-through pins short of the south-east macros, the packet
pins between the link macro and the bank row and the bank row 3.5 um below
the north edge. ``make trial-top`` now stands the third instance one row
up and east of the mirrored one (the diagonal arrangement). Each figure
below names its layout and arrangement.

Diagonal arrangement, layout of release 1.1
-------------------------------------------

The views of the layout with boundary buffers and spare cells (views/ at
commit ad532d1, built by ``make signoff``) gave the trial its last run,
with no extra hold margin on the pass-through inputs, since the model
agrees with the flat block there within 0.8 ps (run 19). The die,
arrangement and routing result are as below: no gcell edge over capacity,
0 router violations, 0 unrouted nets, 0 wiring faults and 0 rule
violations.

=====  ======  ============  ===========  =================  ===========================
Mode   Corner  worst setup   worst hold   setup / hold       models
               (ps)          (ps)         without the top's
                                          wires (ps)
=====  ======  ============  ===========  =================  ===========================
func   SS      +70.4         +17.5        +113.2 / +31.6     kemenche_gdm_slow.lib
func   FF      +223.2        +8.6         +253.6 / +10.3     kemenche_gdm_fast.lib
shift  SS      +7,007.3      +17.5        +7,064.5 / +31.6   kemenche_gdm_shift_slow.lib
shift  FF      +7,366.4      +8.6         +7,395.1 / +10.3   kemenche_gdm_shift_fast.lib
=====  ======  ============  ===========  =================  ===========================

The worst setup at SS is at ``u_gdm0`` ``pkt_ready`` (+70.4 ps), and the
worst hold at both corners at the pass-through inputs of the third
instance (+17.5 ps at SS, +8.6 ps at FF), whose core clock port is 125 um
from its pin.

Diagonal arrangement, layout of commit b41b1c9
----------------------------------------------

These figures come from build/views of the layout of commit b41b1c9, with
the timing models and hand-off constraints as commit 22cc2a6 writes them
(models of both modes, no reset arcs). From an empty build/trial_top the
target took 298 s on 4 threads, most of it in the sessions that read the
block's netlist for the reference arrivals.

================================  =========================================
Item                              Result
================================  =========================================
die                               765.988 x 295.510 um (0.226 mm2), margin
                                  5 um, packet channel 10 um, lane channel
                                  5 um
instance origins                  (5.040, 5.040) R0, (262.020, 5.040) MY,
                                  (514.032, 125.040) R0
M8 to M7 crossings of one net     1,632, every one with a via array,
                                  every strap on its row
global route                      no gcell edge over capacity
detailed route                    0 violations, 0 unrouted nets
router's wiring and rule checks   0 opens, 0 violations
signal wire                       190.6 mm, on M2 to M7 (M5 159.2, M7
                                  17.2, M4 7.6)
================================  =========================================

The third instance stands clear of the lower row in x, so its row needs
only one row step of 120 um and the die is 295.5 um high. No pass-through
side faces another instance. The pass-through ports of the lower row lie
on the top edge and those of the third instance on the bottom edge, each
125 um straight above or below its pin, and every other group but the
lanes of the second and third instances reaches its edge within 5 um or
through the packet channel (55 to 93 um). Those lanes face each other
across the lane channel and leave it at its nearer end.

=====  ======  ============  ===========  =================  ===========================
Mode   Corner  worst setup   worst hold   setup / hold       models
               (ps)          (ps)         without the top's
                                          wires (ps)
=====  ======  ============  ===========  =================  ===========================
func   SS      +50.1         +28.5        +83.9 / +35.7      kemenche_gdm_slow.lib
func   FF      +226.1        +8.5         +251.9 / +10.2     kemenche_gdm_fast.lib
shift  SS      +6,984.4      +28.5        +7,041.9 / +35.7   kemenche_gdm_shift_slow.lib
shift  FF      +7,358.4      +8.5         +7,387.1 / +10.2   kemenche_gdm_shift_fast.lib
=====  ======  ============  ===========  =================  ===========================

The groups that set them, with their slack without the top's wires::

    func SS   setup  u_gdm0:pkt_in   +50.121 ps  (+83.948)
                     u_gdm1:pkt_in   +52.859 ps  (+83.948)
                     u_gdm2:pt_out   +87.159 ps  (+131.028)
                     u_gdm1:pt_in    +89.601 ps  (+153.008)
              hold   u_gdm2:pt_in    +28.507 ps  (+42.837)
    func FF   setup  u_gdm1:pt_in   +226.148 ps  (+258.720)
              hold   u_gdm2:pt_in     +8.469 ps  (+15.089)
    shift SS  setup  u_gdm2:ring_in +6984.372 ps (+7041.905)
    shift FF  setup  u_gdm2:ring_in +7358.409 ps (+7387.133)

The top's wire cost at SS in ``func``, port by port, from the routed
lengths and the slack with and without the top's parasitics:

=====================================  ===========  ============  ==========
Port nets                              Length (um)  Cost (ps)     per 100 um
=====================================  ===========  ============  ==========
pass-through in, lower row (528)       125.1        60.7 to 68.3  48 to 55
``pkt_ready``, lower row               55.3         31.1 to 33.8  56 to 61
packet stream out, lower row (270)     53 to 93     17 to 51      26 to 64
pass-through out, third instance       125.0        41.2 to 46.6  33 to 37
lanes, second and third instance       12 to 195    6 to 286      44 to 151
=====================================  ===========  ============  ==========

The third instance's core clock pin is 125 um from its port, which costs
its pass-through inputs 14.3 ps of hold at SS and 6.6 ps at FF and gains
them 5 ps of setup. The lanes keep more than 1,100 ps of setup slack.

Sizing
~~~~~~

The channels and margin were found by trial, with every other setting as
above:

==========  ===============  ============  ===============================
Margin      packet channel   lane channel  route
(um)        (um)             (um)
==========  ===============  ============  ===============================
5           10               10            clean
5           10               5             clean, kept
5           10               3             1,533 violations
5           10               2             263 gcell edges over, 1,873
4           10               5             1,314 violations, 6 faults
2           10               10            21 gcell edges over, 1,654
5           8                5             175 gcell edges over, 985
5           6                6             1,029 gcell edges over, 1,114
==========  ===============  ============  ===============================

The lanes' ports first went to the channel's mouth beside the second
instance's corner, where 272 of them met its south ports, and with the
pin placer's two tracks between ports the router left 288 to 509
violations at a lane channel of 10 to 30 um. The ports of a side that
faces an instance which stops short of the channel's end now start past
the channel and spread along that instance, and in the diagonal
arrangement they stand three tracks apart. The stacked arrangement keeps
two tracks, because its channel between rows brings 600 ports to 75 um of
the left edge, where three tracks left 1,623 violations.

Stacked arrangement, layout of commit b41b1c9
---------------------------------------------

The stacked arrangement was rerun on the views above and gave the same
figures, with the shift models in shift. Its build folder is
build/trial_top_stacked.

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
west edge, in a bundle of about 600 nets. Their routed lengths are 66 to
223 um and they cost 58 to 339 ps (67 to 159 ps per 100 um), and the
worst, ``pt_in_ctrl[0]`` at 214 um, sets the -160.1 ps. The pass-through
inputs of ``u_gdm1`` run 245 um in the open to the top edge and cost 144
to 161 ps (59 to 66 ps per 100 um). ``u_gdm2:pkt_ready`` runs 262 um to
the east edge through the empty quarter of the die and takes 133 ps of the
400 ps share. These lengths and costs were read from the rerun. The third
instance's core clock pin is reached through the same channel, which costs
the pass-through inputs 33 ps of hold at SS.

Repeaters
~~~~~~~~~

``make trial-top-repeaters`` builds the top of either arrangement with
rows for its own cells outside the instances (a 15 um band along the
instances' north and south edges and the margins left free), the block's
M1 to M7 grid on them fed from the M8 straps, and the router's
``repair_design``, ``repair_clock_nets`` and ``repair_timing -setup`` at
SS under the top's functional constraints, then legalization. pdngen left
none of that grid over an instance, which the plan now checks. In the
stacked arrangement the repair put 1,837 buffers on the top's nets. On the
placement estimate (M4 and M5 wire values) the worst setup at SS went from
-250.7 to -108.2 ps::

    u_gdm2:pkt_ready     -114.9 ps  top's wire 180 ps of the 400 ps share
    u_gdm0:pt_in_ctrl[5]  -28.9 ps  top's wire 179 ps of the 490 ps share
    u_gdm1:pt_in_data     -18.6 ps  top's wire 162 ps of the 490 ps share

So even repeated, the top's 217 to 262 um from a port to a pin (routed
lengths without repeaters) take 33 to 45% of the chip's share, 66 to 83 ps
per 100 um, and the inputs that meet without the top's wires by 84 ps
(``pkt_ready``) and 153 ps (``pt_in``) cannot absorb it. The constraints
were left as the hand-off SDC gives them. The cause is the trial's
floorplan, which brings every pin to a die edge, and not the block: in a
chip the pass-through bus runs from one instance's south pins to the next
one's north pins across the 74.49 um channel.

The repeated stacked top does not route clean: the router left 1,232
violations and 2 wiring faults (shorts on M2 and M4 among the repeaters'
nets in the channel between rows, where about 600 nets run west). A cell
padding of 24 sites and a 200 um wire limit brought that to 933, a larger
die (margin 10 um, channel 20 um) to 1,366, and the same repeaters without
the cells' grid to 1,095, so the repeaters' pin access within the bundle,
not the grid alone, is at fault.

In the diagonal arrangement the repair put 1,654 buffers on the top's
nets, and the estimated worst setup at SS went from +8.8 to +23.1 ps
(hold +17.2 to +28.8 ps). The estimate reads the unrepaired top 41 ps
below its routed figure. The router stopped after one round with 1,120
violations and 2 wiring faults, finding too many crossings among 4,680
nets to part. Of these, 529 are V4 cut spacing at y = 0, where the
wires from the repeaters drop from the M5 ports on the bottom edge, and
most of the rest are shorts on M3 to M5 in the two channels. The
repeaters' access to the ports and to each other, not the grid or the
arrangement, is what fails. ``make trial-top-repeaters`` therefore fails
at its route check in both arrangements, a listed miss, and the routed
timing with repeaters was not obtained. The diagonal top needs no
repeaters to meet its budgets.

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
rows that overlap in x. An instance that stands clear of the row below in
x needs one step of 120 um, as in the diagonal arrangement. The notes
(section "Twelve instances") now say so and give the track offsets of the
origins of a plain and of an MY copy.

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

**Arrangement.** In the stacked arrangement the first instance's
pass-through inputs face the third instance across the channel between
rows, so their nets run up to 223 um along the channel and the top's wire
takes up to 339 ps of the 490 ps share. Without the top's wires the same top meets setup by
83.9 ps and hold by 35.7 ps at SS, so the miss belongs to the trial's
floorplan and not to the views. The diagonal arrangement brings every
pass-through group to its own edge in 125 um and meets its budgets in
both modes at both corners. The notes now give the wire that the budgets
leave room for and say how chained instances should face each other.

The trial top itself needed a few things that the notes do not cover. The
pin placer goes by straight distance and put the ports of sides that face
another instance on an edge behind that instance, which left global
routing with 69,000 gcell edges short. Each side's ports are now held to
the edge that it faces, and those of a side that faces another instance
to the nearer end of the channel between them. In the diagonal
arrangement a side at first took the farther of two instances that it
faced, whose channel was 267 um wide. The grid's strap offset places a
strap's centre line, not its edge, and a grid that starts with VDD loses
a VSS row below the first VDD strap. Both were caught by the grid check,
the second once it counted the rows that each supply pin must cross. The
route step counted a congestion report left in its folder by an earlier
run as its own, which made two clean global routes read one edge over
capacity. It now deletes the old reports before it routes.

Checks
------

``make trial-top-test`` shows the checks refuse broken inputs: the
straps moved 20 um off the rows (refused, every strap off its row), an
abstract whose west pins lie 12 nm off the M4 tracks (refused, two track
offsets among the M4 pins), and a hand-off SDC with a command that the
constraint writer does not know (refused, ``set_input_transition is not
understood``). It was rerun on the diagonal arrangement with the same
result.

Not checked
-----------

- On the closing layout, and in the stacked figures taken before commit
  22cc2a6, shift mode was timed with the functional models, which have no
  scan arcs. The figures of both arrangements on the layout of commit
  b41b1c9 now come from the shift models, which time the scan ports.
- The routed top with repeaters (``make trial-top-repeaters``) fails the
  router's checks in both arrangements, so its timing rests on the
  placement estimate at SS in ``func`` alone. Hold after repeaters was not
  read at FF.
- The lane channel of 5 um is the narrowest that routed clean (3 um did
  not). The views with spare cells may need the 10 um that also routed
  clean.
- The reference pin of a budget takes no clock reconvergence credit, so
  the top's own clock path to the pin is read late at launch and early at
  capture: up to 14 ps of pessimism at SS where that path was buffered.
- The spare cells that are being added will change the views once more.
  ``make trial-top`` reads build/views and names no pin, so it needs only
  a rerun.
- The models of commit 22cc2a6 have no reset arcs, so the resets' group
  reads no slack at the top. The block's own 700 ps bound is held by its
  sign-off only.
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
