# Four-state run of the routed netlist

# The netlist is the one that the finish stage writes. Each case of the bench runs on it from an
# unknown start, zero-delay (-nospecify), with the watch of tb/sdm_xprop_check.sv bound in. The
# same case then runs on the RTL for the comparison of the reset's early edges.
XPROP_NETLIST ?= $(BUILD_DIR)/sdm.v
XPROP_DIR = $(BUILD_DIR)/sim-xprop
XPROP_CASES ?= workload reset errors config_check ordered_1 ordered_2
XPROP_THREADS = $(shell n=$(THREADS); echo $$(( n < 3 ? n : 3 )))
XPROP_BENCH = $(BENCH_FILES) tb/sdm_xprop_check.sv
XPROP_SIM = $(SIM) sim --threads $(XPROP_THREADS) --build-threads $(XPROP_THREADS) --seed $(SIM_SEED) --top $(BENCH_TOP)
XPROP_NETLIST_SIM = $(XPROP_SIM) -nospecify +incdir+$(XPROP_DIR)/netlist $(XPROP_DIR)/cells.v $(SIM_MODELS) \
    $(XPROP_DIR)/netlist.v $(XPROP_BENCH) +period_ns=$(PERIOD_NS)
XPROP_RTL_SIM = $(XPROP_SIM) +incdir+$(XPROP_DIR)/rtl $(SIM_MODELS) $(RTL_FILES) $(XPROP_BENCH) +period_ns=$(PERIOD_NS)

# Run each case on the netlist and on the RTL, then compare the early edges
# Every case runs even when one before it fails, and the target fails if any did.
.PHONY: sim-xprop
sim-xprop: $(call built,$(RESULTS)/9_final.odb) $(SIM_MODELS) $(RTL_FILES) $(XPROP_BENCH) scripts/xprop_points.py \
    scripts/xprop_compare.py scripts/scan_shift.py
	@test -s $(XPROP_NETLIST) || { echo "sim-xprop: no netlist $(XPROP_NETLIST)"; exit 1; }
	@rm -rf $(XPROP_DIR)
	@mkdir -p $(XPROP_DIR)
	@echo "sim-xprop: watch points of $(XPROP_NETLIST)"
	@python3 scripts/xprop_points.py $(XPROP_NETLIST) $(XPROP_DIR) --models $(SIM_MODELS) | tee $(XPROP_DIR)/points.log; \
	    test "$${PIPESTATUS[0]}" = 0 || { echo "sim-xprop: no watch points"; exit 1; }
	@status=0; \
	for case in $(XPROP_CASES); do \
	    log=$(XPROP_DIR)/$$case.log; \
	    echo "sim-xprop: $$case on the netlist, log in $$log"; \
	    start=$$(date +%s); \
	    $(XPROP_NETLIST_SIM) +test=$$case +xprop_dump=$(XPROP_DIR)/$$case.dump > $$log 2>&1; code=$$?; \
	    grep -E '^xprop: (watching|at power-up|internal reset|[0-9]+ edges checked)' $$log; \
	    if [ $$code -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || ! tail -1 $$log | grep -q 'XPROP PASS$$'; then \
	        grep -E 'xprop:|XPROP FAIL|BENCH FAIL|MISMATCH' $$log | grep -v -E '^xprop: (watching|at power-up|internal)' | head -40; \
	        echo "sim-xprop: $$case failed on the netlist after $$(( $$(date +%s) - start )) s"; status=1; \
	    else \
	        echo "sim-xprop: $$case passed on the netlist in $$(( $$(date +%s) - start )) s"; \
	    fi; \
	    check_from=$$(sed -n 's/^xprop: internal reset .* pins checked from edge \([0-9]*\)$$/\1/p' $$log); \
	    test -n "$$check_from" || { echo "sim-xprop: $$case gives no end of the reset, so no comparison"; status=1; continue; }; \
	    $(XPROP_RTL_SIM) +test=$$case +xprop_dump=$(XPROP_DIR)/$${case}_rtl.dump > $(XPROP_DIR)/$${case}_rtl.log 2>&1 \
	        && grep -qx 'BENCH PASS' $(XPROP_DIR)/$${case}_rtl.log \
	        || { tail -20 $(XPROP_DIR)/$${case}_rtl.log; echo "sim-xprop: $$case failed on the RTL"; status=1; continue; }; \
	    python3 scripts/xprop_compare.py $(XPROP_DIR)/points.txt $(XPROP_DIR)/$$case.dump $(XPROP_DIR)/$${case}_rtl.dump \
	        --check-from $$check_from > $(XPROP_DIR)/$${case}_compare.txt \
	        || { cat $(XPROP_DIR)/$${case}_compare.txt; echo "sim-xprop: $$case differs from the RTL after the reset"; status=1; continue; }; \
	    tail -2 $(XPROP_DIR)/$${case}_compare.txt | head -1; \
	done; \
	if [ $$status -ne 0 ]; then echo "sim-xprop: failed"; exit 1; fi; \
	echo "sim-xprop: all cases passed"
