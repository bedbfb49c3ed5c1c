Run 17: release 1.0
===================

Commit ea9b8b6 was cloned into a fresh folder beside the project, its
build link pointed at an empty folder, and two commands ran one after the
other on the machine's 15 threads:

======================  ==========  ==================================================
Command                 Time        Result
======================  ==========  ==================================================
``make signoff``        2,732 s     SIGNOFF PASS, 30 passed; not applicable: frozen,
                                    antenna, levels, faults
the release run         1,707 s     SIGNOFF PASS, 30 passed, release bars applied;
                                    not applicable: frozen, antenna, levels, faults
======================  ==========  ==================================================

The release run is ``signoff run signoff/kemenche_gdm.toml --release``.
Both runs compared the project with the locked limits (lock passed) and
their figures with runs/signoff.csv of run 16 (record passed, 19 of 19).
``make signoff`` rebuilt the layout and every committed view exactly as in
run 16, and its own reports passed as there; the timing-model check
reported the same miss on the pass-through inputs' hold (run 15) and the
run went on.

Every figure of the release run equals the one of run 16 that the README
gives: setup +38.3 ps (func, SS) and +426.3 ps (shift, SS), hold +11.9 ps
(FF), IR drop 1.46% and 1.39%, 111.0 mW with the same split by group,
54,483 placed cells, 466,772 um of wire, no router or DRC violation, 27 of
30 and 20 of 20 mutants, 99.91% of lines and 99.66% of branches, the resize
in 30,468 cycles and the drain at 1,000 words a kcycle with nothing lost.
The same three mutants survive. Nothing in the README needed correcting.

The CI command (``.ci/run``) passed on a clean clone of the same commit in
686 s while these runs shared the machine.
