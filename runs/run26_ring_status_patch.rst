Run 26: the ring status fix in metal alone
==========================================

The fault of run 24, a ring status that reads accepted for an access cut by
the node's reset edge, was mended in the RTL at commit 9b37f85 and then on
the routed layout of release 1.1 without a change below V1. This run is the
patch built by ``make -j 3 signoff``, started at commit 0933038 in the
working build folder, at 8 threads, with the whole sign-off run that
followed. Release 1.2 repeats it from an empty build folder (run 27).

Start
-----

``make base`` rebuilt commit 32abc51 at 8 threads from ``git archive`` in
3 minutes 28 seconds. Its final DEF and netlist equal those of the release
1.1 sign-off run (run 22) byte for byte::

    kemenche_gdm.def: OK
    kemenche_gdm.v: OK

The RTL change gives bit 0 of the status word only while the node's reset
is released. In the netlist of release 1.1 that is one AND term on the D
input of ``u_ring.ring_out[0]``: the register keeps its old next state
unless an access is accepted on the reset edge. eco/release_1_2.toml names
the two nets that the term reads, and ``make eco-patch`` checked both by
evaluating their cones exhaustively::

    eco patch: accept_n is net _43591_, checked over 15 inputs and 31 gates
    eco patch: reset_n is net _43590_, checked over 13 inputs and 25 gates
    eco patch: spare_c03r0_ao22x1_0 (AO22x1_ASAP7_75t_R, cluster c03r0) at 77.166 8.910, 4.7 um from its load

``eco-patch-test`` gave the patch the net of the accepted access in place
of its complement, and the patch was refused (``net _37305_ does not carry
accept_n``).

=======================  ===========  =======  =============  ================================================
Spare                    Cell         Cluster  Place (um)     Function
=======================  ===========  =======  =============  ================================================
spare_c03r0_ao22x1_0     AO22x1       c03r0    77.166, 8.910  D of ``u_ring.ring_out[0]`` = old D AND
                                                              (access not accepted OR ring reset released)
=======================  ===========  =======  =============  ================================================

The AO22 takes the old D net on A1 and B1, ``accept_n`` on A2 and the
reset on B2. All four inputs leave the cluster's tie net. No other spare
is used.

Routing
-------

The stage routed the five touched nets with every other net held, in 46
seconds from the edit list to the final stage's views:

==========================  ==========  ==========  ==========  ==========
Net                         Pins        Pins        Wire (um)   Wire (um)
                            before      after       before      after
==========================  ==========  ==========  ==========  ==========
``_37307_`` (old D)         2           3           5.064       6.606
``_43590_`` (ring reset)    11          12          14.666      20.219
``_43591_`` (accept_n)      2           3           0.054       8.892
``eco_ring_status_accepted`` 0          2           0           5.940
``spare_c03r0_low`` (tie)   30          26          6.408       5.583
==========================  ==========  ==========  ==========  ==========

Wire added: 0.504 um on M2, 17.052 um on M3 and 3.492 um on M4, 21.0 um
in all (the sign-off figure moves from 476,463 to 476,484 um). Vias: 3 more
on V2 and 5 more on V3, and as many V1 as before. The scratch route had no
violation, and the spliced layout no rule, wiring or antenna fault and no
M1 shape outside a pin. ``metal-eco-compare`` found 5 nets with other
wiring, all of them touched, and 0 of 150,585 components changed.

Masks
-----

``make gds-compare`` compared the GDS of the patched layout with release
1.1's, layer by layer:

=========  ==================  ===========
Layer      Shapes that differ  Area (um2)
=========  ==================  ===========
M2 20/0    21                  0.1695
V1 21/0    10                  0.0032
V2 25/0    31                  0.0100
M3 30/0    18                  0.3677
V3 35/0    11                  0.0048
M4 40/0    4                   0.1464
=========  ==================  ===========

The other 33 layers are equal, among them every layer below V1 (wells,
fins, gate, active, implants, LIG, LISD, V0 and M1 with its pins) and M5
to M7. A fab would cut six masks again: M2, V1, V2, M3, V3 and M4.
``gds-compare-test`` showed the comparison refuse a copy of release 1.1's
GDS with one M1 shape moved by 36 nm.

Timing of the changed paths
---------------------------

``make eco-paths`` gives the worst slack through each touched net on both
layouts (ps; the tie net carries no timed path, and the reset is held by
case analysis in shift):

==============================  ======  ===============  ===============
Net                             Corner  func setup/hold  shift setup/hold
                                        before, after    before, after
==============================  ======  ===============  ===============
``_37307_`` to ring_out[0]      SS      5,225.1 / 121.8  7,225.1 / 121.8
                                        5,169.8 / 150.9  7,169.8 / 150.9
``_37307_`` to ring_out[0]      FF      5,477.1 / 52.8   7,477.1 / 52.8
                                        5,451.1 / 66.2   7,451.2 / 66.2
``_43590_`` (ring reset)        SS      9,326.6 / 159.0  untimed
                                        9,318.1 / 165.3
``_43590_`` (ring reset)        FF      9,517.3 / 73.0   untimed
                                        9,513.1 / 76.0
``_43591_`` (accept_n)          SS      5,222.0 / 217.1  7,223.0 / 217.1
                                        5,198.5 / 207.9  7,199.7 / 209.1
``_43591_`` (accept_n)          FF      5,466.5 / 99.0   7,467.0 / 99.0
                                        5,455.3 / 91.8   7,455.8 / 92.6
``eco_ring_status_accepted``    SS      new              new
                                        5,169.8 / 150.9  7,169.8 / 150.9
``eco_ring_status_accepted``    FF      new              new
                                        5,451.1 / 66.2   7,451.2 / 66.2
==============================  ======  ===============  ===============

The ring clock's period is 10 ns, so every changed path keeps over 5 ns of
setup. The AO22 adds 13 to 29 ps of hold to the status register, the
longer reset net gives its loads 3 to 6 ps more hold, and ``accept_n``
loses 7 to 9 ps of hold with its new load, leaving 91.8 ps at FF. The
block's worst slacks are those of release 1.1: setup +76.3 ps at SS and
hold +12.0 ps at FF in the final stage, and in sign-off +87.6 ps and
+10.8 ps.

Views
-----

``make lef-compare`` found every one of the 1,010 pins equal and every
obstruction equal. The hand-off constraints now take
``u_ring.result_data[4]`` as the ring clock's reference register in place
of ``result_data[15]``, so every ring port's arc moves with that register's
latency. The ring domain's minimum period in the slow model grows from
888.4 to 897.3 ps through the AO22, against a 10 ns clock. Some
pass-through and scan ports near the rerouted nets move by fractions of a
picosecond. ``timing-model-check`` passed at all 2,004 ports in both modes
at both corners, and ``handoff-check`` within 2 ps everywhere.

``make trial-top`` on the renewed views routed clean (no overflow, 0
router violations, 0 wiring faults) and gave the figures of release 1.1
(run 20) to the tenth of a picosecond:

============  ==================  ============  ============
Mode, corner  Model               Setup (ps)    Hold (ps)
============  ==================  ============  ============
func, SS      kemenche_gdm_slow   +70.4         +17.5
func, FF      kemenche_gdm_fast   +223.2        +8.6
shift, SS     shift_slow          +7,006.8      +17.5
shift, FF     shift_fast          +7,366.2      +8.6
============  ==================  ============  ============

Next full implementation
------------------------

The same RTL through the flow's own stages (``make final FINAL_FROM=eco``
on a clean clone of commit 1fc3241, 8 threads, 4 minutes 41 seconds)
routed with an empty router violation report and gave +47.2 ps of setup
at SS and +12.1 ps of hold at FF in the final stage, against +76.3 and
+12.0 ps for the patched layout. Synthesis of the mended RTL places the
logic differently, so that layout is a new one and would need a sign-off
of its own. CI keeps that path buildable through placement.

Sign-off
--------

The whole sign-off run (``make -j 3 signoff``, 38 minutes) passed 29
checks. The frozen check applied and passed its seven items:

    pass base_layers: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass ports: 0 changes
    pass netlist: 0 changes
    pass listed: 0 frozen.except names that match no change
    note: netlist: frozen.except allows 2 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5

Two checks failed and were mended before release 1.2. The design check
allows at most 12 bench runs, and the two reset-edge runs had been added
to the bench list, so the cases moved into the ``ring_reset`` run (run 24).
The rebuilt check failed because the committed views were still release
1.1's; they were renewed. A run of those two checks then passed.

The frozen check cannot name the spare alone. With only base layers, pins,
pin order, outline and ports kept, nothing that it compares changes at the
spare, and its ``listed`` item refuses an exception that matches no
change. The netlist is therefore kept as well, and the exceptions are the
AO22 and the register whose D pin it now drives.

Not done
--------

- The scratch route reads no timing, so the new nets were routed for
  connection only, and their slack was read afterwards.
- The patch names its nets by the names of release 1.1's netlist. They
  hold only because the base is rebuilt bit for bit, which ``make base``
  checks.
