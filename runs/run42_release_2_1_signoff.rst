Run 42: the 2.1 layout signed off at both grades
================================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran on the layout of run
41, trial 7, at commit a4db271. It checked the floorplan and the grade
constraints, built both grades' views, ran the project's own checks with
their tests, the clock gating report, the comparison with release 2.0's
layout, the routing reserve and the metal-only ECO rehearsal, and then the
whole sign-off of ``kemenche_gdm`` and of ``kemenche_gdm_1g25`` on the one
layout, one after the other. Both ended in SIGNOFF PASS::

    SIGNOFF PASS kemenche_gdm: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS kemenche_gdm_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable in a run with ``--record``, which wrote the
main figures of each configuration to runs/signoff.csv. The goals of both
configurations hold the power targets of release 2.1 (84.1 and 92.5 mW).

A first run at commit 1cfd5b9 stopped at ``make timing-model-check``: the
slow models read ``pkt_ready``'s setup 6.3 ps better than the flat block
(151.1 against 144.8 ps at 1.125 GHz, 65.0 against 58.7 ps at 1.25 GHz,
the same in mode shift). The flat worst path ends at
``u_queue_reader.credit_count[0]`` through a full adder and two hold
buffers of the port aim, and the model's arc matches the next endpoints,
the skid level registers at 150.3 to 151.6 ps. Trials with a lower or no
hold aim at ``pkt_ready`` overflowed global route or the routing reserve
(run 41), so the miss stands on the pending list, the check reports it as
listed, and the integration notes give the flat figure.

Figures
-------

======================================  =========================  =========================
Figure                                  ``kemenche_gdm``           ``kemenche_gdm_1g25``
======================================  =========================  =========================
core clock                              888.8 ps                   800 ps
setup at SS, func / shift               +117.7 / +455.9 ps         +31.6 / +455.9 ps
hold at FF, func and shift              +11.9 ps                   +11.9 ps
setup at TT / FF, func                  +214.4 / +249.6 ps         +128.3 / +163.5 ps
static IR drop, VDD / VSS               0.91% / 0.87%              0.95% / 0.91%
power at TT, workload                   71.3 mW (goal 84.1)        77.2 mW (goal 92.5)
bench: drain, lost, resize              1,000, 0, 30,173 cycles    1,000, 0, 33,522 cycles
mutants, all / control                  27 of 30 / 18 of 20        27 of 30 / 18 of 20
coverage, lines / branches              99.91% / 99.67%            99.91% / 99.67%
gatesim                                 24 of 24                   24 of 24
DRC, router violations                  0, 0                       0, 0
======================================  =========================  =========================

Both grades share every layout figure: 44,167 cells from synthesis, 52,888
placed, 8,812.2 um2 of cell area, 463,509 um of signal wire and 531,028
vias.

Power by class
--------------

``make power-by-class`` on both sign-off reports, in mW at TT on the
workload, against release 2.0's (run 39):

================================  ==============  ==============
Class                             1.125 GHz       1.25 GHz
================================  ==============  ==============
8 buffer banks                    2.2 (25.3)      2.1 (27.9)
4 lane FIFOs                      8.3 (17.4)      8.3 (18.7)
descriptor and link macros        0.8 (6.3)       0.8 (7.0)
clock gates                       0.5 (0.0)       0.5 (0.0)
scan flops (13,120)               15.5 (18.9)     16.9 (20.8)
clock tree buffers                6.6 (7.0)       7.3 (7.7)
other buffers and logic           5.4 (5.3)       5.7 (5.5)
fixed macro figures               32.0 (32.0)     35.6 (35.6)
sign-off total                    71.3 (112.1)    77.2 (123.4)
================================  ==============  ==============

The workload's packets of 64 bytes fill banks 0 to 3 only, so banks 4 to 7
stay stopped, and each of banks 0 to 3 clocks in about a quarter of the
cycles. The lane FIFOs' write clocks run free on the lane trees, which
keeps half of their figure. All of the macro figures rest on the abstract
views, which charge every clock edge the same energy, so the savings are
estimates. The sign-off figure is 36.4% under release 2.0's at 1.125 GHz
and 37.4% at 1.25 GHz, against the 25% of the target.

Worst paths
-----------

======================================================================  ===========  ==========
Path, from the sign-off reports                                         1.125 GHz    1.25 GHz
======================================================================  ===========  ==========
release 2.0: ``pkt_ready`` to ``u_queue_reader.credit_count[2]``        +134.5 ps    +48.4 ps
release 2.1: ``u_gmp.entity_level_q[14]`` to ``entity_level_q[13]``     +117.7 ps    +31.6 ps
release 2.1: ``u_gfp.crc_q[8]`` to ``u_gfp.gfp_error``                  +128.5 ps    +42.4 ps
release 2.1: ``u_regs.count_q[15][0]`` to ``count_q[15][5]``            +129.7 ps    +43.6 ps
release 2.0 hold: ``u_gfp.walk_payload_q[1]`` to ``walk_payload_q[0]``  +11.8 ps     +11.8 ps
release 2.1 hold: ``rx_data1[62]`` to ``u_lane_rx1.data_q[62]``         +11.9 ps     +11.9 ps
======================================================================  ===========  ==========

The worst setup path of release 2.1 is the GMP entity level's carry
through twelve full adders, launched and captured on one leaf buffer::

    0.2227 ^ u_gmp.entity_level_q[14]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
    0.3225 ^ u_gmp.entity_level_q[14]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
    0.4025 v _73179_/Y (OA22x2_ASAP7_75t_L)
    0.4438 ^ _73181_/CON (FAx1_ASAP7_75t_L)
    ...
    0.8893 v _73241_/SN (FAx1_ASAP7_75t_L)
    0.9316 ^ u_gmp.entity_level_q[13]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)

Release 2.0's worst ran from ``pkt_ready`` through an AND2, three full
adders and a NOR2 into the credit count, the same at both grades (+134.5
and +48.4 ps)::

    0.6257 ^ input external delay
    0.6665 ^ pin_buffer_pkt_ready/Y (BUFx4_ASAP7_75t_R)
    0.7212 ^ _76774_/Y (AND2x2_ASAP7_75t_R)
    0.7614 v _82979_/CON (FAx1_ASAP7_75t_L)
    0.8037 ^ _82982_/CON (FAx1_ASAP7_75t_L)
    0.8705 v _82984_/SN (FAx1_ASAP7_75t_L)
    0.8856 ^ _82985_/Y (NOR2x1_ASAP7_75t_L)
    0.8857 ^ u_queue_reader.credit_count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)

The 2.1 path is logic, not the gates: neither register stands behind a gate. Release
2.0's worst, ``pkt_ready`` to the credit count, now meets by 144.8 ps at
1.125 GHz (the flat block in ``make timing-model-check``), since the
repairs aim at release 2.0's margin there. The worst hold path is a
lane input at the flow's 10 ps margin, with one hold buffer behind the
port's own, where release 2.0's was a shift between two registers of one
leaf::

    release 2.1, FF
    0.0399 v input external delay
    0.0409 v rx_data1[62] (in)
    0.0570 v pin_buffer_rx_data1_62/Y (BUFx4_ASAP7_75t_R)
    0.0736 v hold7795/Y (BUFx4_ASAP7_75t_R)
    0.0737 v u_lane_rx1.data_q[62]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
    0.0618   library hold time (data required time)
    0.0119   slack (MET)

    release 2.0, FF
    0.1110 ^ u_gfp.walk_payload_q[1]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    0.1353 v u_gfp.walk_payload_q[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
    0.1354 v u_gfp.walk_payload_q[0]$_DFF_P_/SI (SDFHx4_ASAP7_75t_SL)
    0.1236   library hold time (data required time)
    0.0118   slack (MET)

Both grades share the hold paths, since hold does not depend on the
period.

Clock gates and the tree
------------------------

``make clock-gating`` on the final netlist counts 162 gates: 14 in front
of one macro clock pin each, 147 inferred in front of 8 to 32 registers,
and the configuration gate in front of 172. 3,533 of the 13,132 register
clock pins and 14 of the 18 macro clock pins stand behind a gate, and
every gate's test enable comes from ``scan_en``. ``make clock-report``
gives the core tree a mean insertion of 210.6 ps at SS and 124.9 ps at FF,
within 1.5 ps of release 2.0's 212.1 and 124.3 ps.

CI of the commit that carries this record ran on a clean clone with an
empty HOME (runs/README.rst).
