Run 15: timing model against the flat block
===========================================

The hand-off views of the closing layout (commit 9f2cf09, built from an
empty build folder by ``make signoff``) were checked in OpenSTA. Each
Liberty model was placed alone in a wrapper netlist and timed at its own
corner under the hand-off constraints of mode ``func`` for that corner. The
flat block was timed in a session of the same corner with the kit's
Liberty, the routed netlist, its SPEF and the same constraints. Both give
the worst setup and hold slack of each port and of each port group.

The hand-off constraints were checked first, each read alone with nothing
added to the session. There is one file for each mode and corner, written
in a router session that holds that corner alone. In both modes and at both
corners they gave the worst slack of the project SDC exactly, and every
port and endpoint slack within 1.35 ps. What remains comes from the
reference registers. Both SDCs count each budget from the register nearest
the mean clock arrival, and at SS in mode ``func`` the router's timer and
OpenSTA took neighbouring registers 1.3 ps apart for the core clock, where
register arrivals near the mean come in clusters a leaf buffer apart. A
first try with one file for each mode, written with both corners loaded,
differed by 1.33 ps at SS and 0.24 ps at FF, and failed the check at its
first tolerance of 1 ps; the tolerance is now 2 ps.

=====  ======  =======  ========  =======  ========  ===========
Mode   Corner  setup    setup     hold     hold      largest
               project  hand-off  project  hand-off  difference
=====  ======  =======  ========  =======  ========  ===========
func   SS      34.27    34.27     29.13    29.13     1.34
shift  SS      422.57   422.57    29.13    29.13     0.20
func   FF      252.43   252.42    12.04    12.04     0.07
shift  FF      568.56   568.56    12.04    12.04     0.04
=====  ======  =======  ========  =======  ========  ===========

Slacks are in ps, and the last column is the largest difference at a port
or an endpoint.

These figures are OpenSTA's on the flow's SPEF. The sign-off command
extracts its own parasitics. With the pass-through input budget raised
from 490 to 500 ps (``make handoff-check-test``) the check refuses the
file::

    slow/func: setup  pt_in           135.655      124.349     -11.306  FAIL

Adapting the constraints
------------------------

The model has no inner pins. Each budget that counts from a
``-reference_pin`` was moved to count from the clock port by the flat
arrival at its reference register. The timer takes the arrival of the
budget's own side, late for ``-max`` and early for ``-min``, for outputs as
well as inputs. The 32 commands on inner cells, which are the lane crossing
exceptions, were left out because they bound only paths inside the model.

========  ==========================================  ==========================================
Clock     reference register at SS                    reference register at FF
========  ==========================================  ==========================================
core_clk  ``u_gfp.chain_data_q[69]``                  ``u_gfp.chain_count_high_q[3][5]``
rx_clk0   ``u_lane_rx0.write_binary_q[0]``            ``u_lane_rx0.write_binary_q[4]``
rx_clk1   ``u_lane_rx1.data_q[27]``                   ``u_lane_rx1.writing_q``
rx_clk2   ``u_lane_rx2.data_q[57]``                   ``u_lane_rx2.data_q[48]``
rx_clk3   ``u_lane_rx3.data_q[15]``                   ``u_lane_rx3.data_q[36]``
ring_clk  ``u_ring.access_address[6]``                ``u_ring.access_write_data[11]``
========  ==========================================  ==========================================

The moved budgets are in build/timing_model/CORNER/wrapper.sdc.

The model's clock-to-output arcs carry no derate. On the layout of commit
536267a, at SS the arc from
``core_clk`` to ``pt_out_data[59]`` is 487.7 ps, where the flat path is
511.6 ps with the 5% late derate and 487.2 ps without it. With the derates
left out of the wrapper's constraints, every output group came out
optimistic, by up to 27.2 ps (``scan_out`` setup at SS). With them, as in
the hand-off SDC, the outputs agree within 0.5 ps. A cell delay derate does
not touch setup and hold arcs, and the input groups agree with the flat
block either way (within 1 ps on the lanes), so those arcs appear to hold
the derated paths already.

Results
-------

The model is held to at most 17.8 ps below the flat slack and at most 2 ps
above it, at every port group. A pessimistic model costs the chip margin
but hides nothing, so it may differ by 2% of the core period, the band in
which the sign-off command takes a slack as unchanged between runs; the
core clock is the fastest, so its band is the tightest. An optimistic model
hides misses at the top, so only the interpolation between the tables'
points is allowed for, at twice the 1 ps asked of the constraints.

==========  =====  =======  =======  =======  =======  =======  =======
Group       Check  SS       SS       SS       FF       FF       FF
                   flat     model    change   flat     model    change
==========  =====  =======  =======  =======  =======  =======  =======
lanes       setup  1148.1   1148.1   +0.0     1225.7   1226.0   +0.2
lanes       hold   35.6     35.6     +0.0     12.0     11.9     -0.2
pt_in       setup  134.3    132.4    -2.0     256.1    253.0    -3.1
pt_in       hold   44.0     47.9     +3.9     16.1     19.1     +3.1
pt_out      setup  141.0    140.6    -0.4     283.6    283.4    -0.3
pt_out      hold   143.6    143.2    -0.3     61.8     61.8     -0.0
pkt_in      setup  88.5     76.8     -11.7    252.4    246.9    -5.5
pkt_in      hold   62.7     58.8     -3.9     26.8     26.9     +0.1
pkt_out     setup  163.7    163.3    -0.4     327.8    327.5    -0.4
pkt_out     hold   163.2    162.9    -0.3     72.0     72.1     +0.1
ring_in     setup  5058.0   5051.2   -6.8     5394.8   5394.2   -0.6
ring_in     hold   57.1     56.4     -0.8     22.6     22.3     -0.3
ring_out    setup  5445.0   5444.7   -0.3     5584.5   5584.1   -0.3
ring_out    hold   160.2    160.3    +0.1     71.0     71.2     +0.2
test_in     setup  432.5    432.3    -0.2     564.7    564.5    -0.2
test_in     hold   50.4     50.1     -0.3     16.5     16.1     -0.4
scan_out    setup  334.5    334.2    -0.3     520.9    520.7    -0.2
scan_out    hold   163.7    163.8    +0.1     71.2     71.2     -0.0
resets      setup  573.8    733.5    +159.7   637.9    721.0    +83.1
==========  =====  =======  =======  =======  =======  =======  =======

Figures are in ps. Every group is within its bounds at both corners but
one: the model reads the pass-through inputs' hold 3.9 ps (SS) and 3.1 ps
(FF) above the flat block, over the 2 ps allowed for optimism. On the
layout of commit 536267a the same check gave +1.4 ps there. This is a
listed miss: ``make timing-model-check`` fails on it, and ``make signoff``
reports it and goes on. A top that times the model must keep 4 ps of
extra hold margin on ``pt_in_data`` and ``pt_in_ctrl``, or time the flat
netlist there. The lanes are ``rx_data*`` and the test inputs
``test_mode``, ``scan_en`` and ``scan_in``, of which ``test_mode`` and
``scan_en`` have no path in ``func``. The resets have no hold check in
either view.

Single ports differ more than their groups. The largest are on
``ring_in_frame`` and on the long pass-through inputs::

    slow: 1992 port slacks, lowest -21.889 ps at hold ring_in:ring_in_frame,
          highest +9.477 ps at hold pt_in:pt_in_data[170]
    fast: 1992 port slacks, lowest -10.734 ps at hold ring_in:ring_in_frame,
          highest +7.739 ps at hold pt_in:pt_in_data[170]

On the layout of commit 536267a the port net of ``pt_in_data[164]`` ran
from the north edge to its buffer and loaded the driving cell with 21.6 fF.
The model takes such a net as one load at its pin, where the driving cell
gave 75.0 ps and a slew of 158 ps at SS, against 93.4 ps and 180 ps into
the net's RC in the flat block, so its hold slack came out 14.2 ps too
high. The long pass-through input nets are the cause of the group's
optimism too.

The model does not carry the resets' bound. The block bounds each reset by
700 ps from its port with the clock latency ignored, and the model turns
that into setup arcs against the reset's clock (-107 to -176 ps at
``core_rst_n`` at SS). In the wrapper the bound then ends at the model's
pin, so the group is shown and not compared.

Mode ``shift`` has no timing model, and the model check covers port paths
only. The abstract LEF was not tried in a top with its grid and router.
Twelve instances together, and the hand-off SDCs in the sign-off command's
own sessions, were not run.
