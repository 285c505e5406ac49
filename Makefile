# Childers-SDM build

THREADS ?= 8

# Design: release 1.0 (sdm) or the compact derivative (sdm_compact), each in a build folder of its
# own, with the derivative's settings read after the common ones
DESIGN ?= sdm
BUILD_DIR ?= build/$(DESIGN)
DESIGN_SETTINGS := flow/settings.tcl $(wildcard flow/settings_$(DESIGN).tcl)
DESIGN_SUFFIX := $(if $(filter sdm,$(DESIGN)),,_$(DESIGN:sdm_%=%))
include tools/tools.mk

.DELETE_ON_ERROR:
SHELL := /bin/bash

RESULTS := $(BUILD_DIR)
SUMS := $(RESULTS)/sums
LOGS := $(RESULTS)/logs
SDC_FILES := constraints/sdm_func.sdc

export SDM_RESULTS := $(RESULTS)
export SDM_NETLIST := $(SYNTH_NETLIST)
export SDM_SDC := $(SDC_FILES)
export SDM_THREADS := $(THREADS)
export SDM_SETTINGS := $(DESIGN_SETTINGS)

LAYOUT = $(PNR) -exit -threads $(THREADS)
OPENROAD ?= openroad
KLAYOUT ?= klayout

# Stage inputs
# A stage reruns when the content of its inputs changes: its scripts, the settings of its own
# arrays in the design's settings files, the constraints and the sum of the stage before it.
COMMON := flow/setup.tcl flow/cells.tcl $(SDC_FILES)
floorplan_FILES := flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl $(SYNTH_NETLIST)
floorplan_SETTINGS := kit floorplan pins power scan clock
place_FILES := flow/place.tcl flow/scan.tcl flow/clone.tcl flow/spares.tcl
place_SETTINGS := kit place clone scan spare repair clock
clock_FILES := flow/clock.tcl
clock_SETTINGS := kit clock repair
route_FILES := flow/route.tcl
route_SETTINGS := kit clock repair route
eco_FILES := flow/eco.tcl
eco_SETTINGS := kit clock route repair eco
finish_FILES := flow/finish.tcl
finish_SETTINGS := kit clock finish

# Layout stages from the floorplan to the final database
STAGES := floorplan place clock route eco finish
previous_place := floorplan
previous_clock := place
previous_route := clock
previous_eco := route
previous_finish := eco
database_floorplan := 1_floorplan
database_place := 4_place
database_clock := 5_clock
database_route := 7_route
database_eco := 8_eco
database_finish := 9_final

# Write a step's sum, and touch it only when the sum changes
define sum_rule
$(SUMS)/$(1).sum: $$($(1)_FILES) $(COMMON) $(if $(2),$(SUMS)/$(2).sum) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$($(1)_FILES) $(COMMON) $(if $(2),$(SUMS)/$(2).sum); \
	   grep -h -E '^set ($(subst $(space),|,$(strip $($(1)_SETTINGS))))\(' $(DESIGN_SETTINGS) | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

define stage_rules
$(call sum_rule,$(1),$(2))

$(RESULTS)/$(database_$(1)).odb: $(SUMS)/$(1).sum $(if $(2),| $(RESULTS)/$(database_$(2)).odb)
	@mkdir -p $(LOGS)
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	set -o pipefail; $(LAYOUT) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log

.PHONY: $(1)
$(1): $(RESULTS)/$(database_$(1)).odb
endef
empty :=
space := $(empty) $(empty)
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage),$(previous_$(stage)))))

.DEFAULT_GOAL := layout

# Own checks take the built layout as it stands with AS_BUILT=1 and remake nothing. Sign-off's
# fault runs need that, because a fault planted in a database must not start the layout again.
built = $(if $(AS_BUILT),,$(1))

# Floorplan and scan check on the placed design
.PHONY: check
check: $(call built,$(RESULTS)/4_place.odb)
	$(LAYOUT) scripts/check_floorplan.tcl

# Checks of the final design that sign-off does not make
.PHONY: clone-check stage-report clock-report vt-mix spare-check
clone-check: $(call built,$(RESULTS)/9_final.odb)
	$(LAYOUT) scripts/check_clones.tcl

stage-report: $(call built,$(RESULTS)/9_final.odb)
	$(LAYOUT) scripts/stage_report.tcl

clock-report: $(call built,$(RESULTS)/9_final.odb)
	$(LAYOUT) scripts/clock_report.tcl

vt-mix: $(call built,$(RESULTS)/9_final.odb)
	tclsh scripts/vt_mix.tcl $(RESULTS)/sdm.v

spare-check: $(call built,$(RESULTS)/9_final.odb)
	$(LAYOUT) scripts/check_spares.tcl

# Area and power of the spare cells, with and without them, from the last whole sign-off run
SIGNOFF_OUT = build/signoff/$(DESIGN)
.PHONY: spare-figures
spare-figures:
	python3 scripts/spare_figures.py --spares $(RESULTS)/spares.tsv --report $(SIGNOFF_OUT)/report.json \
	    --instances $(SIGNOFF_OUT)/power/instances.tsv $(addprefix --lef ,$(FLOORPLAN_LEFS))

# Simulations that sign-off adds to these checks, each a target of its own
include tools/sim_checks.mk
include tools/xprop.mk
SIGNOFF_SIMULATIONS := sim-reset sim-scan sim-gates sim-xprop

# Bench runs with the clock-gate window check bound into the testbench
# The check probes the gated clocks inside the design, which sign-off's own bench may not do, so it
# runs beside the bench rather than in it.
.PHONY: sim-gates
sim-gates:
	$(MAKE) sim BENCH_FILES="$(BENCH_FILES) tb/sdm_gate_check.sv tb/sdm_gate_enable_check.sv" SIM_DIR=$(BUILD_DIR)/sim-gates
CHECKS := check clone-check stage-report clock-report vt-mix spare-check equiv-layout handoff-compare $(SIGNOFF_SIMULATIONS)

# Equivalence of the layout's netlist with the RTL, through the synthesized one
# The layout is proved once placed, with its scan chains and register copies.
LAYOUT_NETLIST ?= $(RESULTS)/4_place.v

.PHONY: equiv-layout
equiv-layout: $(call built,$(LAYOUT_NETLIST))
	$(MAKE) equiv
	$(MAKE) equiv-clones CLONED_NETLIST=$(LAYOUT_NETLIST)

.PHONY: checks
checks: $(CHECKS)

# Workload power of a layout by group and unit, with the activity of the netlist in the simulator
# POWER_STAGE=place, clock or global_route takes an earlier layout with estimated wires. Each SRAM
# adds the power that the specification gives beyond its Liberty view.
include tools/power.mk
POWER_REPORT = $(RESULTS)/reports/power_report$(if $(filter final,$(POWER_STAGE)),,_$(POWER_STAGE)).rpt
POWER_MACRO_MW = $(shell python3 -c 'import tomllib; power = tomllib.load(open("signoff/sdm.limits.toml", "rb")).get("power", {}); \
    print(" ".join(f"{macro} {mw}" for macro, mw in power.get("macro_mw", {}).items()))')

.PHONY: power-report
power-report: $(call built,$(RESULTS)/$(POWER_DATABASE).odb) $(POWER_SAIF) $(POWER_DIR)/figures.txt scripts/power_report.tcl
	@set -o pipefail; read -r steady_start steady_end stop_start stop_end < $(POWER_WINDOW_FILE); \
	POWER_STAGE=$(POWER_STAGE) POWER_SAIF=$(POWER_SAIF) POWER_SCOPE=$(POWER_SCOPE) POWER_TEST=$(POWER_TEST) \
	POWER_SDC="constraints/sdm_func_case.sdc $(SDC_FILES)" POWER_MACRO_MW="$(POWER_MACRO_MW)" \
	POWER_WINDOW="$$stop_start $$stop_end" POWER_STEADY="$$steady_start $$steady_end" \
	POWER_REPORT=$(POWER_REPORT) POWER_COMMIT="$(runs_commit)" \
	    $(LAYOUT) scripts/power_report.tcl 2>&1 | tee $(POWER_DIR)/report.log

# Plant a fault of tests/faults/ in the built layout, for sign-off's fault runs
.PHONY: fault-db
fault-db:
	$(LAYOUT) tests/faults/$(FAULT).tcl

# Layout pictures of the placed and the final design
$(RESULTS)/%.png: $(RESULTS)/%.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/$*.def PICTURE_PNG=$@ $(OPENROAD) -exit -no_splash scripts/picture.tcl

.PHONY: picture
picture: $(RESULTS)/4_place.png $(RESULTS)/9_final.png

# Small picture of the final layout for the README, committed under runs/
.PHONY: runs-picture
runs-picture: $(RESULTS)/9_final.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/9_final.def PICTURE_PNG=runs/layout$(DESIGN_SUFFIX).png PICTURE_WIDTH=720 \
	    $(OPENROAD) -exit -no_splash scripts/picture.tcl

# Stage and clone reports of the final design, committed under runs/
# Each report names the commit checked out when it was made and the date of the database, which
# can be older than the commit. The old reports are removed first, so that a failed run leaves no
# stale pass behind.
RUNS_STAGE_REPORT := runs/stage_report$(DESIGN_SUFFIX).rpt
RUNS_CLONE_REPORT := runs/clones$(DESIGN_SUFFIX).rpt
RUNS_REPORTS := $(RUNS_STAGE_REPORT) $(RUNS_CLONE_REPORT)
runs_commit = $$(git rev-parse --short HEAD)$$(git status --porcelain -- . $(RUNS_REPORTS:%=':!%') $(RUNS_POWER_REPORT:%=':!%') | grep -q . \
    && echo ', work tree with uncommitted changes' || echo ', clean work tree')
runs_header = echo "\# Generated by $(1) through make $(or $(2),runs-reports), do not edit"; \
    echo "\# Made from $(RESULTS)/9_final.odb of $$(date -u -r $(RESULTS)/9_final.odb '+%Y-%m-%d %H:%M UTC') at commit $(runs_commit)"

.PHONY: runs-reports
runs-reports: $(RESULTS)/9_final.odb scripts/stage_report.tcl scripts/clone_slack.tcl
	rm -f $(RESULTS)/reports/stage_report.rpt $(RUNS_REPORTS)
	-$(LAYOUT) scripts/stage_report.tcl
	{ $(call runs_header,scripts/stage_report.tcl); cat $(RESULTS)/reports/stage_report.rpt; } > $(RUNS_STAGE_REPORT)
	-REPORT_HEADER="$$($(call runs_header,scripts/clone_slack.tcl))" CLONE_SLACK_FILE=$(RUNS_CLONE_REPORT) $(LAYOUT) scripts/clone_slack.tcl
	@grep -qx 'STAGE_REPORT PASS' $(RUNS_STAGE_REPORT) || { echo "runs-reports: stage report failed"; exit 1; }
	@grep -qx 'CLONE_SLACK PASS' $(RUNS_CLONE_REPORT) || { echo "runs-reports: clone slack failed"; exit 1; }
	@echo "runs-reports: wrote $(RUNS_REPORTS)"

# Workload power report of the final design, committed under runs/
RUNS_POWER_REPORT := runs/power_report$(DESIGN_SUFFIX).rpt

.PHONY: runs-power-report
runs-power-report: $(RESULTS)/9_final.odb
	rm -f $(RUNS_POWER_REPORT)
	$(MAKE) power-report POWER_STAGE=final
	{ $(call runs_header,scripts/power_report.tcl,runs-power-report); cat $(RESULTS)/reports/power_report.rpt; } > $(RUNS_POWER_REPORT)
	@echo "runs-power-report: wrote $(RUNS_POWER_REPORT)"

# Placement picture of the final design by unit, for the floorplan document
FLOORPLAN_PNG := doc/floorplan$(DESIGN_SUFFIX).png
PYTHON_EXE ?= python3
FLOORPLAN_LEFS := $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: floorplan-picture
floorplan-picture: $(RESULTS)/9_final.odb scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(RESULTS)/9_final.def $(addprefix --lef ,$(FLOORPLAN_LEFS)) \
	    --png $(FLOORPLAN_PNG) --width 1200

# GDS of the final design, merged with the cells' layouts
$(RESULTS)/sdm.gds: $(RESULTS)/9_final.odb scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(RESULTS)/9_final.def -rd gds_file=$@

.PHONY: gds
gds: $(RESULTS)/sdm.gds

.PHONY: layout
layout: gds picture $(RESULTS)/4_place.v $(LAYOUT_NETLIST)

# Views for the DSP's top level
# Each timing view is written in a session with its corner alone, and the LEF, netlist and
# constraints in one more. The check compares them with the RTL and the final DEF.
HANDOFF := $(RESULTS)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,sdm.gds sdm.lef sdm.v sdm.sdc sdm_shift.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),sdm_$(corner).lib sdm_$(corner).spef))
handoff_FILES := flow/abstract.tcl scripts/amend_view.py constraints/sdm_func_case.sdc constraints/sdm_shift.sdc
handoff_SETTINGS := kit
$(eval $(call sum_rule,handoff,finish))

$(HANDOFF)/sdm.gds: $(RESULTS)/sdm.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sdm.lef $(HANDOFF)/sdm.v $(HANDOFF)/sdm.sdc $(HANDOFF)/sdm_shift.sdc &: $(call built,$(SUMS)/handoff.sum $(RESULTS)/9_final.odb)
	@mkdir -p $(LOGS)
	@echo "handoff: abstract, netlist and constraints, log in $(LOGS)/abstract.log"
	set -o pipefail; $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(LOGS)/abstract.log

# The writer's model goes to $(HANDOFF_WORK), and scripts/amend_view.py adds the derates and the
# bounded port setups that the writer leaves out. With AS_BUILT=1 a deleted view is written again
# from the database as it stands.
HANDOFF_WORK := $(RESULTS)/views

$(HANDOFF)/sdm_%.lib $(HANDOFF)/sdm_%.spef: $(call built,$(SUMS)/handoff.sum $(RESULTS)/9_final.odb)
	@mkdir -p $(LOGS)
	@echo "handoff: $* timing view, log in $(LOGS)/abstract_$*.log"
	set -o pipefail; SDM_CORNER=$* $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(LOGS)/abstract_$*.log
	python3 scripts/amend_view.py $(HANDOFF_WORK)/sdm_$*_written.lib --sdc $(HANDOFF_WORK)/sdm_func_$*.sdc \
	    --bounded $(HANDOFF_WORK)/sdm_$*_max_delay.txt --out $(HANDOFF)/sdm_$*.lib

.PHONY: handoff
handoff: $(call built,$(HANDOFF_VIEWS))
	python3 scripts/check_handoff.py $(HANDOFF) --def $(RESULTS)/9_final.def

# Time the flat layout and each timing view alike, one session a corner, side and port convention
# The ideal ports have no driving cell, as the views were written. The driven ports have the
# driving cell of the functional constraints on both sides.
COMPARE_DIR ?= $(RESULTS)/compare
COMPARE_CONVENTIONS := ideal driven

# Most that a model may be more optimistic than the layout on any arc (ps), for the rounding and
# table interpolation of the Liberty views
COMPARE_LIMIT := 0.5

.PHONY: handoff-compare
handoff-compare: $(call built,$(HANDOFF_VIEWS))
	@mkdir -p $(COMPARE_DIR)
	@for corner in $(HANDOFF_CORNERS); do for convention in $(COMPARE_CONVENTIONS); do for side in design model; do \
	    log=$(COMPARE_DIR)/$${side}_$${convention}_$$corner.log; \
	    echo "handoff-compare: $$side side at $$corner, $$convention ports, log in $$log"; \
	    SDM_CORNER=$$corner COMPARE_SIDE=$$side COMPARE_CONVENTION=$$convention COMPARE_DIR=$(COMPARE_DIR) \
	        $(LAYOUT) scripts/compare_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done; done
	set -o pipefail; python3 scripts/compare_views.py $(COMPARE_DIR) --corners $(HANDOFF_CORNERS) \
	    --conventions $(COMPARE_CONVENTIONS) --sdc $(SDC_FILES) --limit $(COMPARE_LIMIT) | tee $(COMPARE_DIR)/compare.rpt

# Rebuild from nothing, then run sign-off and the checks
# Every check runs even when one before it fails, and the target fails if any did.
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	rm -rf $(RESULTS)
	$(MAKE) synth layout handoff
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: sign-off or a check failed"; fi; \
	exit $$status

# Bump sources for sign-off's IR check, one file an offset across a full 50 um pitch
BUMP_OFFSETS := 0 12.5 25 37.5
BUMPS_DIR := signoff/bumps$(if $(filter-out sdm,$(DESIGN)),/$(DESIGN))

.PHONY: bumps
bumps: $(RESULTS)/9_final.def scripts/bump_sources.py
	@mkdir -p $(BUMPS_DIR)
	@for dx in $(BUMP_OFFSETS); do for dy in $(BUMP_OFFSETS); do \
	    name=dx$${dx/./p}_dy$${dy/./p}; \
	    { echo "# Bump sources at offset ($$dx, $$dy) um, generated by scripts/bump_sources.py from $(RESULTS)/9_final.def"; \
	      echo "[power]"; \
	      python3 scripts/bump_sources.py $(RESULTS)/9_final.def --dx $$dx --dy $$dy; } > $(BUMPS_DIR)/$$name.toml; \
	    echo "bumps: $(BUMPS_DIR)/$$name.toml"; \
	done; done

# Static drop at every bump offset, one partial sign-off run of power and drop an offset
# The runs read a copy of the build (IR_BUILD), so that the layout may be rebuilt meanwhile.
IR_BUILD ?= $(RESULTS)
IR_DIR ?= build/ir/$(DESIGN)
IR_JOBS ?= 3
IR_OFFSETS := $(foreach dx,$(BUMP_OFFSETS),$(foreach dy,$(BUMP_OFFSETS),dx$(subst .,p,$(dx))_dy$(subst .,p,$(dy))))

.PHONY: ir-offsets
ir-offsets:
	@mkdir -p $(IR_DIR)
	@printf '%s\n' $(IR_OFFSETS) | xargs -P $(IR_JOBS) -I{} sh -c \
	    'echo "ir-offsets: {} started"; $(SIGNOFF) run $(SIGNOFF_CONFIG) --only power,ir -D bumps={} -D build=$(IR_BUILD) \
	        --out $(IR_DIR)/{} -j 2 > $(IR_DIR)/{}.log 2>&1; echo "ir-offsets: {} ended, $$(tail -1 $(IR_DIR)/{}.log)"'
	python3 scripts/ir_offsets.py $(IR_DIR) --offsets $(IR_OFFSETS) | tee $(IR_DIR)/ir_offsets.rpt

# Netlist of a layout, written from its DEF
$(RESULTS)/%.v: $(RESULTS)/%.odb scripts/write_netlist.tcl
	NETLIST_DEF=$(RESULTS)/$*.def NETLIST_FILE=$@ $(LAYOUT) scripts/write_netlist.tcl > $(LOGS)/$*_netlist.log 2>&1 \
	    || { tail -20 $(LOGS)/$*_netlist.log; exit 1; }

# Continuous integration
# The bench, coverage and mutants need only the sources. The flow of each outline then runs
# through placement, which stops on an unconstrained endpoint, an unmatched constraint, an illegal
# macro or a floating supply.
CI_DIR := $(RESULTS)/ci
CI_DESIGNS := sdm sdm_compact

# The function checks and the two layout flows run side by side. Each part writes a log of its own
# and has a time limit, so a part that hangs ends with the tail of its log long before CI's own
# time-out.
CI_LIMIT_function := 45
CI_LIMIT_model := 15
CI_LIMIT_layout := 60
CI_PARTS := function model $(CI_DESIGNS:%=layout-%)

.PHONY: ci ci-parts ci-function ci-model ci-layout $(CI_PARTS:%=ci-part-%)
ci:
	$(MAKE) -j 3 --output-sync=recurse ci-parts
	@echo "ci: every check passed"

ci-parts: $(CI_PARTS:%=ci-part-%)

ci-part-function ci-part-model: ci-part-%:
	@scripts/run_part.sh ci-$* $(CI_LIMIT_$*) $(CI_DIR)/logs/$*.log $(MAKE) --no-print-directory ci-$*

$(CI_DESIGNS:%=ci-part-layout-%): ci-part-layout-%:
	@scripts/run_part.sh ci-layout-$* $(CI_LIMIT_layout) $(CI_DIR)/logs/layout-$*.log \
	    $(MAKE) --no-print-directory ci-layout DESIGN=$*

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function -j $(SIGNOFF_JOBS)

# Survivor 19's enumeration must find no exposing pattern on rising tables, and find one once every
# table is let in.
ci-model:
	python3 model/check_model.py
	python3 model/gen_cases.py --out $(CI_DIR)/cases
	diff -r -q tests/cases $(CI_DIR)/cases
	python3 model/survivor_19.py --pins --report $(CI_DIR)/survivor_19.rpt
	diff runs/survivor_19.rpt $(CI_DIR)/survivor_19.rpt
	@status=0; python3 model/survivor_19.py --let-in-non-rising \
	    --report $(CI_DIR)/survivor_19_non_rising.rpt > /dev/null || status=$$?; \
	test $$status -eq 1 || { echo "ci-model: survivor_19.py ended $$status with every table let in"; exit 1; }
	diff runs/survivor_19_non_rising.rpt $(CI_DIR)/survivor_19_non_rising.rpt

# The placed netlist is proved through the synthesized one, and sign-off's own checks judge the
# routed netlist.
ci-layout: $(RESULTS)/4_place.odb
	$(MAKE) check
	$(MAKE) equiv-layout
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/4_place.def --out $(CI_DIR)/early -j $(SIGNOFF_JOBS)

.PHONY: FORCE
FORCE:
