# interface runs of the top-level testbench, judged against tests/cases/interface_runs.expected
INTERFACE_RUNS = $(PYTHON) scripts/interface_runs.py --simulator '$(call SIMULATE,kemenche_gdm_tb)'

.PHONY: interface-runs interface-runs-test
ci-layout: interface-runs interface-runs-test

interface-runs:
	@for period in $(BENCH_CORE_PERIODS); do \
		$(INTERFACE_RUNS) --work $(CHECK_DIR)/interface_runs_$$period --period-ns $$period || exit 1; \
	done

# Each run must fail on a copy of the RTL with a deliberate fault, with the message that the patch names. The copy
# is judged with an empty expected-failure list, so a run that the list names must fail there as well. The runner
# must also fail on a listed run that passes and on a run that prints no verdict.
interface-runs-test:
	@for case in tests/cases/interface_*.patch; do \
		name=$$(basename $$case .patch); work=$(CHECK_DIR)/interface_runs_test/$$name; \
		run=$$(sed -n 's/^Run: //p' $$case); expected=$$(sed -n 's/^Expected: //p' $$case); \
		test -n "$$run" -a -n "$$expected" || { echo "$$case: no Run or Expected line"; exit 1; }; \
		rm -rf $$work && mkdir -p $$work && cp -r rtl $$work/ && patch -s -p1 -d $$work < $$case || exit 1; \
		: > $$work/none.expected; \
		$(INTERFACE_RUNS) $$run --work $$work --rtl-root $$work --expected $$work/none.expected > $$work/check.log 2>&1; \
		status=$$?; grep -F -- "$$expected" $$work/$$run.log | head -2 | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q -F -- "$$expected" $$work/$$run.log; then \
			echo "$$name: exit $$status, where the $$run run must fail with: $$expected"; exit 1; \
		fi; \
		echo "$$name: failed as it must"; \
	done
	@work=$(CHECK_DIR)/interface_runs_test/mended; rm -rf $$work && mkdir -p $$work; \
		printf 'ring_cut\tdeliberate entry for a run that passes\n' > $$work/listed.expected; \
		$(INTERFACE_RUNS) ring_cut --work $$work --expected $$work/listed.expected > $$work/check.log 2>&1; status=$$?; \
		grep 'seems mended' $$work/check.log | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q 'the fault seems mended' $$work/check.log; then \
			echo "mended: exit $$status, where a listed run that passes must fail the runner"; exit 1; \
		fi; \
		echo "mended: refused as it must be"
	@work=$(CHECK_DIR)/interface_runs_test/silent; rm -rf $$work && mkdir -p $$work; \
		$(PYTHON) scripts/interface_runs.py ring_cut --simulator true --work $$work > $$work/check.log 2>&1; status=$$?; \
		grep 'no verdict in the log' $$work/check.log | head -1 | sed 's/^/  /'; \
		if [ $$status -ne 1 ] || ! grep -q 'no verdict in the log' $$work/check.log; then \
			echo "silent: exit $$status, where a run that prints no verdict must fail the runner"; exit 1; \
		fi; \
		echo "silent: refused as it must be"
