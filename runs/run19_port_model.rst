Run 19: timing models checked at every port
=============================================

The timing models of the closing layout (commit 9f2cf09, the layout of
release 1.0) were written again for both modes at both corners, each in a
router session of its own, and each was timed alone in a wrapper under the
hand-off constraints of its mode and corner in OpenSTA. The flat block was
timed in a session of the same corner with the kit's Liberty, the routed
netlist, its SPEF and the same constraints. ``make timing-model-check``
then compares the two at every port, where run 15 judged only the worst
port of each group.

Bands
-----

A port may read lower than the flat block by 2% of the functional period
of its clock and higher by at most 2 ps. The clock of a port is the one
at either end of its worst path in the wrapper, and a port with no slack
on one side and a slack on the other is refused.

=========  ===============  =============
Clock      Pessimism (ps)   Optimism (ps)
=========  ===============  =============
core_clk   17.8             2
rx_clkN    45.8             2
ring_clk   200              2
=========  ===============  =============

A pessimistic port costs the chip margin and hides nothing, and 2% of the
period is the band in which the sign-off command takes a slack as
unchanged. Held to the core clock's 17.8 ps, as run 15 held the groups,
``ring_in_frame`` would be refused for 21.9 ps of hold pessimism, on a
port with over 5 ns of setup slack on a 10 ns clock. Mode ``shift`` keeps the
functional bands, because delay that a top adds there for hold stays on
the same wire in ``func``.

Resets
------

In mode ``func`` each reset port reaches only the asynchronous clear of
its release synchronizer, followed by two retiming stages, so the chip has
nothing to time on it. The model-writing constraints now turn the block's
700 ps bound into a false path, so the six reset pins have no arc, where
they had setup arcs against their clocks. The hand-off SDC keeps the
bound, which ends inside the block, and the wrapper leaves it out, as it
leaves out the 32 lane crossing exceptions on inner cells. The check
requires every reset to read no slack in the model and no hold slack in
the flat block::

    slow/func: resets: 12 slacks, 0 timed in the model, the flat's own bound met by 573.779 ps at least
    fast/func: resets: 12 slacks, 0 timed in the model, the flat's own bound met by 637.934 ps at least

In mode ``shift`` the resets are held at 1 and read no slack on either
side.

Results
-------

Lowest and highest difference (model minus flat, in ps) over the ports of
each clock. The lanes are the four lane clocks together, and the shift
models gave the same figures within 0.1 ps.

========  =====  ===================================  ===================================
Clock     Check  SS lowest / highest                  FF lowest / highest
========  =====  ===================================  ===================================
core_clk  setup  -11.7 ``pkt_ready`` / -0.1           -8.2 ``pt_in_data[170]`` / +0.0
core_clk  hold   -3.9 ``pkt_ready`` /                 -0.1 ``pkt_data[118]`` /
                 +9.5 ``pt_in_data[170]``             +7.7 ``pt_in_data[170]``
rx_clkN   setup  -0.9 ``scan_out[1]`` / +0.1          -0.7 ``scan_out[1]`` / +0.3
rx_clkN   hold   -0.3 ``rx_data1[1]`` / +0.3          -0.5 ``rx_data1[1]`` / +0.3
ring_clk  setup  -6.8 ``ring_in[7]`` / -0.0           -3.3 ``ring_in_frame`` / +0.1
ring_clk  hold   -21.9 ``ring_in_frame`` / +0.3       -10.7 ``ring_in_frame`` / +0.2
========  =====  ===================================  ===================================

Every port is inside its band but the pass-through inputs at hold: 237 of
them at SS and 242 at FF, in each mode, up to +9.5 ps (SS) and +7.7 ps
(FF). The check
fails on them, and ``make signoff`` with it. This is a listed miss.

The cause is the port net, not the arcs. At SS, ``pt_in_data[170]``
runs 2.4 kohm and 17.7 fF from its north pin to its first buffer. In the
flat block the budget's BUFx2 drives that RC and reaches the buffer's
input 54.1 ps later. The model presents the net as 18.1 fF at its pin, so
the same driver takes 45.2 ps into it, and the model's arc then adds the
net's own 15.4 ps of wire delay and the slower slew at the buffer (71.2
ps through it, where the flat block gives 67.7), about 10 ps in all. With
an ideal 95 ps ramp at the pin the flat block gives the model's hold
margin within 0.5 ps, so the arcs themselves are right. A Liberty pin has
a capacitance and no resistance, so no model can show that net to the
chip's driver, and a short port net is the only cure. With one buffer at
each input pin the lumped and the real load agree, and the pass-through
inputs should come inside the band.

Hand-off constraints and the timer
----------------------------------

``make handoff-check`` still holds each hand-off SDC within 2 ps of the
project SDC at every port and endpoint, with 1.34 ps at SS in mode
``func`` as in run 15.

In mode ``shift`` the configuration clock gate's test enable is held at
1, and OpenSTA then passes no clock through the gate, so the flat block
left ``scan_out[6]``, whose last flop sits behind that gate, with no
slack while the model timed it. The timing sessions now hold that enable
at 0 at the gate when it is 1, which leaves the enable free and the clock
arc the same. The worst slack of both modes is unchanged, and
``scan_out[6]`` now agrees with the model within 0.3 ps at SS.

``make timing-model-check-test`` shortens the hold arc of ``rx_data0[5]``
in a copy of the slow functional model by 60 ps. The check refuses it at
that port and at no port beyond the model's own misses::

    slow/func: port hold lanes:rx_data0[5]: 46.247 against 106.245, +59.998 ps, outside -45.8 to +2 ps (rx_clk0)

On the layout of release 1.1
----------------------------

With a fixed buffer beside every pin (run 18) and the spare cells (run
21), ``make signoff`` at commit ad532d1 wrote the four models again and
the check passed at every port, in both modes at both corners::

    slow/func: 2004 port slacks, 0 outside their bands
    slow/shift: 2004 port slacks, 0 outside their bands
    fast/func: 2004 port slacks, 0 outside their bands
    fast/shift: 2004 port slacks, 0 outside their bands

========  =====  ===================================  ===================================
Clock     Check  SS lowest / highest                  FF lowest / highest
========  =====  ===================================  ===================================
core_clk  setup  -2.5 ``pkt_ready`` / +0.0            -0.5 ``pt_out_data[14]`` / +0.1
core_clk  hold   -6.1 ``pkt_ready`` /                 -0.2 ``pkt_ready`` / +0.2
                 +0.8 ``pt_in_ctrl[5]`` (shift)
rx_clkN   setup  -0.7 / +0.1                          -0.6 / +0.2
rx_clkN   hold   -0.3 / +0.3                          -0.4 / +0.3
ring_clk  setup  -6.9 ``ring_in[2]`` / +0.1           -3.3 ``ring_in_frame`` / +0.0
ring_clk  hold   -21.0 ``ring_in_frame`` / +0.2       -9.7 ``ring_in_frame`` / +0.2
========  =====  ===================================  ===================================

The pass-through inputs, which read up to 9.5 ps optimistic on the layout
of release 1.0, now agree with the flat block within 0.8 ps, so the short
port net was the whole cause. No port reads more than 0.8 ps above the
flat block. The resets read no slack in the model, and the flat block's
own bound is met by 522.9 ps at SS and 613.2 ps at FF.

Not checked
-----------

The hold pessimism of ``ring_in_frame`` (21.0 ps at SS) lies inside its
band, and its cause was not looked into. The trial top (run 20) reads the
shift models, and no other top has. These figures come from OpenSTA on the flow's
SPEF; no sign-off run was made.
