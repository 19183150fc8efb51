# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 4
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)

# PLACE AND ROUTE
ROUTER_TOOL := laypnr
ROUTER_THREADS := 8
ROUTER = $(ROUTER_TOOL) -no_init -no_splash -threads $(ROUTER_THREADS) -exit
ROUTER_VERSION := $(shell $(ROUTER_TOOL) --version 2>/dev/null)

# SIMULATION
SIMULATOR_TOOL := poppy
SIMULATOR = $(SIMULATOR_TOOL) sim
SIMULATOR_NETLIST_OPTIONS := --threads 4
SIMULATOR_BENCH_OPTIONS := --threads 4
SIMULATOR_TOP := --top
SIMULATOR_VERSION := $(shell $(SIMULATOR_TOOL) --version 2>/dev/null)

# EQUIVALENCE
EQUIV_TOOL := eqcheck
EQUIV_THREADS := 4
EQUIV = $(EQUIV_TOOL) --threads $(EQUIV_THREADS)
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null)
EQUIV_SCRIPT := tools/equiv.sh
