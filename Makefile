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

# $(1) is the RTL, $(2) the folder of the netlist, log, stage files and word-level reference, $(3) the reports
define run_synthesis
	@mkdir -p $(3)
	@env SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(SYNTH_TOP) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  SYNTH_RTL="$(1)" SYNTH_SDC=$(4) SIGNOFF_SDC_DIR=/opt/signoff \
	  SYNTH_NETLIST=$(2)/synth.v SYNTH_REPORTS=$(3) SYNTH_STAGES=$(2)/stages SYNTH_WORDS=$(2)/words.v \
	  $(SYNTH) > $(2)/synth.log 2>&1 || { tail -n 40 $(2)/synth.log; exit 1; }
	@cat $(3)/synth_cells.txt
endef

$(SYNTH_NETLIST): $(BUILD_DIR)/synth.hash
	@echo "synthesis of $(SYNTH_TOP) $(SYNTH_PARAMETERS)"
	$(call run_synthesis,$(RTL_FILES),$(BUILD_DIR),$(REPORTS_DIR),$(FUNC_SDC))

.PHONY: synth
synth: $(SYNTH_NETLIST)

# LAYOUT
# Each stage runs flow/STAGE.tcl in the router. It reads the previous checkpoint (STAGE_INPUT) and writes
# OUT_DIR/STAGE.odb. The scripts that only read a finished layout stay out of the stage hashes.
OFFLINE_SCRIPTS := flow/views.tcl flow/ir_early.tcl flow/eco_function.tcl
define layout_stage
$(BUILD_DIR)/$(1).hash: $(2) FORCE
	@$$(call refresh_hash,$$@,$(sort flow/$(1).tcl $(filter-out $(OFFLINE_SCRIPTS),$(wildcard flow/*.tcl))) $(2) $(SDC_FILES),$(ROUTER_VERSION) $(LIB_FILES) $(LEF_FILES))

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
# The views keep their names from run to run, so that the integration notes can cite them. Each corner's
# Liberty and each mode's SDC is written in a router session of its own.
VIEW_CONSTRAINTS := constraints
VIEW_SOURCE_DIR := $(BUILD_DIR)
VIEW_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift bist
VIEW_LOG_DIR := $(BUILD_DIR)/views_logs
VIEW_ENV = STAGE_INPUT=$(VIEW_SOURCE_DIR)/final.odb VIEW_DIR=$(VIEW_DIR) THREADS=$(ROUTER_THREADS) \
  VIEW_SPEF=$(VIEW_DIR)/$(DESIGN).spef

# The timing views are written from copies of the constraints without set_driving_cell, since the
# driver would be counted into every arc of the model and the top times its own drivers.
VIEW_SDC_DIR := $(BUILD_DIR)/views_sdc

define view_session
	@echo "views: $(1)"
	@env $(VIEW_ENV) $(2) $(ROUTER) flow/views.tcl > $(VIEW_LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 40 $(VIEW_LOG_DIR)/$(1).log; exit 1; }

endef

.PHONY: views views_check
views views_check: ROUTER_THREADS := 4

views: $(BUILD_DIR)/final.odb
views eco_views:
	@rm -rf $(VIEW_DIR) $(VIEW_SDC_DIR) $(VIEW_LOG_DIR)
	@mkdir -p $(VIEW_DIR) $(VIEW_SDC_DIR) $(VIEW_LOG_DIR)
	@for sdc in $(wildcard $(VIEW_CONSTRAINTS)/*.sdc); do sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(VIEW_SDC_DIR)/$$(basename $$sdc); done
	@if grep -n set_driving_cell $(VIEW_SDC_DIR)/*.sdc; then echo "views: set_driving_cell left in $(VIEW_SDC_DIR)"; exit 1; fi
	@ln -f $(VIEW_SOURCE_DIR)/final.gds $(VIEW_DIR)/$(DESIGN).gds
	@ln -f $(VIEW_SOURCE_DIR)/final.v $(VIEW_DIR)/$(DESIGN).v
	@ln -f $(VIEW_SOURCE_DIR)/final.spef $(VIEW_DIR)/$(DESIGN).spef
	$(call view_session,lef,VIEW_LIB_FILES="$(LIB_FILES)" SDC_FILE=$(VIEW_CONSTRAINTS)/func.sdc)
	$(foreach corner,$(VIEW_CORNERS),$(call view_session,liberty_$(corner),VIEW_CORNER=$(corner) \
	  VIEW_LIB_FILES="$(call cell_libs,$(corner)) $(MACRO_LIBS)" SDC_FILE=$(VIEW_SDC_DIR)/func.sdc))
	$(foreach mode,$(VIEW_MODES),$(call view_session,sdc_$(mode),VIEW_MODE=$(mode) \
	  VIEW_LIB_FILES="$(LIB_FILES)" SDC_FILE=$(VIEW_CONSTRAINTS)/$(mode).sdc))
	@ls $(VIEW_DIR)

# VIEW CHECKS
# The LEF is read back into the router and its pins are held to the netlist and the floorplan's sides.
# In the routing trial the abstract stands alone in a die with a port across the margin from each of
# its pins, and every net must be routed onto its pin with no violation and clear of the obstructions.
# Each Liberty view is held to the timer's port figures on the routed layout at its own corner.
VIEW_CHECK_DIR := $(BUILD_DIR)/views_check
ABSTRACT_TRIAL_DIR := $(VIEW_CHECK_DIR)/abstract_route
# The trial routes on four threads whatever ROUTER_THREADS says, so that its figures repeat
ABSTRACT_TRIAL_THREADS := 4

lower = $(shell echo $(1) | tr A-Z a-z)

define view_check_corner
	@env $(VIEW_ENV) VIEW_LIB_FILES="$(call cell_libs,$(1)) $(MACRO_LIBS)" SDC_FILE=$(VIEW_SDC_DIR)/func.sdc \
	  VIEW_PORT_TIMING=$(VIEW_CHECK_DIR)/port_timing_$(1).tsv $(ROUTER) scripts/port_timing.tcl \
	  > $(VIEW_CHECK_DIR)/port_timing_$(1).log 2>&1 || { tail -n 20 $(VIEW_CHECK_DIR)/port_timing_$(1).log; exit 1; }
	-python3 scripts/check_liberty.py $(VIEW_DIR)/$(DESIGN)_$(call lower,$(1)).lib $(VIEW_CHECK_DIR)/port_timing_$(1).tsv \
	  --known flow/views_known.txt | tee $(VIEW_CHECK_DIR)/result_$(1).txt

endef

# Each mode's SDC as written must give the same slacks on the layout as the constraints it came from.
define view_check_mode
	@for source in $(VIEW_CONSTRAINTS)/$(1).sdc $(VIEW_DIR)/$(DESIGN)_$(1).sdc; do \
	  env $(VIEW_ENV) VIEW_LIB_FILES="$(LIB_FILES)" SDC_FILE=$$source \
	    VIEW_SLACKS=$(VIEW_CHECK_DIR)/slacks_$(1)_$$(basename $$(dirname $$source)).txt $(ROUTER) scripts/sdc_slacks.tcl \
	    > $(VIEW_CHECK_DIR)/slacks_$(1).log 2>&1 || { tail -n 20 $(VIEW_CHECK_DIR)/slacks_$(1).log; exit 1; }; \
	done
	-@if diff $(VIEW_CHECK_DIR)/slacks_$(1)_constraints.txt $(VIEW_CHECK_DIR)/slacks_$(1)_views.txt \
	  > $(VIEW_CHECK_DIR)/slacks_$(1).diff; then echo "views_check: $(DESIGN)_$(1).sdc: PASS"; \
	else head -n 10 $(VIEW_CHECK_DIR)/slacks_$(1).diff; echo "views_check: $(DESIGN)_$(1).sdc: FAIL"; exit 1; fi \
	  | tee $(VIEW_CHECK_DIR)/result_$(1).txt

endef

# Every view is checked even after one fails, and the last line judges them all.
views_check eco_views_check:
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(VIEW_CHECK_DIR)/result_*.txt
	@env LEF_FILES="$(firstword $(LEF_FILES)) $(VIEW_DIR)/$(DESIGN).lef" VIEW_TOP=$(DESIGN) \
	  VIEW_PINS=$(VIEW_CHECK_DIR)/lef_pins.tsv $(ROUTER) scripts/lef_pins.tcl > $(VIEW_CHECK_DIR)/lef_pins.log 2>&1 \
	  || { tail -n 20 $(VIEW_CHECK_DIR)/lef_pins.log; exit 1; }
	-python3 scripts/check_lef.py $(VIEW_CHECK_DIR)/lef_pins.tsv $(VIEW_DIR)/$(DESIGN).v | tee $(VIEW_CHECK_DIR)/result_lef.txt
	-@status=0; rm -rf $(ABSTRACT_TRIAL_DIR); env LEF_FILES="$(firstword $(LEF_FILES)) $(VIEW_DIR)/$(DESIGN).lef" ABSTRACT_TOP=$(DESIGN) \
	  ABSTRACT_DIR=$(ABSTRACT_TRIAL_DIR) THREADS=$(ABSTRACT_TRIAL_THREADS) $(ROUTER) scripts/abstract_route.tcl \
	  > $(ABSTRACT_TRIAL_DIR).log 2>&1 || status=$$?; \
	python3 scripts/check_abstract_route.py $(ABSTRACT_TRIAL_DIR) --log $(ABSTRACT_TRIAL_DIR).log --status $$status \
	  --lef $(VIEW_DIR)/$(DESIGN).lef | tee $(VIEW_CHECK_DIR)/result_abstract.txt
	$(foreach corner,$(VIEW_CORNERS),$(call view_check_corner,$(corner)))
	$(foreach mode,$(VIEW_MODES),$(call view_check_mode,$(mode)))
	@failed=0; for view in lef abstract $(VIEW_CORNERS) $(VIEW_MODES); do \
	  tail -n 1 $(VIEW_CHECK_DIR)/result_$$view.txt 2>/dev/null | grep -q ': PASS$$' \
	    || { echo "views_check: $$view did not pass"; failed=1; }; \
	done; exit $$failed

# LAYOUT PICTURE
.PHONY: picture
picture: $(BUILD_DIR)/final.odb
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD_DIR)/final.def PICTURE=$(BUILD_DIR)/layout.png \
	  LEF_FILES="$(LEF_FILES)" klayout -zz -r scripts/layout_picture.py > $(BUILD_DIR)/picture.log 2>&1

# CHECKED LAYOUT
# The project's checks read the layout in CHECK_LAYOUT_DIR with these constraints, and the RTL and testbench
# of design.json. The ECO's checks share their recipes and set their own values (CHECKS OF THE ECO).
CHECK_LAYOUT_DIR := $(BUILD_DIR)
CHECK_SYNTH_NETLIST := $(SYNTH_NETLIST)
CHECK_SDC := $(FUNC_SDC)
CHECK_CONSTRAINTS := constraints
DESIGN_ENV :=

# CLOCK TREE CHECK
# Insertion delay and skew of vclk at the registers, at each corner, from the routed layout and its parasitics.
# The router times it; CLOCK_TIMER="sta -no_init -exit" runs it in OpenSTA instead. CLOCK_NAME=hclk
# reports the AHB clock, which the specification gives no insertion or skew limit.
CLOCK_TIMER = $(ROUTER)
CLOCK_NAME = vclk

.PHONY: clock_check
clock_check: $(BUILD_DIR)/final.odb
clock_check eco_clock_check:
	env CLOCK_NETLIST=$(CHECK_LAYOUT_DIR)/final.v CLOCK_SPEF=$(CHECK_LAYOUT_DIR)/final.spef SDC_FILE=$(CHECK_SDC) \
	  CLOCK_NAME=$(CLOCK_NAME) CLOCK_TIMER="$(CLOCK_TIMER)" $(CLOCK_TIMER) scripts/clock_report.tcl

# RAM PATH TIMING
# Slacks of the paths out of and into the RAMs, whose arcs and checks are scaled from their typical view by
# the kit's SS/TT and FF/TT cell ratios, one router session for each mode and corner, with the SDC's derate beside.
RAM_TIMING_DIR = $(CHECK_LAYOUT_DIR)/ram_timing
RAM_MODES := func bist
RAM_RATIO_FLOOR := 50

.PHONY: ram_timing
ram_timing: $(BUILD_DIR)/final.odb
ram_timing eco_ram_timing: ROUTER_THREADS := 4
ram_timing eco_ram_timing:
	@mkdir -p $(RAM_TIMING_DIR)
	python3 scripts/corner_ratios.py --jobs 3 --floor $(RAM_RATIO_FLOOR) --tt "$(call cell_libs,TT)" \
	  --ss "$(call cell_libs,SS)" --ff "$(call cell_libs,FF)" --out $(RAM_TIMING_DIR)/ratios.txt > $(RAM_TIMING_DIR)/ratios.log
	env RAM_LAYOUT=$(CHECK_LAYOUT_DIR)/final.odb RAM_SPEF=$(CHECK_LAYOUT_DIR)/final.spef RAM_CONSTRAINTS=$(CHECK_CONSTRAINTS) \
	  RAM_MODES="$(RAM_MODES)" RAM_RATIOS=$(RAM_TIMING_DIR)/ratios.txt RAM_TIMER="$(ROUTER)" \
	  $(foreach corner,SS FF TT,RAM_LIBS_$(corner)="$(call cell_libs,$(corner)) $(MACRO_LIBS)") \
	  $(ROUTER) scripts/ram_timing.tcl > $(RAM_TIMING_DIR)/timing.log 2>&1 || { tail -n 20 $(RAM_TIMING_DIR)/timing.log; exit 1; }
	@{ echo "Layout $(CHECK_LAYOUT_DIR)/final.odb, parasitics $(CHECK_LAYOUT_DIR)/final.spef"; echo; \
	  cat $(RAM_TIMING_DIR)/ratios.log; echo; sed -n '/^RAM derates/,$$p' $(RAM_TIMING_DIR)/timing.log; } \
	  > $(RAM_TIMING_DIR)/report.txt
	@cat $(RAM_TIMING_DIR)/report.txt

# GATE-LEVEL CHECKS
GATELEVEL_DIR := $(BUILD_DIR)/gatelevel
FINAL_NETLIST := $(BUILD_DIR)/final.v
SCAN_REPORT := $(REPORTS_DIR)/scan_chains.txt
# The BIST pass run must read back no failing RAM. In the fault run every RAM model reads one bit wrong from
# 10 us on, after the pass checks, and the testbench then expects all 24 fail bits.
NETLIST_RUN := +test=bist +period_ns=0.909
NETLIST_FAULT_RUN := +test=bist +ram_fault_ns=10000 +period_ns=0.909
GATELEVEL_ENV := SIMULATOR="$(SIMULATOR)" SIMULATOR_NETLIST_OPTIONS="$(SIMULATOR_NETLIST_OPTIONS)"

.PHONY: cell_models scan_shift netlist_sim xcheck_netlist
cell_models: $(BUILD_DIR)/final.odb
cell_models eco_cell_models:
	$(GATELEVEL_ENV) scripts/cell_models.py $(GATELEVEL_DIR)/cells $(FINAL_NETLIST) $(CHECK_SYNTH_NETLIST)

scan_shift: cell_models
	$(GATELEVEL_ENV) scripts/scan_shift.sh $(FINAL_NETLIST) $(SCAN_REPORT) $(GATELEVEL_DIR)/scan_shift

netlist_sim: cell_models
netlist_sim eco_netlist_sim:
	$(DESIGN_ENV) $(GATELEVEL_ENV) scripts/netlist_sim.sh "$(NETLIST_RUN)" $(FINAL_NETLIST) $(GATELEVEL_DIR)/bist_pass \
	  '^BIST pending seen at edge'
	$(DESIGN_ENV) $(GATELEVEL_ENV) scripts/netlist_sim.sh "$(NETLIST_FAULT_RUN)" $(FINAL_NETLIST) $(GATELEVEL_DIR)/bist_fault \
	  '^checks ended at .*, RAM fault at 10000 ns$$'

# The hold false path on the scan inputs in func and bist rests on this proof: every scan flop's SE pin follows
# scan_en through buffers, and both modes hold scan_en at 0.
.PHONY: scan_enable_proof
scan_enable_proof: $(BUILD_DIR)/final.odb
scan_enable_proof eco_scan_enable_proof:
	python3 scripts/scan_enable_proof.py $(FINAL_NETLIST) --lef $(LEF_FILES) --constraints $(CHECK_CONSTRAINTS)

xcheck_netlist: cell_models
xcheck_netlist eco_xcheck_netlist:
	printf '%s\n' $(FINAL_NETLIST) $(GATELEVEL_DIR)/cells/cells.v tb/models/fakeregfile_32x46.v \
	  tb/models/fakeregfile_64x64.v > $(GATELEVEL_DIR)/xcheck_final.txt
	$(GATELEVEL_ENV) scripts/xcheck.sh $(XCHECK_DIR)/final $(GATELEVEL_DIR)/xcheck_final.txt

# MODEL
.PHONY: model
model:
	$(MAKE) -C model

# TESTBENCH
# The bench runs once for each plusargs entry of the design description, with the first clock's period added
# last. make bench runs it in the simulator, and make bench_verilator in Verilator, which sign-off also uses.
# Verilator's own closing lines start with "- " and are skipped.
BENCH_DIR := $(BUILD_DIR)/bench
BENCH_VERILATOR_DIR := $(BUILD_DIR)/bench_verilator
SIM_MODELS := $(sort $(wildcard tb/models/*.v))
read_design = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(DESIGN_JSON)
bench_top = $$($(call read_design,design["bench"]["top"]))
bench_files = $$($(call read_design," ".join(design["files"]))) $(SIM_MODELS) \
  $$($(call read_design," ".join(design["bench"]["files"])))

# Runs the bench once for each entry; $(1) is the folder, $(2) the command that takes the plusargs
define bench_runs
	@$(call read_design,"\n".join(run + " +period_ns=" + str(design["clocks"][0]["period_ns"]) \
	  for run in design["bench"]["plusargs"])) > $(1)/runs.txt
	@failed=0; while read -r run; do \
	  log=$(1)/$$(echo "$$run" | sed 's/ +period_ns=.*//; s/[^A-Za-z0-9]\+/_/g; s/^_//').log; \
	  $(2) $$run > $$log 2>&1 || true; \
	  last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "pass  $$run"; \
	  else echo "FAIL  $$run"; failed=1; fi; \
	done < $(1)/runs.txt; exit $$failed
endef

.PHONY: bench bench_verilator
bench:
	@mkdir -p $(BENCH_DIR)
	@echo $(bench_files) > $(BENCH_DIR)/files.txt
	@echo $(bench_top) > $(BENCH_DIR)/top.txt
	$(call bench_runs,$(BENCH_DIR),$(SIMULATOR) $(SIMULATOR_BENCH_OPTIONS) $$(cat $(BENCH_DIR)/files.txt) $(SIMULATOR_TOP) $$(cat $(BENCH_DIR)/top.txt))

bench_verilator:
	@mkdir -p $(BENCH_VERILATOR_DIR)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $(BENCH_VERILATOR_DIR)/obj -o bench \
	  --top-module $(bench_top) $(bench_files) > $(BENCH_VERILATOR_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_VERILATOR_DIR)/build.log; exit 1; }
	$(call bench_runs,$(BENCH_VERILATOR_DIR),$(BENCH_VERILATOR_DIR)/obj/bench)

# POWER AND LAYOUT FIGURES
# Standard-cell power in the idle, quarter-load and full-load windows of the testbench, simulated on the final
# netlist and computed at the typical corner with its parasitics; macro enables from the same activity.
# The tables go to $(POWER_DIR)/power_report.rst, headed with POWER_LABEL.
POWER_DIR := $(BUILD_DIR)/power
POWER_CORNER := TT
POWER_LIB_FILES := $(call cell_libs,$(POWER_CORNER)) $(MACRO_LIBS)
POWER_LABEL ?= the layout in $(BUILD_DIR)

.PHONY: power layout_figures
power: $(BUILD_DIR)/final.odb
power eco_power:
	$(DESIGN_ENV) SIMULATOR="$(SIMULATOR)" ROUTER="$(ROUTER)" POWER_LIB_FILES="$(POWER_LIB_FILES)" \
	  POWER_CORNER=$(POWER_CORNER) POWER_LABEL="$(POWER_LABEL)" \
	  scripts/power_ratios.sh $(CHECK_LAYOUT_DIR)/final.v $(CHECK_LAYOUT_DIR)/final.spef $(CHECK_SDC) $(POWER_DIR)

# Standard-cell power of the same windows by unit and by group, from the files that power left.
.PHONY: power_breakdown
power_breakdown:
	ROUTER="$(ROUTER)" POWER_LIB_FILES="$(POWER_LIB_FILES)" \
	  scripts/power_breakdown.sh $(POWER_DIR) $(FUNC_SDC)

layout_figures: $(BUILD_DIR)/final.odb
layout_figures eco_layout_figures:
	python3 scripts/layout_figures.py $(CHECK_LAYOUT_DIR)/final.def --settings flow/settings.tcl --lef $(LEF_FILES)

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
xcheck eco_xcheck:
	$(DESIGN_ENV) SIMULATOR="$(SIMULATOR)" scripts/xcheck.sh $(XCHECK_DIR)/rtl

# SIGN-OFF
# The early check reads the synthesized netlist unless it is given the placed layout.
EARLY_INPUT := $(SYNTH_NETLIST)

.PHONY: early signoff ci
early: $(EARLY_INPUT)
	signoff run $(CONFIG) --early $(EARLY_INPUT)

# WHOLE SIGN-OFF
# make signoff builds the layout and its views, runs the project's own checks two at a time, then the
# sign-off run alone, since that takes most of the machine. Each step keeps its log and exit status in
# SIGNOFF_CHECK_DIR, and the table judges every row from those files.
# The sign-off run gets eight jobs. Its three constraint audits, one for each mode and about two hours
# each, only start side by side with seven jobs or more; with four, the third waits until one of the
# others has ended. The sign-off command starts a timing session only when its memory estimate fits.
SIGNOFF_CHECK_DIR := $(BUILD_DIR)/signoff_checks
SIGNOFF_TOOL := signoff
SIGNOFF_OUT := $(BUILD_DIR)/signoff_run
SIGNOFF_JOBS := 8
SIGNOFF_LOCK ?= /tmp/$(DESIGN)_signoff.lock
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv, for a run whose figures are to be committed.
# SIGNOFF_RELEASE=1 applies the release bars instead, under which an open item fails.
SIGNOFF_RECORD :=
SIGNOFF_RELEASE :=
ifneq ($(and $(SIGNOFF_RECORD),$(SIGNOFF_RELEASE)),)
$(error SIGNOFF_RECORD and SIGNOFF_RELEASE can't be given together)
endif
CHECK_JOBS := 2
OWN_CHECKS := clock_check power layout_figures scan_shift scan_enable_proof netlist_sim xcheck xcheck_netlist equiv views_check
VIEW_FILES := $(addprefix $(BUILD_DIR)/views/$(DESIGN),.gds .lef _ss.lib _tt.lib _ff.lib .v .spef _func.sdc _shift.sdc _bist.sdc)

# $(1) is the command, $(2) the name of its log and status files
run_logged = mkdir -p $(SIGNOFF_CHECK_DIR); start=$$(date +%s); status=0; \
  $(1) > $(SIGNOFF_CHECK_DIR)/$(2).log 2>&1 || status=$$?; \
  echo "exit $$status seconds $$(( $$(date +%s) - start ))" > $(SIGNOFF_CHECK_DIR)/$(2).status; \
  echo "signoff: $(2) exit $$status after $$(( $$(date +%s) - start )) s"

$(SIGNOFF_CHECK_DIR)/%.status: FORCE
	@$(call run_logged,$(MAKE) --no-print-directory -o $(BUILD_DIR)/final.odb $*,$*)

# The checks take the layout as built: parallel runs that each refreshed the stage hashes would race on them.
# The gate-level checks share the cell models of GATELEVEL_DIR, so they run one after another.
$(SIGNOFF_CHECK_DIR)/netlist_sim.status: | $(SIGNOFF_CHECK_DIR)/scan_shift.status
$(SIGNOFF_CHECK_DIR)/xcheck_netlist.status: | $(SIGNOFF_CHECK_DIR)/netlist_sim.status

.PHONY: signoff_layout signoff_checks signoff_run signoff_table
signoff_layout:
	@$(call run_logged,( $(MAKE) --no-print-directory final views && \
	  for file in $(BUILD_DIR)/final.gds $(VIEW_FILES); do test -s $$file || { echo "LAYOUT NOT BUILT: no $$file"; exit 1; }; done && \
	  echo "LAYOUT BUILT: $(BUILD_DIR)/final.gds and $(words $(VIEW_FILES)) views" ),layout)

signoff_checks:
	@$(MAKE) --no-print-directory -j $(CHECK_JOBS) $(foreach check,$(OWN_CHECKS),$(SIGNOFF_CHECK_DIR)/$(check).status)

signoff_run eco_signoff_run:
	@$(call run_logged,flock $(SIGNOFF_LOCK) $(SIGNOFF_TOOL) run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) \
	  $(if $(SIGNOFF_RECORD),--record)$(if $(SIGNOFF_RELEASE),--release),signoff)

signoff_table:
	@python3 scripts/signoff_table.py $(SIGNOFF_CHECK_DIR)

SIGNOFF_STEP_PREFIX :=

# Nothing is judged on a layout that did not build, so its rows stay without a log and fail as not run
signoff signoff_eco:
	@rm -rf $(SIGNOFF_CHECK_DIR)
	@$(MAKE) --no-print-directory $(SIGNOFF_STEP_PREFIX)signoff_layout
	@if grep -q '^exit 0 ' $(SIGNOFF_CHECK_DIR)/layout.status; then \
	  $(MAKE) --no-print-directory $(SIGNOFF_STEP_PREFIX)signoff_checks; \
	  $(MAKE) --no-print-directory $(SIGNOFF_STEP_PREFIX)signoff_run; \
	fi
	@$(MAKE) --no-print-directory $(SIGNOFF_STEP_PREFIX)signoff_table

# CONTINUOUS INTEGRATION
# Every CI step runs even after a failure, and the closing line counts them. The sign-off steps use four
# cores on a shared machine; .ci/run gives them every core, which keeps CI near half an hour.
# The ECO is checked on its patched sources alone, without coverage. Its layout stage (make eco, about a
# quarter of an hour on four threads after the release's layout, and its views) and every check of the
# ECO layout are left to make signoff_eco, since they would make CI half as long again.
CI_STEPS := function eco_function layout early floorplan_check route_check supply_check scan_enable_proof timing_check equiv
CI_SIGNOFF_JOBS := 4

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); echo "ci: pass $$step"; \
	  else failed=$$((failed + 1)); echo "ci: FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: ci-function ci-eco_function ci-layout ci-early ci-floorplan_check ci-route_check ci-supply_check \
  ci-scan_enable_proof ci-timing_check ci-equiv
ci-function:
	flock $(SIGNOFF_LOCK) signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff_ci_function

ci-eco_function: eco_source
	flock $(SIGNOFF_LOCK) signoff run $(ECO_CONFIG) --only lock,design,bench,mutants -j $(CI_SIGNOFF_JOBS) \
	  --out $(ECO_DIR)/signoff_ci_function

ci-layout:
	$(MAKE) final

ci-early: place
	flock $(SIGNOFF_LOCK) signoff run $(CONFIG) --early $(BUILD_DIR)/place.def -j $(CI_SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff_ci_early

ci-floorplan_check: place
	python3 scripts/check_floorplan.py --netlist $(SYNTH_NETLIST) --stage placed $(BUILD_DIR)/place.def

ci-route_check: route
	python3 scripts/route_check.py $(REPORTS_DIR)/route_drc.rpt $(BUILD_DIR)/route.def

ci-supply_check: final
	env SUPPLY_DB=$(BUILD_DIR)/final.odb $(ROUTER) scripts/supply_check.tcl > $(BUILD_DIR)/supply_check.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/supply_check.log; exit 1; }
	grep '^supply_check: ' $(BUILD_DIR)/supply_check.log
	grep -q '^supply_check: PASS$$' $(BUILD_DIR)/supply_check.log

ci-scan_enable_proof: scan_enable_proof

# Negative slack in the flow's final reports fails unless signoff/pending lists it
ci-timing_check: final
	python3 scripts/timing_check.py $(REPORTS_DIR)

# An unproven netlist fails this step unless signoff/pending lists it under equiv_routed.
ci-equiv: final
	@if $(MAKE) --no-print-directory equiv; then echo "ci: equiv_routed proved"; \
	elif grep -q '^equiv_routed ' signoff/pending; then echo "ci: equiv_routed open, listed in signoff/pending"; \
	else exit 1; fi

# FUNCTIONAL ECO
# The patches of eco/ are applied to a copy of the sources, and the patched RTL is synthesized as the
# block is. The ECO stage then copies the changed logic of that netlist into the released routed layout
# (eco.odb, before fill) and writes its own final layout and views into ECO_DIR. The released RTL and
# layout stay as they are.
ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# The testbench and the documents are copied even where eco/ has no patch for them, since eco/design.json
# names the copies. The checks of the ECO then read the patched testbench once there is one.
ECO_TREES := rtl tb doc $(if $(wildcard eco/constraints.patch),constraints)
# The ECO's constraints: the patched copy where eco/ patches them, else the block's
ECO_CONSTRAINTS := $(if $(wildcard eco/constraints.patch),$(ECO_SRC)/constraints,constraints)
ECO_FUNC_SDC := $(ECO_CONSTRAINTS)/func.sdc
ECO_SDC_FILES = $(sort $(wildcard $(ECO_CONSTRAINTS)/*.sdc))
ECO_RTL_LIST := $(ECO_DIR)/rtl_files.txt

$(ECO_DIR)/source.hash: FORCE
	@$(call refresh_hash,$@,$(ECO_PATCHES) $(sort $(foreach tree,$(ECO_TREES),$(shell find $(tree) -type f))),$(ECO_TREES))

# The package goes first, as in RTL_FILES; a patch may add files
$(ECO_RTL_LIST): $(ECO_DIR)/source.hash
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_TREES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco_source: $$patch"; \
	  patch -p1 -s -N -F 0 --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch || { echo "eco_source: $$patch does not apply"; exit 1; }; \
	done
	@{ echo $(ECO_SRC)/$(firstword $(RTL_FILES)); find $(ECO_SRC)/rtl -name '*.sv' | sort | grep -vx '$(ECO_SRC)/$(firstword $(RTL_FILES))'; } > $@

.PHONY: eco_source eco_synth
eco_source: $(ECO_RTL_LIST)

$(ECO_DIR)/synth.hash: $(ECO_RTL_LIST) FORCE
	@$(call refresh_hash,$@,$$(cat $(ECO_RTL_LIST)) $(ECO_SDC_FILES) $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(SYNTH_TOP) $(SYNTH_PARAMETERS) $(LIB_FILES) $(LEF_FILES))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.hash
	@echo "synthesis of the patched $(SYNTH_TOP)"
	$(call run_synthesis,$$(cat $(ECO_RTL_LIST)),$(ECO_DIR),$(ECO_DIR)/reports,$(ECO_FUNC_SDC))

eco_synth: $(ECO_DIR)/synth.v

# The patch lists the cells to copy, the endpoints to reconnect and the new flops, from the netlists of
# the released and the patched RTL, reading released gates of eco.odb where they compute what a patched
# cone needs. The router session applies it to eco.odb, places the new cells among
# the locked released ones, stitches the new flops into the scan chains and routes the touched nets.
# ECO_ENDPOINTS names registers (without their cell suffix) or ports to patch even where the netlists
# simulate alike.
ECO_PATCH := $(ECO_DIR)/patch.tcl
ECO_SCRIPTS := flow/eco_function.tcl flow/settings.tcl flow/scan_swap.tcl
ECO_ENDPOINTS ?=

$(ECO_PATCH): $(SYNTH_NETLIST) $(ECO_DIR)/synth.v scripts/eco_patch.py $(BUILD_DIR)/eco.odb
	@mkdir -p $(ECO_DIR)/reports
	@python3 scripts/eco_patch.py $(SYNTH_NETLIST) $(ECO_DIR)/synth.v $@ --lef $(LEF_FILES) --lib $(LIB_FILES) \
	  --layout $(BUILD_DIR)/eco.def $(foreach endpoint,$(ECO_ENDPOINTS),--endpoint '$(endpoint)') > $(ECO_DIR)/reports/eco_patch.txt \
	  || { rm -f $@; cat $(ECO_DIR)/reports/eco_patch.txt; exit 1; }
	@head -n 1 $(ECO_DIR)/reports/eco_patch.txt

$(ECO_DIR)/eco_function.hash: $(ECO_PATCH) $(BUILD_DIR)/eco.odb FORCE
	@$(call refresh_hash,$@,$(ECO_SCRIPTS) $(ECO_PATCH) $(BUILD_DIR)/eco.odb $(ECO_SDC_FILES),$(ROUTER_VERSION) $(LIB_FILES) $(LEF_FILES))

$(ECO_DIR)/eco_function.odb: $(ECO_DIR)/eco_function.hash
	@echo "functional ECO of $(DESIGN)"
	@env STAGE_INPUT=$(BUILD_DIR)/eco.odb ECO_PATCH=$(ECO_PATCH) OUT_DIR=$(ECO_DIR) SDC_FILE=$(ECO_FUNC_SDC) \
	  REPORTS_DIR=$(ECO_DIR)/reports THREADS=$(ROUTER_THREADS) $(ROUTER) flow/eco_function.tcl > $(ECO_DIR)/eco_function.log 2>&1 \
	  || { tail -n 40 $(ECO_DIR)/eco_function.log; exit 1; }
	@grep '^eco_function: setup' $(ECO_DIR)/eco_function.log

# Fill and GDS as in the flow's final stage
$(ECO_DIR)/final.hash: $(ECO_DIR)/eco_function.odb FORCE
	@$(call refresh_hash,$@,flow/final.tcl flow/settings.tcl flow/scan_enable.tcl flow/gds_merge.py $(ECO_DIR)/eco_function.odb $(ECO_SDC_FILES),$(ROUTER_VERSION) $(LIB_FILES) $(LEF_FILES))

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.hash
	@echo "final of the ECO of $(DESIGN)"
	@env STAGE_INPUT=$(ECO_DIR)/eco_function.odb OUT_DIR=$(ECO_DIR) SDC_FILE=$(ECO_FUNC_SDC) \
	  REPORTS_DIR=$(ECO_DIR)/reports THREADS=$(ROUTER_THREADS) $(ROUTER) flow/final.tcl > $(ECO_DIR)/final.log 2>&1 \
	  || { tail -n 40 $(ECO_DIR)/final.log; exit 1; }

.PHONY: eco eco_layout
eco_layout: $(ECO_DIR)/final.odb
eco: eco_layout eco_views
	@cat $(ECO_DIR)/reports/eco_summary.txt

$(ECO_DIR)/eco_function.odb $(ECO_DIR)/final.odb eco eco_layout eco_views: ROUTER_THREADS := 4

# The views of the ECO layout, written as make views writes the release's
.PHONY: eco_views
eco_views: $(ECO_DIR)/final.odb
eco_views: VIEW_SOURCE_DIR := $(ECO_DIR)
eco_views: VIEW_DIR := $(ECO_DIR)/views
eco_views: VIEW_SDC_DIR := $(ECO_DIR)/views_sdc
eco_views: VIEW_LOG_DIR := $(ECO_DIR)/views_logs
eco_views: VIEW_CONSTRAINTS := $(ECO_CONSTRAINTS)

# The views of the ECO layout, checked as make views_check checks the release's
.PHONY: eco_views_check
eco_views_check: ROUTER_THREADS := 4
eco_views_check: VIEW_SOURCE_DIR := $(ECO_DIR)
eco_views_check: VIEW_DIR := $(ECO_DIR)/views
eco_views_check: VIEW_SDC_DIR := $(ECO_DIR)/views_sdc
eco_views_check: VIEW_CONSTRAINTS := $(ECO_CONSTRAINTS)
eco_views_check: VIEW_CHECK_DIR := $(ECO_DIR)/views_check
eco_views_check: ABSTRACT_TRIAL_DIR := $(ECO_DIR)/views_check/abstract_route

# The ECO layout, with the cells that the ECO added marked over the released layout
.PHONY: eco_picture
eco_picture: $(ECO_DIR)/final.odb
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_DIR)/final.def BASE_DEF=$(BUILD_DIR)/final.def \
	  PICTURE=$(ECO_DIR)/layout.png LEF_FILES="$(LEF_FILES)" klayout -zz -r scripts/layout_picture.py \
	  > $(ECO_DIR)/picture.log 2>&1 || { tail -n 20 $(ECO_DIR)/picture.log; exit 1; }
	@grep '^layout_picture: ' $(ECO_DIR)/picture.log

# CHECKS OF THE ECO
# The ECO netlist against the patched RTL, as make equiv holds the release to its own, and its scan chains
# shifted as make scan_shift shifts the release's, in the chain order that the ECO reports.
.PHONY: eco_equiv eco_scan_shift
eco_equiv: $(ECO_DIR)/final.odb
	EQUIV="$(EQUIV)" EQUIV_WORDS=$(ECO_DIR)/words.v EQUIV_REMOVE_PORTS=scan_out \
	  $(EQUIV_SCRIPT) $(ECO_DIR)/final.v $(ECO_RTL_LIST) $(ECO_DIR)/equiv

eco_scan_shift: $(ECO_DIR)/final.odb
	$(GATELEVEL_ENV) scripts/scan_shift.sh $(ECO_DIR)/final.v $(ECO_DIR)/reports/scan_chains.txt $(ECO_DIR)/gatelevel/scan_shift

# The other checks run the block's recipes on the ECO netlist, parasitics, constraints and patched sources.
# Their settings are private to each target, so that the release's stages below the ECO layout keep the
# block's.
ECO_DESIGN_JSON := eco/design.json
ECO_CHECKS := eco_clock_check eco_power eco_layout_figures eco_scan_enable_proof eco_cell_models \
  eco_netlist_sim eco_xcheck eco_xcheck_netlist eco_ram_timing

.PHONY: $(ECO_CHECKS)
$(filter-out eco_xcheck,$(ECO_CHECKS)): $(ECO_DIR)/final.odb
eco_xcheck: $(ECO_RTL_LIST)
eco_netlist_sim eco_xcheck_netlist: eco_cell_models

$(ECO_CHECKS): private CHECK_LAYOUT_DIR := $(ECO_DIR)
$(ECO_CHECKS): private CHECK_SYNTH_NETLIST := $(ECO_DIR)/synth.v
$(ECO_CHECKS): private CHECK_SDC := $(ECO_FUNC_SDC)
$(ECO_CHECKS): private CHECK_CONSTRAINTS := $(ECO_CONSTRAINTS)
$(ECO_CHECKS): private DESIGN_ENV := DESIGN_JSON=$(ECO_DESIGN_JSON)
$(ECO_CHECKS): private FINAL_NETLIST := $(ECO_DIR)/final.v
$(ECO_CHECKS): private GATELEVEL_DIR := $(ECO_DIR)/gatelevel
$(ECO_CHECKS): private XCHECK_DIR := $(ECO_DIR)/xcheck
$(ECO_CHECKS): private POWER_DIR := $(ECO_DIR)/power
$(ECO_CHECKS): private POWER_LABEL := the ECO layout in $(ECO_DIR)

# SIGN-OFF OF THE ECO
# make signoff_eco builds release 1.0.1 and then the ECO on it in a make run of its own, so that the ECO's
# four router threads never reach the release's stages. The checks, the sign-off run of the ECO's
# configuration and the table then follow as in make signoff, with the recipes of the block's.
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_CHECK_DIR := $(ECO_DIR)/signoff_checks
ECO_OWN_CHECKS := clock_check power layout_figures scan_shift scan_enable_proof netlist_sim xcheck xcheck_netlist equiv views_check
ECO_VIEW_FILES := $(patsubst $(BUILD_DIR)/views/%,$(ECO_DIR)/views/%,$(VIEW_FILES))

# The checks take the source and layout as built, as in make signoff
$(ECO_CHECK_DIR)/%.status: FORCE
	@$(call run_logged,$(MAKE) --no-print-directory -o $(ECO_DIR)/final.odb -o $(ECO_RTL_LIST) eco_$*,$*)

$(ECO_CHECK_DIR)/netlist_sim.status: | $(ECO_CHECK_DIR)/scan_shift.status
$(ECO_CHECK_DIR)/xcheck_netlist.status: | $(ECO_CHECK_DIR)/netlist_sim.status

.PHONY: signoff_eco eco_signoff_layout eco_signoff_checks eco_signoff_run eco_signoff_table
# A subshell, so that a missing file ends the step and not the recipe before its status is written
eco_signoff_layout:
	@$(call run_logged,( $(MAKE) --no-print-directory final && $(MAKE) --no-print-directory eco && \
	  for file in $(ECO_DIR)/final.gds $(ECO_VIEW_FILES); do test -s $$file || { echo "LAYOUT NOT BUILT: no $$file"; exit 1; }; done && \
	  echo "LAYOUT BUILT: $(ECO_DIR)/final.gds and $(words $(ECO_VIEW_FILES)) views" ),layout)

eco_signoff_checks:
	@$(MAKE) --no-print-directory -j $(CHECK_JOBS) $(foreach check,$(ECO_OWN_CHECKS),$(ECO_CHECK_DIR)/$(check).status)

eco_signoff_table:
	@python3 scripts/signoff_table.py $(ECO_CHECK_DIR) --eco

$(ECO_CHECK_DIR)/%.status: SIGNOFF_CHECK_DIR := $(ECO_CHECK_DIR)
eco_signoff_layout eco_signoff_run signoff_eco: SIGNOFF_CHECK_DIR := $(ECO_CHECK_DIR)
eco_signoff_run: CONFIG := $(ECO_CONFIG)
eco_signoff_run: SIGNOFF_OUT := $(ECO_DIR)/signoff_run
signoff_eco: SIGNOFF_STEP_PREFIX := eco_

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)
