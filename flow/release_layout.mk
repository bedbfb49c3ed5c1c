# release 2.0 layout: outline, pins, macros, spare cells, boundary buffers and the M5 to M7 supply straps, which 2.0
# holds as release 1.3 did
RELEASE_LAYOUT_REFERENCE := release/2.0.layout.txt
RELEASE_LAYOUT_DEF := build/final/$(DESIGN).def
RELEASE_LAYOUT_LEF := $(VIEWS)/$(DESIGN).lef
RELEASE_LAYOUT_TEST_PIN := pkt_ready
RELEASE_LAYOUT_TEST_SPARE := spare_c05r3_nand2x1_0
RELEASE_LAYOUT_WORK = $(CHECK_DIR)/release_layout_test
RELEASE_LAYOUT = $(PYTHON) scripts/release_layout.py
RELEASE_LAYOUT_COMPARE = $(RELEASE_LAYOUT) compare --settings flow/settings.tcl

.PHONY: release-layout release-layout-test

build/final/$(DESIGN).def: build/final/$(DESIGN).odb ;

release-layout: $(RELEASE_LAYOUT_DEF) $(RELEASE_LAYOUT_LEF) $(RELEASE_LAYOUT_REFERENCE) scripts/release_layout.py \
		flow/settings.tcl
	$(RELEASE_LAYOUT_COMPARE) $(RELEASE_LAYOUT_REFERENCE) --def $(RELEASE_LAYOUT_DEF) --lef $(RELEASE_LAYOUT_LEF)

# The moved pin and the moved spare gate are judged against a reference taken from the same layout, so that the test
# holds however far the layout has drifted from release 2.0. The layout must match that reference. The copy with the
# pin moved must be refused with exactly the pin's two lines, and the copy with the gate 25 um west of its cluster with
# exactly the gate's line. The release reference with its spare cell section cut out must stop the comparison.
release-layout-test: $(RELEASE_LAYOUT_DEF) $(RELEASE_LAYOUT_LEF) $(RELEASE_LAYOUT_REFERENCE) scripts/release_layout.py \
		flow/settings.tcl tests/cases/release_layout_move_pin.py tests/cases/release_layout_move_spare.py
	@rm -rf $(RELEASE_LAYOUT_WORK) && mkdir -p $(RELEASE_LAYOUT_WORK)
	@$(RELEASE_LAYOUT) extract --def $(RELEASE_LAYOUT_DEF) --lef $(RELEASE_LAYOUT_LEF) \
		-o $(RELEASE_LAYOUT_WORK)/layout.txt --header "reference of the layout under test"
	@$(RELEASE_LAYOUT_COMPARE) $(RELEASE_LAYOUT_WORK)/layout.txt --def $(RELEASE_LAYOUT_DEF) \
		--lef $(RELEASE_LAYOUT_LEF) > $(RELEASE_LAYOUT_WORK)/same.log 2>&1 \
		|| { cat $(RELEASE_LAYOUT_WORK)/same.log; echo "release-layout-test: the layout differs from its own reference"; \
		exit 1; }
	@$(PYTHON) tests/cases/release_layout_move_pin.py --pin $(RELEASE_LAYOUT_TEST_PIN) --def $(RELEASE_LAYOUT_DEF) \
		--lef $(RELEASE_LAYOUT_LEF) --def-out $(RELEASE_LAYOUT_WORK)/moved.def --lef-out $(RELEASE_LAYOUT_WORK)/moved.lef \
		> $(RELEASE_LAYOUT_WORK)/move.log 2>&1 || { cat $(RELEASE_LAYOUT_WORK)/move.log; exit 1; }
	@sed 's/^/  /' $(RELEASE_LAYOUT_WORK)/move.log
	@log=$(RELEASE_LAYOUT_WORK)/moved.log; \
		$(RELEASE_LAYOUT_COMPARE) $(RELEASE_LAYOUT_WORK)/layout.txt --def $(RELEASE_LAYOUT_WORK)/moved.def \
		--lef $(RELEASE_LAYOUT_WORK)/moved.lef > $$log 2>&1; status=$$?; \
		grep -F 'pin $(RELEASE_LAYOUT_TEST_PIN) ' $$log | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || [ $$(grep -c -F -e 'pin $(RELEASE_LAYOUT_TEST_PIN) (abstract): moved by' \
			-e 'pin $(RELEASE_LAYOUT_TEST_PIN) (DEF): moved by' $$log) -ne 2 ] \
			|| ! grep -q '^release layout: 2 differences$$' $$log; then \
			tail -5 $$log; \
			echo "release-layout-test: exit $$status, where the moved $(RELEASE_LAYOUT_TEST_PIN) must be refused with 1"; \
			exit 1; \
		fi
	@echo "release-layout-test: refused as it must be"
	@$(PYTHON) tests/cases/release_layout_move_spare.py --cell $(RELEASE_LAYOUT_TEST_SPARE) --west 25 \
		--def $(RELEASE_LAYOUT_DEF) --def-out $(RELEASE_LAYOUT_WORK)/spare.def > $(RELEASE_LAYOUT_WORK)/spare_move.log 2>&1 \
		|| { cat $(RELEASE_LAYOUT_WORK)/spare_move.log; exit 1; }
	@sed 's/^/  /' $(RELEASE_LAYOUT_WORK)/spare_move.log
	@log=$(RELEASE_LAYOUT_WORK)/spare.log; \
		$(RELEASE_LAYOUT_COMPARE) $(RELEASE_LAYOUT_WORK)/layout.txt --def $(RELEASE_LAYOUT_WORK)/spare.def \
		--lef $(RELEASE_LAYOUT_LEF) > $$log 2>&1; status=$$?; \
		grep -F '$(RELEASE_LAYOUT_TEST_SPARE)' $$log | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q '^spare cell $(RELEASE_LAYOUT_TEST_SPARE): at .* outside region ' $$log \
			|| ! grep -q '^release layout: 1 differences$$' $$log; then \
			tail -5 $$log; \
			echo "release-layout-test: exit $$status, where the spare gate out of its region must be refused with 1"; \
			exit 1; \
		fi
	@echo "release-layout-test: the spare gate out of its region refused as it must be"
	@log=$(RELEASE_LAYOUT_WORK)/cut.log; \
		sed '/^section spares /,/^section buffers /{/^section buffers /!d}' $(RELEASE_LAYOUT_REFERENCE) \
		> $(RELEASE_LAYOUT_WORK)/cut.txt; \
		$(RELEASE_LAYOUT_COMPARE) $(RELEASE_LAYOUT_WORK)/cut.txt --def $(RELEASE_LAYOUT_DEF) \
		--lef $(RELEASE_LAYOUT_LEF) > $$log 2>&1; status=$$?; sed 's/^/  /' $$log; \
		if [ $$status -ne 2 ] || ! grep -q 'no section spares' $$log; then \
			echo "release-layout-test: exit $$status, where a reference without spare cells must stop with 2"; exit 1; \
		fi
	@echo "release-layout-test: the cut reference stopped as it must"
