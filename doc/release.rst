Kemenche-GDM release 1.0
========================

Release 1.0 is the routed Kemenche-GDM block for chip integration: the RTL
and its testbench, the constraints of both modes, the flow that builds the
block from an empty build folder, and the hand-off views. ``make views``
builds the GDS, the abstract LEF, the Liberty timing models at the slow and
fast corners, the netlist, SPEF for each corner, the stand-alone
constraints for each mode and corner, the Gray bus report and the clock
report. The LEF, the Liberty models, the constraints and the Gray bus
report are also committed in views/. doc/integration.rst is the chip
team's guide to them.

Verdict
-------

Release 1.0 is commit ea9b8b6. From a clean checkout with an empty build
folder, ``make signoff`` built every stage to GDS, the hand-off views and
the project's own reports and ended in SIGNOFF PASS, and the release run
that followed (``signoff run signoff/kemenche_gdm.toml --release``) ended
in SIGNOFF PASS as well: 30 checks passed, with frozen, antenna, levels and
faults not applicable, and nothing pending (run 17).

Figures
-------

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
----------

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
