Run 38: release 2.0
===================

Release 2.0 is commit 1abc287. Its tree was exported with ``git archive``
into an empty folder with no history and an empty build folder, and in
that folder, one after the other:

======================================  ==========  ==================================================
Step                                    Time        Verdict
======================================  ==========  ==================================================
``make signoff SIGNOFF_FLAGS="-j 8"``   3,546 s     both configurations SIGNOFF PASS, 29 passed each;
                                                    record compared and passed (19 of 19 figures)
release run of ``kemenche_gdm``         1,300 s     SIGNOFF PASS, 30 passed; not applicable: frozen,
                                                    antenna, levels, faults
release run of ``kemenche_gdm_1g25``    1,307 s     SIGNOFF PASS, 30 passed; not applicable: frozen,
                                                    antenna, levels, faults
======================================  ==========  ==================================================

The release runs were ``signoff run signoff/kemenche_gdm.toml --release
-j 8`` and ``signoff run signoff/kemenche_gdm_1g25.toml --release -j 8``.
The export was first made under the build cache, where the sign-off
runs of ``make signoff`` found no lock folder beside it and took the lock
check as not applicable. Before the release runs the export folder was
moved beside the specification's folder, unchanged, so that both release
runs compared the lock, and passed it.

The export against run 37
-------------------------

The export's flow rebuilt the layout of run 37 exactly: its final DEF and
netlist are byte for byte those of the working tree's build, and its GDS
equal with the writer's date fields masked (release/2.0.sha256, checked by
``scripts/release_sums.py`` on both builds). Every one of the 128 figures
of each sign-off report equals run 37's, but for the time the RTL
simulation took, so every figure of the README's targets table holds for
the release:

======================================  =========================  =========================
Figure                                  ``kemenche_gdm``           ``kemenche_gdm_1g25``
======================================  =========================  =========================
setup at SS, func / shift               +134.5 / +449.7 ps         +48.4 / +449.7 ps
hold at FF                              +11.8 ps                   +11.8 ps
static IR drop, VDD / VSS               1.49% / 1.40%              1.61% / 1.52%
power at TT, workload                   112.1 mW                   123.4 mW
resize, drain, lost                     30,173 cycles, 1,000, 0    33,522 cycles, 1,000, 0
mutants, coverage                       27 of 30, 20 of 20;        27 of 30, 20 of 20;
                                        99.91% / 99.67%            99.91% / 99.67%
======================================  =========================  =========================

CI of commit 96c1d90, whose tree differs from the release's in the README
only, passed on a clean clone with an empty HOME in 498 s. It ran lock,
design, bench, mutants and coverage of both configurations beside the
layout checks, well within the 20 minutes that the grade's mutants and
coverage were allowed to add. CI of commit 9c84a08, the release notes'
commit, passed the same way in 581 s.
