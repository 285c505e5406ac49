# Reset and scan simulations

SIM ?= poppy
PNR ?= laypnr
THREADS ?= 4
BUILD_DIR ?= build/sdm
SIM_SEED ?= 1
SIM_MODELS ?= $(wildcard models/*.sv)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Check that a run exits 0 and that its log ends with BENCH PASS
define sim_verdict
|| { tail -20 $(2); echo "$(1): failed"; exit 1; }; \
tail -1 $(2) | grep -qx 'BENCH PASS' || { tail -20 $(2); echo "$(1): did not end with BENCH PASS"; exit 1; }; \
echo "$(1): passed"
endef

# Four-state reset runs of the RTL
RESET_DIR = $(BUILD_DIR)/sim-reset
RESET_SOURCES = $(SIM_MODELS) $(RTL_FILES) tb/sdm_reset_tb.sv tb/sdm_change_gate_reset_check.sv
RESET_ARGS ?=
RESET_SIM = $(SIM) sim --threads $(THREADS) --seed $(SIM_SEED) --top sdm_reset_tb $(RESET_SOURCES) $(RESET_ARGS)

# Start the design from random state, with the RTL's assertions on
RANDOM_START = --two-state=random:$(SIM_SEED) --two-state-module sdm

.PHONY: sim-reset
sim-reset: $(RESET_SOURCES)
	@mkdir -p $(RESET_DIR)
	@echo "sim-reset: x_start, rst_n low from power-up"
	@$(RESET_SIM) > $(RESET_DIR)/x_start.log 2>&1 $(call sim_verdict,x_start,$(RESET_DIR)/x_start.log)
	@echo "sim-reset: x_late, rst_n falls after two edges"
	@$(RESET_SIM) +idle_edges=2 > $(RESET_DIR)/x_late.log 2>&1 $(call sim_verdict,x_late,$(RESET_DIR)/x_late.log)
	@echo "sim-reset: random_start, two-state start of seed $(SIM_SEED)"
	@$(RESET_SIM) $(RANDOM_START) > $(RESET_DIR)/random_start.log 2>&1 \
	    $(call sim_verdict,random_start,$(RESET_DIR)/random_start.log)
	@echo "sim-reset: all runs passed"

# Scan shift through the chains of a layout's netlist, by default the routed one
# Before routing, SCAN_DEF=build/sdm/4_place.def takes the placed layout with its chains.
SCAN_DEF ?= $(BUILD_DIR)/9_final.def
SCAN_DIR = $(BUILD_DIR)/sim-scan

.PHONY: sim-scan
sim-scan: $(SCAN_DEF) $(SIM_MODELS) scripts/write_netlist.tcl scripts/scan_shift.py tb/sdm_scan_tb.sv
	@mkdir -p $(SCAN_DIR)
	@echo "sim-scan: netlist of $(SCAN_DEF)"
	@NETLIST_DEF=$(SCAN_DEF) NETLIST_FILE=$(SCAN_DIR)/netlist.v $(PNR) -exit -threads $(THREADS) \
	    scripts/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/netlist.log; echo "sim-scan: no netlist"; exit 1; }
	python3 scripts/scan_shift.py $(SCAN_DIR)/netlist.v $(SCAN_DIR) --models $(SIM_MODELS)
	@echo "sim-scan: shifting, log in $(SCAN_DIR)/shift.log"
	@$(SIM) sim --threads $(THREADS) --seed $(SIM_SEED) -nospecify --top sdm_scan_tb +incdir+$(SCAN_DIR) \
	    $(SCAN_DIR)/cells.v $(SIM_MODELS) $(SCAN_DIR)/netlist.v tb/sdm_scan_tb.sv \
	    > $(SCAN_DIR)/shift.log 2>&1 $(call sim_verdict,sim-scan,$(SCAN_DIR)/shift.log)
	@grep -E 'first value|capture changed|cycles,' $(SCAN_DIR)/shift.log
