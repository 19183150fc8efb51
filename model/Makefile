SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= $(abspath $(CURDIR)/../build/model)
PYTHON ?= python3
RUMUR ?= rumur
CC ?= gcc
THREADS := 4
TIME_LIMIT := 300

# Constants of the protocol models with the rules as first specified
WRITTEN_OPS := -e 's/LAST_BEAT_WAITS: true;/LAST_BEAT_WAITS: false;/'
WRITTEN_PIPELINE := -e 's/BYPASS_NEXT: true; /BYPASS_NEXT: false;/' \
                    -e 's/STAGING_END: true; /STAGING_END: false;/' \
                    -e 's/FORWARD_CLEARS: true; /FORWARD_CLEARS: false;/' \
                    -e 's/LAST_BEAT_WAITS: true; /LAST_BEAT_WAITS: false;/'
ASM3_PIPELINE := -e 's/ASM_ROWS: 2; /ASM_ROWS: 3; /'
FAULT_PIPELINE := -e 's/return in_oldest | (!slices/return true | (!slices/'

.PHONY: model cycle ops pipeline clean

model: cycle ops pipeline

$(BUILD):
	mkdir -p $@

# CYCLE MODEL
# Directed cases that fail with the rules as first specified must keep failing with them.
WRITTEN_CYCLE := --staging literal --assembly 2 --bypass start --rotation arrival \
                 --even-map lane --forward keep --last-beat free
WRITTEN_FAILS := even_stride_first_request operation_boundary store_done_before_load straddle_rows

cycle: | $(BUILD)
	$(PYTHON) cycle_model.py | tee $(BUILD)/cycle_model.log
	$(PYTHON) cycle_model.py --case $(sort $(wildcard ../tests/cases/*.txt)) | tee $(BUILD)/cycle_cases.log
	for name in $(WRITTEN_FAILS); do \
	  if $(PYTHON) cycle_model.py $(WRITTEN_CYCLE) --case ../tests/cases/$$name.txt; then \
	    echo "$$name: passes with the rules as first specified"; exit 1; fi; done
	if $(PYTHON) cycle_model.py --fault store_pass --streams irregular --depths 16 > $(BUILD)/cycle_fault.log; then \
	  echo "cycle model: injected ordering fault not detected"; exit 1; fi
	grep -q "passes operation" $(BUILD)/cycle_fault.log

# MURPHI MODELS
# Each variant is generated from its source with sed, compiled and run. A run
# must end with "No error found", or with the named error for an expected failure.
define murphi
	sed $(2) $(3) > $(BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) -std=c11 -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log || true
	grep -A2 "^State Space Explored" $(BUILD)/$(1).log | tail -1 | sed 's/^\s*/$(1): /'
endef

ops: | $(BUILD)
	$(call murphi,ops,-e '',ops.m)
	grep -q "No error found" $(BUILD)/ops.log
	$(call murphi,ops_written,$(WRITTEN_OPS),ops.m)
	grep -q "last load beat before an older operation completed" $(BUILD)/ops_written.log

pipeline: | $(BUILD)
	$(call murphi,pipeline,-e '',pipeline.m)
	grep -q "No error found" $(BUILD)/pipeline.log
	$(call murphi,pipeline_asm3,$(ASM3_PIPELINE),pipeline.m)
	grep -q "No error found" $(BUILD)/pipeline_asm3.log
	$(call murphi,pipeline_written,$(WRITTEN_PIPELINE),pipeline.m)
	grep -q "No error found" $(BUILD)/pipeline_written.log
	$(call murphi,pipeline_fault,$(FAULT_PIPELINE),pipeline.m)
	grep -q "entry passes an older entry of another operation" $(BUILD)/pipeline_fault.log

clean:
	rm -rf $(BUILD)
