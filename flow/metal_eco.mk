# metal-only ECO on a routed database: build/metal_eco/
# ECO_BASE names the routed .odb, with its .def and .gds beside it, and ECO_EDITS the list of cut and join edits, in
# which a net may be named by a pin as @INST/PIN.
ECO_BASE ?= build/final/$(DESIGN).odb
ECO_EDITS ?= tests/cases/metal_eco_spares.txt
ECO := build/metal_eco

metal_eco_inputs := $(ECO_BASE) $(ECO_EDITS) flow/metal_eco.tcl $(ROUTE_CHECKS) $(FLOW_COMMON)

.PHONY: metal-eco metal-eco-test metal-eco-compare metal-eco-compare-test gds-compare gds-compare-test
.PHONY: $(ECO)/test/edit/edit.odb $(ECO)/test/splice/metal_eco.odb

$(ECO)/edit/edit.odb: $(ECO)/inputs.sha256
	@mkdir -p $(@D)
	ECO_EDITS=$(ECO_EDITS) $(call LAYOUT,metal_eco,$(ECO_BASE),edit)

# scratch session on the edited DEF, which routes the touched nets alone
$(ECO)/route/wires.tcl: $(ECO)/edit/edit.odb
	@mkdir -p $(@D)
	$(call LAYOUT,metal_eco,$(ECO)/edit/edit.def,route)

$(ECO)/metal_eco.odb: $(ECO)/route/wires.tcl
	ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO_EDITS) ECO_WIRES=$< ROUTE_CHECKS=$(ROUTE_CHECKS) \
		$(call LAYOUT,metal_eco,$(ECO)/edit/edit.odb,splice)

metal-eco: $(ECO)/metal_eco.odb metal-eco-compare
	@cat $(ECO)/metal_eco.txt

# The stage must refuse an edit list that gives a net a second driver, and a splice whose wiring leaves a net open
# (the scratch route's wires with one path of a net left out).
metal-eco-test: $(ECO)/test/edit/edit.odb $(ECO)/test/splice/metal_eco.odb

$(ECO)/test/edit/edit.odb: $(ECO_BASE)
	@mkdir -p $(@D)
	@(ECO_EDITS=tests/cases/metal_eco_two_drivers.txt $(call LAYOUT,metal_eco,$(ECO_BASE),edit)) > $(@D)/make.log 2>&1; \
		status=$$?; grep '^Error' $(@D)/log | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q 'metal_eco: .* has 2 drivers' $(@D)/log; then \
			echo "metal-eco-test: exit $$status, where the edit step must refuse a second driver"; exit 1; \
		fi; \
		echo "metal-eco-test: a second driver refused as it must be"

$(ECO)/test/splice/metal_eco.odb: $(ECO)/metal_eco.odb
	@mkdir -p $(@D)
	@$(PYTHON) tests/cases/eco_wires_cut.py $(ECO)/route/wires.tcl $(@D)/wires.tcl
	@(ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO_EDITS) ECO_WIRES=$(@D)/wires.tcl ROUTE_CHECKS=$(ROUTE_CHECKS) \
		$(call LAYOUT,metal_eco,$(ECO)/edit/edit.odb,splice)) > $(@D)/make.log 2>&1; status=$$?; \
		grep -E '^(wiring faults|Error)' $(@D)/log | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q '^wiring faults .*: [1-9]' $(@D)/log; then \
			echo "metal-eco-test: exit $$status, where the splice step must refuse an open net"; exit 1; \
		fi; \
		echo "metal-eco-test: an open net refused as it must be"

# Only the touched nets may differ from the released DEF, and no cell.
ECO_DEF_COMPARE = $(PYTHON) scripts/eco_def_compare.py --touched $(ECO)/edit/touched.txt $(basename $(ECO_BASE)).def

metal-eco-compare: $(ECO)/metal_eco.odb
	$(ECO_DEF_COMPARE) $(ECO)/metal_eco.def --report $(ECO)/def_compare.txt

# The comparison must refuse a copy of the patched DEF with one held net's wire moved a track, and another with one
# cell moved a site.
metal-eco-compare-test: $(ECO)/metal_eco.odb
	@mkdir -p $(ECO)/test
	@for fault in wire cell; do \
		$(PYTHON) tests/cases/eco_def_fault.py $(ECO)/metal_eco.def $(ECO)/test/$$fault.def --fault $$fault \
			--touched $(ECO)/edit/touched.txt || exit 1; \
		$(ECO_DEF_COMPARE) $(ECO)/test/$$fault.def > $(ECO)/test/$$fault.log 2>&1; status=$$?; \
		grep -E '^(FAIL|eco_def_compare)' $(ECO)/test/$$fault.log | sed 's/^/  /'; \
		if [ $$status -ne 1 ]; then echo "$$fault: exit $$status, where the comparison must refuse it with 1"; exit 1; fi; \
		echo "$$fault: refused as it must be"; \
	done

# GDS of the patched layout against the released GDS: no layer below V1 may differ.
# ECO_GDS is the GDS to judge, by default one streamed from the stage's DEF.
ECO_GDS ?= $(ECO)/metal_eco.gds

$(ECO)/metal_eco.gds: $(ECO)/metal_eco.odb scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py --def $(ECO)/metal_eco.def --out $@ > $(ECO)/gds.log 2>&1 \
		|| { tail -20 $(ECO)/gds.log; exit 1; }

GDS_COMPARE = $(PYTHON) scripts/gds_compare.py --threads $(FLOW_THREADS)

gds-compare: $(ECO_GDS) $(basename $(ECO_BASE)).gds
	$(GDS_COMPARE) $(basename $(ECO_BASE)).gds $(ECO_GDS) --report $(ECO)/gds_compare.txt

# The comparison must refuse a copy of the released GDS with one M1 shape moved by a track in one cell placement.
gds-compare-test: $(basename $(ECO_BASE)).gds
	@mkdir -p $(ECO)/test
	$(PYTHON) tests/cases/gds_move_shape.py $(basename $(ECO_BASE)).gds $(ECO)/test/moved.gds --layer 19/0 --dx-um 0.036
	@$(GDS_COMPARE) $(basename $(ECO_BASE)).gds $(ECO)/test/moved.gds > $(ECO)/test/gds_compare.log 2>&1; status=$$?; \
		grep -E 'FAIL|^gds_compare' $(ECO)/test/gds_compare.log | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q '^ *19/0 .* FAIL' $(ECO)/test/gds_compare.log; then \
			echo "gds-compare-test: exit $$status, where the comparison must refuse the moved M1 shape with 1"; exit 1; \
		fi; \
		echo "gds-compare-test: refused the moved M1 shape as it must"
