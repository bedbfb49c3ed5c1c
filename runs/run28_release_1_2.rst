Run 28: release 1.2
===================

Release 1.2 is commit 9f83d91. On a clean clone of it, beside the
specification's folder so that the lock is compared, with an empty build
folder and an empty HOME:

==========================================  ==========  ====================================
Step                                        Time        Verdict
==========================================  ==========  ====================================
``make -j 3 signoff`` (layout at 8          2,586 s     SIGNOFF PASS, 31 passed (lock and
threads)                                                record included); not applicable:
                                                        antenna, levels, faults
``signoff run signoff/kemenche_gdm.toml     1,762 s     SIGNOFF PASS, 31 passed; not
--release``, same checkout                              applicable: antenna, levels, faults
==========================================  ==========  ====================================

Both sign-off runs ran without -j, at the command's default number of cores.
The make run rebuilt release 1.1's layout from commit 32abc51, and its
final DEF and netlist matched the hashes of run 22 again. The record check
compared every figure with runs/signoff.csv as renewed by run 27, and all
19 lay within their bands. The frozen check passed its seven items with 5
nets rerouted and no cell added, removed, resized or moved.

Release run
-----------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  coverage     3 of 3 items passed, 315 s
    PASS  slack        39 of 39 items passed, 376 s
    PASS  frozen       7 of 7 items passed, 409 s
    PASS  lvs          7 of 7 items passed, 648 s
    PASS  ir           2 of 2 items passed, 1393 s
    PASS  rtl          7 of 7 items passed, 1572 s
    PASS  drc          3 of 3 items passed, 1630 s
    PASS  mutants      2 of 2 items passed, 1656 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kemenche_gdm: 31 passed; not applicable: antenna, levels, faults

Earlier releases
----------------

Each release's CI command (``.ci/run``) ran on a clean clone of its own
commit, with an empty HOME:

=======  =========  ==========  ======
Release  Commit     Time        Result
=======  =========  ==========  ======
1.0      ea9b8b6    629 s       pass
1.1      32abc51    679 s       pass
1.2      9f83d91    720 s       pass
=======  =========  ==========  ======

The clones stood in a cache folder with no specification folder beside
them, so the lock check of those CI runs was not applicable. CI of commit
507ab07, the last before the release whose changes reach the build, passed
in 798 s as well.
