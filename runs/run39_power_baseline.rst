Run 39: release 2.0 as the baseline of the power recovery
=========================================================

Release 2.0 was rebuilt from its commit 1abc287 in a checkout of its own
with an empty build folder (``make build/final/kemenche_gdm.odb
build/final/kemenche_gdm.gds`` at ``FLOW_THREADS=8``). Its final DEF,
netlist and GDS (date fields masked) equal release/2.0.sha256::

    final/kemenche_gdm.def: OK
    final/kemenche_gdm.v: OK
    final/kemenche_gdm.gds: OK

The rebuilt layout gives the figures that release 2.1 is read against.
The power figures come from the whole sign-off runs of release 2.0's
layout, whose figures equal run 37's (112.12 and 123.35 mW).

Power by class
--------------

``scripts/power_by_class.py`` on the sign-off power report of each grade,
in mW at TT on the workload. The fixed macro figures are those of the
specification's limits (3, 1.5 and 1 mW a macro, scaled by 1.25/1.125 for
the 1.25 GHz grade). The script's sum of the instances and the fixed
figures equals each report's ``power_mw``.

================================  ==========  =========
Class                             1.125 GHz   1.25 GHz
================================  ==========  =========
8 buffer banks                    25.3        27.9
4 lane FIFOs                      17.4        18.7
descriptor and link macros        6.3         7.0
clock gates (1)                   0.0         0.0
scan flops (13,120)               18.9        20.8
clock tree buffers (489)          7.0         7.7
other buffers and logic           5.3         5.5
fixed macro figures               32.0        35.6
sign-off total                    112.1       123.4
================================  ==========  =========

Every macro draws nearly the same internal power, 3.03 mW at 1.125 GHz,
whether it is accessed or not. The workload's packets of 64 bytes fill
words 0 to 3 of a page, so banks 4 to 7 are never accessed in it and
still draw their full figure. The published class table had 13,132 scan
flops and 28.0 mW for the banks at 1.25 GHz. The script counts 13,120
scan flops, with the 12 flops that have no scan twin under other logic,
and 27.95 mW for the banks.

Clock tree and macros
---------------------

``scripts/clock_report.tcl`` on the rebuilt layout gives the core tree's
mean insertion over its 12,556 sinks, registers and macro clock pins,
without derates: 212.1 ps at SS and 124.3 ps at FF. These are the
references that release 2.1 must meet within 10 ps.

The macro clock pins, hung on the register tree after the tree is built,
arrive at 215.8 to 223.1 ps at SS (lane 0 FIFO read clock latest) and
123.0 to 134.1 ps at FF. The layout holds 2,489 hold buffers, of which
the chains that start at a D pin number 831, at a scan input 933 and at
a macro input 16.

Worst paths
-----------

From the sign-off reports of release 2.0 (``timing/func/SS/setup.rpt``
and ``timing/func/FF/hold.rpt``):

======================================================================  ===========  ==========
Path                                                                    1.125 GHz    1.25 GHz
======================================================================  ===========  ==========
``pkt_ready`` to ``u_queue_reader.credit_count[2]``, setup at SS        +134.5 ps    +48.4 ps
``pt_in_data[41]`` to ``u_pass.stage1_data[41]``, setup at SS           +137.3 ps    +51.2 ps
``u_gfp.pack_in_sync_q`` to ``u_gfp.sync_loss_count[2]``, setup at SS   +137.9 ps    +51.8 ps
``u_gfp.walk_payload_q[1]`` to ``u_gfp.walk_payload_q[0]``, hold at FF  +11.8 ps     +11.8 ps
======================================================================  ===========  ==========

The first runs from the port's buffer through an AND2 and three full
adders to the credit count, the third through twelve full adders. The
hold path is a shift between two registers of one leaf, held at the
flow's 10 ps margin.
