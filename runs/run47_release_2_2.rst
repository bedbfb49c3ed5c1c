Run 47: release 2.2
===================

Release 2.2 is commit d3e349e: the sources of run 44 (commit 3c9512c) with
documents changed, and the shift-mode timing models written with the
resets free (run 46). Its tree was exported with ``git archive`` into an
empty folder beside the specification's folder, so that the sign-off runs
compared the lock, with no history and an empty build folder, and in that
folder, one after the other:

======================================  ==========  ==================================================
Step                                    Time        Verdict
======================================  ==========  ==================================================
``make signoff SIGNOFF_FLAGS="-j 8"``   4,832 s     both configurations SIGNOFF PASS, 30 passed each;
                                                    lock and record compared and passed
release run of ``kemenche_gdm``         1,701 s     SIGNOFF PASS, 30 passed; not applicable: frozen,
                                                    antenna, levels, faults
release run of ``kemenche_gdm_1g25``    1,650 s     SIGNOFF PASS, 30 passed; not applicable: frozen,
                                                    antenna, levels, faults
======================================  ==========  ==================================================

The runs' last lines::

    SIGNOFF PASS kemenche_gdm: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kemenche_gdm_1g25: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS kemenche_gdm: 30 passed; not applicable: frozen, antenna, levels, faults   (release run)
    SIGNOFF PASS kemenche_gdm_1g25: 30 passed; not applicable: frozen, antenna, levels, faults   (release run)

The release runs were ``signoff run signoff/kemenche_gdm.toml --release
-j 8`` and ``signoff run signoff/kemenche_gdm_1g25.toml --release -j 8``.
tb/pending holds one row, the packet stream outputs' hold margin, which
names no check of the sign-off command.

The export against runs 44 to 46
--------------------------------

- ``scripts/release_sums.py BUILD --check release/2.2.sha256`` passed on
  the export's build: the final DEF and netlist are byte for byte those of
  runs 44 and 45, and the GDS equal with the writer's date fields masked.
- Every one of the 128 figures of each sign-off report equals run 45's,
  but for the time the RTL simulation took (16.7 and 19.9 s against 22.4
  and 22.3 s). The figures that run 44's record gives are the same, so
  every figure of the README's targets table holds for the release.
- The eight timing models that the export's ``make views`` wrote are byte
  for byte those in views/. In ``make signoff``, ``make
  timing-model-check`` of both grades found 2,004 port slacks in each of
  its eight runs and none outside its band, and the hand-off check found
  every port within 0.544 ps of the project constraints' timing.
