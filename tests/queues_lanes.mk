# lists of expected failures in the unit and lane FIFO runners
# A listed case that fails must leave the runner at exit 0 with its reason, and the same list on the clean RTL, where
# the case passes, must fail the run.
.PHONY: unit-expected-test lane-fifo-expected-test
unit-benches-test: unit-expected-test
lane-fifo-test: lane-fifo-expected-test

UNIT_EXPECTED_WORK = $(CHECK_DIR)/unit_expected_test
LANE_FIFO_EXPECTED_WORK = $(CHECK_DIR)/lane_fifo_expected_test

unit-expected-test:
	@rm -rf $(UNIT_EXPECTED_WORK) && mkdir -p $(UNIT_EXPECTED_WORK) && cp -r rtl $(UNIT_EXPECTED_WORK)/
	@patch -s -p1 -d $(UNIT_EXPECTED_WORK) < tests/cases/unit_lanes_order_after_reset.patch
	@printf 'lanes core_reset_order_alarm\tno order event after the core reset\n' > $(UNIT_EXPECTED_WORK)/list
	@$(UNIT_BENCH) lanes --work $(UNIT_EXPECTED_WORK)/faulty --rtl-root $(UNIT_EXPECTED_WORK) --seeds 1 \
		--expected $(UNIT_EXPECTED_WORK)/list > $(UNIT_EXPECTED_WORK)/faulty.log 2>&1; status=$$?; \
		grep '^expected failure: ' $(UNIT_EXPECTED_WORK)/faulty.log | sed 's/^/  /'; \
		if [ $$status -ne 0 ] || ! grep -q '^expected failure: lanes seed 1: case core_reset_order_alarm: ' \
			$(UNIT_EXPECTED_WORK)/faulty.log; then \
			echo "unit-expected-test: exit $$status, where a listed failure must give exit 0 and its reason"; exit 1; \
		fi
	@$(UNIT_BENCH) lanes --work $(UNIT_EXPECTED_WORK)/clean --seeds 1 --expected $(UNIT_EXPECTED_WORK)/list \
		> $(UNIT_EXPECTED_WORK)/clean.log 2>&1; status=$$?; \
		grep 'listed as an expected failure' $(UNIT_EXPECTED_WORK)/clean.log | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q 'case core_reset_order_alarm passed, where it is listed' \
			$(UNIT_EXPECTED_WORK)/clean.log; then \
			echo "unit-expected-test: exit $$status, where a listed case that passes must fail the run"; exit 1; \
		fi
	@echo "unit-expected-test: listed failure accepted, listed pass refused"

lane-fifo-expected-test:
	@rm -rf $(LANE_FIFO_EXPECTED_WORK) && mkdir -p $(LANE_FIFO_EXPECTED_WORK) && cp -r rtl $(LANE_FIFO_EXPECTED_WORK)/
	@patch -s -p1 -d $(LANE_FIFO_EXPECTED_WORK) < tests/cases/lane_fifo_clear_ignores_wr_ready.patch
	@printf 'lane_fifo crossing_delays\tthe clear ignores wr_ready\n' > $(LANE_FIFO_EXPECTED_WORK)/list
	@$(LANE_FIFO) --work $(LANE_FIFO_EXPECTED_WORK)/faulty --rtl-root $(LANE_FIFO_EXPECTED_WORK) --seeds 1 \
		--expected $(LANE_FIFO_EXPECTED_WORK)/list > $(LANE_FIFO_EXPECTED_WORK)/faulty.log 2>&1; status=$$?; \
		grep '^expected failure: ' $(LANE_FIFO_EXPECTED_WORK)/faulty.log | sed 's/^/  /'; \
		if [ $$status -ne 0 ] || ! grep -q '^expected failure: seed 1: case crossing_delays: ' \
			$(LANE_FIFO_EXPECTED_WORK)/faulty.log; then \
			echo "lane-fifo-expected-test: exit $$status, where a listed failure must give exit 0 and its reason"; \
			exit 1; \
		fi
	@$(LANE_FIFO) --work $(LANE_FIFO_EXPECTED_WORK)/clean --seeds 1 --expected $(LANE_FIFO_EXPECTED_WORK)/list \
		> $(LANE_FIFO_EXPECTED_WORK)/clean.log 2>&1; status=$$?; \
		grep 'listed as an expected failure' $(LANE_FIFO_EXPECTED_WORK)/clean.log | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q 'case crossing_delays passed, where it is listed' \
			$(LANE_FIFO_EXPECTED_WORK)/clean.log; then \
			echo "lane-fifo-expected-test: exit $$status, where a listed case that passes must fail the run"; exit 1; \
		fi
	@echo "lane-fifo-expected-test: listed failure accepted, listed pass refused"
