Run 37: the 2.0 layout signed off at both grades
================================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran on the build of run 36
at commit 0b1a796, whose sources the later commits of this run change in
documents only. It checked the floorplan and the grade constraints, built
both grades' views, ran the project's own checks with their tests, the
comparison with release 1.3, the routing reserve and the metal-only ECO
rehearsal, and then the whole sign-off of ``kemenche_gdm`` and of
``kemenche_gdm_1g25`` on the one layout, one after the other, in 3,943 s.
Both ended in SIGNOFF PASS::

    SIGNOFF PASS kemenche_gdm: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS kemenche_gdm_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable in a run with ``--record``, which wrote 17
figures of each configuration to runs/signoff.csv. The rows of release
1.3's ECO configuration, which the tree no longer holds, were taken out.

Figures
-------

======================================  =========================  =========================
Figure                                  ``kemenche_gdm``           ``kemenche_gdm_1g25``
======================================  =========================  =========================
core clock                              888.8 ps                   800 ps
setup at SS, func / shift               +134.5 / +449.7 ps         +48.4 / +449.7 ps
hold at FF, func and shift              +11.8 ps                   +11.8 ps
setup at TT / FF, func                  +218.8 / +256.7 ps         +132.7 / +170.6 ps
static IR drop, VDD / VSS               1.49% / 1.40%              1.61% / 1.52%
power at TT, workload                   112.1 mW                   123.4 mW
bench: drain, lost, resize              1,000, 0, 30,173 cycles    1,000, 0, 33,522 cycles
mutants, all / control                  27 of 30 / 20 of 20        27 of 30 / 20 of 20
coverage, lines / branches              99.91% / 99.67%            99.91% / 99.67%
gatesim                                 24 of 24                   24 of 24
DRC, router violations                  0, 0                       0, 0
======================================  =========================  =========================

The grades share every layout figure: 47,534 cells from synthesis, 55,856
placed, 9,073.1 um2 of cell area, 55.3% utilization of the core,
467,941 um of wire and 13.4 ps of clock skew by the sign-off command. The
IR analysis of the 1.25 GHz grade takes its own macro power (3.34, 1.67
and 1.12 mW), and its drop peaks at the same macros as the 1.125 GHz
grade's: 11.3 mV at ``u_lane_fifo3`` on VDD and 10.6 mV at ``u_lane_fifo0``
on VSS. The three surviving mutants are those of runs 22 to 35.

Own checks
----------

================================  ========================================================
Check                             Result on the 2.0 layout
================================  ========================================================
``make release-layout``           equal to release 1.3's pins, macros, boundary buffers,
                                  straps and die; 54 spare clusters equal, spots moved up
                                  to 9.8 um (info lines only); its test refused a pin moved
                                  by one track and a spare gate out of its region
``make route-reserve``            reserve 0.05: 0 gcell edges over derated capacity; its
                                  test refused a reserve of 0.3 (4,443 edges)
``make clock-report``             core_clk 190.5 to 223.1 ps at SS, skew 32.6 ps; lanes
                                  at most 28.2 ps, ring 8.8 ps
``make gray-report``              8 buses, bit skew at most 84.4 ps, delay at most 138.3 ps
``make slvt-share``               4.9%
``make check-spares``             604 spare cells, 54 clusters, every flop within 20.40 um
                                  of a register of its domain
``make check-ports``              pass
``make scan-flush-final``         13,056 scan flops on the 20 chains flushed, pass
handoff and timing-model checks   both grades, both modes, both corners within their bands;
                                  hand-off SDCs within 0.48 ps of the project's
``make eco-checks``               the rehearsal patch mapped and routed in metal alone, the
                                  patched netlist proved equal to the RTL, DEF, GDS and LEF
                                  comparisons and their tests pass
================================  ========================================================

Trial tops
----------

The trial top of three instances was built and timed from each grade's
views alone (``make trial-top``, ``make grade-trial-top``). Both routed
with no overflow, no router violation and no open net. Worst slack in ps:

===========  ===============  ===============  ===============  ===============
Run          1.125 GHz setup  1.125 GHz hold   1.25 GHz setup   1.25 GHz hold
===========  ===============  ===============  ===============  ===============
func, SS     +80.1            +28.3            -6.0             +28.3
func, FF     +225.1           +10.4            +139.0           +10.4
shift, SS    +7,041.6         +28.3            +7,041.6         +28.3
shift, FF    +7,376.2         +10.4            +7,376.2         +10.4
===========  ===============  ===============  ===============  ===============

The 1.25 GHz miss is at the pass-through inputs of the first two
instances, where the top's wire from its port costs 42.5 ps and the
block's own margin with no chip wire is 52.6 ps, 86.1 ps less than at
1.125 GHz. The budgets hold, since the chip's share includes its wire, and
the integration notes give the wire that each grade allows.

Not run
-------

The stacked arrangement of the trial top and the top with repeaters were
not run on the 2.0 views. The release runs from an export follow in run
38.
