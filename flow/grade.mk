# 1.25 GHz grade
# The grade runs the flow's own stages through the CI placement in a tree of its own, GRADE_TREE. Every entry of this
# checkout but build/ is linked there, so that the grade has its own build folder and follows every change of the
# sources, and make runs there with the grade's functional constraints. The shift constraints take nothing from the
# core period and serve both grades.
GRADE := 1g25
GRADE_PERIOD_PS := 800
GRADE_UNCERTAINTY_PS := 24
GRADE_TEST_BUDGET_PS := 160
GRADE_SDC := constraints/$(DESIGN)_$(GRADE).func.sdc
GRADE_BUILD := build/grade_$(GRADE)
GRADE_TREE := $(GRADE_BUILD)/tree
GRADE_THREADS := 8
GRADE_REPORTS := $(GRADE_BUILD)/reports
BLOCK_PERIOD_PS := 888.8
BLOCK_UNCERTAINTY_PS := 26.7
BLOCK_TEST_BUDGET_PS := 177.76

# The grade's design description is generated from the block's and committed.
design_$(GRADE).json: design.json scripts/grade_design.py $(GRADE_SDC)
	$(PYTHON) scripts/grade_design.py design.json --period-ns $(GRADE_PERIOD_PS)e-3 --sdc $(GRADE_SDC) -o $@

.PHONY: grade grade-place grade-report grade-report-test grade-sdc-check grade-sdc-check-test

# Each layout session takes GRADE_THREADS, so they run one at a time under -j as well.
.NOTPARALLEL: grade grade-report grade-report-test

grade: grade-sdc-check grade-sdc-check-test grade-report grade-report-test

$(GRADE_TREE)/build/detail_place/detail_place.odb: grade-sdc-check FORCE
	@mkdir -p $(GRADE_TREE)/build
	@for entry in $(filter-out build,$(wildcard *)); do ln -sfn $(CURDIR)/$$entry $(GRADE_TREE)/$$entry; done
	$(MAKE) -C $(GRADE_TREE) SDC_FUNC=$(GRADE_SDC) FLOW_THREADS=$(GRADE_THREADS) flow-ci

grade-place: $(GRADE_TREE)/build/detail_place/detail_place.odb

# The grade's constraints must be the block's with the core period, its setup uncertainty and the core test ports'
# budgets changed, and nothing else.
GRADE_SDC_CHANGES := -e 's/-period $(subst .,\.,$(BLOCK_PERIOD_PS)) /-period $(GRADE_PERIOD_PS) /' \
	-e 's/-setup $(subst .,\.,$(BLOCK_UNCERTAINTY_PS)) /-setup $(GRADE_UNCERTAINTY_PS) /' \
	-e 's/\b$(subst .,\.,$(BLOCK_TEST_BUDGET_PS))\b/$(GRADE_TEST_BUDGET_PS)/'

# $(call GRADE_SDC_COMPARE,grade sdc,work folder)
GRADE_SDC_COMPARE = mkdir -p $(2) && sed -e '/^ *\#/d' $(GRADE_SDC_CHANGES) $(SDC_FUNC) > $(2)/expected.sdc && \
	sed -e '/^ *\#/d' $(1) > $(2)/grade.sdc && diff $(2)/expected.sdc $(2)/grade.sdc > $(2)/diff.txt

grade-sdc-check:
	@$(call GRADE_SDC_COMPARE,$(GRADE_SDC),$(GRADE_REPORTS)/sdc_check) \
		|| { cat $(GRADE_REPORTS)/sdc_check/diff.txt; echo "grade-sdc-check: $(GRADE_SDC) differs from $(SDC_FUNC)"; exit 1; }
	@echo "grade-sdc-check: $(GRADE_SDC) is $(SDC_FUNC) at $(GRADE_PERIOD_PS) ps"

# The check must refuse a copy of the grade's constraints with the pass-through input budget lowered by 10 ps.
grade-sdc-check-test:
	@mkdir -p $(GRADE_REPORTS)/sdc_check_test
	@sed 's/-max 490 /-max 480 /' $(GRADE_SDC) > $(GRADE_REPORTS)/sdc_check_test/changed.sdc
	@if $(call GRADE_SDC_COMPARE,$(GRADE_REPORTS)/sdc_check_test/changed.sdc,$(GRADE_REPORTS)/sdc_check_test); then \
		echo "grade-sdc-check-test: a changed pass-through budget was taken, where it must be refused"; exit 1; fi
	@sed 's/^/  /' $(GRADE_REPORTS)/sdc_check_test/diff.txt
	@echo "grade-sdc-check-test: refused as it must be"

# placed timing
# $(call PLACED_REPORT,database,constraints,core period in ps), into the target's folder
PLACED_REPORT = mkdir -p $(@D) && rm -f $@ && FLOW_IN=$(1) FLOW_OUT=$(@D) FLOW_SDC=$(2) REPORT_PERIOD_PS=$(3) \
	FLOW_THREADS=$(GRADE_THREADS) $(call LAYOUT_RUN,flow/placed_report.tcl) > $(@D)/log 2>&1 \
	|| { tail -20 $(@D)/log; exit 1; }; \
	if grep -E '$(LAYOUT_UNMATCHED)' $(@D)/log; then echo "$(@D): a constraint matches nothing"; exit 1; fi

PLACED_REPORT_INPUTS := flow/placed_report.tcl flow/open.tcl flow/settings.tcl

# the grade's placement, the block's CI placement and the block's placement under the grade's constraints
$(GRADE_REPORTS)/grade/summary.txt: $(GRADE_TREE)/build/detail_place/detail_place.odb $(GRADE_SDC) $(PLACED_REPORT_INPUTS)
	$(call PLACED_REPORT,$<,$(GRADE_SDC),$(GRADE_PERIOD_PS))

$(GRADE_REPORTS)/block/summary.txt: build/detail_place/detail_place.odb $(SDC_FUNC) $(PLACED_REPORT_INPUTS)
	$(call PLACED_REPORT,$<,$(SDC_FUNC),$(BLOCK_PERIOD_PS))

$(GRADE_REPORTS)/block_at_grade/summary.txt: build/detail_place/detail_place.odb $(GRADE_SDC) $(PLACED_REPORT_INPUTS)
	$(call PLACED_REPORT,$<,$(GRADE_SDC),$(GRADE_PERIOD_PS))

# $(call GRADE_COMPARE,report folder of the grade's placement,output)
GRADE_COMPARE = $(PYTHON) flow/placed_compare.py --grade $(1) --block $(GRADE_REPORTS)/block \
	--block-at-grade $(GRADE_REPORTS)/block_at_grade --grade-period-ps $(GRADE_PERIOD_PS) \
	--block-period-ps $(BLOCK_PERIOD_PS) --grade-uncertainty-ps $(GRADE_UNCERTAINTY_PS) \
	--block-uncertainty-ps $(BLOCK_UNCERTAINTY_PS) --out $(2)

grade-report: $(foreach run,grade block block_at_grade,$(GRADE_REPORTS)/$(run)/summary.txt) flow/placed_compare.py
	$(call GRADE_COMPARE,$(GRADE_REPORTS)/grade,$(GRADE_REPORTS)/compare.txt)
	@cat $(GRADE_REPORTS)/compare.txt

# The report must refuse constraints whose core period is not the one asked for, and the comparison a report that has
# lost its hold figures.
grade-report-test: $(GRADE_REPORTS)/block/summary.txt $(GRADE_REPORTS)/block_at_grade/summary.txt \
		$(GRADE_REPORTS)/grade/summary.txt
	@mkdir -p $(GRADE_REPORTS)/test/period
	@if FLOW_IN=build/detail_place/detail_place.odb FLOW_OUT=$(GRADE_REPORTS)/test/period FLOW_SDC=$(GRADE_SDC) \
		REPORT_PERIOD_PS=$(BLOCK_PERIOD_PS) FLOW_THREADS=$(GRADE_THREADS) $(call LAYOUT_RUN,flow/placed_report.tcl) \
		> $(GRADE_REPORTS)/test/period/log 2>&1; then \
		echo "grade-report-test: the report took the wrong period, where it must refuse"; exit 1; fi
	@grep -q "core_clk is $(GRADE_PERIOD_PS)\.0* ps in $(notdir $(GRADE_SDC)), where $(BLOCK_PERIOD_PS) ps was expected" \
		$(GRADE_REPORTS)/test/period/log || { tail -5 $(GRADE_REPORTS)/test/period/log; \
		echo "grade-report-test: the report failed, but not on the period"; exit 1; }
	@echo "grade-report-test: the wrong period refused as it must be"
	@rm -rf $(GRADE_REPORTS)/test/no_hold && cp -r $(GRADE_REPORTS)/grade $(GRADE_REPORTS)/test/no_hold
	@sed -i '/^hold_/d' $(GRADE_REPORTS)/test/no_hold/summary.txt
	@if $(call GRADE_COMPARE,$(GRADE_REPORTS)/test/no_hold,$(GRADE_REPORTS)/test/no_hold.txt) \
		> $(GRADE_REPORTS)/test/no_hold.log 2>&1; then \
		echo "grade-report-test: the comparison took a report without hold figures, where it must refuse"; exit 1; fi
	@sed 's/^/  /' $(GRADE_REPORTS)/test/no_hold.log
	@grep -q "no hold_wns_ps" $(GRADE_REPORTS)/test/no_hold.log \
		|| { echo "grade-report-test: the comparison failed, but not on the missing figure"; exit 1; }
	@echo "grade-report-test: the report without hold figures refused as it must be"
