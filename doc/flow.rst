Kemenche-GDM flow
=================

The block is built by make. Synthesis runs its script in tools/, every
later stage runs a script in flow/, and each stage ends in a checkpoint
that the next one reads. The stages are synth, floorplan, macros, pins,
pdn, scan_swap, global_place, scan_stitch, detail_place, cts,
global_route, detail_route, eco and final, and ``make STAGE`` builds one
of them. tools/README.rst names the tool that runs each step, with its
version.

A stage is redone when the content of its inputs changes. ``build`` may
be a link to a cache folder, and the tree builds from an export without
history. The grade's design description, design_1g25.json, is generated
from design.json by scripts/grade_design.py (``make design_1g25.json``).

Commands
--------

==============================  ====================================================================
Command                         What it does
==============================  ====================================================================
``make ci``                     the test command, which runs the sign-off of lock, design, bench,
                                mutants and coverage of both configurations, beside the flow
                                through placement, its equivalence with the RTL, a faulty copy that
                                the equivalence check must refuse, the early sign-off of both
                                configurations on the placed DEF, the grade constraints' check,
                                scan flush, and at both core clocks the reset check, lane FIFO
                                bench, unit benches, the bench's reset runs in four states and the
                                interface runs, and model check
``make signoff``                the layout to GDS, both grades' hand-off views, the project's own
                                reports and checks with their tests, the comparison with release
                                1.3, the routing reserve, the metal-only ECO rehearsal, then the
                                whole sign-off run of signoff/kemenche_gdm.toml and of
                                signoff/kemenche_gdm_1g25.toml (``SIGNOFF_FLAGS=--record`` renews
                                runs/signoff.csv), stopping on the first own check that fails
``make grade-sdc-check``        holds the 1.25 GHz grade's functional constraints, which the flow
                                takes, to the 1.125 GHz grade's but for the core period, its setup
                                uncertainty and the core test ports' budgets
``make views``                  the 1.125 GHz grade's hand-off views of the layout in
                                build/views/, which are the GDS, abstract LEF, timing models per
                                mode and corner, SPEF per corner, netlist, stand-alone SDC per mode
                                and corner, and the Gray bus and clock reports (views/README.rst)
``make grade-views``            the 1.25 GHz grade's constraints and timing models beside the
                                same GDS, abstract, netlist and SPEF in build/views_1g25/, and
                                ``grade-view-checks`` runs its hand-off and timing-model checks
                                with their tests
``make views-update``           copies the text views of both grades into views/, to be committed
                                with a signed-off layout
``make release-layout``         the layout against release 1.3's (release/1.3.layout.txt), with
                                pins, macros, boundary buffers, straps and die held exactly and
                                spare cells by cluster and region, and ``release-layout-test``
                                shows it refuse a pin moved by one track
``make route-reserve``          the global route stage's placement routed again with 5% of every
                                layer's capacity held back, with no edge over derated capacity
                                allowed (``ROUTE_RESERVE``), and ``route-reserve-test`` shows it
                                refuse 30%
``make handoff-check``          each hand-off SDC against the project SDC in clean OpenSTA
                                sessions of one corner, within 2 ps at every port and endpoint,
                                and ``handoff-check-test`` shows it refuse a changed budget
``make timing-model-check``     each timing model alone under the hand-off constraints against the
                                flat block at every port, in both modes at both corners, within
                                2% of the port's clock period below and 2 ps above (run 19), and
                                ``timing-model-check-test`` shows it refuse one shortened arc
``make check-ports``            every port net of the routed block against the boundary buffer
                                rules (run 18), and ``check-ports-test`` shows it refuse a buffer
                                moved away from its pin
``make trial-top``              three instances on the chip's supply grid from the hand-off views
                                alone, the third diagonal, routed and timed in both modes at both
                                corners (build/trial_top/, runs 20 and 37), and ``make
                                grade-trial-top`` does the same from the 1.25 GHz grade's views
                                (build/trial_top_1g25/). ``TRIAL_ARRANGEMENT=stacked`` puts the
                                third above the first (build/trial_top_stacked/), and
                                ``trial-top-test`` shows its checks refuse broken straps, pins and
                                constraints
``make trial-top-repeaters``    the same top with repeaters from the router's repair, in
                                build/trial_top/repeaters/ (fails its route check, run 20)
``make check-spares``           counts and locates the spare cells in the final netlist and DEF
                                (run 21), and ``check-spares-test`` shows it refuse a netlist
                                without one of them and a spare flop far from its domain's
                                registers
``make interface-runs``         the top-level bench's runs for the interface rules on the ring, the
                                resets and configuration writes, against the expected failures in
                                tests/cases/interface_runs.expected, and ``interface-runs-test``
                                shows each run fail on a faulty copy of the RTL (run 24)
``make eco-checks``             the metal-only ECO rehearsed on the routed layout, described under
                                Metal-only ECO below
``make eco-paths``              worst setup and hold through each net that the patch touched, on
                                the base layout and the patched one, in both modes at both corners
``scripts/release_sums.py``     the sha256 of a release's final DEF, netlist and GDS (dates
                                masked), written or checked against release/VERSION.sha256
``make model``                  the Murphi models (Debian package rumur), outside CI
``make STAGE``                  one stage of the flow, by the stage's name above
==============================  ====================================================================

Metal-only ECO
--------------

A functional fix on the signed-off layout changes only V1 and the metals
above it. The netlist edits are given as a text file with one edit a line.
``cut INST PIN`` takes a pin off its net, and ``join INST PIN NET`` puts a
free pin on a net, which is created when it does not exist. A net may be
named by a pin as ``@INST/PIN``, the net on that pin before the edits, so
that a list survives a new synthesis. A pin is moved by a cut and a join,
and ``#`` starts a comment. Spare cells and tie nets keep their
dont_touch mark after the edit.

``make eco-checks`` rehearses the ECO on the routed layout with these
targets, each comparison having a ``-test`` target that shows it refuse a
faulty input.

======================  ================================================================
Target                  Work
======================  ================================================================
``eco-patch``           maps tests/cases/eco_patch_rehearsal.toml onto the spares after
                        checking each net that it reads by function
                        (``ECO_PATCH=FILE`` takes a real patch)
``metal-eco``           runs the metal-only stage
``metal-eco-compare``   holds the patched DEF to the base
``gds-compare``         holds the patched GDS to the base
``lef-compare``         holds the patched abstract to the base
``check-spares-eco``    checks the used spare
``eco-equiv``           proves the patched netlist equal to the RTL
======================  ================================================================

``make metal-eco`` reads the routed database build/final/kemenche_gdm.odb
(``ECO_BASE``) and the edit list that ``make eco-patch`` writes
(``ECO_EDITS``), either of which can be given on the command line. It
reads the base database with the DEF and GDS of the same name beside it,
and runs ``flow/metal_eco.tcl`` in three steps.

=======  ====================  ===========================================================
Step     Output                Work
=======  ====================  ===========================================================
edit     edit/edit.odb, .def   applies the edits, checks that each touched net has one
                               driver, records the touched nets' wiring and removes it
route    route/wires.tcl       a scratch session on edit.def in which every other net is
                               made special, its shapes special wires, so that the router
                               can move none of them, then routes the touched nets alone
splice   metal_eco.odb, .def   writes the new wiring into the edited database and runs
                               the router's wiring, rule and antenna checks on the whole
                               layout
=======  ====================  ===========================================================

The stage fails on any router violation, rule violation, open, antenna
fault or touched net left without wiring, and on an M1 shape of the
touched nets that was added or removed outside a pin.
build/metal_eco/metal_eco.txt lists the touched nets with their pins and
length before and after, the wire length added per layer, the vias added
per cut layer and the layers whose shapes changed. The finish stage then
takes metal_eco.odb into build/metal_eco/final/, whose netlist, abstract
and SPEF the comparisons and ``eco-paths`` read. The stage gives the same
wiring in each run at 8 threads.

``scripts/eco_def_compare.py`` fails when a net outside the touched set
differs in pins or wiring, or when any cell, pin, blockage or supply net
differs. ``scripts/gds_compare.py`` XORs the two GDS files in tiles, layer
by layer, with the texts of each layer, and names each layer from the
kit's layer properties. A difference on any layer other than V1 and the
metals and vias above it (M1, V0, the local interconnect, every device
layer, the cell boundary) fails it, as do top cells or layer sets that
differ.
