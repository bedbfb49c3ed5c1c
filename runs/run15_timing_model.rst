Run 15: timing model against the flat block
===========================================

The hand-off views of the routed block of commit 536267a were built by
``make views`` with the scripts of commit a32d0f8 (branch task-views). Each
Liberty model was then placed alone in a wrapper netlist and timed in
OpenSTA at its own corner under the hand-off constraints of mode ``func``.
The flat block was timed in a session of the same corner with the kit's
Liberty, the routed netlist, its SPEF and the same constraints. Both give
the worst setup and hold slack of each port and of each port group.

The hand-off constraints were checked first, each read alone with nothing
added to the session. In both modes and at both corners they gave the worst
slack, every port slack and every endpoint slack of the project SDC within
0.71 ps. What remains comes from the
reference registers: the project SDC picks the register nearest the mean
arrival in each session of one corner, while the hand-off SDC names the one
nearest at both corners together.

=====  ======  =======  ========  =======  ========  ===========
Mode   Corner  setup    setup     hold     hold      largest
               project  hand-off  project  hand-off  difference
=====  ======  =======  ========  =======  ========  ===========
func   SS      42.46    42.46     31.58    31.58     0.70
shift  SS      7.01     7.01      31.58    31.58     0.42
func   FF      247.94   248.09    12.43    12.49     0.16
shift  FF      325.35   325.35    12.43    12.49     0.13
=====  ======  =======  ========  =======  ========  ===========

Slacks are in ps, and the last column is the largest difference at a port
or an endpoint.

These figures are OpenSTA's on the flow's SPEF. The sign-off command
extracts its own parasitics, and run 11 gave +47.3 ps (func) and +14.2 ps
(shift) of setup at SS. With the pass-through input budget raised from 490
to 500 ps (``make handoff-check-test``) the check refuses the file::

    slow/func: setup  pt_in           126.035      115.333     -10.702  FAIL

Adapting the constraints
------------------------

The model has no inner pins. Each budget that counts from a
``-reference_pin`` was moved to count from the clock port by the flat
arrival at its reference register. The timer takes the arrival of the
budget's own side, late for ``-max`` and early for ``-min``, for outputs as
well as inputs. The 32 commands on inner cells, which are the lane crossing
exceptions, were left out because they bound only paths inside the model.

========  ========================================  =============  =============
Clock     reference register                        SS early/late  FF early/late
                                                    (ps)           (ps)
========  ========================================  =============  =============
core_clk  ``u_gfp.chain_count_high_q[4][12]``       197.2 / 234.8  118.2 / 138.2
rx_clk0   ``u_lane_rx0.data_q[18]``                 63.2 / 76.8    35.7 / 42.2
rx_clk1   ``u_lane_rx1.phase_q[5]``                 71.1 / 85.6    40.5 / 47.7
rx_clk2   ``u_lane_rx2.phase_q[7]``                 66.1 / 80.1    37.1 / 43.9
rx_clk3   ``u_lane_rx3.write_binary_q[6]``          63.2 / 76.9    35.7 / 42.4
ring_clk  ``u_ring.command_op[1]``                  76.0 / 91.2    45.2 / 53.1
========  ========================================  =============  =============

The model's clock-to-output arcs carry no derate. At SS the arc from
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
lanes       setup  1148.9   1148.7   -0.2     1226.3   1226.5   +0.2
lanes       hold   35.9     36.0     +0.1     12.5     12.4     -0.1
pt_in       setup  125.3    113.0    -12.3    248.1    236.8    -11.3
pt_in       hold   46.1     47.5     +1.4     16.5     17.8     +1.3
pt_out      setup  130.9    130.5    -0.4     286.6    286.3    -0.3
pt_out      hold   132.3    132.1    -0.2     58.6     58.5     -0.1
pkt_in      setup  76.9     76.5     -0.4     252.1    251.7    -0.4
pkt_in      hold   60.6     54.0     -6.6     28.8     27.1     -1.8
pkt_out     setup  153.3    152.9    -0.4     322.2    322.1    -0.1
pkt_out     hold   163.7    163.5    -0.2     74.0     73.9     -0.1
ring_in     setup  5049.3   5048.8   -0.5     5390.9   5390.6   -0.3
ring_in     hold   60.7     53.6     -7.2     23.9     22.0     -1.9
ring_out    setup  5454.5   5454.2   -0.3     5591.1   5591.0   -0.1
ring_out    hold   142.1    142.2    +0.1     63.2     63.3     +0.1
test_in     setup  455.3    454.9    -0.4     575.9    575.6    -0.3
test_in     hold   57.2     57.1     -0.1     18.7     18.6     -0.1
scan_out    setup  340.3    339.9    -0.4     521.2    521.1    -0.2
scan_out    hold   141.8    141.9    +0.1     61.0     61.1     +0.1
resets      setup  616.6    735.5    +118.8   657.7    721.2    +63.4
==========  =====  =======  =======  =======  =======  =======  =======

Figures are in ps. Every group compared is within its bound at both
corners. The lanes are ``rx_data*`` and the test inputs ``test_mode``,
``scan_en`` and ``scan_in``, of which ``test_mode`` and ``scan_en`` have no
path in ``func``. The resets have no hold check in either view.

Single ports differ more than their groups. The largest are on the long
pass-through inputs and on ``ring_in_frame``::

    slow: 1992 port slacks, lowest -20.604 ps at hold ring_in:ring_in_frame,
          highest +14.174 ps at hold pt_in:pt_in_data[164]
    fast: 1992 port slacks, lowest -11.271 ps at setup pt_in:pt_in_data[164],
          highest +10.452 ps at hold pt_in:pt_in_data[164]

The port net of ``pt_in_data[164]`` runs from the north edge to its buffer
and loads the driving cell with 21.6 fF. The model takes it as one load at
its pin, where the driving cell gives 75.0 ps and a slew of 158 ps at SS,
against 93.4 ps and 180 ps into the net's RC in the flat block. Its hold
slack comes out 14.2 ps too high at SS (102.8 against 88.7 ps), far from
the group's worst of 46.1 ps. A top that closes hold on the pass-through inputs
to within about 15 ps should time the flat netlist there.

The model does not carry the resets' bound. The block bounds each reset by
700 ps from its port with the clock latency ignored, and the model turns
that into setup arcs against the reset's clock (-107 to -176 ps at
``core_rst_n`` at SS). In the wrapper the bound then ends at the model's
pin, so the group is shown and not compared.

Mode ``shift`` has no timing model, and the model check covers port paths
only. The abstract LEF was not tried in a top with its grid and router.
Twelve instances together, and the hand-off SDCs in the sign-off command's
own sessions, were not run.
