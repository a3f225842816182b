# Rincara-CBC: every result is rebuilt from the checkout into build/

include tools/tools.mk
include flow/tile.mk
include flow/top.mk
include flow/checks.mk
include flow/handoff.mk
include flow/eco.mk

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff

.DEFAULT_GOAL := all
.PHONY: all model-test cases cases-check function early checks ci signoff clean

all: tile-final top-gds

# Reference model and the scenarios it writes
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

cases-check: cases
	git diff --exit-code --stat -- tests/cases

# Sign-off groups that need only the sources
function:
	$(SIGNOFF) run signoff/cbc_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_top
	$(SIGNOFF) run signoff/cbc_tile.toml --only lock,design --out $(SIGNOFF_OUT)/function_tile

# Constraints and taps of both levels before routing
early: tile-place top-synth
	$(SIGNOFF) run signoff/cbc_tile.toml --early $(TILE_BUILD)/placed.def --out $(SIGNOFF_OUT)/early_tile
	$(SIGNOFF) run signoff/cbc_top.toml --early $(TOP_SYNTH_BUILD)/cbc_top.synth.v --out $(SIGNOFF_OUT)/early_top

# Every level from the checkout to GDS, the DAC safe word ECO included, the
# sign-off command on each, and the project's own checks. Every step runs,
# and the first failure does not hide the others.
signoff: tile-final top-gds eco-gds
	@status=0; \
	$(SIGNOFF) run signoff/cbc_tile.toml --out $(SIGNOFF_OUT)/tile_full || status=1; \
	$(SIGNOFF) run signoff/cbc_top.toml --out $(SIGNOFF_OUT)/top_full || status=1; \
	$(SIGNOFF) run signoff/cbc_top_dac_safe.toml --out $(ECO_SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory signoff-checks top-check top-tm2 || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory handoff-timing || status=1; \
	exit $$status

# Figures of the integration notes, from the sign-off runs and the routed layout
INTEGRATION_BUILD := build/integration

.PHONY: integration-doc
integration-doc:
	$(PYTHON) scripts/integration_figures.py --top-run $(CHECK_TOP_RUN) --tile-run $(CHECK_TILE_RUN) \
		--def $(CHECK_TOP_LAYOUT).def --top-chains $(CHECK_TOP_CHAINS) --tile-chains $(CHECK_TILE_CHAINS) \
		--timer "$(CHECK_TIMING_RUN)" --work $(INTEGRATION_BUILD) \
		--out doc/integration_figures.rst --doc doc/integration.rst

# Floorplan and scan targets of the placed tile, and the top's outline
checks: tile-check top-outline-check

CI_STEPS := model-test cases-check function eco-function bench-random-start tile-place checks tile-equiv early

# Make stops at the first failing step, so reaching the end means all passed.
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

clean:
	rm -rf build/*
