# POWER ECO
# Release 1.1 gates the five memory clocks. Release 1.0's RTL and flow stay
# as they are: the RTL change is eco/memory_clock_gates.patch, applied here
# to a copy, and the ECO stages start from release 1.0's final database.
POWER := $(BUILD)/power
POWER_PATCH := eco/memory_clock_gates.patch
POWER_RTL_STAMP := $(POWER)/stamps/rtl.sha
POWER_DESIGN := $(POWER)/design.json
POWER_CONFIG := signoff/nobeoka_eq_power.toml

.PHONY: eco_rtl eco_synth
eco_rtl: $(POWER_DESIGN)
eco_synth: $(POWER)/synth/$(TOP).v

# PATCHED RTL
# design.json again, with the patched copies and the new gate wrapper in
# place of the RTL files.
$(POWER_RTL_STAMP): FORCE
	@$(STAMP) design.json $(RTL_FILES) $(POWER_PATCH)

$(POWER_DESIGN): $(POWER_RTL_STAMP)
	@rm -rf $(POWER)/rtl $(POWER)/patch
	@mkdir -p $(POWER)/patch
	cp -r rtl $(POWER)/patch/
	patch -p1 -s -d $(POWER)/patch < $(POWER_PATCH)
	mv $(POWER)/patch/rtl $(POWER)/rtl && rmdir $(POWER)/patch
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	  files = [f.replace("rtl/", "$(POWER)/rtl/", 1) for f in d["files"]]; \
	  files.insert(files.index("$(POWER)/rtl/eq_clock_gate.sv") + 1, "$(POWER)/rtl/eq_memory_clock_gate.sv"); \
	  d["files"] = files; json.dump(d, open(sys.argv[1], "w"), indent=2)' $@.part
	@mv $@.part $@

# SYNTHESIS
# The patched RTL through release 1.0's synthesis script. Sign-off proves
# the ECO database equal to this netlist.
POWER_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["files"]))')
$(POWER)/stamps/synth.sha: FORCE $(POWER_DESIGN)
	@$(STAMP) $(POWER_DESIGN) $(POWER_RTL_FILES) $(FLOW)/synth.tcl -- "$(YOSYS_VERSION)" \
	  $(call settings,DESIGN PLATFORM CELLS SYNTHESIS)

$(POWER)/synth/$(TOP).v: $(POWER)/stamps/synth.sha
	@mkdir -p $(POWER)/synth $(POWER)/logs
	OUT_DIR=$(POWER)/synth RTL_FILES="$(POWER_RTL_FILES)" yosys -c $(FLOW)/synth.tcl > $(POWER)/logs/synth.log 2>&1 \
	  || { tail -20 $(POWER)/logs/synth.log; exit 1; }
	@cat $(POWER)/synth/cells.rpt

# PHYSICAL STAGES
# Each stage session reads and writes its databases in $(POWER). The first
# starts from release 1.0's final database and its extraction.
POWER_SESSION = env BUILD_DIR=$(POWER) POWER_START=$(FINAL).odb POWER_START_SPEF=$(FINAL).spef $(OPENROAD)
POWER_SCRIPTS := $(COMMON) $(FLOW)/power_report.tcl $(FLOW)/clock_report.tcl

# stage script, database, inputs read besides the flow library, upstream
# files, settings sections read besides DESIGN, PLATFORM and CELLS, extra
# environment
define power_stage
$(POWER)/stamps/$(2).sha: FORCE
	@$$(STAMP) $(POWER_SCRIPTS) $(FLOW)/$(1).tcl $(3) -- "$$(OPENROAD_VERSION)" \
	  $$(call settings,DESIGN PLATFORM CELLS $(5)) "$(6)"

$(POWER)/$(2).odb: $(POWER)/stamps/$(2).sha $(4)
	@mkdir -p $(POWER)/logs
	$(6) $$(POWER_SESSION) $(FLOW)/$(1).tcl > $(POWER)/logs/$(2).log 2>&1 \
	  || { grep -E 'FLOW ERROR|Error|ERROR' $(POWER)/logs/$(2).log | tail -20; exit 1; }
	@grep -E '^(gate|leaf|check_|timing|clock|routing|eco|shift|cells)' $(POWER)/logs/$(2).log || true
endef

$(eval $(call power_stage,power_gates,gates,$(SDC_FILES),$(FINAL).odb $(FINAL).spef,POWER ECO))
$(eval $(call power_stage,power_route,gates_routed,$(FLOW)/net_check.tcl $(SDC_FILES),$(POWER)/gates.odb,ROUTING DETAILED ROUTING,POWER_ROUTE_IN=gates POWER_ROUTE_OUT=gates_routed POWER_ROUTE_BEFORE=$(POWER)/gates_before.tsv))

$(POWER)/gates_routed.spef: $(STAMPS)/extract_routed.sha $(POWER)/gates_routed.odb
	EXTRACT_STAGE=gates_routed BUILD_DIR=$(POWER) $(OPENROAD) $(FLOW)/extract.tcl > $(POWER)/logs/extract_gates_routed.log 2>&1 \
	  || { grep -E 'FLOW ERROR|Error|ERROR' $(POWER)/logs/extract_gates_routed.log | tail -20; exit 1; }
$(eval $(call power_stage,power_repair,repair,$(SDC_FILES),$(POWER)/gates_routed.odb $(POWER)/gates_routed.spef,ROUTING REPAIR ECO POWER ECO))
$(eval $(call power_stage,power_shift,shift,$(SHIFT_SDC),$(POWER)/repair.odb,ROUTING CLOCK TREE REPAIR))
$(eval $(call power_stage,power_route,routed,$(FLOW)/net_check.tcl $(SDC_FILES),$(POWER)/shift.odb,ROUTING DETAILED ROUTING,POWER_ROUTE_IN=shift POWER_ROUTE_OUT=routed POWER_ROUTE_BEFORE=$(POWER)/repair_before.tsv))

# FINAL DATABASE AND VIEWS
# Release 1.0's final stage and stream-out on the ECO's routed database.
POWER_FINAL := $(POWER)/final/$(TOP)
.PHONY: eco_final
eco_final: $(POWER_FINAL).gds

$(POWER)/stamps/final.sha: FORCE
	@$(STAMP) $(COMMON) $(FLOW)/final.tcl -- "$(OPENROAD_VERSION)" $(call settings,DESIGN PLATFORM CELLS FILL)

$(POWER_FINAL).odb: $(POWER)/stamps/final.sha $(POWER)/routed.odb
	@mkdir -p $(POWER)/final $(POWER)/logs
	FINAL_SOURCE=routed BUILD_DIR=$(POWER) $(OPENROAD) $(FLOW)/final.tcl > $(POWER)/logs/final.log 2>&1 \
	  || { grep -E 'FLOW ERROR|Error|ERROR' $(POWER)/logs/final.log | tail -20; exit 1; }
	@grep -E '^(check_|timing|cells)' $(POWER)/logs/final.log || true

$(POWER_FINAL).gds: $(POWER_FINAL).odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(POWER)/final/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(POWER)/final
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(POWER_FINAL).def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$(POWER_FINAL).part.gds \
	  -rd tech_file=$(POWER)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(POWER)/logs/stream.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(POWER)/logs/stream.log | tail -20; exit 1; }
	@mv $(POWER_FINAL).part.gds $@
	@grep -E 'WARNING|ERROR' $(POWER)/logs/stream.log | sort | uniq -c | head -20

# SIGN-OFF
# The project's own checks on the ECO database, then the sign-off command
# with the ECO's configuration. Slice sites and scan chains are release
# 1.0's, which the ECO keeps.
POWER_SIGNOFF_DIR ?= $(POWER)/signoff/$(TOP)_power
.PHONY: eco_signoff eco_own_checks eco_signoff_run eco_signoff_release
eco_signoff: eco_final eco_rtl eco_synth
	@$(MAKE) --no-print-directory eco_own_checks eco_signoff_run

eco_signoff_run:
	signoff run $(POWER_CONFIG) --out $(POWER_SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco_signoff_release:
	signoff run $(POWER_CONFIG) --out $(POWER)/signoff/release -j $(SIGNOFF_JOBS) --release

eco_own_checks:
	@mkdir -p $(POWER)/logs
	@passed=0; failed=0; \
	step() { name=$$1; shift; \
	  if "$$@" > $(POWER)/logs/own_$$name.log 2>&1; then passed=$$((passed + 1)); echo "PASS $$name"; \
	  else failed=$$((failed + 1)); echo "FAIL $$name"; tail -15 $(POWER)/logs/own_$$name.log; fi; \
	  grep -E '^(PASS|FAIL|INFO) |: (PASS|FAIL)' $(POWER)/logs/own_$$name.log | head -40; }; \
	step layout_final $(MAKE) --no-print-directory layout_checks BUILD=$(POWER) LAYOUT_DB=$(POWER_FINAL).odb \
	  LAYOUT_STAGE=final LAYOUT_SPEF=$(POWER_FINAL).spef LAYOUT_SITES=$(BUILD)/slice_sites.tsv THREADS=$(THREADS); \
	for sim in scan_sim four_state_sim feedthrough_sim; do \
	  step $$sim $(MAKE) --no-print-directory $$sim NETLIST=$(POWER_FINAL).v CHAINS=$(BUILD)/scan_chains.tsv \
	    GATESIM_DIR=$(POWER)/gatesim THREADS=$(THREADS); \
	done; \
	echo "ECO own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CLOCK REPORTS
# The clock summary of the power ECO stages on release 1.0's final database
# and on the ECO's, each with its own extraction.
.PHONY: eco_clock_report
eco_clock_report:
	@mkdir -p $(POWER)/logs
	@for pair in release_1_0:$(FINAL) release_1_1:$(POWER_FINAL); do label=$${pair%%:*}; base=$${pair#*:}; \
	  POWER_CLOCKS_LABEL=$$label POWER_CLOCKS_DB=$$base.odb POWER_CLOCKS_SPEF=$$base.spef BUILD_DIR=$(POWER) \
	    $(OPENROAD) $(FLOW)/power_clocks.tcl > $(POWER)/logs/clocks_$$label.log 2>&1 \
	    || { grep -E 'FLOW ERROR|Error|ERROR' $(POWER)/logs/clocks_$$label.log | tail -5; exit 1; }; \
	  grep -E '^(clock|memory) ' $(POWER)/logs/clocks_$$label.log; \
	done

# HOLD TRACE
# The worst hold path into each memory at FF, on release 1.0's and the
# ECO's final databases: its startpoint, the launch and memory clock pins
# and the common-path credit.
.PHONY: eco_hold_trace
eco_hold_trace:
	@mkdir -p $(POWER)/logs $(POWER)/reports
	@for pair in release_1_0:$(FINAL) release_1_1:$(POWER_FINAL); do label=$${pair%%:*}; base=$${pair#*:}; \
	  POWER_TRACE_LABEL=$$label POWER_TRACE_DB=$$base.odb POWER_TRACE_SPEF=$$base.spef BUILD_DIR=$(POWER) \
	    $(OPENROAD) $(FLOW)/power_hold_trace.tcl > $(POWER)/logs/hold_trace_$$label.log 2>&1 \
	    || { grep -E 'FLOW ERROR|Error|ERROR' $(POWER)/logs/hold_trace_$$label.log | tail -5; exit 1; }; \
	  grep -E '^hold ' $(POWER)/logs/hold_trace_$$label.log; \
	done

# HAND-OFF
# Release 1.0's hand-off rules on the ECO's final database.
.PHONY: eco_handoff eco_handoff_check
eco_handoff:
	@$(MAKE) --no-print-directory handoff BUILD=$(POWER)

eco_handoff_check:
	@$(MAKE) --no-print-directory handoff_check BUILD=$(POWER)
