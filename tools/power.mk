# Gate-level activity for the power report

# Layout stage, its database and its netlist
POWER_STAGE ?= final
power_database_place := 4_place
power_database_clock := 5_clock
power_database_global_route := 6_global_route
power_database_final := 9_final
POWER_DATABASE = $(power_database_$(POWER_STAGE))
POWER_DEF = $(BUILD_DIR)/$(POWER_DATABASE).def
POWER_DIR = $(BUILD_DIR)/power/$(POWER_STAGE)
POWER_TEST ?= test=workload
POWER_CASE = tests/cases/$(patsubst test=%,%,$(POWER_TEST)).hex
POWER_SCOPE := power_window/bench/dut
POWER_SAIF = $(POWER_DIR)/window.saif
POWER_WINDOW_FILE = $(POWER_DIR)/window.txt
POWER_JOBS = $(shell n=$(THREADS); echo $$(( n < 4 ? n : 4 )))
POWER_BINARY = $(POWER_DIR)/sim/obj/Vpower
POWER_SIM = $(POWER_BINARY) +$(POWER_TEST) +period_ns=$(PERIOD_NS)
POWER_SPAWN = $(if $(shell test $(THREADS) -ge 3 && echo parallel),&,;)

# Write the layout's netlist, without fill and tap cells, and the kit's models of its cells
$(POWER_DIR)/layout.v: $(POWER_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "power: netlist of $(POWER_DEF)"
	@NETLIST_DEF=$(POWER_DEF) NETLIST_FILE=$@ $(PNR) -exit -threads $(THREADS) scripts/write_netlist.tcl \
	    > $(POWER_DIR)/layout.log 2>&1 || { tail -20 $(POWER_DIR)/layout.log; echo "power: no netlist"; exit 1; }

$(POWER_DIR)/sim/netlist.v $(POWER_DIR)/sim/cells.v &: $(POWER_DIR)/layout.v tests/power/gate_netlist.py scripts/scan_shift.py $(SIM_MODELS)
	python3 tests/power/gate_netlist.py $< $(POWER_DIR)/sim --models $(SIM_MODELS)

# Build the bench on the gate-level netlist
# The dump leaves out names that start with an underscore unless told, and synthesis gives such
# names to its anonymous cells. The netlist leaves unused full-adder outputs open.
$(POWER_BINARY): $(POWER_DIR)/sim/netlist.v $(POWER_DIR)/sim/cells.v $(SIM_MODELS) $(BENCH_FILES) tests/power/power_window.sv
	@echo "power: building the bench on the netlist with $(POWER_JOBS) jobs, log in $(POWER_DIR)/sim/build.log"
	@$(SIM) verilate --binary --trace-saif --trace-underscore -j $(POWER_JOBS) -Wno-fatal -Wno-PINMISSING \
	    --timescale 1ns/1ps --top-module power_window --Mdir $(@D) -o $(@F) \
	    $(POWER_DIR)/sim/cells.v $(SIM_MODELS) $(POWER_DIR)/sim/netlist.v $(BENCH_FILES) tests/power/power_window.sv \
	    > $(POWER_DIR)/sim/build.log 2>&1 || { tail -20 $(POWER_DIR)/sim/build.log; echo "power: build failed"; exit 1; }

# Run the RTL once for the steady window and the figures that the netlist must repeat
$(POWER_DIR)/rtl.log: $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS)
	@mkdir -p $(@D)
	@echo "power: RTL run of $(POWER_TEST)"
	@$(SIM) sim --threads $(THREADS) --seed $(SIM_SEED) --top $(BENCH_TOP) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	    +$(POWER_TEST) +period_ns=$(PERIOD_NS) > $@.new 2>&1 || { tail -20 $@.new; echo "power: RTL run failed"; exit 1; }
	@tail -1 $@.new | grep -qx 'BENCH PASS' || { tail -20 $@.new; echo "power: RTL run did not end with BENCH PASS"; exit 1; }
	@mv $@.new $@

# Dump the netlist's activity up to each end of the window, and run the bench to its end
# Each dump stops a quarter period after the window's edge, when no net moves, so that an edge
# and the register updates that it causes fall on the same side of each end. The three runs go
# side by side when THREADS allows three. A new RTL run alone does not repeat them, because the
# window comes from the case and the figures are compared again below.
$(POWER_SAIF) $(POWER_WINDOW_FILE) &: $(POWER_BINARY) $(POWER_CASE) scripts/saif_window.py | $(POWER_DIR)/rtl.log
	@rm -f $(POWER_SAIF) $(POWER_WINDOW_FILE) $(POWER_DIR)/*.status
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "steady_start_ns" {print $$3}' $(POWER_DIR)/rtl.log); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "steady_end_ns" {print $$3}' $(POWER_DIR)/rtl.log); \
	test -n "$$start" -a -n "$$end" || { echo "power: the RTL run gives no steady window"; exit 1; }; \
	stop_start=$$(awk -v time=$$start -v period=$(PERIOD_NS) 'BEGIN {printf "%.3f", time + period / 4}'); \
	stop_end=$$(awk -v time=$$end -v period=$(PERIOD_NS) 'BEGIN {printf "%.3f", time + period / 4}'); \
	echo "power: steady window $$start to $$end ns, dumps to $$stop_start and $$stop_end ns, logs in $(POWER_DIR)"; \
	{ $(POWER_SIM) +saif_file=$(POWER_DIR)/start.saif +stop_ns=$$stop_start > $(POWER_DIR)/start.log 2>&1; \
	  echo $$? > $(POWER_DIR)/start.status; } $(POWER_SPAWN) \
	{ $(POWER_SIM) +saif_file=$(POWER_DIR)/end.saif +stop_ns=$$stop_end > $(POWER_DIR)/end.log 2>&1; \
	  echo $$? > $(POWER_DIR)/end.status; } $(POWER_SPAWN) \
	{ $(POWER_SIM) > $(POWER_DIR)/bench.log 2>&1; echo $$? > $(POWER_DIR)/bench.status; } $(POWER_SPAWN) \
	wait; \
	status=0; \
	for run in start end bench; do \
	    test "$$(cat $(POWER_DIR)/$$run.status)" = 0 || { echo "power: the $$run run failed, see $(POWER_DIR)/$$run.log"; status=1; }; \
	done; \
	for run in start end; do \
	    grep -q '^power_window: stopped at' $(POWER_DIR)/$$run.log || { echo "power: the $$run run did not stop at its time"; status=1; }; \
	done; \
	for run in start end bench; do \
	    if grep -E 'MISMATCH|BENCH FAIL|%Error|%Fatal' $(POWER_DIR)/$$run.log; then \
	        echo "power: the $$run run reports an error"; status=1; fi; \
	done; \
	grep -qx 'BENCH PASS' $(POWER_DIR)/bench.log || { echo "power: the gate-level bench did not pass"; status=1; }; \
	test $$status -eq 0 || exit 1; \
	python3 scripts/saif_window.py $(POWER_DIR)/start.saif $(POWER_DIR)/end.saif --scope $(POWER_SCOPE) --out $(POWER_SAIF) \
	    || exit 1; \
	rm -f $(POWER_DIR)/start.saif $(POWER_DIR)/end.saif; \
	echo "$$start $$end $$stop_start $$stop_end" > $(POWER_WINDOW_FILE)

# Compare the figures of the gate-level run with those of the RTL as it stands
$(POWER_DIR)/figures.txt: $(POWER_DIR)/rtl.log $(POWER_SAIF)
	@diff <(grep '^FIGURE' $(POWER_DIR)/rtl.log) <(grep '^FIGURE' $(POWER_DIR)/bench.log) \
	    || { echo "power: the gate-level figures differ from the RTL run's"; exit 1; }
	@grep '^FIGURE' $(POWER_DIR)/bench.log > $@
	@sed 's/^FIGURE /power: gate level and RTL alike: /' $@
