# HAND-OFF VIEWS
# The views come from the final database alone. Its files are read here and
# never built, so a missing one stops the hand-off instead of starting the
# flow. The views follow a stamp of their content.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_INPUTS := $(FINAL).odb $(FINAL).gds $(FINAL).spef
HANDOFF_STAMP := $(HANDOFF_WORK)/final.sha
HANDOFF_SETTINGS := $(COMMON) $(FLOW)/config.tcl
HANDOFF_MODELS := $(foreach corner,ss ff,$(foreach view,max min,$(HANDOFF_DIR)/$(TOP)_$(corner)_$(view).lib))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP), .gds .lef .v _pg.v _ss.spef _ff.spef _func.sdc _shift.sdc) $(HANDOFF_MODELS)
HANDOFF_SESSION = env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) $(OPENROAD)
HANDOFF_LOG = $(BUILD)/logs/handoff_$(1).log
handoff_fail = { grep -E 'FLOW ERROR|Error|ERROR' $(call HANDOFF_LOG,$(1)) | tail -20; exit 1; }

.PHONY: handoff handoff_check views
handoff: $(HANDOFF_VIEWS)
	@grep -hE '^(supply pins|abstract|memory paths|model [a-z ]+|fit [a-z]+|constraints [a-z]+):' $(BUILD)/logs/handoff_*.log 2>/dev/null || true
	@ls -l $(HANDOFF_VIEWS)

views: $(HANDOFF_MODELS)

$(HANDOFF_STAMP): FORCE
	@for file in $(HANDOFF_INPUTS); do \
	  if [ ! -f $$file ]; then \
	    echo "handoff: $$file is missing; the hand-off reads the final database and does not build it"; exit 1; \
	  fi; \
	done
	@$(FLOW)/stamp.sh $@ $(HANDOFF_INPUTS)

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(FINAL).gds $@.part && mv $@.part $@

# The kit has a single extraction rule set (rcx_patterns.rules), so the SS
# and FF files hold the same extraction under two names.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(FINAL).spef $@.part && mv $@.part $@

# ABSTRACT AND NETLISTS
# Both netlists leave out the fillers. The tap cells stand in the netlist
# with power pins only.
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_pg.v &: $(HANDOFF_STAMP) \
    $(FLOW)/handoff_abstract.tcl $(HANDOFF_SETTINGS)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(BUILD)/logs
	$(HANDOFF_SESSION) $(FLOW)/handoff_abstract.tcl > $(call HANDOFF_LOG,abstract) 2>&1 || $(call handoff_fail,abstract)

# TIMING MODELS
# One corner a session, in the func mode. The tool's model is then fitted to
# the flat timing of that session, through the wrapper that the hand-off
# check also uses.
HANDOFF_FIT := $(FLOW)/handoff_fit.py scripts/check_handoff.py scripts/check_handoff_timing.tcl
$(HANDOFF_DIR)/$(TOP)_%_max.lib $(HANDOFF_DIR)/$(TOP)_%_min.lib &: $(HANDOFF_STAMP) $(FLOW)/handoff_model.tcl \
    $(HANDOFF_FIT) $(HANDOFF_SETTINGS) $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_func.sdc
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(BUILD)/logs
	HANDOFF_CORNER=$* $(HANDOFF_SESSION) $(FLOW)/handoff_model.tcl > $(call HANDOFF_LOG,model_$*) 2>&1 \
	  || $(call handoff_fail,model_$*)
	$(PYTHON_EXE) $(FLOW)/handoff_fit.py --corner $* --tool-model $(HANDOFF_WORK)/$(TOP)_$*_tool.lib \
	  --flat $(HANDOFF_WORK)/flat_$*.txt --netlist $(HANDOFF_DIR)/$(TOP).v --sdc $(HANDOFF_DIR)/$(TOP)_func.sdc \
	  --work $(HANDOFF_WORK) --output $(HANDOFF_DIR) > $(call HANDOFF_LOG,fit_$*) 2>&1 || $(call handoff_fail,fit_$*)

# CONSTRAINTS
$(HANDOFF_DIR)/$(TOP)_func.sdc: HANDOFF_MODE_SDC = $(SDC_FILES)
$(HANDOFF_DIR)/$(TOP)_shift.sdc: HANDOFF_MODE_SDC = $(SHIFT_SDC)
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_STAMP) $(FLOW)/handoff_constraints.tcl $(HANDOFF_SETTINGS) $(SDC_FILES) $(SHIFT_SDC)
	@mkdir -p $(HANDOFF_DIR) $(BUILD)/logs
	HANDOFF_MODE=$* SDC_FILES="$(HANDOFF_MODE_SDC)" $(HANDOFF_SESSION) $(FLOW)/handoff_constraints.tcl \
	  > $(call HANDOFF_LOG,sdc_$*) 2>&1 || $(call handoff_fail,sdc_$*)

# HAND-OFF CHECK
# Reads the hand-off folder as it stands and builds nothing.
handoff_check:
	@mkdir -p $(BUILD)/logs
	@$(PYTHON_EXE) scripts/check_handoff.py --handoff $(HANDOFF_DIR) --work $(BUILD)/handoff_check \
	  > $(BUILD)/logs/handoff_check.log 2>&1; status=$$?; cat $(BUILD)/logs/handoff_check.log; exit $$status
