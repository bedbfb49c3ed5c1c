Run 27: release 1.2, make signoff from an empty build folder
============================================================

``make -j 3 signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit ec7d269 with an empty build folder and an empty HOME, with the
layout stages at 8 threads. It rebuilt release 1.1's layout from commit
32abc51, checked its final DEF and netlist against the hashes in eco/,
mapped and routed the patch, built the views and the project's checks and
ended in SIGNOFF PASS after 2,107 s (35 minutes, 380 minutes of CPU)::

    SIGNOFF PASS kemenche_gdm: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock was not applicable because the clone had no specification folder
beside it, and the record was written rather than compared. Both are
judged in the release run (run 28). The patched DEF and the scratch
route's wires were equal, byte for byte, to those of run 26.

A first attempt at commit 1ded8ff stopped after 3 minutes. Under ``make
-j`` the GDS comparison's test started before the base layout had been
rebuilt and found no base GDS. Its targets now wait for that GDS (commit
ec7d269).

Against release 1.1
-------------------

Every figure of the record lies within its band of release 1.1's (run 22).
The figures that moved at all:

=================================  ================  ================
Figure                             Release 1.1       Release 1.2
                                   (run 22)          (run 27)
=================================  ================  ================
synthesis cells, files.synth       46,914            46,818
logic cells                        46,822            46,725
wire length                        476,462.7 um      476,483.7 um
vias                               563,141           563,149
wire capacitance                   69.0783 pF        69.0813 pF
ring clock arrival, SS             97.35 ps          97.43 ps
power on the workload, TT          111.5052 mW       111.5052 mW
RTL simulation of the bench        27.5 s            38.9 s
nets rerouted (frozen)             (not judged)      5
=================================  ================  ================

The synthesis figures are those of the mended RTL, which the equivalence
check takes as its reference; the layout's cells are release 1.1's. The
wire, via and capacitance figures are the patch's (run 26). The bench
takes longer because its ``ring_reset`` run now sends nine more accesses
around the ring node's reset edge. Setup (+87.6 ps func, +447.6 ps shift
at SS), hold (+10.8 ps at FF), IR drop (1.47% VDD, 1.40% VSS), placed
cells (55,062), cell area (9,001 um2), clock skew and insertion, mutants
(27 of 30 and 20 of 20) and coverage (99.91% of lines, 99.66% of
branches) are those of release 1.1.

runs/signoff.csv was renewed from this run. It differs from release 1.1's
in synthesis cells and wire length only.

Project checks
--------------

All of the project's own checks ran ahead of the sign-off run and passed,
and each test of a check refused its faulty input:

- ``eco-patch-test``, ``check-spares-used-test``, ``metal-eco-test`` (a
  second driver, and an open net), ``metal-eco-compare-test`` (a held
  wire moved, and a cell moved), ``gds-compare-test`` and
  ``lef-compare-test``: refused as they must;
- ``metal-eco-compare``: 0 nets outside the touched set and 0 cells
  differ; ``gds-compare``: no layer below V1 differs; ``lef-compare``:
  every pin equal;
- ``check-spares`` with the patch's mapping, the scan flush of release
  1.1's chains on the patched netlist, the four-state reset check,
  ``check-floorplan``, ``check-ports``, the clock, Gray bus and SLVT
  reports, ``handoff-check`` and ``timing-model-check``: pass.
