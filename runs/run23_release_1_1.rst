Run 23: release 1.1
===================

Commit 32abc51 is commit 22234ed of run 22 with the renewed
runs/signoff.csv. In the clone of run 22, beside the project and with the
build folder that ``make signoff`` had filled from empty, the clone was
brought to commit 32abc51 and the release run followed, on the machine's
15 threads. The ``make`` call of run 22 had ``SIGNOFF_FLAGS=--record``:

=================================  ==========  ==================================================
Command                            Time        Result
=================================  ==========  ==================================================
``make -j 3 signoff`` (run 22)     2,012 s     SIGNOFF PASS, 29 passed, record written; not
                                               applicable: frozen, antenna, levels, faults, record
the release run                    1,683 s     SIGNOFF PASS, 30 passed, release bars applied;
                                               not applicable: frozen, antenna, levels, faults
=================================  ==========  ==================================================

The release run is ``signoff run signoff/kemenche_gdm.toml --release``. It
compared the project with the locked limits (lock passed) and its figures
with runs/signoff.csv of run 22 (record passed, 19 of 19). Its layout
stages ran at 8 threads and ``make -j 3`` built the views, reports and
checks around them; the sign-off command chose its own number of jobs.

Every figure of the release run equals the one of run 22 that the README
gives: setup +87.6 ps (func, SS) and +447.6 ps (shift, SS), hold +10.8 ps
(FF), IR drop 1.47% and 1.40%, 111.5 mW, 55,062 placed cells, 476,463 um
of wire, no router or DRC violation, 27 of 30 and 20 of 20 mutants, 99.91%
of lines and 99.66% of branches, the resize in 30,468 cycles and the drain
at 1,000 words a kcycle with nothing lost. The same three mutants survive.

The CI command (``.ci/run``) passed on a clean clone of commit 32abc51, with
an empty home folder, in 852 s while the release run shared the machine.

Release 1.0 (commit ea9b8b6, run 17) still builds from its own checkout:
its CI command passed on a clean clone of commit ea9b8b6 with an empty
build folder and home folder in 426 s after the release run. Release 1.1
builds from an empty build folder and reads nothing that 1.0's build made;
its comparisons with release 1.0 rest on the committed records of runs 16
and 17.
