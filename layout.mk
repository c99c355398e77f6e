# LAYOUT CHECKS
BUILD ?= build
THREADS ?= 4
LAYOUT_DB ?= $(BUILD)/final/nobeoka_eq.odb
LAYOUT_STAGE ?= final
LAYOUT_SITES ?= $(BUILD)/slice_sites.tsv
LAYOUT_SPEF ?=
LAYOUT_REPORT ?= $(BUILD)/reports/layout_checks.$(LAYOUT_STAGE).rpt
LAYOUT_LOG := $(BUILD)/logs/layout_checks.$(LAYOUT_STAGE).log

.PHONY: layout_checks

# The database is read, never built here, so a missing one fails the check
# instead of starting the flow.
layout_checks:
	@mkdir -p $(dir $(LAYOUT_REPORT)) $(dir $(LAYOUT_LOG))
	@rm -f $(LAYOUT_REPORT)
	@env FLOW_DIR=flow BUILD_DIR=$(BUILD) THREADS=$(THREADS) SDC_FILES=constraints/func.sdc TMPDIR=/tmp \
	  CHECK_LAYOUT_DB=$(LAYOUT_DB) CHECK_LAYOUT_STAGE=$(LAYOUT_STAGE) CHECK_LAYOUT_SITES=$(LAYOUT_SITES) \
	  CHECK_LAYOUT_SPEF=$(LAYOUT_SPEF) CHECK_LAYOUT_REPORT=$(LAYOUT_REPORT) \
	  openroad -no_init -exit -threads $(THREADS) scripts/check_layout.tcl > $(LAYOUT_LOG) 2>&1; \
	  status=$$?; \
	  cat $(LAYOUT_REPORT) 2>/dev/null; \
	  if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' $(LAYOUT_LOG) | tail -5; fi; \
	  if [ $$status -eq 0 ] && ! tail -1 $(LAYOUT_REPORT) | grep -q '^layout check: .* 0 failed'; then \
	    echo "layout check: no summary line in $(LAYOUT_REPORT)"; status=1; fi; \
	  exit $$status
