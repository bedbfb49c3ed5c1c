Run 6: macro clock pins on the register tree
============================================

The 18 clock pins of the 14 SRAM macros (one ``clk`` on each bank, descriptor
and link macro, ``wclk`` and ``rclk`` on each lane FIFO) are taken off their
clock nets before clock tree synthesis and joined to the built register tree
afterwards, so that the tree builder does not give them a tree of their own.
Four ways of joining them were tried on one placement of the eight-queue
netlist, taken before the pass-through pins were spread (run 5). Latencies were
read without derates from placement parasitics.

Nearest leaf net
----------------

Each pin was connected to the output net of the nearest leaf buffer of its
clock. A macro clock pin has 25 fF of input capacitance, about as much as 40
scan flops, so the leaf that took it became the latest sink of the tree::

    core_clk  slow      204.8     263.5      58.7  ok     u_lane_fifo0.u_macro/rclk

Leaf with the mean latency
--------------------------

Each pin was connected to the leaf, among those within 20 um of the nearest,
whose registers were closest to the mean latency. The leaves differ by less than
15 ps, so this chose on noise, and two banks landed on one leaf 23 um away::

    core_clk  slow      204.8     286.3      81.5  FAIL   g_bank[1].u_bank.u_macro/clk

A buffer of its own
-------------------

Each pin now gets its own buffer, placed at the pin and driven from the net that
feeds the nearest leaf buffer, so the macro sits at the leaf level beside the
registers. BUFx4 was too weak for the 25 fF pin (70 ps, against about 50 ps for
a leaf buffer with its registers), and BUFx8 brought the macros within 15 ps of
the latest register.

==========================  ===============  ===============  ================
Join                        core_clk slow    core_clk fast    latest sink
                            skew (ps)        skew (ps)        (slow, ps)
==========================  ===============  ===============  ================
nearest leaf net            58.7             39.5             263.5
leaf with mean latency      81.5             51.5             286.3
own BUFx4 at the pin        57.6             34.7             262.4
own BUFx8 at the pin        40.5             27.2             245.3
==========================  ===============  ===============  ================

The BUFx8 join is in the clock tree script. The lane FIFO write clocks are
still the latest sinks of their lane trees (about 20 ps after the registers),
because a lane tree has only two levels and the macro buffer hangs from the
root net. Hold into the macro inputs was met by the repair that follows the tree
in every run, and was not measured separately.
