# Release 1.1: the DAC safe word as a functional ECO on release 1.0's routed block
#
# The patches in eco/dac_safe/ apply to a copy of the RTL, bench, model and
# scenarios under build/. The copy is synthesized, the netlist difference is
# applied to release 1.0's routed database, and the result is finished as
# release 1.0's layout is.

include tools/tools.mk
include flow/stamp.mk

eco_default_goal := $(.DEFAULT_GOAL)

ECO_NAME := dac_safe
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_BUILD := build/eco_$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_RESULTS := build/top_$(ECO_NAME)
ECO_COPIED := rtl tb model tests/cases
ECO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: FORCE eco-src eco-synth eco-route eco-gds
FORCE:

# Patched copy of the sources
ECO_ORIGINALS = $(shell git ls-files $(ECO_COPIED))

$(ECO_BUILD)/src.sha: FORCE
	$(if $(ECO_PATCHES),,$(error no patches in eco/$(ECO_NAME)))
	$(call stamp,$@,$(ECO_ORIGINALS) $(ECO_PATCHES),)

$(ECO_SRC)/.applied: $(ECO_BUILD)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_ORIGINALS) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/.applied

# Synthesis of the patched RTL, with release 1.0's script
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/tile/*.sv)) \
	$(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))

$(ECO_SYNTH)/synth.sha: $(ECO_SRC)/.applied FORCE
	$(call stamp,$@,$(ECO_RTL) tools/synth_top.tcl $(TOP_SYNTH_SDC),$(SYNTH_VERSION))

$(ECO_SYNTH)/cbc_top.synth.v: $(ECO_SYNTH)/synth.sha
	$(SYNTH_TOP) $(ECO_SYNTH) $(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1 \
		|| { tail -n 40 $(ECO_SYNTH)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH)/cbc_top.synth.v

# Netlist difference
# The gather's word output registers and the bridge's response word take
# new data cones. Every other register must keep its function, which the
# script checks.
ECO_CHANGED := u_dac_gather.dac_word* u_bridge.response_word*
ECO_LEFS := $(ECO_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(ECO_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(TILE_LEF)
ECO_LIBERTY := $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_RESULTS)/edits.sha: $(ECO_SYNTH)/cbc_top.synth.v $(TOP_NETLIST) $(TOP_RESULTS)/final.v FORCE
	$(call stamp,$@,$(TOP_NETLIST) $(ECO_SYNTH)/cbc_top.synth.v $(TOP_RESULTS)/final.v $(TILE_LEF) \
		scripts/eco_cones.py,$(ECO_CHANGED))

$(ECO_RESULTS)/edits.txt: $(ECO_RESULTS)/edits.sha
	python3 scripts/eco_cones.py --old $(TOP_NETLIST) --new $(ECO_SYNTH)/cbc_top.synth.v \
		--routed $(TOP_RESULTS)/final.v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
		--changed $(ECO_CHANGED) --out $@

# The layout scripts take the tile's views from the results folder.
ECO_TILE_VIEWS := $(foreach corner,$(TILE_CORNERS),$(foreach mode,func shift,$(ECO_RESULTS)/cbc_tile_$(mode)_$(corner).lib))

$(ECO_RESULTS)/cbc_tile_%.lib: $(TOP_RESULTS)/cbc_tile_%.lib FORCE
	@mkdir -p $(ECO_RESULTS)
	@cmp -s $< $@ || cp $< $@

# ECO on the routed database, then fill and the final database as for 1.0
$(ECO_RESULTS)/eco.sha: $(ECO_RESULTS)/edits.txt $(TOP_RESULTS)/routed.odb $(ECO_TILE_VIEWS) FORCE
	$(call stamp,$@,$(ECO_RESULTS)/edits.txt $(TOP_RESULTS)/detail.sha $(ECO_TILE_VIEWS) $(TOP_SDC) \
		flow/top/eco_dac_safe.tcl,$(PNR_VERSION) $(TOP_CORNERS))

$(ECO_RESULTS)/routed.odb $(ECO_RESULTS)/routed.def $(ECO_RESULTS)/scan_chains.txt &: $(ECO_RESULTS)/eco.sha
	TOP_RESULTS=$(ECO_RESULTS) RELEASE_RESULTS=$(TOP_RESULTS) TOP_SDC=$(TOP_SDC) \
		ECO_EDITS=$(ECO_RESULTS)/edits.txt CORNERS="$(TOP_CORNERS)" $(PNR_RUN) flow/top/eco_dac_safe.tcl \
		> $(ECO_RESULTS)/eco.log 2>&1 || { tail -n 40 $(ECO_RESULTS)/eco.log; exit 1; }

$(ECO_RESULTS)/final.sha: $(ECO_RESULTS)/routed.odb FORCE
	$(call stamp,$@,$(ECO_RESULTS)/eco.sha flow/top/finish.tcl flow/top/reports.tcl,$(PNR_VERSION))

$(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v &: $(ECO_RESULTS)/final.sha
	TOP_RESULTS=$(ECO_RESULTS) TOP_SDC=$(TOP_SDC) CORNERS="$(TOP_CORNERS)" $(PNR_RUN) flow/top/finish.tcl \
		> $(ECO_RESULTS)/finish.log 2>&1 || { tail -n 40 $(ECO_RESULTS)/finish.log; exit 1; }

$(ECO_RESULTS)/routed.png: $(ECO_RESULTS)/final.def
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_LEF) PICTURE_DEF=$(ECO_RESULTS)/final.def \
		PICTURE_PNG=$@ openroad -exit -no_init -threads $(THREADS) flow/top/picture.tcl \
		> $(ECO_RESULTS)/picture_routed.log 2>&1 || { tail -n 20 $(ECO_RESULTS)/picture_routed.log; exit 1; }

# The changed area, new cells in red
$(ECO_RESULTS)/eco_area.png: $(ECO_RESULTS)/final.def flow/top/picture_eco.py
	klayout -zz -r flow/top/picture_eco.py -rd def_file=$(ECO_RESULTS)/final.def \
		-rd cells=$(ECO_RESULTS)/reports/eco_cells.txt -rd lefs="$(ECO_LEFS)" -rd out_file=$@ \
		> $(ECO_RESULTS)/picture_eco.log 2>&1 || { tail -n 20 $(ECO_RESULTS)/picture_eco.log; exit 1; }

# Nets whose wires differ from 1.0's
$(ECO_RESULTS)/nets_rerouted.txt: $(ECO_RESULTS)/final.def scripts/eco_nets.py
	python3 scripts/eco_nets.py $(TOP_RESULTS)/final.def $(ECO_RESULTS)/final.def \
		--changed $(ECO_RESULTS)/reports/eco_nets_changed.txt --out $@

eco-route: $(ECO_RESULTS)/final.def $(ECO_RESULTS)/routed.png $(ECO_RESULTS)/eco_area.png $(ECO_RESULTS)/nets_rerouted.txt

# GDS as for 1.0
$(ECO_RESULTS)/gds.sha: $(ECO_RESULTS)/final.def $(TILE_GDS) FORCE
	$(call stamp,$@,$(ECO_RESULTS)/final.def $(TILE_LEF) $(TILE_GDS) flow/top/gds.py,$(shell klayout -v))

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/gds.sha
	klayout -zz -r flow/top/gds.py -rd def_file=$(ECO_RESULTS)/final.def -rd out_file=$@ \
		-rd block_lefs="$(TILE_LEF)" -rd cell_gds="$(CELL_GDS) $(SRAM_GDS) $(TILE_GDS)" \
		> $(ECO_RESULTS)/gds.log 2>&1 || { tail -n 20 $(ECO_RESULTS)/gds.log; exit 1; }

eco-gds: $(ECO_RESULTS)/final.gds

# The project's own checks on the ECO's layout, as on 1.0's: the sign-off
# checks with the ECO's run, layout, chains and sources, the floorplan check
# on the routed DEF before fill, TopMetal2 spacing, and the swept cells
# against the [frozen] list. Every step runs.
ECO_SIGNOFF_RUN := build/signoff/top_$(ECO_NAME)_full
ECO_CHECK_VARS = CHECK_TOP_RUN=$(ECO_SIGNOFF_RUN) CHECK_TOP_LAYOUT=$(ECO_RESULTS)/final \
	CHECK_TOP_CHAINS=$(ECO_RESULTS)/scan_chains.txt CHECK_RTL_DIR=$(ECO_SRC)/rtl \
	BENCH_RTL_DIR=$(ECO_SRC)/rtl BENCH_TB_DIR=$(ECO_SRC)/tb CHECKS_BUILD=build/checks_$(ECO_NAME) \
	BENCH_RANDOM_BUILD=build/bench_random_$(ECO_NAME)

.PHONY: eco-checks eco-frozen-list
eco-frozen-list: $(ECO_RESULTS)/routed.odb
	python3 scripts/eco_frozen.py --record $(ECO_RESULTS)/reports/eco_cells.txt --config signoff/cbc_top_$(ECO_NAME).toml

eco-checks: eco-gds
	@status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-checks $(ECO_CHECK_VARS) || status=1; \
	python3 scripts/check_floorplan_top.py $(ECO_RESULTS)/routed.def --tile-lef $(TILE_LEF) || status=1; \
	python3 scripts/check_tm2_spacing.py $(ECO_RESULTS)/final.gds || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-frozen-list || status=1; \
	exit $$status

# The patched model's self-test and scenarios, then the ECO's sign-off
# groups that need only the sources, from the checkout
.PHONY: eco-function
eco-function: eco-src
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model
	rm -rf $(ECO_BUILD)/cases && mkdir -p $(ECO_BUILD)/cases
	cd $(ECO_SRC) && python3 model/gen_cases.py --output $(abspath $(ECO_BUILD))/cases > /dev/null
	diff -r $(ECO_BUILD)/cases $(ECO_SRC)/tests/cases
	$(SIGNOFF) run signoff/cbc_top_$(ECO_NAME).toml --only lock,design,bench --out build/signoff/function_$(ECO_NAME)

.DEFAULT_GOAL := $(eco_default_goal)
