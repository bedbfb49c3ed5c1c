Run 22: closing sign-off of release 1.1
=======================================

Commit 22234ed was cloned into a fresh folder beside the project, its
build link pointed at an empty folder, and ``make -j 3 signoff
SIGNOFF_FLAGS=--record`` ran in one piece: synthesis, every layout stage to
GDS, the hand-off views, the project's own reports, checks and their
tests, and the whole sign-off run. The layout stages ran at 8 threads, as
in every run since run 11, and the machine has 15. It took 2,012 s (33.5 minutes), about 30 minutes of it the sign-off run. The run
ended::

    SIGNOFF PASS kemenche_gdm: 29 passed; not applicable: frozen, antenna, levels, faults, record

The build gave the same final DEF and the same views as the working build
from which views/ was renewed, so ``rebuilt`` passed. Run 23 is the
release run that followed it.

Project checks
--------------

=========================  ==================================================
Check                      Result
=========================  ==================================================
clock report               every domain within 80 ps of skew and 350 ps
Gray bus report            all 8 buses within their bounds at both corners
SLVT share                 3.8%, at most 32%
floorplan                  pass, starting utilization 52.88%
scan flush (final)         20 chains, 64 spare flops left out
four-state reset           pass
port nets                  1,002 checked: 1.16 to 2.99 um, 0.10 to 0.33 fF
spare cells                604 in 54 clusters, 1.10% of 55,076 cells
hand-off SDC               within 0.21 ps of the project SDC
timing model               2,004 ports in each mode and corner, 0 outside
=========================  ==================================================

Each check's test refused its broken input.

Against release 1.0
-------------------

The record band of the sign-off command is 2% of each figure, or 2% of the
period for a slack.

==============================  =====================  =====================  =========
Figure                          release 1.0            release 1.1            change
                                (run 17)               (run 22)
==============================  =====================  =====================  =========
setup, func, SS                 +38.3 ps               +87.6 ps               +49.3 ps
setup, shift, SS                +426.3 ps              +447.6 ps              +21.3 ps
hold, FF                        +11.9 ps               +10.8 ps               -1.1 ps
cell area                       8,915.7 um2            9,001.0 um2            +1.0%
placed cells                    54,483                 55,062                 +1.1%
routed wire                     466,770 um             476,463 um             +2.1%
power, TT                       111.0 mW               111.5 mW               +0.4%
IR drop, VDD / VSS              1.46% / 1.39%          1.47% / 1.40%          +0.01
clock skew, core (SS)           32.1 ps                32.6 ps                +0.5 ps
insertion, core (SS)            222.2 ps               218.9 ps               -3.3 ps
Gray bus skew, worst            76.9 ps                91.1 ps                +14.2 ps
SLVT share                      3.3%                   3.8%                   +0.5
mutants, all / control          27 of 30 / 20 of 20    27 of 30 / 20 of 20
coverage, lines / branches      99.91% / 99.66%        99.91% / 99.66%
==============================  =====================  =====================  =========

Two figures moved beyond the band, and the run renewed runs/signoff.csv
with ``--record``:

- Setup in mode ``func`` at SS gained 49.3 ps. The worst path of release
  1.0, and still of run 18, ran inside the GFP delineator from
  ``u_gfp.pack_errored_q[1]`` to ``u_gfp.sync_loss_count[2]`` (+25.3 ps in
  run 18). On this layout OpenSTA gives that endpoint +124.2 ps on the
  flow's SPEF, and the worst path is now ``u_gfp.crc_q[10]`` to
  ``u_gfp.packet_event`` at +87.6 ps. The RTL and the constraints are
  unchanged, so the gain comes from the placement of the GFP logic, which
  the spare clusters and the extra repair of the scan enable tree moved.
  It is not a margin that the flow aims at, and a later layout may give
  part of it back.
- The routed wire grew by 2.1%: 0.3% with the boundary buffers (run 18)
  and 1.8% with the spare cells, whose 54 tie nets are only 277 um. The
  rest comes from the logic spread around the 54 clusters in the regions'
  centres.

The Gray bus skew grew by 14.2 ps to 91.1 ps (lane 2 read pointer at SS),
inside its 120 ps bound; it is a reported figure and not one that the
record holds. Every other figure is inside the band.

Not run here: the trial top (``make trial-top``), which is outside
``make signoff`` and ran on the same views (run 20), and the CI command,
which ran on a clean clone of commit ad532d1 and passed in 630 s.
