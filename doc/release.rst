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

Release 2.2
-----------

Release 2.2 is release 2.1 with four faults of the framer and the GMP
demapper mended, for the same two products on one netlist and one layout.
After an OOF on missing frame starts the output is now marked out of frame
at once. After an OOF or a loss of alignment no frame is demapped until
the expected OMFI has taken a received value, and the demapper starts each
frame's running sum from that frame's expected OMFI, so a gap or an OMFI
jump no longer shifts the frames after it. A received OMFI of P or more
has no successor, and a source at ``P`` of 2 or more that already runs a
newly written ``GMP_PERIOD`` no longer keeps the period boundary away
(specification, Framer). The register map, the locked testbench and the
bench's figures are release 2.1's. The sign-off power on the workload at
TT is 71.9 mW at 1.125 GHz and 77.9 mW at 1.25 GHz.

The layout keeps release 2.0's and 2.1's outline, pins, macro placement,
boundary buffers, supply straps, spare clusters and abstract. Its clock
tree builds leaf clusters of up to 32 sinks, and global placement pads the
deskew's lane rotation as it pads the GFP CRC data term, which keep the
core tree's mean insertion and the routing reserve at release 2.1's
(run 44).

At commit 3c9512c ``make signoff`` built the layout from synthesis to
GDS, ran the project's own checks, the comparison with release 2.0's
layout and the metal-only ECO rehearsal, and the whole sign-off of both
configurations ended in SIGNOFF PASS (run 44). release/2.2.sha256 holds
the sums of that build's final DEF, netlist and GDS.

An export of commit 40c2674, which changes only documents after 3c9512c,
rebuilt the layout with no history and an empty build folder beside the
specification's folder: its final DEF, netlist and GDS match
release/2.2.sha256, ``make signoff`` ended in SIGNOFF PASS for both
configurations with 30 checks passed in each and the lock and the record
compared, and the release run of ``kemenche_gdm`` ended in SIGNOFF PASS,
30 passed (run 45).

The shift-mode timing models are then written with the resets free and
false paths from them, in place of the shift constraints' hold at 1, under
which the model writer gave ports whose paths pass a synchronous-reset
gate setup arcs up to 2.25 ps short. Only the four shift-mode models in
views/ change, on the same layout, and every port of every model lies
within the timing model check's band (run 46).

Release 2.2 is commit d3e349e. From an export of it with no history and an
empty build folder, placed beside the specification's folder so that the
lock is compared, ``make signoff`` ended in SIGNOFF PASS for both
configurations in 4,832 s, with 30 checks passed in each and the lock and
the record compared, and the release runs that followed in the same
folder ended in SIGNOFF PASS as well, 30 checks passed in each, with
frozen, antenna, levels and faults not applicable (run 47). The export's
final DEF and netlist equal those of run 44 byte for byte, its GDS equal
with the date fields masked, its timing models equal those in views/, and
every figure of both sign-off reports equals run 45's. Commits after
d3e349e add run records and documents, and change nothing that the layout
or the sign-off reads.

Release 2.2 builds from a clean clone or an export of commit d3e349e with
``make signoff`` at ``FLOW_THREADS=8``, and ``scripts/release_sums.py
BUILD --check release/2.2.sha256`` compares the build's final DEF, netlist
and GDS with the release's.

Open items
~~~~~~~~~~

tb/pending holds one item of the project's own checks:

- The packet stream outputs' hold margin at SS is 145.4 ps, 5.6 ps under
  release 2.0's 151.0 ps. Every setup margin of the four core interfaces
  is now at or above release 2.0's at both grades, the pass-through
  outputs' included. Outside the integration notes' table, the ring
  inputs' setup (5,020 of 5,090 ps) and the scan outputs' hold in mode func
  are under release 2.0's.

Every port of every timing model of both grades lies within its band
(``make timing-model-check`` and ``make grade-view-checks``, run 46): the
slow models' 6.3 ps at ``pkt_ready`` of release 2.1 is gone, and so is the
slow shift-mode models' 2.036 ps at ``pt_in_ctrl[5]`` of run 44.

Also open, or known to be weak:

- The top-level bench leaves alive a mutant of the demapper's residue step
  that never subtracts 2P, because its only P = 80 run carries a Cm within
  two entities of Pserver. The period unit bench catches it
  (tests/cases/unit_period_residue_high.patch). Of the other survivors,
  three hold a bank's clock enable term at 1, two a reset at 1 on
  registers that take a defined value before any use, and one a counter's
  saturation value, which the bench never reaches.
- The trial top at 1.25 GHz misses setup by 7.7 ps on a pass-through input
  of its own wire, against 5.2 ps in release 2.1.
- The top-level bench takes no P from the source in the middle of a
  period, so only the unit benches reach that branch of the framer.
- Every open item of release 2.1 below that the mend does not touch.

Release 2.1
-----------

Release 2.1 is release 2.0 with its power recovered by clock gating, for
the same two products (``kemenche_gdm`` at 1.125 GHz and
``kemenche_gdm_1g25`` at 1.25 GHz) on one netlist and one layout. It keeps
the function, the locked testbench, the register map and release 2.0's
outline, pins, macro placement, boundary buffers, supply straps, spare
clusters and abstract, so that it drops into a chip that holds release
2.0. The sign-off power on the workload at TT is 71.3 mW at 1.125 GHz and
77.2 mW at 1.25 GHz, against release 2.0's 112.1 and 123.4 mW and the
release's targets of 84.1 and 92.5 mW.

At commit a4db271 ``make signoff`` built the layout from synthesis to GDS,
ran the project's own checks, the comparison with release 2.0's layout
and the metal-only ECO rehearsal, and the whole sign-off of both
configurations ended in SIGNOFF PASS (run 42).

Release 2.1 is commit 22a79c4. From an export of it with no history and an
empty build folder, placed beside the specification's folder so that the
lock is compared, ``make signoff`` ended in SIGNOFF PASS for both
configurations in 4,665 s, with 30 checks passed in each and the lock and
the record compared, and the release runs that followed in the same
folder ended in SIGNOFF PASS as well, 30 checks passed in each, with frozen,
antenna, levels and faults not applicable (run 43). The export's final DEF and netlist equal
those of run 42 byte for byte, its GDS equal with the date fields masked,
and every figure of both sign-off reports equals run 42's.
release/2.1.sha256 holds the sums. Commits after 22a79c4 add run records
and documents, and change nothing that the layout or the sign-off reads.

What changed from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ==============================================
Part                               Change
=================================  ==============================================
RTL                                a clock gate in the wrapper of each bank, the
                                   descriptor and link macros and each lane FIFO's
                                   read port, with ``scan_en`` on its test input;
                                   the queue writer's bank, descriptor and link
                                   clock enables from registers, with assertions
                                   that every access lies inside its enable
synthesis                          a clock gate in front of each set of 8 to 32
                                   registers that load under one enable (147),
                                   but the packet stream's output and skid
                                   registers and the ring engine
layout                             gated macro pins balanced through their gates,
                                   the gates' lead timed from placement on, every
                                   gate's test enable on ``scan_en``, chains that
                                   keep each gate's registers together, repairs
                                   that aim at release 2.0's margins at the core
                                   ports, a fanout bound on the scan enable tree
                                   (runs 40 and 41)
checks                             the power report by class and the clock gating
                                   report, the clock report's mean insertion
                                   against release 2.0's, ``make release-layout``
                                   against release 2.0's layout, the power
                                   targets as goals of both configurations
views                              the abstract LEF equal to release 2.0's byte for
                                   byte, new GDS, netlist, SPEF, timing models and
                                   constraints of both grades
=================================  ==============================================

A chip that holds release 2.0 keeps its floorplan, routing to the block's
pins, supply grid and clock balance, and takes the new GDS, netlist, SPEF,
models and constraints of its grade (doc/integration.rst, section
"Release 2.1 and release 2.0").

Rebuilding
~~~~~~~~~~

Release 2.1 builds from a clean clone or an export of commit 22a79c4 with
``make signoff`` at ``FLOW_THREADS=8``, and ``scripts/release_sums.py
BUILD --check release/2.1.sha256`` compares the build's final DEF, netlist
and GDS with the release's. Release 2.0 stays buildable from commit
1abc287, whose rebuild matched release/2.0.sha256 (run 39).

Open items
~~~~~~~~~~

tb/pending holds two items of the project's own checks:

- The pass-through outputs' setup margin at SS is 197.5 ps at 1.125 GHz
  and 111.4 ps at 1.25 GHz, 5.2 ps under release 2.0's, after ten layouts
  (run 41). Outside the integration notes' table, the ring inputs' setup
  (5,055 of 5,090 ps), the test inputs' hold and the scan outputs' hold in
  mode func are also under release 2.0's.
- The slow timing models read ``pkt_ready``'s setup 6.3 ps better than
  the flat block, at both grades and in both modes. The cause in the
  model writer was not found.

Also open, or known to be weak:

- Two control mutants survive that hold a term of a bank's clock enable at
  1, where release 2.0 caught all 20 control mutants. They change no
  function, the bench is locked, and no port shows a macro's clock.
- The power saved on the macros rests on their abstract views, which
  charge every clock edge the same energy.
- The open-source timer passes no rising edge through a clock gate whose
  test enable is held at 1, so a flat session of it in mode shift leaves
  the gated registers untimed (doc/integration.rst, section "Scan").
- The layout is near its routing limits at the GFP CRC term and in the
  north corridor: trials that moved the port aims overflowed either
  (run 41).
- The hold buffers number 3,262, against 2,489 in release 2.0, for the
  hold margins that the port aims keep.
- The trial top at 1.25 GHz misses setup by 5.2 ps on a pass-through
  input of the top's wire, as release 2.0's did by 6.0 ps.
- Every open item of release 2.0 below that the gates do not touch.

Release 2.0
-----------

Release 2.0 is one netlist and one layout for the 1.125 GHz product
(``kemenche_gdm``, signoff/kemenche_gdm.toml) and the 1.25 GHz product
(``kemenche_gdm_1g25``, signoff/kemenche_gdm_1g25.toml), signed off under
both configurations on the same DEF, GDS and parasitics. Synthesis and
every layout stage take the 1.25 GHz grade's functional constraints. Their
setup requirements are each the tighter and their hold requirements are
the same, so the layout repaired at 800 ps is repaired for both grades.

At commit 0b1a796 ``make signoff`` built the layout from synthesis to
GDS, ran the project's own checks, the comparison with release 1.3 and
the metal-only ECO rehearsal, and the whole sign-off of both
configurations ended in SIGNOFF PASS (run 37).

The release is made from an export of its closing commit with no history
and an empty build folder. ``make signoff`` runs first, then ``signoff run
signoff/kemenche_gdm.toml --release`` and ``signoff run
signoff/kemenche_gdm_1g25.toml --release`` in the same folder.

Release 2.0 is commit 1abc287. From an export of it with no history and an
empty build folder, ``make signoff`` ended in SIGNOFF PASS for both
configurations in 3,546 s, and the release runs that followed in the same
folder ended in SIGNOFF PASS as well, 30 checks passed in each, with
frozen, antenna, levels and faults not applicable (run 38). The export's
final DEF and netlist equal those of run 37 byte for byte, its GDS equal
with the date fields masked, and every figure of both sign-off reports
equals run 37's. release/2.0.sha256 holds the sums. Commits after 1abc287
add run records, documents and the CRC wire demand picture with its
generator, and change nothing that the layout or the sign-off reads.

What changed from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ==============================================
Part                               Change
=================================  ==============================================
RTL                                release 1.2's ring status fix in the logic,
                                   where releases 1.2 and 1.3 made it in metal,
                                   and ``FRAME_CYCLES`` (register map 0x0200),
                                   from which the framer times its frame period.
                                   Loss of frame comes after 24 frames and OOF on
                                   missing frame starts after 2 frames at both
                                   core clocks, once the 1.25 GHz product has
                                   written 1,460 (runs 32 and 33).
testbench                          lane-side bounds in frames or lane words, runs at
                                   both core clocks, locked as it stands
constraints                        the 1.25 GHz grade's functional constraints,
                                   which synthesis and every layout stage take
layout                             new netlist and placement, synthesized and
                                   repaired at 800 ps, with the GFP CRC data term
                                   padded in global placement, so that the routed
                                   placement still routes with 7.5% of every
                                   layer's capacity held back (run 36). Outline,
                                   pins, macros, boundary buffers, straps and die
                                   are as in release 1.3 (``make
                                   release-layout``), and the spare clusters are
                                   the same 54 with the same cells, at spots up to
                                   9.8 um away.
views                              the abstract LEF equal to release 1.3's byte for
                                   byte, new GDS, netlist and SPEF, and a hand-off
                                   set for each grade, with the 1.25 GHz grade's
                                   constraints and timing models beside the
                                   1.125 GHz ones in views/ and the same GDS,
                                   abstract, netlist and parasitics
                                   (views/README.rst)
sign-off                           signoff/kemenche_gdm_1g25.toml beside
                                   signoff/kemenche_gdm.toml, both whole runs in
                                   ``make signoff``, while the ECO's own
                                   configuration and patches stay at commit
                                   738dba3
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

Figures
~~~~~~~

The README's table "Targets against measured results (release 2.0, run
37)" gives each grade's targets against the sign-off runs of run 37. The
figures of closure below name the run and commit, or the make target, that
gave each one.

.. list-table:: Closure figures (release 2.0)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
     - Source
   * - setup at SS after detailed route (router's timer)
     - not read
     - +40.5 ps
     - run 36, commit 933432d
   * - gcell edges over derated capacity, with 5% / 7.5% / 10% of every
       layer's capacity held back
     - the same layout
     - 0 / 0 / 4
     - run 36, ``make route-reserve``
   * - block's margin at SS on the pass-through inputs, ``pkt_ready``,
       the pass-through outputs and the packet stream out, with no chip
       wire
     - 138.7, 136.6, 202.7 and 223.5 ps
     - 52.6, 50.5, 116.6 and 137.4 ps
     - ``make trial-top``, ``make grade-trial-top``, run 37
   * - trial top of three instances, worst setup / hold at SS and FF
       in mode func
     - +80.1 / +10.4 ps
     - -6.0 / +10.4 ps, a pass-through input of the top's wire
     - ``make trial-top``, ``make grade-trial-top``, run 37
   * - loss of frame / OOF after the last frame start, framer unit bench
     - 24.006 frames / 2.001 frames
     - 24.009 frames / 2.001 frames
     - run 33, commit 14d5233

The power check gives 112.1 mW for the 1.125 GHz grade and 123.4 mW for
the 1.25 GHz grade on the workload run at TT, each at its own core clock
(run 37). For the 1.125 GHz grade the clock tree takes 7.0 mW, the
registers 18.9 mW, the combinational logic 5.3 mW and the macros 81.0 mW,
and by kind internal power is 68.8 mW, switching 9.4 mW and leakage
1.8 mW. For the 1.25 GHz grade they are 7.7, 20.8, 5.5 and 89.3 mW, and
75.7, 10.2 and 1.8 mW. The macros' figure is their Liberty power at the
workload's activity and the power that the specification adds for them
(3 mW a bank, 1.5 mW a lane FIFO, 1 mW a 256x32 macro at 1.125 GHz, scaled
by 1.25/1.125 for the 1.25 GHz grade). The SRAM views are typical only,
so the macros' share is an estimate.

Closed
~~~~~~

The RTL was frozen at commit adc5edd for release 1.0 and changed once after
that, at commit 0d134fa, so that the GFP counters add every event of a
cycle. Releases 1.1 to 1.3 left the RTL as it was, and release 1.2's ring
status fix was made in metal. Release 2.0 changes the RTL twice, with the
ring status fix (commit 52559f9) and ``FRAME_CYCLES`` (commit a298e85), the
second after a review against the specification and the interface
document (doc/design_review.rst). Closure at 800 ps needed no RTL change.
The outline stays at 246.996 x 165.510 um die and 244.836 x 163.350 um
core, as the specification derives.

These are closed:

- the RTL of every unit and the top at full size, with ``NUM_QUEUES`` = 4
- the testbench, locked as it stands, whose twelve runs all pass under
  the sign-off command at 888.8 ps and at 800 ps, including both exit
  cases, each reset alone in mid-traffic with an access in the first cycle
  after it, bursts of GFP events and ring accesses on the ring node's
  reset edge and either side of it, with every lane-side bound in frames
  or lane words (run 32)
- seven interface runs of the top-level bench for the rules on
  configuration writes near a period boundary and during a resize, cut
  ring commands, overlapping ring and core resets and the ring node's
  reset edge, each seen to fail on a faulty copy of the RTL (``make
  interface-runs``, run 24), passing at both core clocks
- the lane FIFO bench of every release order of one lane and the core,
  also with every crossing delayed anew at each change, and unit benches
  of the register file, GFP counting, the queues with the register file,
  the four lanes with the deskew and the register file, the framer, GMP
  demapper and resize controller with the register file, and the framer's
  timers in frames with release 1.x's framer in lockstep (run 33), all at
  both core clocks
- the Murphi models of the resize handshake and pipeline and the Python
  reference model, which takes the core period as a parameter
- constraints for ``func`` and ``shift`` at each grade, in which the
  resets are held inactive, the 1.25 GHz grade's held to the 1.125 GHz
  grade's but for the core period (``make grade-sdc-check``)
- the flow from synthesis to GDS at 800 ps with a checkpoint after every
  stage, the power grid fed at every crossing of the chip's M8 straps (run
  14), the CRC data term padded so that the routed placement routes again
  with 7.5% of the capacity held back (run 36), and 20 scan chains flushed
  in simulation
- one layout signed off at both grades (run 37), with release 1.3's
  abstract, pins, macros, boundary buffers, straps and spare clusters
  (``make release-layout``)
- one fixed BUFx4 within 3 um of every pin but the clocks (``make
  check-ports``, run 18)
- 604 spare cells in 54 clusters with a tie each, and spare scan flops in
  every clock domain within one region pitch of a register of their
  domain, outside the chains (``make check-spares``)
- release 1.3 rebuilt from its commit to run 30's DEF, netlists and GDS
  (run 31)
- the metal-only ECO on spare cells, rehearsed on the 2.0 layout by ``make
  eco-checks`` with the spare mapping, the stage, the DEF, GDS and LEF
  comparisons and the patched netlist's equivalence with the RTL (run 37)
- the clock, Gray bus, SLVT and floorplan reports, the four-state reset
  check, and the equivalence of the placed netlist with the RTL with the
  RTL's unknowns not taken as free
- the hand-off views of each grade, with constraints that stand alone for
  each mode and corner and Liberty models of both modes at both corners,
  each written from its grade's constraints in a session of one corner,
  which lie within their bands of the flat block at every port (``make
  timing-model-check``, ``make grade-view-checks``), and the integration
  notes (doc/integration.rst)
- a trial top of three instances built from each grade's views alone,
  which routes clean and is timed in both modes at both corners (``make
  trial-top``, ``make grade-trial-top``, run 37)

Open items
~~~~~~~~~~

tb/pending, the sign-off command's list of open items, is empty. The items
below are open outside the sign-off command's checks, or known to be weak.
These concern the chip team:

- At 1.25 GHz the block leaves 52.6 ps at SS on the pass-through inputs
  and 50.5 ps on ``pkt_ready`` for the chip's wire beyond the budgets,
  about 80 um of open wire. The trial top of three instances at 1.25 GHz
  misses setup by 6.0 ps at SS on a pass-through input of its first
  instance, because the top's wire from its port costs more than the
  block's margin there. The budgets hold, and the integration notes give
  the wire that each grade allows. At 1.125 GHz the same top meets setup
  by +80.1 ps (run 37).
- After a core reset the 1.25 GHz product runs on ``FRAME_CYCLES`` =
  1,314, with loss of frame after 21.6 frames, until software writes
  1,460, which it must do after every core reset. No pin can choose the
  grade, so the reset value serves the 1.125 GHz product.
- SRAM timing and power rest on the kit's typical-only views with a 10%
  derate, and the kit has no layout for the SRAMs, so the GDS holds them as
  black boxes.
- The IR figures rest on the chip grid that the specification states (M8
  rows 20 um apart, the block centred between a VDD and a VSS row). With
  the rows at 20 and 40 um from the origin, the third grid read 1.20% and
  2.33% on the layout of run 14, before the last RTL change.

These concern the block's own flow and verification:

- At the 1.0 GHz probe, a core slower than either grade, the ``registers``
  run loses 2,060 of 66,000 short packets to the GFP delineator's error
  drops, because at 80 slots its input then exceeds the 0.78 words a cycle
  that it is rated for (run 35). The specification states the limit.
- The deskew's settle of 15 core cycles and ``core_ready``'s 48 are minimum
  waits for a far-side round trip, kept in core cycles. The specification
  gives their margins at both grades and the fastest clocks at which they
  hold (2.0 and 2.85 GHz).
- The bench's clocks are generated with 1 ps resolution, so a run at
  ``+period_ns=0.8888`` has a core period of 0.888 ns, 0.09% short. The
  bench is locked, so this stays. The framer unit bench counts cycles and
  is unaffected.
- The framer's lockstep case compares with release 1.x's framer only at
  the reset value, for about 5 million cycles a seed.
- The routing reserve is a global route of the whole routed placement with
  capacity held back, not the incremental route of a metal-only change,
  and no detailed route was made with it. At 10% four edges are over
  derated capacity, two at the CRC cluster and two at the west lane FIFOs
  (run 36).
- The trial top routes against the abstract with the router's own checks
  only. No KLayout DRC, LVS, antenna or IR check of the top was run. With
  the third instance stacked above the first (``TRIAL_ARRANGEMENT=stacked``)
  the first one's pass-through ports end up to 223 um of unbuffered wire
  away and miss setup by 160.1 ps at SS (layout of commit b41b1c9), which
  the integration notes turn into placement advice. The stacked
  arrangement was not run on the 2.0 views. The top with the router's
  repeaters does not route clean in either arrangement (``make
  trial-top-repeaters`` fails, a listed miss, run 20), and it was not run
  on 2.0.
- One metal-only fix was made for a release, on a spare 4.7 um from its
  load in the ring node. No cluster stands over the bank row, so logic in
  the bank channels lies up to about 93 um from a spare. The GFP CRC
  cluster, padded since run 36, routes with 7.5% of the capacity held
  back, but not 10%. A trial edit list across it routed clean with every
  other net held on release 1.x's layout (run 25), but was no real
  function, and the rehearsal of ``make eco-checks`` touches the ring node
  only.
- The metal-only stage routes the touched nets without timing, so their
  slack is only read afterwards (``make eco-paths``), and it reroutes a
  touched net whole, so the other loads of a net that gains a pin see a new
  wire.
- The sign-off command's frozen check cannot name a used spare alone. With
  only base layers, pins, pin order, outline and ports kept, nothing that
  it compares changes at the spare. Release 1.3's ECO configuration kept
  the netlist as well, with the AO22 and the register whose D pin it drives
  as exceptions (run 26), and a later ECO release needs the same.
- The timing model reads ``ring_in_frame`` up to 21.3 ps pessimistic at
  hold (SS), inside the ring clock's 200 ps band. The cause was not looked
  into.
- The hand-off check allows 2 ps, because two timers may take reference
  registers a leaf buffer apart (1.3 ps at SS on the layout of release
  1.0). On the 2.0 layout the files of both grades agree within 0.48 ps
  (run 37).
- Three mutants survive (runs 22, 27, 30, 35 and 37, at both grades). They
  are the reset of ``lcr_valid``, which can differ only in the first cycle
  of a core reset while its reader is held in reset too, a 16-bit
  counter's saturation value stuck at 1, which changes nothing, and the
  configuration clock gate's clock inverted, which loads a written
  register half a cycle early, in a cycle that the interface leaves free.
- Coverage misses the resize controller's prediction limit, one branch of
  the delineator's output stage and the scan-mode branch of
  ``reset_sync``.
- The equivalence job finds a one-gate fault that reaches an output soon
  after reset (``make equiv-test``, in CI), but ends without an answer on
  two deeper ones (``make equiv-test-deep``). CI still fails on such a
  netlist, because only a proof passes, but it gives no trace.
- The top-level bench covers one release order of the six resets across
  the lanes. The lane FIFO bench (``make lane-fifo``) runs every order of
  one lane's reset, the core reset and a lane clock start, with one lane
  standing in for all four at the deskew. In zero-delay simulation a
  lane's two levels fall on the same edge, so only its ``crossing_delays``
  case, which delays every level and pointer by up to 700 ps drawn anew
  at each change, fails a core that ignores ``wr_ready`` in its clear.
  The bench holds the settle times to the specification's minimums, which
  the RTL exceeds by one edge.
- Of the interface document's rules for requests that meet, the unit
  benches check those of the register file, the GFP counters, the queues,
  the lane resets, ``PAGE_LIMIT`` and ``CONTROL.realign`` writes, and
  ``GMP_PERIOD`` and ``CONTROL.apply_mask`` writes near a period boundary.
  The interface runs of the top-level bench (``make interface-runs``) check
  those on configuration writes near a period boundary and during a
  resize, cut ring commands, overlapping ring and core resets and a ring
  command at the ring node's reset edge. The unit benches run without the
  ring engine and only with ``NUM_QUEUES`` = 4. Each finds the cycle in
  which the core performs a write from a counter cleared in the cycle of
  its event.
- The ``PAGE_LIMIT`` case places the write to the cycle against the takes
  of a packet's pages, seen as the cycles in which ``PAGES`` counts them.
  It uses one queue, packets of two and three pages and an idle reader. The
  queue bench cannot see a take that the limit refuses, so it takes the
  cycle from the same packet with the limit left at 256, and it sweeps the
  phase between a free and a take for the other queue rules.
- The ``CONTROL.realign`` case starts each realignment by a loss of frame.
  It checks that a write less than 16 cycles after the start is not counted
  and one from 32 cycles on is counted, and that every lane starts writing
  after the write. Between the two bounds it only records the outcome,
  which was counted from 16 cycles on with every seed. Realignments started by
  a lane stop or the spread are not swept against the write.
- The interface runs see the core only through the ring, so they check the
  limit of 4 core cycles after a ``GMP_PERIOD`` or ``CONTROL.apply_mask``
  write near a boundary only to the window of their reads. The period bench
  checks it to the cycle, at P = 1 and 3 and with the resize controller in
  IDLE, on the framer, GMP demapper, resize controller and register file
  alone, fed with frame words in place of the lanes and the deskew. A
  ``GMP_PERIOD`` write performed 3 cycles before a boundary still set the
  new P from it. A ``CONTROL.apply_mask`` write set the new slot set from a
  boundary 4 cycles after it but not 3, so it meets the limit with no
  margin.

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
its checks are listed in the README of its commit, section "Open
items", each with its reason. The ones that concern the chip team are these:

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
its checks are listed in the README of its commit, section "Open
items", each with its reason. The ones that concern the chip team are these:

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
its checks are listed in the README of its commit, section "Open
items", each with its reason. The ones that concern the chip team are these:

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
its checks are listed in the README of its commit, section "Open
items", each with its reason. The ones that concern the chip team are these:

- The timing model reads the pass-through inputs' hold 3.9 ps (SS) and
  3.1 ps (FF) above the flat block, so a top that uses it keeps 4 ps of
  extra hold margin there (run 15).
- The IR figures hold for the chip grid that the integration notes
  describe.
- The SRAM views are typical only and have no layout, so macro timing and
  power are estimates and the GDS holds the macros as black boxes.
