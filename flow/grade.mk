# 1.25 GHz grade
# The flow builds one layout under the grade's functional constraints, which must be the block's with the core period,
# its setup uncertainty and the core test ports' budgets changed, and nothing else. The shift constraints take nothing
# from the core period and serve both grades.
GRADE := 1g25
GRADE_PERIOD_PS := 800
GRADE_UNCERTAINTY_PS := 24
GRADE_TEST_BUDGET_PS := 160
GRADE_SDC := constraints/$(DESIGN)_$(GRADE).func.sdc
GRADE_REPORTS := build/grade_$(GRADE)
BLOCK_PERIOD_PS := 888.8
BLOCK_UNCERTAINTY_PS := 26.7
BLOCK_TEST_BUDGET_PS := 177.76

# The grade's design description is generated from the block's and committed.
design_$(GRADE).json: design.json scripts/grade_design.py $(GRADE_SDC)
	$(PYTHON) scripts/grade_design.py design.json --period-ns $(GRADE_PERIOD_PS)e-3 --sdc $(GRADE_SDC) -o $@

.PHONY: grade-sdc-check grade-sdc-check-test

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
