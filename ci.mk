# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one fails, and the summary line counts
# them. The flow steps need the database of the step before, so they stop at
# the first failure and the rest count as failed.

CI_DIR := $(BUILD)/ci
SIGNOFF_CONFIG := signoff/nobeoka_eq.toml

.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	step() { name=$$1; shift; echo "== $$name"; \
	  if "$$@" > $(CI_DIR)/$$name.log 2>&1; then passed=$$((passed + 1)); echo "PASS $$name"; tail -5 $(CI_DIR)/$$name.log; \
	  else failed=$$((failed + 1)); echo "FAIL $$name"; tail -30 $(CI_DIR)/$$name.log; return 1; fi; }; \
	step signoff_function signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function; \
	step eco_function sh -c '$(MAKE) --no-print-directory eco_rtl && \
	  signoff run $(POWER_CONFIG) --only lock,design,bench --out $(CI_DIR)/eco_function'; \
	step model_test $(PYTHON) model/test_model.py; \
	step vectors sh -c 'rm -rf $(CI_DIR)/cases && mkdir -p $(CI_DIR)/cases && $(PYTHON) model/gen_vectors.py 4 --output $(CI_DIR)/cases && diff -r -x "*.patch" $(CI_DIR)/cases tests/cases'; \
	if step flow_through_scan_stitch $(MAKE) scan_stitch THREADS=$(THREADS); then \
	  step signoff_early signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/scan_stitch.odb --out $(CI_DIR)/early; \
	  step floorplan_check env CHECK_FLOORPLAN_DB=$(BUILD)/floorplan.odb CHECK_PLACED_DB=$(BUILD)/scan_stitch.odb \
	    openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl; \
	else failed=$$((failed + 2)); echo "FAIL signoff_early: no database"; echo "FAIL floorplan_check: no database"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
