# Sign-off checks of our own, for what the sign-off runs of the two levels do not measure

include tools/sim.mk

checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_BUILD := build/checks
PYTHON ?= python3

# Sign-off runs and the layouts they judged
CHECK_TILE_RUN ?= build/signoff/tile_full
CHECK_TOP_RUN ?= build/signoff/top_full
CHECK_TILE_LAYOUT ?= build/tile/final
CHECK_TOP_LAYOUT ?= build/top/final
CHECK_TILE_LEF ?= build/tile/cbc_tile.lef
CHECK_TILE_VIEWS ?= build/tile/cbc_tile_
CHECK_TILE_CHAINS ?= build/tile/scan_chains.txt
CHECK_TOP_CHAINS ?= build/top/scan_chains.txt

# Timing scripts take OpenROAD's commands, one corner a session
CHECK_TIMING_RUN ?= $(PNR_RUN)

# Short corner name and the sign-off run's name for it
CHECK_CLOCK_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
CHECK_FLAT_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# Kit models for the simulations
CHECK_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
CHECK_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECK_RTL_DIR ?= rtl
CHECK_RTL_SOURCES = $(sort $(wildcard $(CHECK_RTL_DIR)/common/*.sv)) $(sort $(wildcard $(CHECK_RTL_DIR)/tile/*.sv)) \
	$(sort $(wildcard $(CHECK_RTL_DIR)/top/*.sv)) tb/cells/sg13g2_slgcp_1.v $(CHECK_SRAM_MODELS)
CHECK_NETLIST_SOURCES = $(CHECK_TOP_LAYOUT).v $(CHECK_TILE_LAYOUT).v $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS)

# The bench's figures (samples_per_cycle, update_latency_cycles) are goals
# in the block's sign-off configuration, which judges them from the workload
# run. No target here repeats them.
SIGNOFF_CHECKS := check-utilization check-clocks flat-timing xcheck-rtl xcheck-netlist \
	scan-shift-tile scan-shift-top ir-split antenna-strict bench-random-start

.PHONY: signoff-checks $(SIGNOFF_CHECKS)

# Every check runs, and the first failure does not hide the others.
signoff-checks:
	@failed=; for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL sign-off checks:$$failed"; exit 1; fi; \
	echo "PASS sign-off checks: $(words $(SIGNOFF_CHECKS)) of $(words $(SIGNOFF_CHECKS))"

# Utilization and channels
check-utilization:
	$(PYTHON) scripts/check_utilization.py --tile-def $(CHECK_TILE_LAYOUT).def --top-def $(CHECK_TOP_LAYOUT).def \
		--tile-lef $(CHECK_TILE_LEF)

# Clock latency and skew, tile and flat block
check-clocks:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; for pair in $(CHECK_CLOCK_CORNERS); do \
		corner=$${pair%%:*}; spef=parasitics/$${pair#*:}.spef; \
		CORNER=$$corner TILE_NETLIST=$(CHECK_TILE_RUN)/layout/final.v \
		TILE_SPEF=$(CHECK_TILE_RUN)/$$spef \
		TOP_NETLIST=$(CHECK_TOP_RUN)/layout/final.v TOP_SPEF=$(CHECK_TOP_RUN)/$$spef \
		$(CHECK_TIMING_RUN) scripts/check_clocks.tcl > $(CHECKS_BUILD)/clocks_$$corner.log 2>&1 \
			|| { failed=1; grep -q '^FAIL' $(CHECKS_BUILD)/clocks_$$corner.log \
				|| tail -n 5 $(CHECKS_BUILD)/clocks_$$corner.log; }; \
		grep -E '^(PASS|FAIL|INFO)' $(CHECKS_BUILD)/clocks_$$corner.log; \
	done; exit $$failed

# Flat timing in both modes, and the tile's Liberty views against it at every corner
flat-timing:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; for pair in $(CHECK_FLAT_CORNERS); do for mode in func shift; do \
		corner=$${pair%%:*}; spef=parasitics/$${pair#*:}.spef; log=$(CHECKS_BUILD)/flat_$${mode}_$$corner.log; \
		CORNER=$$corner MODE=$$mode TILE_NETLIST=$(CHECK_TILE_RUN)/layout/final.v \
		TILE_SPEF=$(CHECK_TILE_RUN)/$$spef \
		TOP_NETLIST=$(CHECK_TOP_RUN)/layout/final.v TOP_SPEF=$(CHECK_TOP_RUN)/$$spef \
		TILE_VIEW=$(CHECK_TILE_VIEWS)$$corner.lib WORK_DIR=$(CHECKS_BUILD)/flat_$$corner \
		$(CHECK_TIMING_RUN) scripts/flat_timing.tcl > $$log 2>&1 \
			|| { failed=1; grep -q '^FAIL' $$log || tail -n 5 $$log; }; \
		grep -E '^(PASS|FAIL|INFO)' $$log; \
	done; done; exit $$failed

# Unknowns after reset, RTL and the final netlists
xcheck-rtl:
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" sh scripts/xcheck.sh rtl $(CHECKS_BUILD)/xcheck_rtl.log $(CHECK_RTL_SOURCES)

xcheck-netlist:
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" sh scripts/xcheck.sh netlist $(CHECKS_BUILD)/xcheck_netlist.log \
		$(CHECK_NETLIST_SOURCES)

# Scan shift through every chain of both levels
scan-shift-tile:
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" $(PYTHON) scripts/scan_shift.py tile \
		--tile-netlist $(CHECK_TILE_LAYOUT).v --tile-chains $(CHECK_TILE_CHAINS) \
		--log $(CHECKS_BUILD)/scan_shift_tile.log

scan-shift-top:
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" $(PYTHON) scripts/scan_shift.py top \
		--tile-netlist $(CHECK_TILE_LAYOUT).v --tile-chains $(CHECK_TILE_CHAINS) \
		--top-netlist $(CHECK_TOP_LAYOUT).v --top-chains $(CHECK_TOP_CHAINS) \
		--log $(CHECKS_BUILD)/scan_shift_top.log

# Static drop split between the levels
ir-split:
	$(PYTHON) scripts/ir_split.py $(CHECK_TILE_RUN)/report.json $(CHECK_TOP_RUN)/report.json

# Antennas by a stricter copy of the kit's deck, both levels side by side
# The kit's deck counts a driver that only a higher metal joins as a diode,
# so it passes gates that hang on lower metal during manufacture. The copy
# is written from the installed kit on every run and never kept.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_BUILD := $(CHECKS_BUILD)/antenna
CHECK_ANTENNA_LEVELS ?= tile:cbc_tile:$(CHECK_TILE_LAYOUT).gds top:cbc_top:$(CHECK_TOP_LAYOUT).gds

antenna-strict:
	@mkdir -p $(ANTENNA_BUILD)
	@test -f $(ANTENNA_DECKS)/antenna.drc || { echo "FAIL antenna strict: missing $(ANTENNA_DECKS)/antenna.drc"; exit 1; }
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_BUILD)/strict.drc
# A kit deck that no longer matches the edits would run unchanged, so each edit is looked for.
	@grep -q "put('has_diode', 0)" $(ANTENNA_BUILD)/strict.drc \
		&& grep -q '"d" => diode, var =>' $(ANTENNA_BUILD)/strict.drc \
		&& grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_BUILD)/strict.drc \
		&& grep -q "^script_dir = '$(ANTENNA_DECKS)'" $(ANTENNA_BUILD)/strict.drc \
		|| { echo "FAIL antenna strict: the kit's antenna.drc no longer takes the stricter edits"; exit 1; }
# KLayout takes a relative report path from the layout's folder and exits 0
# when it cannot write there, so the report path is absolute and only a
# fresh report counts.
	@failed=0; runs=; reports=; for entry in $(CHECK_ANTENNA_LEVELS); do \
		level=$${entry%%:*}; rest=$${entry#*:}; cell=$${rest%%:*}; gds=$${rest#*:}; \
		report=$(abspath $(ANTENNA_BUILD))/$$level.lyrdb; rm -f $$report; \
		if [ ! -f $$gds ]; then echo "FAIL antenna strict $$level: missing $$gds"; failed=1; continue; fi; \
		klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$$gds -rd topcell=$$cell -rd report=$$report \
			-rd threads=$(THREADS) > $(ANTENNA_BUILD)/$$level.log 2>&1 & \
		runs="$$runs $$level:$$!"; reports="$$reports --report $$level $$cell $$report"; \
	done; \
	for run in $$runs; do \
		wait $${run#*:} || { failed=1; echo "FAIL antenna strict $${run%%:*}: KLayout exit $$?, log $(ANTENNA_BUILD)/$${run%%:*}.log"; }; \
	done; \
	if [ -n "$$reports" ]; then $(PYTHON) scripts/check_antenna.py $$reports || failed=1; fi; \
	exit $$failed

.DEFAULT_GOAL := $(checks_default_goal)
