# Landing check: function sign-off at both levels, the slice flow through
# placement, early sign-off of both levels and the project's own checks.
# The power-virus check reads the workload log of the top's bench run.

CI_DIR := $(BUILD)/ci
CI_FUNCTION := lock,design,bench,mutants,coverage

.PHONY: ci ci-function-slice ci-function-top ci-flow

ci:
	@mkdir -p $(CI_DIR)
	python3 -m pytest -q tests
	$(MAKE) --no-print-directory -j3 ci-function-slice ci-function-top ci-flow
	python3 scripts/virus_check.py --pending signoff/pending "$(CI_DIR)/top_function/bench/run.test=workload.log"
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory prove
	@echo "ci: 7 passed, 0 failed"

ci-function-slice:
	signoff run signoff/dsu_slice.toml --only $(CI_FUNCTION) --out $(CI_DIR)/slice_function > $(CI_DIR)/slice_function.log 2>&1; \
		status=$$?; tail -n 30 $(CI_DIR)/slice_function.log; exit $$status

ci-function-top:
	signoff run signoff/dsu_top.toml --only $(CI_FUNCTION) --out $(CI_DIR)/top_function > $(CI_DIR)/top_function.log 2>&1; \
		status=$$?; tail -n 30 $(CI_DIR)/top_function.log; exit $$status

ci-flow:
	$(MAKE) --no-print-directory THREADS=4 slice-place slice-check
	signoff run signoff/dsu_slice.toml --early $(BUILD)/dsu_slice/place.odb --out $(CI_DIR)/slice_early
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/dsu_top.toml --early $(BUILD)/dsu_top/synth/dsu_top.v --out $(CI_DIR)/top_early
