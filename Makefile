THREADS ?= 8
BUILD ?= build
FLOW := flow
TOP := nobeoka_eq
PYTHON ?= python3

json = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES ?= $(call json,d["files"])
SDC_FILES ?= $(call json,d["flow"]["sdc"])

export FLOW_DIR := $(FLOW)
export BUILD_DIR := $(BUILD)
SHIFT_SDC ?= constraints/shift.sdc
export THREADS RTL_FILES SDC_FILES SHIFT_SDC
export TMPDIR := /tmp

YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version)
OPENROAD := openroad -no_init -exit -threads $(THREADS)
COMMON := $(FLOW)/common.tcl

# A stage's stamp takes only the sections of the settings file that it reads.
settings = "$$(awk '/^\# [A-Z ]+$$/ {keep = index(" $(1) ", " " substr($$0, 3) " ")} keep' $(FLOW)/config.tcl)"

# Each stage depends on a stamp of its inputs' content. The stamp is checked
# on every run but rewritten only when that content changes, so a fresh
# checkout with new file dates rebuilds nothing.
STAMP = $(FLOW)/stamp.sh $@
STAMPS := $(BUILD)/stamps

# A stage that fails leaves no database behind for a later make to take as
# up to date.
.DELETE_ON_ERROR:

.PHONY: all synth floorplan scan_swap slice_place gpl scan_stitch place cts grt route eco final views image clean FORCE
all: final
synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan.odb
scan_swap: $(BUILD)/scan_swap.odb
slice_place: $(BUILD)/slice_place.odb
gpl: $(BUILD)/global_place.odb
scan_stitch: $(BUILD)/scan_stitch.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts_shift.odb
grt: $(BUILD)/global_route.odb
route: $(BUILD)/routed.odb

# SYNTHESIS
$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $(RTL_FILES) $(FLOW)/synth.tcl -- "$(YOSYS_VERSION)" \
	  $(call settings,DESIGN PLATFORM CELLS SYNTHESIS)

$(BUILD)/synth/$(TOP).v: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	OUT_DIR=$(BUILD)/synth yosys -c $(FLOW)/synth.tcl > $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@cat $(BUILD)/synth/cells.rpt

# PHYSICAL STAGES
# stage script, database, inputs read besides the flow library, upstream
# file, settings sections read besides DESIGN, PLATFORM and CELLS
define stage
$(STAMPS)/$(2).sha: FORCE
	@$$(STAMP) $(COMMON) $(FLOW)/$(1).tcl $(3) -- "$$(OPENROAD_VERSION)" \
	  $$(call settings,DESIGN PLATFORM CELLS $(5))

$(BUILD)/$(2).odb: $(STAMPS)/$(2).sha $(4)
	@mkdir -p $(BUILD)/logs
	$$(OPENROAD) $(FLOW)/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1 \
	  || { grep -E 'FLOW ERROR|Error|ERROR' $(BUILD)/logs/$(2).log | tail -20; exit 1; }
	@grep -E '^(outline|check_|scan|slice|timing|placement|cells|congestion|clock|routing|antenna|drc|shift|eco)' $(BUILD)/logs/$(2).log || true
endef

$(eval $(call stage,floorplan,floorplan,$(FLOW)/pins.tcl $(FLOW)/pdn.tcl $(SDC_FILES),$(BUILD)/synth/$(TOP).v,FLOORPLAN PINS POWER GRID))
$(eval $(call stage,scan_swap,scan_swap,,$(BUILD)/floorplan.odb,))
$(eval $(call stage,slice_place,slice_place,$(SDC_FILES),$(BUILD)/scan_swap.odb,FLOORPLAN SLICE PLACEMENT))
$(eval $(call stage,global_place,global_place,$(SDC_FILES),$(BUILD)/slice_place.odb,ROUTING PLACEMENT))
$(eval $(call stage,scan_stitch,scan_stitch,$(SDC_FILES),$(BUILD)/global_place.odb,))
$(eval $(call stage,place,placed,$(SDC_FILES),$(BUILD)/scan_stitch.odb,ROUTING PLACEMENT REPAIR))
$(eval $(call stage,cts,cts,$(FLOW)/clock_report.tcl $(SDC_FILES),$(BUILD)/placed.odb,ROUTING PLACEMENT CLOCK TREE REPAIR))
$(eval $(call stage,cts_shift,cts_shift,$(FLOW)/shift_hold.tcl $(FLOW)/clock_report.tcl $(SHIFT_SDC),$(BUILD)/cts.odb,ROUTING CLOCK TREE REPAIR))
$(eval $(call stage,global_route,global_route,$(SDC_FILES),$(BUILD)/cts_shift.odb,ROUTING CLOCK TREE REPAIR))
$(eval $(call stage,route,routed,$(SDC_FILES),$(BUILD)/global_route.odb,ROUTING DETAILED ROUTING))

# ECO
# A round of repair on the routed database against its extraction, taken as
# the final database with FINAL_SOURCE=eco.
$(STAMPS)/extract_routed.sha: FORCE
	@$(STAMP) $(COMMON) $(FLOW)/extract.tcl -- "$(OPENROAD_VERSION)" $(call settings,DESIGN PLATFORM CELLS)

$(BUILD)/routed.spef: $(STAMPS)/extract_routed.sha $(BUILD)/routed.odb
	EXTRACT_STAGE=routed $(OPENROAD) $(FLOW)/extract.tcl > $(BUILD)/logs/extract_routed.log 2>&1 \
	  || { grep -E 'FLOW ERROR|Error|ERROR' $(BUILD)/logs/extract_routed.log | tail -20; exit 1; }
$(eval $(call stage,eco,eco_repair,$(FLOW)/clock_report.tcl $(SDC_FILES),$(BUILD)/routed.odb $(BUILD)/routed.spef,ROUTING CLOCK TREE REPAIR ECO))
$(eval $(call stage,eco_shift,eco_shift,$(FLOW)/shift_hold.tcl $(FLOW)/clock_report.tcl $(SHIFT_SDC),$(BUILD)/eco_repair.odb,ROUTING CLOCK TREE REPAIR))
$(eval $(call stage,eco_route,eco,$(FLOW)/net_check.tcl $(SDC_FILES),$(BUILD)/eco_shift.odb,ROUTING DETAILED ROUTING))
eco: $(BUILD)/eco.odb

# FINAL DATABASE AND VIEWS
# FINAL_SOURCE names the stage whose database becomes the final one, so that
# an ECO stage can take the place of routing.
FINAL_SOURCE ?= eco
FINAL := $(BUILD)/final/$(TOP)
PYTHON_EXE ?= $(PYTHON)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(shell echo 'source $(FLOW)/config.tcl; puts [concat $$tech_lef $$cell_lefs $$memory_lefs]' | tclsh)
STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

final: $(FINAL).gds
$(STAMPS)/final.sha: FORCE
	@$(STAMP) $(COMMON) $(FLOW)/final.tcl -- "$(OPENROAD_VERSION)" "$(FINAL_SOURCE)" \
	  $(call settings,DESIGN PLATFORM CELLS FILL)

$(FINAL).odb: $(STAMPS)/final.sha $(BUILD)/$(FINAL_SOURCE).odb
	@mkdir -p $(BUILD)/final $(BUILD)/logs
	FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) $(FLOW)/final.tcl > $(BUILD)/logs/final.log 2>&1 \
	  || { grep -E 'FLOW ERROR|Error|ERROR' $(BUILD)/logs/final.log | tail -20; exit 1; }
	@grep -E '^(check_|timing|cells)' $(BUILD)/logs/final.log || true

# The memories have no layout in the kit, so their cells stay empty in the
# GDS. The technology file finds its LEFs relative to the DEF's folder.
$(FINAL).gds: $(FINAL).odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/final/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD)/final
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(FINAL).def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$(FINAL).part.gds \
	  -rd tech_file=$(BUILD)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/stream.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(BUILD)/logs/stream.log | tail -20; exit 1; }
	@mv $(FINAL).part.gds $@
	@grep -E 'WARNING|ERROR' $(BUILD)/logs/stream.log | sort | uniq -c | head -20

# LAYOUT PICTURE
IMAGE_STAGE ?= placed
image:
	STAGE=$(IMAGE_STAGE) QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads $(THREADS) \
	  $(FLOW)/snapshot.tcl < /dev/null > $(BUILD)/logs/image.log 2>&1
	@ls $(BUILD)/reports/$(IMAGE_STAGE).png

clean:
	rm -rf $(BUILD)/synth $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.tsv

include ci.mk
include ir.mk
include layout.mk
include gatesim.mk
include signoff.mk
include handoff.mk
include eco.mk
