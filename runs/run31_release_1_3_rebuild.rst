Run 31: release 1.3 rebuilt from its commit
============================================

Release 1.2's ring status fix went into the RTL for the 2.0 base, and the
ECO's patches, configuration and copy of the tree left the tree. Release
1.3 stays at commit 738dba3, so it was rebuilt once from a clean clone of
that commit, with an empty build folder::

    git clone ... && git checkout 738dba3
    FLOW_THREADS=8 make -j 3 patched-layout

The make built release 1.1's layout in build/final/ and then, in the ECO's
copy of the tree, the spare mapping, the metal-only stage and the finish
stage of release 1.3's layout in build/patched/tree/build/final/. It took
190 s on the machine shared with other jobs.

Both final DEF files and netlists are equal byte for byte to those of run
30, the sign-off build of release 1.3, and the frozen layout passes the
check against release 1.1's hashes that the commit carries. The GDS files
differ from run 30's in the date fields of their headers alone, because
the writer stamps the time of writing. scripts/release_sums.py therefore
hashes a GDS with the twelve date words of each BGNLIB and BGNSTR record
set to zero, and the masked hashes are equal to run 30's:

=============================================  =========================  ==========================
File                                           sha256 (first 16)          Against run 30
=============================================  =========================  ==========================
final/kemenche_gdm.def                         1a9aa4520633bd24           equal
final/kemenche_gdm.v                           8bef8d598f3f341e           equal
final/kemenche_gdm.gds, dates masked           1282c8f81ec5574d           equal (raw file differs)
patched/tree/build/final/kemenche_gdm.def      7143b9f2b329587b           equal
patched/tree/build/final/kemenche_gdm.v        a1ada38edae93cef           equal
patched/tree/build/final/kemenche_gdm.gds,     d59d4f4d906ab09c           equal (raw file differs)
dates masked
=============================================  =========================  ==========================

The full hashes are in release/1.3.sha256, written by the script from the
rebuild's build folder. ``scripts/release_sums.py BUILD --check
release/1.3.sha256`` passed on run 30's build folder, and refused a copy
of it with one byte of release 1.3's GDS changed outside the headers::

    patched/tree/build/final/kemenche_gdm.gds: FAILED

The sign-off command's lock check, run in a clone of 738dba3 beside the
specification's folder, compares today's lock and fails there, as
expected, on the grade's limits file that the commit does not have::

    fail files: 1 of 2 locked files are missing or changed: signoff/kemenche_gdm_1g25.limits.toml
    LOCK FAIL

Not run on the rebuild: the sign-off command, the views and CI. Release
1.3's own sign-off and CI are those of runs 29 and 30.
