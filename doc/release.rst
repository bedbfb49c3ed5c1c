Kemenche-GDM releases
=====================

Each release is the routed Kemenche-GDM block for chip integration: the
RTL and its testbench, the constraints of both modes, the flow that builds
the block from an empty build folder, and the hand-off views. ``make
views`` builds the GDS, the abstract LEF, the Liberty timing models, the
netlist, SPEF for each corner, the stand-alone constraints for each mode
and corner, the Gray bus report and the clock report, and from release
2.0 on ``make grade-views`` builds the 1.25 GHz grade's constraints and
models beside them. The LEF, the Liberty models, the constraints and the
Gray bus report are also committed in views/. doc/integration.rst is the
chip team's guide to them. Each release builds from its own commit.

Rebuilding a release
--------------------

A release is rebuilt from a clean clone of its commit with an empty build
folder, at the thread count of its sign-off run (``FLOW_THREADS=8``).
Release 1.3 takes ``make patched-layout`` at commit 738dba3, which builds
release 1.1's layout in build/final/ and release 1.3's, the one that
views/ describes, in build/patched/tree/build/final/. release/1.3.sha256
holds the sha256 of both final DEF files, netlists and GDS files, and
``scripts/release_sums.py BUILD --check release/1.3.sha256``, run from this
tree on the clone's build folder, compares them. The GDS writer stamps the
time of writing into every GDS, so a GDS is hashed with those date fields
masked. A clean clone of 738dba3 rebuilt both layouts in 190 s, equal to
run 30's (run 31).

The sign-off command's lock check compares a checkout with today's locked
limits, not with those of the commit's time. It therefore fails on an
older commit, which has no signoff/kemenche_gdm_1g25.limits.toml (shown on
738dba3 in run 31). The rest of an older release's CI and sign-off is
unaffected.

Release 2.0
-----------

Release 2.0 is one netlist and one layout for the 1.125 GHz product
(``kemenche_gdm``) and the 1.25 GHz product (``kemenche_gdm_1g25``), signed
off under both configurations on the same DEF, GDS and parasitics. It is
made from an export of its closing commit with no history and an empty
build folder: ``make signoff``, then ``signoff run
signoff/kemenche_gdm.toml --release`` and ``signoff run
signoff/kemenche_gdm_1g25.toml --release`` in the same folder.

Release 2.0 is commit 1abc287. From an export of it with no history and an
empty build folder, ``make signoff`` ended in SIGNOFF PASS for both
configurations in 3,546 s, and the release runs that followed in the same
folder ended in SIGNOFF PASS as well, 30 checks passed in each, with
frozen, antenna, levels and faults not applicable (run 38). The export's
final DEF and netlist equal those of run 37 byte for byte, its GDS equal
with the date fields masked, and every figure of both sign-off reports
equals run 37's. release/2.0.sha256 holds the sums.

What changed from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ==============================================
Part                               Change
=================================  ==============================================
RTL                                release 1.2's ring status fix in the logic, and
                                   ``FRAME_CYCLES`` (register map 0x0200), from
                                   which the framer times its frame period
testbench                          lane-side bounds in frames or lane words, runs at
                                   both core clocks; locked as it stands
constraints                        the 1.25 GHz grade's functional constraints,
                                   which synthesis and every layout stage take
layout                             new netlist and placement, synthesized and
                                   repaired at 800 ps, with the GFP CRC data term
                                   padded; outline, pins, macros, boundary buffers,
                                   straps and spare clusters as in release 1.3
                                   (``make release-layout``)
views                              the abstract equal to release 1.3's byte for
                                   byte; new GDS, netlist and SPEF; constraints
                                   and timing models for each grade
sign-off                           signoff/kemenche_gdm_1g25.toml beside
                                   signoff/kemenche_gdm.toml, both whole runs in
                                   ``make signoff``; the ECO's own configuration
                                   and patches stay at commit 738dba3
=================================  ==============================================

A chip that holds release 1.3 keeps its floorplan and routing to the
block's pins, and takes the new GDS, netlist, SPEF, models and constraints
of its grade (doc/integration.rst, section "Release 2.0 and release 1.3").

Rebuilding
~~~~~~~~~~

Release 2.0 builds from a clean clone or an export of commit 1abc287 with
``make signoff`` at ``FLOW_THREADS=8``, and ``scripts/release_sums.py
BUILD --check release/2.0.sha256`` compares the build's final DEF,
netlist and GDS with the release's. Release 1.3 stays buildable from
commit 738dba3, as above, and its sums in release/1.3.sha256 are checked
by ``scripts/release_sums.py``. Its lock check fails under today's lock.

Open items
~~~~~~~~~~

tb/pending, the sign-off command's list of open items, is empty. The open
items outside its checks are listed in the README, section "Open items".
The ones that concern the chip team are these:

- At 1.25 GHz the block leaves 52.6 ps at SS on the pass-through inputs
  and 50.5 ps on ``pkt_ready`` for the chip's wire beyond the budgets, about
  80 um of open wire, and the trial top of three instances missed setup by
  6.0 ps on a pass-through input with its own wires (run 37).
- The 1.25 GHz product must write ``FRAME_CYCLES`` with 1,460 after every
  core reset. Until then loss of frame comes after 21.6 frames.
- SRAM timing and power rest on typical-only views, and the GDS holds the
  SRAMs as black boxes.
- The IR figures rest on the chip's M8 grid as the specification states
  it.

Release 1.3
-----------

Release 1.3 is commit 738dba3. It has release 1.2's function, DEF,
netlist and masks, kept in the way that an ECO on a frozen design is kept.
The tree holds release 1.1's RTL, bench, constraints and flow, so that its
make rebuilds release 1.1's routed database, and the fix is a set of
patches in eco/ that make applies to a copy. From an export of the release
commit with no history and an empty build folder, ``make signoff`` built
both layouts, ran the project's own checks on each and ended in SIGNOFF
PASS for both sign-off configurations, and the release runs that followed
in the same folder (``signoff run signoff/kemenche_gdm.toml --release`` and
``signoff run signoff/kemenche_gdm_eco.toml --release``) ended in SIGNOFF
PASS as well, with the frozen check applied and passing in the ECO's
configuration (run 30).

Arrangement
~~~~~~~~~~~

=================================  ==============================================
Part                               Holds
=================================  ==============================================
rtl/, tb/, model/, constraints/,   release 1.1's design; the flow's final DEF and
flow/                              netlist equal release 1.1's hashes at 8 threads
                                   (``make frozen-check``)
signoff/kemenche_gdm.toml          sign-off of the frozen design, with no
                                   ``[frozen]`` table
eco/release_1_2.rtl.patch          the ring status fix
eco/release_1_2.bench.patch        the reset-edge cases of the ``ring_reset`` run
                                   and the interface runs' expectations; the
                                   reference model has no ring node, so it has no
                                   patch
eco/release_1_2.toml               the netlist edit: the nets that the fix reads,
                                   with their functions, and the spare AO22
build/patched/                     the patched copy (``make patched``), its
                                   synthesis, spare mapping, metal-only stage on
                                   the frozen layout and views
signoff/kemenche_gdm_eco.toml      sign-off of the copy and the patched layout:
                                   the same limits, ``[frozen]`` against the
                                   frozen layout, and goals of no cell added,
                                   removed, moved or resized and at most five
                                   nets rerouted
=================================  ==============================================

The bench runs written since release 1.1 test the frozen design. The
interface run ``ring_reset_edge`` fails on it, with the fault named in
tests/cases/interface_runs.expected, and CI fails if it starts to pass
there. On the patched copy the list is empty.

Faults and masks
~~~~~~~~~~~~~~~~

Unit benches now check the interface document's rules on ``PAGE_LIMIT``
and ``CONTROL.realign`` writes and the limit of 4 core cycles after a
``GMP_PERIOD`` or ``CONTROL.apply_mask`` write near a period boundary, to
the core cycle (run 29). The frozen design passes them, so no new fault
was mended. Two rules were rewritten as what the registers show, and each
new check was seen to fail on a faulty copy of the RTL. Release 1.3's GDS
equals release 1.2's on every layer, its final DEF and netlist are byte for
byte release 1.2's, and the two GDS files differ only in the date fields of
their headers (run 30).

Earlier releases
~~~~~~~~~~~~~~~~

Releases 1.0 (commit ea9b8b6), 1.1 (commit 32abc51) and 1.2 (commit
9f83d91) still build: the CI command of each passed on a clean clone of its
commit, in 428 s, 463 s and 480 s, and that of release 1.3 in 498 s (run
30).

Open items
~~~~~~~~~~

Nothing is on the sign-off command's pending list. The open items outside
its checks are listed in the README, section "Open items", each with its
reason. The ones that concern the chip team are these:

- The metal-only stage routes the touched nets without timing, and the
  patch names its nets by release 1.1's netlist, which holds because the
  tree's flow rebuilds that layout bit for bit at 8 threads.
- No spare cluster stands over the bank row, and the GFP CRC patch has no
  routing track to spare, so a later fix there may not fit in metal.
- The trial top was checked by the router's own rule and wiring checks
  only, and the top with repeaters does not route clean.
- The unit benches for the new rules run without the ring engine, with
  ``NUM_QUEUES`` = 4, and the realign case leaves a window of 16 core
  cycles in which a write may count or not.
- The IR figures hold for the chip grid that the integration notes
  describe.
- The SRAM views are typical only and have no layout, so macro timing and
  power are estimates and the GDS holds the macros as black boxes.

Release 1.2
-----------

Release 1.2 is commit 9f83d91. It is release 1.1's routed layout with one
functional fix made in metal alone, as a chip team would make it after the
masks of release 1.1. From a clean checkout of that commit with an empty
build folder, ``make signoff`` rebuilt release 1.1's layout from commit
32abc51, mapped the fix onto its spare cells, routed it, built the
hand-off views and the project's own reports and checks, and ended in
SIGNOFF PASS with 31 checks passed, the lock and the record among them.
The release run that followed in the same checkout (``signoff run
signoff/kemenche_gdm.toml --release``) ended in SIGNOFF PASS as well:
31 checks passed, the frozen check among them, with antenna, levels
and faults not applicable, and nothing pending (run 28). Run 27 made the
same build from commit ec7d269 to renew runs/signoff.csv, which is all
that the release commit adds to it.

Fault mended
~~~~~~~~~~~~

Bench runs written from the interface document's rules for requests that
meet and for resets found one fault in release 1.1 (run 24). A ring write
or read whose W3 arrived at the ring node on the edge at which the node
enters reset was answered with status 0001, accepted, and was never
performed, so software could not tell it from a write that was made. The
interface document now gives status 0 for it and says that nothing is
performed. The RTL was changed at commit 9b37f85, and the change was made
on release 1.1's layout with one spare AO22 (``spare_c03r0_ao22x1_0``,
4.7 um from the status register) and five rerouted nets (run 26). The
bench's ``ring_reset`` run and the interface runs test the edge and the
edges either side of it. No other rule was found broken.

Masks
~~~~~

Only M2, V1, V2, M3, V3 and M4 differ from release 1.1 (``make
gds-compare``). Every layer below V1 (wells, fins, gates, active,
implants, LIG, LISD, V0 and M1) and M5 to M7 are equal, and the cells,
their places and the fill are those of release 1.1, as the sign-off
command's frozen check shows.

Changes for the chip
~~~~~~~~~~~~~~~~~~~~

- The abstract LEF has the same pins, obstructions and size (``make
  lef-compare``), so a chip floorplanned with release 1.1 takes release
  1.2 in place.
- The timing models and hand-off constraints refer the ring ports to
  another register of the ring domain, so the ring ports' arcs move with
  that register's latency. The ring domain's minimum period at SS grows
  from 888.4 to 897.3 ps, against its 10 ns clock. Every port lies within
  its band of the flat block, and the trial top gives release 1.1's
  figures.
- Ring software sends a command again when its status shows neither
  accepted nor refused.

Figures
~~~~~~~

==============================  ==================  ==================  ==================
Figure                          Limit               Release 1.1         Release 1.2
==============================  ==================  ==================  ==================
core clock                      1.125 GHz           888.8 ps period     888.8 ps period
setup, SS, func / shift         0 ps                +87.6 / +447.6 ps   +87.6 / +447.6 ps
hold, FF, both modes            0 ps                +10.8 ps            +10.8 ps
static IR drop, VDD / VSS       3%                  1.47% / 1.40%       1.47% / 1.40%
power on the workload, TT       none                111.5 mW            111.5 mW
die                             40,881 um2          246.996 x 165.510   246.996 x 165.510
                                                    um                  um
placed cells                    about 50,000        55,062              55,062
spare cells used                none                0 of 604            1 of 604
wire length                     none                476,463 um          476,484 um
model against flat, worst port  2 ps optimistic     +0.8 ps             +0.8 ps
resize 10 to 80 slots and back  40,000 cycles       30,468 cycles       30,468 cycles
drain rate                      1,000 a kcycle      1,000, 0 lost       1,000, 0 lost
==============================  ==================  ==================  ==================

The figures of release 1.2 come from run 27 and are equal in run 28, those
of release 1.1 come from run 22. Run 27 compares every recorded figure
with release 1.1.

Open items
~~~~~~~~~~

Nothing is on the sign-off command's pending list. The open items outside
its checks are listed in the README, section "Open items", each with its
reason. The ones that concern the chip team are these:

- The metal-only stage routes the touched nets without timing, and the
  patch names its nets by release 1.1's netlist, which holds because
  ``make base`` rebuilds that layout bit for bit.
- No spare cluster stands over the bank row, and the GFP CRC patch has no
  routing track to spare, so a later fix there may not fit in metal.
- The trial top was checked by the router's own rule and wiring checks
  only, and the top with repeaters does not route clean.
- The IR figures hold for the chip grid that the integration notes
  describe.
- The SRAM views are typical only and have no layout, so macro timing and
  power are estimates and the GDS holds the macros as black boxes.

Release 1.1
-----------

Release 1.1 is commit 32abc51. From a clean checkout with an empty build
folder, ``make signoff`` built every stage to GDS, the hand-off views and
the project's own reports and checks, and ended in SIGNOFF PASS (run 22).
The release run that followed (``signoff run signoff/kemenche_gdm.toml
--release``) ended in SIGNOFF PASS as well: 30 checks passed, with frozen,
antenna, levels and faults not applicable, and nothing pending (run 23).
The RTL, the constraints, the outline and the specification's limits are
those of release 1.0.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Every pin but the six clocks has one BUFx4 of its own, fixed within 3
  um of the pin before placement, so every port net is 1.2 to 3.0 um long
  and loads its driver with at most 0.33 fF. No pin faces a macro any
  longer: the lane pins leave out the span of their FIFO, the pass-through
  pins stop short of the south-east macros (x = 60.8 to 212.3 um), and the
  packet pins lie between the link macro and the bank row. The bank row
  stands 3.5 um below the north edge (run 18).
- There is a timing model for each mode and corner. Every port of each
  lies within its band of the flat block: at most 2 ps optimistic and at
  most 2% of its clock's period pessimistic. The resets carry no arc,
  since the block synchronizes them, and ``make signoff`` fails on any
  port outside its band (run 19).
- A trial top of three instances, built by ``make trial-top`` from the
  views alone, routes clean on the chip's supply grid and meets its
  budgets in both modes. The integration notes now give the rows rule,
  the reference arrivals for a top that times the models, and how far a
  pin may be from its driver (run 20).
- 604 spare cells in 54 clusters (inverters, buffers, NAND, NOR, AOI,
  OAI, AO22 as a multiplexer, and scan flops on every clock) with a tie
  each, outside the scan chains, for fixes on V1 to M7 (run 21).
- One more repair of the scan enable tree at global route with the scan
  constants lifted, so that its slew holds in every mode (run 21).

Figures
~~~~~~~

==============================  ==================  ==================  ==================
Figure                          Limit               Release 1.0         Release 1.1
==============================  ==================  ==================  ==================
core clock                      1.125 GHz           888.8 ps period     888.8 ps period
setup, SS, func / shift         0 ps                +38.3 / +426.3 ps   +87.6 / +447.6 ps
hold, FF, both modes            0 ps                +11.9 ps            +10.8 ps
static IR drop, VDD / VSS       3%                  1.46% / 1.39%       1.47% / 1.40%
power on the workload, TT       none                111.0 mW            111.5 mW
die                             40,881 um2          246.996 x 165.510   246.996 x 165.510
                                                    um                  um
placed cells                    about 50,000        54,483              55,062
model against flat, worst port  2 ps optimistic     +9.5 ps             +0.8 ps
resize 10 to 80 slots and back  40,000 cycles       30,468 cycles       30,468 cycles
drain rate                      1,000 a kcycle      1,000, 0 lost       1,000, 0 lost
==============================  ==================  ==================  ==================

The figures of release 1.1 come from run 22, those of release 1.0 from
run 17. Run 22 compares every recorded figure with release 1.0 and
explains each change beyond the record band.

Open items
~~~~~~~~~~

Nothing is on the sign-off command's pending list. The open items outside
its checks are listed in the README, section "Open items", each with its
reason. The ones that concern the chip team are these:

- The trial top was checked by the router's own rule and wiring checks
  only, not by the kit's DRC deck, LVS or an IR analysis, and the top
  with repeaters does not route clean (``make trial-top-repeaters``).
- No metal-only fix was tried on the spare cells, and no cluster stands
  over the bank row.
- The IR figures hold for the chip grid that the integration notes
  describe.
- The SRAM views are typical only and have no layout, so macro timing and
  power are estimates and the GDS holds the macros as black boxes.

Release 1.0
-----------

Release 1.0 was the first hand-off of the block, with timing models of
mode ``func`` only. It builds from its own commit, ea9b8b6, whose
integration notes and views belong to it.

Verdict
~~~~~~~

Release 1.0 is commit ea9b8b6. From a clean checkout with an empty build
folder, ``make signoff`` built every stage to GDS, the hand-off views and
the project's own reports and ended in SIGNOFF PASS, and the release run
that followed (``signoff run signoff/kemenche_gdm.toml --release``) ended
in SIGNOFF PASS as well: 30 checks passed, with frozen, antenna, levels and
faults not applicable, and nothing pending (run 17).

Figures
~~~~~~~

The figures come from the release run of commit ea9b8b6 (run 17), which
gave the same figures as the closing sign-off of commit 9f2cf09 (run 16).

==============================  ==================  ====================
Figure                          Limit               Release 1.0
==============================  ==================  ====================
core clock                      1.125 GHz           888.8 ps period
setup, SS, func / shift         0 ps                +38.3 / +426.3 ps
hold, FF, both modes            0 ps                +11.9 ps
static IR drop, VDD / VSS       3%                  1.46% / 1.39%
power on the workload, TT       none                111.0 mW
die                             40,881 um2          246.996 x 165.510 um
placed cells                    about 50,000        54,483
resize 10 to 80 slots and back  40,000 cycles       30,468 cycles
drain rate                      1,000 a kcycle      1,000, 0 lost
==============================  ==================  ====================

Open items
~~~~~~~~~~

Nothing is on the sign-off command's pending list. The open items outside
its checks are listed in the README, section "Open items", each with its
reason. The ones that concern the chip team are these:

- The timing model reads the pass-through inputs' hold 3.9 ps (SS) and
  3.1 ps (FF) above the flat block, so a top that uses it keeps 4 ps of
  extra hold margin there (run 15).
- The IR figures hold for the chip grid that the integration notes
  describe.
- The SRAM views are typical only and have no layout, so macro timing and
  power are estimates and the GDS holds the macros as black boxes.
