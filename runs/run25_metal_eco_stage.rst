Run 25: metal-only ECO stage
============================

The metal-only ECO stage (``make metal-eco``, README section "Metal-only
ECO") ran on the final database of release 1.1 (commit 32abc51), copied
with its DEF and GDS into the build folder, at 8 threads. Two edit lists of
tests/cases/ were used, since no functional fix exists yet:

- ``metal_eco_spares.txt``: in cluster c05r3 the inputs of a spare NAND2
  and a spare inverter leave the tie net. The NAND2 takes the outputs of
  two stage-1 registers, the inverter takes the NAND2 through a new net,
  and the D pin of ``u_pass.stage1_data[94]`` moves to the inverter's
  output through another new net.
- ``metal_eco_crc.txt``: at clusters c08r1 and c09r1 next to the GFP CRC,
  the most crowded part of the layout (run 7, run 21), an AOI22 and a NOR2
  of one cluster and an AO22 of the other take six CRC outputs and drive
  the D pins of two CRC registers, one of them 20 um away across the CRC.

Neither is a useful function. Both were only routed and checked, never
simulated or proved.

Approach
--------

Every net outside the edit is held as special wiring. The edit step
applies the list on the database and removes the touched nets' wiring. A
scratch session reads the edited DEF, turns each other net with wiring
into a special net whose shapes are special wires (56,673 nets and
1,123,199 shapes for the first list), and routes the touched nets alone.
The splice step writes their new wiring into the edited database, so that
the base database carries everything else unchanged, fill included.

Both lists routed with no violation at the first attempt, so the stage
needed no fallback. The fallback was still measured once with a separate
script, not kept in the repository: incremental global route and detailed
route on the base database itself, with the same edits and the touched
nets' wires destroyed, as ``flow/eco.tcl`` does. Its routing took 4.1 s
(spares list) and 3.7 s (CRC list) and also left every other net equal to
the release DEF by ``scripts/eco_def_compare.py``. Only the held wiring keeps that by
construction, so the stage keeps it.

Results
-------

==========================================  ==============  ==============
Figure                                      spares list     CRC list
==========================================  ==============  ==============
edits                                       10              21
nets touched / rerouted / created           6 / 5 / 2       13 / 11 / 3
edit step                                   8.1 s           8.1 s
route step (detailed route)                 10.9 s (6.7 s)  11.9 s (7.1 s)
splice step with the whole-layout checks    9.3 s           8.0 s
DEF comparison                              14.5 s          11.4 s
wire added, um (M2 / M3 / M4 / M5 / M6)     2.5 / 4.3 /     9.3 / 33.9 /
                                            0.2 / 0 / 0     16.5 / 16.0 /
                                                            12.9
vias added (V1 / V2 / V3 / V4 / V5)         2 / 5 / 2 /     1 / 2 / 14 /
                                            0 / 0           10 / 4
router violations, scratch route            0               0
rule violations, opens, antenna faults      0, 0, 0         0, 0, 0
nets outside the touched set that differ    0 of 57,620     0 of 57,614
cells that differ                           0 of 150,585    0 of 150,585
GDS layers that differ                      M2 V1 V2 M3     M2 V1 V2 M3
                                            V3 M4           V3 M4 V4 M5
                                                            V5 M6
GDS layers below V1 that differ             none            none
finish stage views, setup / hold (ps)       +76.3 / +12.0   +76.3 / +12.0
==========================================  ==============  ==============

Setup is the slow corner and hold the fast corner, as the finish stage
writes them. Release 1.1's own final stage gives the same figures.
The GDS of each patched DEF was streamed with ``scripts/gds_merge.py`` and
compared with the released GDS in about 130 s, the merge included. M1 is
equal, with its texts, although the new V1 vias on the moved pins bring
their M1 enclosures; the stage found each of those inside its pin.

Two runs of the spares list from an empty stage folder gave the same
wires.tcl, patched DEF and patched database, byte for byte.

Checks seen to fail
-------------------

===========================  ==============================================================
Target                       Refused
===========================  ==============================================================
``metal-eco-test``           a second driver on ``_10618_``
                             (``metal_eco: _10618_ has 2 drivers and 2 loads after the
                             edits``), and a splice whose wires leave out the last path of
                             ``spare_c05r3_low`` (4 wiring faults)
``metal-eco-compare-test``   one M3 segment of ``_00001_`` moved 36 nm, and cell ``_49027_``
                             moved one site
``gds-compare-test``         one M1 shape of one DECAPx10 placement moved 36 nm
                             (``19/0 M1 drawing 2 shapes 0.004428 um2 FAIL``)
===========================  ==============================================================

Not checked
-----------

- Equivalence and simulation of a patched netlist: the edit lists are no
  function. The netlist that the finish stage writes was not compared with
  the netlist of the edits.
- A router violation left in the scratch route, and an M1 shape outside a
  pin, were never provoked, so the stage's refusal of them is untested.
  The GDS comparison covers the second.
- The scratch session routes without the libraries and constraints, so
  the new nets are routed without timing. Timing is read afterwards from
  the finish stage's views only.
- The GDS comparison reads only the two files it is given. The base GDS is
  the released one, streamed by the release build, and the patched GDS is
  streamed in this build by the same script.
- The sign-off command was not run on the patched layout.
