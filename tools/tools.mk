# Team tools

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

ENGINES ?= 2

# Design files
DESIGN_FIELD = $(shell python3 -c 'import functools, json; v = functools.reduce(lambda d, k: (d or {}).get(k), "$(1)".split(), json.load(open("design.json"))); print(" ".join(v) if isinstance(v, list) else (v or ""))')
RTL_FILES ?= $(call DESIGN_FIELD,files)

# Slow-corner libraries, every flavour the layout may use, register file last
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS = $(foreach vt,LVT SLVT RVT,\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# Synthesis
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/sdm.v
SYNTH_ACTIVITY = $(SYNTH_DIR)/ports.vcd
SYNTH_INPUTS = $(RTL_FILES) design.json tools/synth.tcl constraints/sdm_func.sdc constraints/sdm_func_case.sdc

$(SYNTH_NETLIST): $(SYNTH_INPUTS) $(SYNTH_ACTIVITY)
	@mkdir -p $(SYNTH_DIR)
	set -o pipefail; SYNTH_ACTIVITY=$(SYNTH_ACTIVITY) $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(ENGINES) $(THREADS) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	tclsh scripts/vt_mix.tcl $@

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Equivalence of a netlist with the RTL, by default the synthesized one
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = $(BUILD_DIR)/equiv

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	tclsh tools/equiv/run.tcl $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(ENGINES) $(THREADS) $(ASAP7_SS_LIBS) -- $(RTL_FILES)

# Equivalence of a layout netlist with register copies and the synthesized netlist
CLONED_NETLIST ?= $(LAYOUT_NETLIST)
# No spare is used: the change table of release 1.4's metal-only change belongs to commit 1f85517
CHANGE_TABLE ?= none
CLONES_DIR = $(BUILD_DIR)/equiv-clones

.PHONY: equiv-clones
equiv-clones: $(SYNTH_NETLIST)
	tclsh tools/equiv/clones.tcl --change-table $(CHANGE_TABLE) $(SYNTH_NETLIST) $(CLONED_NETLIST) $(CLONES_DIR) $(THREADS) $(ASAP7_SS_LIBS)

# Simulation of the testbench runs that design.json lists, one run a plusargs entry
SIM_DIR = $(BUILD_DIR)/sim
BENCH_TOP ?= $(call DESIGN_FIELD,bench top)
BENCH_FILES ?= $(call DESIGN_FIELD,bench files)
BENCH_RUNS = $(shell python3 -c 'import json; [print(p.replace(" ", ",")) for p in (json.load(open("design.json"))["bench"] or {}).get("plusargs", [])]')
PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_MODELS ?= $(wildcard models/*.sv)
SIM_SEED ?= 1

.PHONY: sim
sim: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(SIM_DIR)
	@test -n "$(BENCH_TOP)" || { echo "sim: design.json names no bench"; exit 1; }
	@for run in $(BENCH_RUNS); do \
	    echo "sim: $$run"; \
	    $(SIM) sim --threads $(THREADS) --seed $(SIM_SEED) --top $(BENCH_TOP) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	        $$(echo $$run | tr , ' ') +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$$run.log 2>&1 \
	        || { tail -20 $(SIM_DIR)/$$run.log; echo "sim: $$run failed"; exit 1; }; \
	    tail -1 $(SIM_DIR)/$$run.log | grep -qx 'BENCH PASS' || { tail -20 $(SIM_DIR)/$$run.log; echo "sim: $$run did not end with BENCH PASS"; exit 1; }; \
	done
	@echo "sim: all runs passed"

# Port activity of the workload run for synthesis
$(SYNTH_ACTIVITY): $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) tests/power/port_activity.sv
	@mkdir -p $(@D)
	@echo "synth: port activity of the workload run"
	@$(SIM) sim --threads $(THREADS) --seed $(SIM_SEED) --top port_activity $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	    tests/power/port_activity.sv +test=workload +period_ns=$(PERIOD_NS) +vcd_file=$@ > $(@D)/activity.log 2>&1 \
	    || { tail -20 $(@D)/activity.log; echo "synth: the workload run failed"; exit 1; }
	@tail -1 $(@D)/activity.log | grep -qx 'BENCH PASS' || { tail -20 $(@D)/activity.log; echo "synth: the workload run did not end with BENCH PASS"; exit 1; }
