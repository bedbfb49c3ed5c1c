Run 30: release 1.3
===================

Release 1.3 is commit 738dba3. Its tree was exported with ``git archive``
into an empty folder beside the specification's folder, so that the lock
is compared, with no history and an empty build folder. In that folder,
one after the other:

====================================  ==========  ==============================================
Step                                  Time        Verdict
====================================  ==========  ==============================================
make signoff                          3,022 s     both configurations SIGNOFF PASS: kemenche_gdm
                                                  28 passed, kemenche_gdm_eco 30 passed (record
                                                  written, not compared, in both)
release run of the frozen design      1,165 s     SIGNOFF PASS, 29 passed; not applicable:
                                                  frozen, antenna, rebuilt, levels, faults
release run of the ECO                1,260 s     SIGNOFF PASS, 31 passed; not applicable:
                                                  antenna, levels, faults
====================================  ==========  ==============================================

The make run was ``make -j 3 signoff SIGNOFF_FLAGS=--record``, with the
layout stages at 8 threads, and the release runs were ``signoff run
signoff/kemenche_gdm.toml --release`` and ``signoff run
signoff/kemenche_gdm_eco.toml --release``, in that order.

The sign-off runs ran without -j, at the command's default number of
cores. Of the make run's 3,022 s, about 600 s went to the layouts and the
project's checks, 1,100 s to the frozen design's sign-off run and 1,325 s
to the ECO's.

In the block's configuration, ``frozen`` is not applicable because it
freezes nothing, and ``rebuilt`` because the hand-off views are listed in
the ECO's configuration, which is the layout that is handed off. Antenna
(the kit has no antenna rules), levels (no macro is a hardened block) and
faults (none is listed) are not applicable in both.

The frozen design rebuilt
-------------------------

The export's flow rebuilt release 1.1's routed database from the tree
alone, and ``make frozen-check`` (8 threads) found its final DEF and
netlist equal to the hashes of run 22::

    cd build/final && sha256sum -c eco/release_1_1.sha256
    kemenche_gdm.def: OK
    kemenche_gdm.v: OK

Its test refused a changed DEF (``frozen-check-test``).

The ECO on it
-------------

``make patched`` copied the tree to build/patched/tree and applied
eco/release_1_2.rtl.patch and eco/release_1_2.bench.patch. The copy's make
synthesized the patched RTL, mapped the netlist edit of eco/release_1_2.toml
onto spare ``spare_c03r0_ao22x1_0``, ran the metal-only stage on the
export's own frozen layout and built the views. Its checks against the
frozen layout::

    nets           57624 released   57625 patched     5 differ
    nets with other wiring: 5 _37307_ _43590_ _43591_ eco_ring_status_accepted spare_c03r0_low
    eco_def_compare: PASS, 0 nets outside the touched set differ, 0 cells differ
    1010 pins before, 1010 after
    obstructions equal on every layer
    LEF COMPARE PASS
    gds_compare: 39 layers, top cell kemenche_gdm; 0 layers below V1 differ: none

The layers that differ from the frozen layout are M2, V1, V2, M3, V3 and
M4, as in run 26. Every test of these checks refused its faulty input.
The copy's interface runs are part of CI (run 29), not of make signoff.

Release runs
------------

The block's configuration, on the frozen design::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        20 of 20 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  slack        39 of 39 items passed, 254 s
    PASS  lvs          7 of 7 items passed, 338 s
    PASS  ir           2 of 2 items passed, 888 s
    PASS  drc          3 of 3 items passed, 986 s
    PASS  rtl          7 of 7 items passed, 1041 s
    PASS  mutants      2 of 2 items passed, 1066 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kemenche_gdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's configuration, on the patched copy and layout::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 6 s
    PASS  bench        20 of 20 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  slack        39 of 39 items passed, 286 s
    PASS  frozen       7 of 7 items passed, 315 s
    PASS  coverage     3 of 3 items passed, 315 s
    PASS  lvs          7 of 7 items passed, 465 s
    PASS  rtl          7 of 7 items passed, 792 s
    PASS  ir           2 of 2 items passed, 1186 s
    PASS  drc          3 of 3 items passed, 1189 s
    PASS  mutants      2 of 2 items passed, 1226 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kemenche_gdm_eco: 31 passed; not applicable: antenna, levels, faults

The excerpts keep the main groups; the other groups (placement, size,
structure, design, grid, macros, crossings, parasitics, electrical,
corners, power, routing, gatesim, clocks, constrained, exceptions, sdc)
passed as well. The frozen check passed with 5 nets rerouted and no cell
added, removed, moved or resized, and the ECO's goals held these at their
bounds of 5 and 0.

Figures
-------

The record checks compared each configuration's figures with the rows of
runs/signoff.csv that the make run wrote, and all 19 lay within their
bands in both. The figures from the release runs' reports:

=================================  ====================  ====================
Figure                             kemenche_gdm          kemenche_gdm_eco
=================================  ====================  ====================
setup, SS, func / shift            +87.6 / +447.6 ps     +87.6 / +447.6 ps
hold, FF                           +10.8 ps              +10.8 ps
IR drop, VDD / VSS                 1.47% / 1.40%         1.47% / 1.40%
power on the workload, TT          111.5052 mW           111.5052 mW
synthesis cells, files.synth       46,914                46,818
placed cells                       55,062                55,062
cell area                          9,001 um2             9,001 um2
wire length                        476,462.7 um          476,483.7 um
vias                               563,141               563,149
mutants killed, all / control      27 of 30 / 20 of 20   27 of 30 / 20 of 20
coverage, lines / branches         99.91% / 99.66%       99.91% / 99.66%
nets rerouted (frozen)             (not judged)          5
=================================  ====================  ====================

The first column equals release 1.1's (run 22) and the second release
1.2's (run 27) in every figure listed.

Against release 1.2
-------------------

Release 1.2's layout was rebuilt on a clean clone of its commit 9f83d91
(``make build/final/kemenche_gdm.gds``, which rebuilt release 1.1 from
commit 32abc51 and patched it, in 175 s). Against it, release 1.3's
patched layout from the export:

- the final DEF and netlist are equal byte for byte (SHA-256
  ``7143b9f2...`` and ``a1ada38e...`` for both);
- the GDS files differ in 1,602 bytes, all of them in the date fields of
  the library header (6) and of the cell headers (1,596), read from the
  files' records;
- ``scripts/gds_compare.py`` XORed them layer by layer, and every one of
  the 39 layers is equal::

      20/0    M2 drawing                  0     0.000000      0  equal
      21/0    V1 drawing                  0     0.000000      0  equal
      25/0    V2 drawing                  0     0.000000      0  equal
      30/0    M3 drawing                  0     0.000000      0  equal
      35/0    V3 drawing                  0     0.000000      0  equal
      40/0    M4 drawing                  0     0.000000      0  equal
      gds_compare: 39 layers, top cell kemenche_gdm; 0 layers below V1 differ: none

No new fault was mended, so release 1.3's masks are release 1.2's.

Earlier releases
----------------

Each release's CI command (``.ci/run``) ran on a clean clone of its own
commit with an empty HOME, one after the other on the otherwise idle
machine:

=======  =========  ==========  ======
Release  Commit     Time        Result
=======  =========  ==========  ======
1.0      ea9b8b6    428 s       pass
1.1      32abc51    463 s       pass
1.2      9f83d91    480 s       pass
1.3      738dba3    498 s       pass
=======  =========  ==========  ======

The clones stood in a cache folder with no specification folder beside
them, so the lock check of those CI runs was not applicable; the release
runs above compared the lock. The run of 1.3 is the CI run of run 29.
