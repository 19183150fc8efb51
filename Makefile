SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

include tools/tools.mk

DESIGN := balta_sau
BUILD_DIR := build/$(DESIGN)
REPORTS_DIR := $(BUILD_DIR)/reports
CONFIG := signoff/$(DESIGN).toml
DESIGN_JSON := design.json

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
THRESHOLDS := LVT RVT SLVT
CELL_GROUPS := AO_VT_CORNER_nldm_211120.lib.gz INVBUF_VT_CORNER_nldm_220122.lib.gz \
  OA_VT_CORNER_nldm_211120.lib.gz SEQ_VT_CORNER_nldm_220123.lib SIMPLE_VT_CORNER_nldm_211120.lib.gz
cell_libs = $(foreach vt,$(THRESHOLDS),$(foreach group,$(CELL_GROUPS),\
  $(LIB_DIR)/asap7sc7p5t_$(subst CORNER,$(1),$(subst VT,$(vt),$(group)))))
MACROS := fakeregfile_32x46 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Standard cells first, since the first library sets the units, and the macros' typical views last.
export LIB_FILES := $(call cell_libs,SS) $(MACRO_LIBS)
export FAST_LIB_FILES := $(call cell_libs,FF) $(MACRO_LIBS)
export LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export RC_FILE := $(PLATFORM_DIR)/setRC.tcl
export PLATFORM_DIR
export DESIGN_NAME := $(DESIGN)

# SOURCES
RTL_FILES := rtl/sau_pkg.sv $(filter-out rtl/sau_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# CONTENT HASHES
# A stage reruns when the sha256 of its inputs changes, not their dates. Each hash file is rewritten only when
# the sum differs, and its stage depends on it alone.
refresh_hash = mkdir -p $(dir $(1)); { sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new; \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: FORCE
FORCE:

# SYNTHESIS
# WINDOW_DEPTH is left at the RTL's default unless given on the command line, for size studies only.
SYNTH_TOP := $(DESIGN)
SYNTH_PARAMETERS := $(if $(WINDOW_DEPTH),WINDOW_DEPTH=$(WINDOW_DEPTH))
SYNTH_NETLIST := $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.hash: FORCE
	@$(call refresh_hash,$@,$(RTL_FILES) $(sort $(FUNC_SDC) $(SDC_FILES)) $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(SYNTH_TOP) $(SYNTH_PARAMETERS) $(LIB_FILES) $(LEF_FILES))

$(SYNTH_NETLIST): $(BUILD_DIR)/synth.hash
	@echo "synthesis of $(SYNTH_TOP) $(SYNTH_PARAMETERS)"
	@mkdir -p $(REPORTS_DIR)
	@env SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(SYNTH_TOP) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SIGNOFF_SDC_DIR=/opt/signoff \
	  SYNTH_NETLIST=$@ SYNTH_REPORTS=$(REPORTS_DIR) SYNTH_STAGES=$(BUILD_DIR)/stages SYNTH_WORDS=$(BUILD_DIR)/words.v \
	  $(SYNTH) > $(BUILD_DIR)/synth.log 2>&1 || { tail -n 40 $(BUILD_DIR)/synth.log; exit 1; }
	@cat $(REPORTS_DIR)/synth_cells.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# LAYOUT
# Each stage runs flow/STAGE.tcl in the router. It reads the previous checkpoint (STAGE_INPUT) and writes
# OUT_DIR/STAGE.odb.
define layout_stage
$(BUILD_DIR)/$(1).hash: $(2) FORCE
	@$$(call refresh_hash,$$@,$(sort flow/$(1).tcl $(wildcard flow/*.tcl)) $(2) $(SDC_FILES),$(ROUTER_VERSION) $(LIB_FILES) $(LEF_FILES))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).hash
	@echo "$(1) of $(DESIGN)"
	@mkdir -p $(REPORTS_DIR)
	@env NETLIST=$(SYNTH_NETLIST) STAGE_INPUT=$(2) OUT_DIR=$(BUILD_DIR) SDC_FILE=$(FUNC_SDC) \
	  REPORTS_DIR=$(REPORTS_DIR) THREADS=$(ROUTER_THREADS) $(ROUTER) flow/$(1).tcl > $(BUILD_DIR)/$(1).log 2>&1 \
	  || { tail -n 40 $(BUILD_DIR)/$(1).log; exit 1; }

.PHONY: $(1)
$(1): $(BUILD_DIR)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,place,$(BUILD_DIR)/floorplan.odb))
$(eval $(call layout_stage,cts,$(BUILD_DIR)/place.odb))
$(eval $(call layout_stage,route,$(BUILD_DIR)/cts.odb))
$(eval $(call layout_stage,eco,$(BUILD_DIR)/route.odb))
$(eval $(call layout_stage,final,$(BUILD_DIR)/eco.odb))

# HAND-OFF VIEWS
# LEF abstract, Liberty for each corner (each written in a session of its own), netlist, SPEF and SDC.
.PHONY: views
views: $(BUILD_DIR)/final.odb
	@env NETLIST=$(SYNTH_NETLIST) STAGE_INPUT=$(BUILD_DIR)/final.odb OUT_DIR=$(BUILD_DIR) SDC_FILE=$(FUNC_SDC) \
	  REPORTS_DIR=$(REPORTS_DIR) THREADS=$(ROUTER_THREADS) ROUTER="$(ROUTER)" $(ROUTER) flow/views.tcl \
	  > $(BUILD_DIR)/views.log 2>&1 || { tail -n 40 $(BUILD_DIR)/views.log; exit 1; }

# LAYOUT PICTURE
.PHONY: picture
picture: $(BUILD_DIR)/final.odb
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD_DIR)/final.def PICTURE=$(BUILD_DIR)/layout.png \
	  LEF_FILES="$(LEF_FILES)" openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

# CLOCK TREE CHECK
# Insertion delay and skew of vclk at the registers, at each corner, from the routed layout and its parasitics.
.PHONY: clock_check
clock_check: $(BUILD_DIR)/final.odb
	env CLOCK_NETLIST=$(BUILD_DIR)/final.v CLOCK_SPEF=$(BUILD_DIR)/final.spef SDC_FILE=$(FUNC_SDC) \
	  sta -no_init -exit scripts/clock_report.tcl

# GATE-LEVEL CHECKS
GATELEVEL_DIR := $(BUILD_DIR)/gatelevel
FINAL_NETLIST := $(BUILD_DIR)/final.v
SCAN_REPORT := $(REPORTS_DIR)/scan_chains.txt
NETLIST_RUN := +test=bist +ram_fault_ns=10000 +period_ns=0.909
GATELEVEL_ENV := SIMULATOR="$(SIMULATOR)" SIMULATOR_NETLIST_OPTIONS="$(SIMULATOR_NETLIST_OPTIONS)"

.PHONY: cell_models scan_shift netlist_sim xcheck_netlist
cell_models: $(BUILD_DIR)/final.odb
	$(GATELEVEL_ENV) scripts/cell_models.py $(GATELEVEL_DIR)/cells $(FINAL_NETLIST) $(SYNTH_NETLIST)

scan_shift: cell_models
	$(GATELEVEL_ENV) scripts/scan_shift.sh $(FINAL_NETLIST) $(SCAN_REPORT) $(GATELEVEL_DIR)/scan_shift

netlist_sim: cell_models
	$(GATELEVEL_ENV) scripts/netlist_sim.sh "$(NETLIST_RUN)" $(SYNTH_NETLIST) $(GATELEVEL_DIR)/bist_synth
	$(GATELEVEL_ENV) scripts/netlist_sim.sh "$(NETLIST_RUN)" $(FINAL_NETLIST) $(GATELEVEL_DIR)/bist_final

xcheck_netlist: cell_models
	printf '%s\n' $(FINAL_NETLIST) $(GATELEVEL_DIR)/cells/cells.v tb/models/fakeregfile_32x46.v \
	  tb/models/fakeregfile_64x64.v > $(GATELEVEL_DIR)/xcheck_final.txt
	$(GATELEVEL_ENV) scripts/xcheck.sh $(XCHECK_DIR)/final $(GATELEVEL_DIR)/xcheck_final.txt

# MODEL
.PHONY: model
model:
	$(MAKE) -C model

# TESTBENCH
# The bench is built once with Verilator and run once for each plusargs entry of the design description, with
# the first clock's period added last. Verilator's own closing lines start with "- " and are skipped.
BENCH_DIR := $(BUILD_DIR)/bench
SIM_MODELS := $(sort $(wildcard tb/models/*.v))
read_design = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(DESIGN_JSON)

.PHONY: bench
bench:
	@mkdir -p $(BENCH_DIR)
	@top=$$($(call read_design,design["bench"]["top"])); \
	files="$$($(call read_design," ".join(design["files"]))) $(SIM_MODELS) $$($(call read_design," ".join(design["bench"]["files"])))"; \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $(BENCH_DIR)/obj -o bench \
	  --top-module $$top $$files > $(BENCH_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }
	@$(call read_design,"\n".join(run + " +period_ns=" + str(design["clocks"][0]["period_ns"]) \
	  for run in design["bench"]["plusargs"])) > $(BENCH_DIR)/runs.txt
	@failed=0; while read -r run; do \
	  log=$(BENCH_DIR)/$$(echo "$$run" | sed 's/ +period_ns=.*//; s/[^A-Za-z0-9]\+/_/g; s/^_//').log; \
	  $(BENCH_DIR)/obj/bench $$run > $$log 2>&1 || true; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "pass  $$run"; \
	  else echo "FAIL  $$run"; failed=1; fi; \
	done < $(BENCH_DIR)/runs.txt; exit $$failed

# POWER AND LAYOUT FIGURES
# Standard-cell power in the idle, quarter-load and full-load windows of the testbench, simulated on the final
# netlist and computed at the typical corner with its parasitics; macro enables from the same activity.
POWER_DIR := $(BUILD_DIR)/power
POWER_LIB_FILES := $(call cell_libs,TT) $(MACRO_LIBS)
POWER_DRIVER_LIB_FILES := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

.PHONY: power layout_figures
power: $(BUILD_DIR)/final.odb
	SIMULATOR="$(SIMULATOR)" ROUTER="$(ROUTER)" POWER_LIB_FILES="$(POWER_LIB_FILES)" \
	  POWER_DRIVER_LIB_FILES="$(POWER_DRIVER_LIB_FILES)" \
	  scripts/power_ratios.sh $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef $(FUNC_SDC) $(POWER_DIR)

# Standard-cell power of the same windows by unit and by group, from the files that power left.
.PHONY: power_breakdown
power_breakdown:
	ROUTER="$(ROUTER)" POWER_LIB_FILES="$(POWER_LIB_FILES)" POWER_DRIVER_LIB_FILES="$(POWER_DRIVER_LIB_FILES)" \
	  scripts/power_breakdown.sh $(POWER_DIR) $(FUNC_SDC)

layout_figures: $(BUILD_DIR)/final.odb
	python3 scripts/layout_figures.py $(BUILD_DIR)/final.def --settings flow/settings.tcl --lef $(LEF_FILES)

# EQUIVALENCE
# The routed netlist against the RTL, register by register through the word-level reference that synthesis
# writes; scan outputs are left out, since the RTL ties them low.
EQUIV_DIR := $(BUILD_DIR)/equiv

.PHONY: equiv
equiv: $(BUILD_DIR)/final.odb
	EQUIV="$(EQUIV)" EQUIV_WORDS=$(BUILD_DIR)/words.v EQUIV_REMOVE_PORTS=scan_out \
	  $(EQUIV_SCRIPT) $(FINAL_NETLIST) "$(RTL_FILES)" $(EQUIV_DIR)/final

# FOUR-STATE RESET CHECK
# No control output may be unknown once reset has acted. The RTL runs now; the netlist run follows the layout.
XCHECK_DIR := $(BUILD_DIR)/xcheck

.PHONY: xcheck
xcheck:
	SIMULATOR="$(SIMULATOR)" scripts/xcheck.sh $(XCHECK_DIR)/rtl

# SIGN-OFF
# The early check reads the synthesized netlist unless it is given the placed layout.
EARLY_INPUT := $(SYNTH_NETLIST)

.PHONY: early signoff ci
early: $(EARLY_INPUT)
	signoff run $(CONFIG) --early $(EARLY_INPUT)

signoff:
	signoff run $(CONFIG)

# Every CI step runs even after a failure, and the closing line counts them.
CI_STEPS := function layout early floorplan_check route_check equiv

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); echo "ci: pass $$step"; \
	  else failed=$$((failed + 1)); echo "ci: FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: ci-function ci-layout ci-early ci-floorplan_check ci-route_check ci-equiv
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants

ci-layout:
	$(MAKE) final

ci-early: place
	signoff run $(CONFIG) --early $(BUILD_DIR)/place.def

ci-floorplan_check: place
	python3 scripts/check_floorplan.py --netlist $(SYNTH_NETLIST) --stage placed $(BUILD_DIR)/place.def

ci-route_check: route
	python3 scripts/route_check.py $(REPORTS_DIR)/route_summary.rpt $(REPORTS_DIR)/route_drc.rpt

# An unproven netlist fails this step unless signoff/pending lists it under equiv_routed.
ci-equiv: final
	@if $(MAKE) --no-print-directory equiv; then echo "ci: equiv_routed proved"; \
	elif grep -q '^equiv_routed ' signoff/pending; then echo "ci: equiv_routed open, listed in signoff/pending"; \
	else exit 1; fi

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)
