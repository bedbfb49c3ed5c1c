Run 43: release 2.1
===================

Release 2.1 is commit 22a79c4, whose sources are those of run 42 with the
renewed runs/signoff.csv. Its tree was exported with ``git archive`` into
an empty folder beside the specification's folder, so that the sign-off
runs compared the lock, with no history and an empty build folder, and in
that folder, one after the other:

======================================  ==========  ==================================================
Step                                    Time        Verdict
======================================  ==========  ==================================================
``make signoff SIGNOFF_FLAGS="-j 8"``   4,665 s     both configurations SIGNOFF PASS, 30 passed each;
                                                    lock and record compared and passed
release run of ``kemenche_gdm``         1,566 s     SIGNOFF PASS, 30 passed; not applicable: frozen,
                                                    antenna, levels, faults
release run of ``kemenche_gdm_1g25``    1,629 s     SIGNOFF PASS, 30 passed; not applicable: frozen,
                                                    antenna, levels, faults
======================================  ==========  ==================================================

The release runs were ``signoff run signoff/kemenche_gdm.toml --release
-j 8`` and ``signoff run signoff/kemenche_gdm_1g25.toml --release -j 8``.
The project's own rows of tb/pending, the pass-through outputs' setup
margin and the timing models' reading of ``pkt_ready``, name no check of
the sign-off command.

The export against run 42
-------------------------

The export's flow rebuilt the layout of run 42 exactly: its final DEF and
netlist are byte for byte those of the working tree's build, and its GDS
equal with the writer's date fields masked (release/2.1.sha256, checked by
``scripts/release_sums.py`` on both builds). Every one of the 128 figures
of each sign-off report equals run 42's, but for the time the RTL
simulation took, so every figure of the README's targets table holds for
the release.

CI of commit 22a79c4 ran on a clean clone with an empty HOME while the
export built, and passed in 486 s: lock, design, bench, mutants and
coverage of both configurations beside the layout checks, within the 20
minutes that CI is allowed.

Release 2.0 rebuilt from commit 1abc287 matched release/2.0.sha256 (run
39), so it stays buildable from its commit.
