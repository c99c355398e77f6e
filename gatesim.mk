# GATE-LEVEL SIMULATION
NETLIST ?= build/final/nobeoka_eq.v
CHAINS ?= build/scan_chains.tsv
GATESIM_DIR ?= build/gatesim
THREADS ?= 4
PYTHON ?= python3
GATESIM := $(PYTHON) scripts/gatesim/gatesim.py

.PHONY: gatesim scan_sim four_state_sim feedthrough_sim
gatesim: scan_sim four_state_sim feedthrough_sim

scan_sim:
	@$(GATESIM) scan_sim --netlist $(NETLIST) --chains $(CHAINS) --dir $(GATESIM_DIR) --threads $(THREADS)

four_state_sim:
	@$(GATESIM) four_state_sim --netlist $(NETLIST) --dir $(GATESIM_DIR) --threads $(THREADS)

feedthrough_sim:
	@$(GATESIM) feedthrough_sim --netlist $(NETLIST) --dir $(GATESIM_DIR) --threads $(THREADS)
