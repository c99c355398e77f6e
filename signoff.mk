# SIGN-OFF
# The whole sign-off run on the final database, then the project's own checks
# of what the sign-off command does not measure. Every step runs even when an
# earlier one fails, and the summary line counts them.

SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_CONFIG ?= signoff/nobeoka_eq.toml
SIGNOFF_JOBS ?= $(THREADS)
# stage:database for each stage checked before the final one. The ECO
# database is read with the final SPEF, since the final one adds fill only.
LAYOUT_STAGES := placed:placed cts:cts_shift routed:routed

.PHONY: signoff signoff_run signoff_release own_checks worst_paths power_split
# Release 1.0 first, then its power ECO (eco.mk), each at its own figures.
signoff: final eco_final eco_rtl eco_synth
	@$(MAKE) --no-print-directory own_checks signoff_run eco_own_checks eco_signoff_run

# A whole run records its figures in runs/signoff.csv.
SIGNOFF_FLAGS ?= --record
signoff_run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The release bars compare the figures with runs/signoff.csv, so they run
# after a recorded run, in a run of their own with a folder of their own.
signoff_release:
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/release -j $(SIGNOFF_JOBS) --release

own_checks:
	@mkdir -p $(BUILD)/logs
	@passed=0; failed=0; \
	step() { name=$$1; shift; \
	  if "$$@" > $(BUILD)/logs/own_$$name.log 2>&1; then passed=$$((passed + 1)); echo "PASS $$name"; \
	  else failed=$$((failed + 1)); echo "FAIL $$name"; tail -15 $(BUILD)/logs/own_$$name.log; fi; \
	  grep -E '^(PASS|FAIL|INFO) |: (PASS|FAIL)' $(BUILD)/logs/own_$$name.log | head -40; }; \
	for pair in $(LAYOUT_STAGES); do stage=$${pair%%:*}; \
	  step layout_$$stage $(MAKE) --no-print-directory layout_checks LAYOUT_DB=$(BUILD)/$${pair#*:}.odb LAYOUT_STAGE=$$stage THREADS=$(THREADS); \
	done; \
	step layout_eco $(MAKE) --no-print-directory layout_checks LAYOUT_DB=$(BUILD)/eco.odb LAYOUT_STAGE=eco \
	  LAYOUT_SPEF=$(BUILD)/final/$(TOP).spef THREADS=$(THREADS); \
	step layout_final $(MAKE) --no-print-directory layout_checks LAYOUT_STAGE=final \
	  LAYOUT_SPEF=$(BUILD)/final/$(TOP).spef THREADS=$(THREADS); \
	step scan_sim $(MAKE) --no-print-directory scan_sim THREADS=$(THREADS); \
	step four_state_sim $(MAKE) --no-print-directory four_state_sim THREADS=$(THREADS); \
	step feedthrough_sim $(MAKE) --no-print-directory feedthrough_sim THREADS=$(THREADS); \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The three worst setup and hold endpoints of each mode and corner, read
# from the reports of the last sign-off run. RUN names that run.
worst_paths:
	@test -n "$(RUN)" || { echo "worst_paths: name the run, as in make worst_paths RUN=013"; exit 1; }
	@$(PYTHON_EXE) scripts/worst_paths.py $(SIGNOFF_DIR)/timing --run $(RUN)

# The power of a sign-off run split by instance group, with the estimated
# saving of gated SRAM clocks, from the run's own power inputs.
power_split:
	@mkdir -p $(BUILD)/power_split
	SIGNOFF_DIR=$(SIGNOFF_DIR) POWER_SPLIT_DIR=$(BUILD)/power_split \
	  openroad -no_init -exit -threads $(THREADS) scripts/power_split.tcl > $(BUILD)/power_split/power_split.log 2>&1 \
	  || { tail -3 $(BUILD)/power_split/power_split.log; exit 1; }
	@sed -n '/^TOTAL AGAINST/,$$p' $(BUILD)/power_split/power_split.log
