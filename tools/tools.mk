# Team tools and the command line of each

ifndef TOOLS_MK
TOOLS_MK := 1
tools_default_goal := $(.DEFAULT_GOAL)

THREADS := 4

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# Synthesis: $(SYNTH_TILE) OUT_DIR SOURCES..., the same for the top
SYNTH_TILE = $(SYNTH) tools/synth_tile.tcl
SYNTH_TOP = $(SYNTH) tools/synth_top.tcl

# One layout stage script, read from the project's root
PNR_RUN = $(PNR) -exit -no_init -threads $(THREADS)

# Timer settings that the views and the flat check source in their sessions
export TIMING_HOOK := $(abspath tools/timing_hook.tcl)

# Simulation and equivalence
SIM_RUN = $(SIM) sim
EQUIV_RUN = $(EQUIV) --config

# Equivalence of the tile netlist: $(EQUIV_TILE) NETLIST WORK_DIR SOURCES...
EQUIV_TILE = sh tools/equiv_tile.sh

.PHONY: tool-versions
tool-versions:
	@echo "synthesis: $(SYNTH_VERSION)"
	@echo "place and route: $(PNR_VERSION)"
	@echo "simulation: $$($(SIM) --version)"
	@echo "equivalence: $$($(EQUIV) --version)"

# Leave the including make file's default goal alone
.DEFAULT_GOAL := $(tools_default_goal)

endif
