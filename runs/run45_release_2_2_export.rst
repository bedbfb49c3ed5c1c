Run 45: an export of commit 40c2674 rebuilt and signed off
==========================================================

Commit 40c2674 holds the sources of run 44 (commit 3c9512c) with documents
changed only. Its tree was exported with ``git archive`` into an empty
folder beside the specification's folder, so that the sign-off runs
compared the lock, with no history and an empty build folder, and in that
folder, one after the other:

======================================  ==========  ==================================================
Step                                    Time        Verdict
======================================  ==========  ==================================================
``make signoff SIGNOFF_FLAGS="-j 8"``   4,988 s     both configurations SIGNOFF PASS, 30 passed each;
                                                    lock and record compared and passed
release run of ``kemenche_gdm``         1,799 s     SIGNOFF PASS, 30 passed; not applicable: frozen,
                                                    antenna, levels, faults
release run of ``kemenche_gdm_1g25``    stopped     stopped a minute in, once run 46 had changed the
                                                    shift-mode timing models
======================================  ==========  ==================================================

The runs' last lines::

    SIGNOFF PASS kemenche_gdm: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kemenche_gdm_1g25: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kemenche_gdm: 30 passed; not applicable: frozen, antenna, levels, faults   (release run)

The release run was ``signoff run signoff/kemenche_gdm.toml --release -j 8``.

The export against run 44
-------------------------

``scripts/release_sums.py BUILD --check release/2.2.sha256`` passed on the
export's build: its final DEF and netlist are byte for byte those of run
44's build, and its GDS equal with the writer's date fields masked. The
figures of both sign-off reports that run 44's record gives (slack at each
corner and mode, power, IR drop, bench and resize cycles, mutants,
coverage, cells, area, wire and vias) are equal to run 44's. Run 44's own
report files were not at hand, so the remaining figures of the reports
were compared only through the sign-off command's record check, which
passed on the 17 figures that runs/signoff.csv holds for each
configuration.

CI of commit 40c2674 ran on a clean clone with an empty HOME while the
export built, and passed in 550 s.
