Kemenche-GDM releases
=====================

Each release is the routed Kemenche-GDM block for chip integration: the
RTL and its testbench, the constraints of both modes, the flow that builds
the block from an empty build folder, and the hand-off views. ``make
views`` builds the GDS, the abstract LEF, the Liberty timing models, the
netlist, SPEF for each corner, the stand-alone constraints for each mode
and corner, the Gray bus report and the clock report. The LEF, the Liberty
models, the constraints and the Gray bus report are also committed in
views/. doc/integration.rst is the chip team's guide to them. Each
release builds from its own commit.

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
