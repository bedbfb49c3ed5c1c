Run 41: the clock-gated layout
==============================

The layout of release 2.1 was built from synthesis to the final DEF ten
times, judged at placement and global route and read on the routed
database with the router's timer and the project's reports. Each trial
changed one thing for a cause that the one before had shown. The DEF of
the last is the one of commit c605e8a, which the sign-off of run 42
reads.

Trials
------

======  ==========================================================  ======================================================
Trial   Change                                                      Seen
======  ==========================================================  ======================================================
1       macro gates in the wrappers, the gated macro pins kept on   core tree mean 212.1 ps at SS as in 2.0, skew 26.7
        their gates at the clock tree stage                         ps; setup +27.1 ps at 800 ps after detailed route
2       register gates inferred in synthesis, up to 64 bits a gate  124 register gates; core mean 232.4 ps at SS, 20.3 ps
                                                                    over 2.0's, because a gate of 33 to 64 registers
                                                                    needs a tree behind it
3       at most 32 bits a gate                                      176 register gates, mean +5.7 ps, 3,840 hold buffers
                                                                    against 2,489 in 2.0, 2,111 hold chains at scan inputs
4       chains keep each gate's registers together                  813 hold chains at scan inputs, 2,469 hold buffers,
                                                                    mean +2.5 ps; pass-through out setup margin -6.7 ps,
                                                                    packet out -10.4 ps, ``pkt_ready`` -5.3 ps, ring tree
                                                                    +24.4 ps
5       packet output and skid registers and the ring left          ring tree back to 2.0's; pass-through out still -12.2
        ungated, with a fanout limit on the scan enable tree        ps, packet out -31.0 ps (block's own port slack)
6       repairs aim at release 2.0's setup margins at the four      setup +28.5 to +58.8 ps over 2.0's, hold at the packet
        core interfaces                                             outputs -52.6 ps at SS
7       repairs aim at release 2.0's setup and hold margins         hold at or over 2.0's; pass-through out setup -5.2 ps
                                                                    in the trial top (kept, the layout of this run)
8       the pass-through outputs' setup aim 23 ps higher            stopped at global route on one gcell edge over
                                                                    derated capacity among the north pins' buffers
9       the pass-through outputs' hold aim 10 ps lower              all four interfaces at or over 2.0's; one gcell edge of
                                                                    the GFP CRC term over derated capacity with 5% reserve
10      as 9, with three sites of CRC padding                       reserve kept; ``pkt_ready`` hold -15.0 ps at SS
======  ==========================================================  ======================================================

Trial 2's gates each drove up to 64 registers through a buffer tree of
their own, a stage below where a leaf buffer would stand, and the tree
builder then delayed every free branch to balance them. At 32 bits a gate
drives its registers directly and stands where a leaf buffer would.

In trial 3 the chains ran through the registers of a strip by location,
so consecutive flops often hung on different gates or on a gate and a
leaf buffer, whose branches skew apart, and the shift paths between them
took hold buffers. With each gate's registers one unit of the stitch
(trial 4), the chains cross between branches at unit boundaries only.

The packet stream's output and skid registers load under ``out_free``,
which ``pkt_ready`` makes, so in trial 4 ``pkt_ready`` ran into gate
enables behind the gate's lead and 58 ps of setup, and the output
registers were clocked up to 9.2 ps after the mean. Trial 5 leaves them
ungated. The port margins still moved by 10 to 30 ps from one placement to
the next, in either direction, so trials 6 and 7 give the repairs release
2.0's margins as their aim at the pass-through and packet ports. Aiming at
setup alone sped the output paths up and took their hold margin. Aiming at
both keeps hold, but hold repair at the pass-through outputs, which keeps
its own 10 ps on top of the aim, overshot by about 20 ps at FF and took
that from setup. More setup aim there (trial 8) buffered the pass-through
nets more and overflowed the north corridor. Trial 9 met all four
interfaces, but its placement left one gcell edge in the GFP CRC data term
over derated capacity with the 5% reserve (``make route-reserve``). Trial
10 cleared it with a third site of padding and lost 15 ps of hold at
``pkt_ready``, whose skid level register was clocked 28 ps after the
reference at FF. Trial 7 is kept, and the pass-through outputs' setup
margin stands on the pending list.

The layout
----------

=============================================  ===========================  ===========================
Figure                                         release 2.0 (run 39)         release 2.1 (trial 7)
=============================================  ===========================  ===========================
cells from synthesis                           47,534                       44,167
placed cells, fill and taps aside              55,871                       52,903
clock gates                                    1                            162: 14 macro, 147 register,
                                                                            1 configuration
registers behind a gate                        172 of 13,132                3,533 of 13,132
register gate sizes                            172                          8 to 32, and 172
hold buffers                                   2,489                        3,262
hold buffers driving macro inputs              100                          92
starting utilization                           52.98%                       52.04%
core tree at SS, min / max / mean              190.5 / 223.1 / 212.1 ps     187.5 / 220.4 / 210.6 ps
core tree at FF, min / max / mean              112.4 / 134.1 / 124.3 ps     111.2 / 133.2 / 124.9 ps
core skew SS / FF                              32.6 / 21.7 ps               32.9 / 22.0 ps
ring tree at SS, mean                          93.2 ps                      88.8 ps
macro clock pins at SS                         215.8 to 223.1 ps            202.6 to 215.3 ps
macro clock pins at FF                         123.0 to 134.1 ps            117.8 to 130.1 ps
Gray bus skew / delay, worst                   84.4 / 138.3 ps              95.5 / 132.9 ps
SLVT share                                     4.9%                         4.3%
route reserve of 5%, edges over                0                            0
=============================================  ===========================  ===========================

The 773 hold buffers over release 2.0's are the price of the port aims:
without them (trial 4) the layout held 2,469. The macros' hold buffers
and their clock arrivals stay within release 2.0's, since every gated
macro pin is balanced through its gate.

Read paths at 800 ps by the router's timer, setup at SS and hold at FF,
the worst of each class:

=============================================  ==================  ==================
Path                                           release 2.0         release 2.1
=============================================  ==================  ==================
bank read data to the channel registers        +302.0 ps           +336.8 ps
into the banks, setup / hold                   +57.4 / +19.2 ps    +39.8 / +22.1 ps
lane FIFO read data to the deskew registers    +461.7 ps           +481.2 ps
into the lane FIFOs, setup / hold              +427.7 / +22.4 ps   +435.1 / +21.1 ps
descriptor and link read data                  +127.3 ps           +93.2 ps
into the descriptor and link macros            +107.1 / +23.2 ps   +127.4 / +25.7 ps
=============================================  ==================  ==================

Port margins
------------

The trial top without the top's wires (``make trial-top`` and ``make
grade-trial-top``), at SS in mode func, against release 2.0 rebuilt from
its commit, in ps:

=========================  =================  =================  =================
Interface                  setup 1.125 GHz    setup 1.25 GHz     hold SS / FF
=========================  =================  =================  =================
pass-through inputs        144.3 (138.7)      58.2 (52.6)        62.3 / 24.6 (42.5 / 17.1)
``pkt_ready``              151.2 (136.6)      65.1 (50.5)        81.4 / 41.7 (62.2 / 27.7)
pass-through outputs       197.5 (202.7)      111.4 (116.6)      146.6 / 70.4 (102.1 / 50.4)
packet stream out          233.6 (223.5)      147.5 (137.4)      157.0 / 72.1 (151.0 / 65.8)
lane inputs                1,149.2 (1,150.4)  1,149.2 (1,150.4)  38.0 / 10.8 (34.7 / 9.8)
ring inputs                5,055.1 (5,089.5)  5,055.1 (5,089.5)  60.7 / 26.2 (60.7 / 24.5)
ring outputs               5,447.7 (5,441.7)  5,447.7 (5,441.7)  148.0 / 66.4 (143.3 / 62.8)
test inputs                415.5 (426.1)      347.1 (357.8)      52.5 / 14.9 (55.8 / 18.8)
scan outputs               361.1 (289.2)      292.8 (220.8)      116.1 / 52.7 (127.4 / 56.5)
=========================  =================  =================  =================

Release 2.0's figures are in brackets. The pass-through outputs' setup is
5.2 ps under release 2.0's at both grades, and outside the integration
notes' table the ring inputs' setup and the test and scan ports' hold are
under it too. These are listed in tb/pending.

Not run here: the sign-off checks on any trial but the last (run 42), and
the trial top's stacked and repeater arrangements.
