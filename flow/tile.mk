# cbc_tile from synthesis to GDS and views, and the top's synthesis

include tools/tools.mk
include flow/stamp.mk

tile_default_goal := $(.DEFAULT_GOAL)

TILE_BUILD := build/tile
TILE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/cbc_tile.sdc
TILE_NETLIST := $(TILE_BUILD)/cbc_tile.synth.v

TOP_SYNTH_BUILD := build/synth_top
TOP_SYNTH_RTL = $(TILE_RTL) $(sort $(wildcard rtl/top/*.sv))
TOP_SYNTH_SDC := constraints/cbc_top.sdc

define tile_stage
	TILE_BUILD=$(TILE_BUILD) TILE_NETLIST=$(TILE_NETLIST) $(PNR_RUN) flow/tile/$1.tcl \
		> $(TILE_BUILD)/$1.log 2>&1 || { tail -n 40 $(TILE_BUILD)/$1.log; exit 1; }
endef

.PHONY: FORCE tile-synth tile-equiv tile-floorplan tile-place tile-check tile-stitch tile-cts \
	tile-route tile-gds tile-views tile-final tile-equiv-final tile-signoff tile-signoff-timing \
	top-synth
FORCE:

# Synthesis
$(TILE_BUILD)/synth.sha: FORCE
	$(if $(filter %/cbc_tile.sv,$(TILE_RTL)),,$(error no cbc_tile.sv among the tile sources))
	$(call stamp,$@,$(TILE_RTL) tools/synth_tile.tcl $(TILE_SDC),$(SYNTH_VERSION))

$(TILE_NETLIST): $(TILE_BUILD)/synth.sha
	$(SYNTH_TILE) $(TILE_BUILD) $(TILE_RTL) > $(TILE_BUILD)/synth.log 2>&1 \
		|| { tail -n 40 $(TILE_BUILD)/synth.log; exit 1; }

tile-synth: $(TILE_NETLIST)

# Equivalence of the synthesized netlist with the RTL
$(TILE_BUILD)/equiv.sha: $(TILE_NETLIST) FORCE
	$(call stamp,$@,$(TILE_NETLIST) $(TILE_RTL) tools/equiv_tile.sh,$(EQUIV_VERSION))

$(TILE_BUILD)/equiv/passed: $(TILE_BUILD)/equiv.sha
	$(EQUIV_TILE) $(TILE_NETLIST) $(TILE_BUILD)/equiv $(TILE_RTL) > $(TILE_BUILD)/equiv.log 2>&1 \
		|| { tail -n 20 $(TILE_BUILD)/equiv.log; exit 1; }
	touch $@

tile-equiv: $(TILE_BUILD)/equiv/passed

# The same for the routed netlist
$(TILE_BUILD)/equiv_final.sha: $(TILE_BUILD)/final.v FORCE
	$(call stamp,$@,$(TILE_BUILD)/final.v $(TILE_RTL) tools/equiv_tile.sh,$(EQUIV_VERSION))

$(TILE_BUILD)/equiv_final/passed: $(TILE_BUILD)/equiv_final.sha
	$(EQUIV_TILE) $(TILE_BUILD)/final.v $(TILE_BUILD)/equiv_final $(TILE_RTL) \
		> $(TILE_BUILD)/equiv_final.log 2>&1 || { tail -n 20 $(TILE_BUILD)/equiv_final.log; exit 1; }
	touch $@

tile-equiv-final: $(TILE_BUILD)/equiv_final/passed

# Floorplan, scan flip-flops and power grid
$(TILE_BUILD)/floorplan.sha: $(TILE_NETLIST) FORCE
	$(call stamp,$@,$(TILE_NETLIST) flow/tile/floorplan.tcl,$(PNR_VERSION))

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.sha
	$(call tile_stage,floorplan)

$(TILE_BUILD)/scan.sha: $(TILE_BUILD)/floorplan.odb FORCE
	$(call stamp,$@,$(TILE_BUILD)/floorplan.sha flow/tile/scan.tcl,$(PNR_VERSION))

$(TILE_BUILD)/scan.odb: $(TILE_BUILD)/scan.sha
	$(call tile_stage,scan)

$(TILE_BUILD)/pdn.sha: $(TILE_BUILD)/scan.odb FORCE
	$(call stamp,$@,$(TILE_BUILD)/scan.sha flow/tile/pdn.tcl,$(PNR_VERSION))

$(TILE_BUILD)/pdn.odb: $(TILE_BUILD)/pdn.sha
	$(call tile_stage,pdn)

tile-floorplan: $(TILE_BUILD)/pdn.odb

# Global placement
$(TILE_BUILD)/place.sha: $(TILE_BUILD)/pdn.odb FORCE
	$(call stamp,$@,$(TILE_BUILD)/pdn.sha flow/tile/place.tcl $(TILE_SDC),$(PNR_VERSION))

$(TILE_BUILD)/placed.odb $(TILE_BUILD)/placed.def &: $(TILE_BUILD)/place.sha
	$(call tile_stage,place)

# Pictures
# The router's database is not readable by OpenROAD, so each picture is
# drawn from a DEF.
$(TILE_BUILD)/picture_%.sha: $(TILE_BUILD)/%.def FORCE
	$(call stamp,$@,$(TILE_BUILD)/$*.def flow/tile/picture.tcl,)

$(TILE_BUILD)/%.png: $(TILE_BUILD)/picture_%.sha
	QT_QPA_PLATFORM=offscreen TILE_BUILD=$(TILE_BUILD) TILE_PICTURE=$* openroad -exit -no_init \
		-threads $(THREADS) flow/tile/picture.tcl > $(TILE_BUILD)/picture_$*.log 2>&1 \
		|| { tail -n 20 $(TILE_BUILD)/picture_$*.log; exit 1; }

.PRECIOUS: $(TILE_BUILD)/picture_%.sha $(TILE_BUILD)/views_%.sha

tile-place: $(TILE_BUILD)/placed.def $(TILE_BUILD)/placed.png

# Stages after global placement
# Each reads the database of the stage before. The timing stages share
# flow/tile/timing.tcl, and from the clock tree on the constraints source
# the sign-off's port budget helper, so both count into their stamps.
TILE_TIMING := flow/tile/timing.tcl $(TILE_SDC)
TILE_BUDGETS := $(wildcard /opt/signoff/sdc.tcl)

$(TILE_BUILD)/stitch.sha: $(TILE_BUILD)/placed.odb FORCE
	$(call stamp,$@,$(TILE_BUILD)/place.sha flow/tile/stitch.tcl,$(PNR_VERSION))

$(TILE_BUILD)/stitched.odb $(TILE_BUILD)/scan_chains.txt &: $(TILE_BUILD)/stitch.sha
	$(call tile_stage,stitch)

$(TILE_BUILD)/detail.sha: $(TILE_BUILD)/stitched.odb FORCE
	$(call stamp,$@,$(TILE_BUILD)/stitch.sha flow/tile/detail.tcl $(TILE_TIMING),$(PNR_VERSION))

$(TILE_BUILD)/detailed.odb: $(TILE_BUILD)/detail.sha
	$(call tile_stage,detail)

tile-stitch: $(TILE_BUILD)/detailed.odb $(TILE_BUILD)/scan_chains.txt

$(TILE_BUILD)/cts.sha: $(TILE_BUILD)/detailed.odb FORCE
	$(call stamp,$@,$(TILE_BUILD)/detail.sha flow/tile/cts.tcl $(TILE_TIMING) $(TILE_BUDGETS),$(PNR_VERSION))

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.sha
	$(call tile_stage,cts)

tile-cts: $(TILE_BUILD)/cts.odb

$(TILE_BUILD)/route.sha: $(TILE_BUILD)/cts.odb FORCE
	$(call stamp,$@,$(TILE_BUILD)/cts.sha flow/tile/route.tcl $(TILE_TIMING) $(TILE_BUDGETS),$(PNR_VERSION))

$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v &: $(TILE_BUILD)/route.sha
	$(call tile_stage,route)

tile-route: $(TILE_BUILD)/final.def $(TILE_BUILD)/final.png

# GDS, merged with the kit's cell layouts in KLayout
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(TILE_BUILD)/gds.sha: $(TILE_BUILD)/final.def FORCE
	$(call stamp,$@,$(TILE_BUILD)/route.sha flow/tile/gds.py,$(shell $(KLAYOUT_PYTHON) -c \
		'import klayout.db; print(klayout.db.__version__)' 2>/dev/null))

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/gds.sha
	TILE_BUILD=$(TILE_BUILD) $(KLAYOUT_PYTHON) flow/tile/gds.py > $(TILE_BUILD)/gds.log 2>&1 \
		|| { tail -n 20 $(TILE_BUILD)/gds.log; exit 1; }

tile-gds: $(TILE_BUILD)/final.gds

# Views for the top: the LEF abstract, and Liberty of each corner written
# in a session that has only that corner loaded
TILE_CORNERS := slow typ fast

$(TILE_BUILD)/abstract.sha: $(TILE_BUILD)/final.odb FORCE
	$(call stamp,$@,$(TILE_BUILD)/route.sha flow/tile/abstract.tcl,$(PNR_VERSION))

$(TILE_BUILD)/cbc_tile.lef: $(TILE_BUILD)/abstract.sha
	$(call tile_stage,abstract)

$(TILE_BUILD)/abstract_placed.sha: $(TILE_BUILD)/placed.odb FORCE
	$(call stamp,$@,$(TILE_BUILD)/place.sha flow/tile/abstract.tcl,$(PNR_VERSION))

$(TILE_BUILD)/cbc_tile_placed.lef: $(TILE_BUILD)/abstract_placed.sha
	TILE_BUILD=$(TILE_BUILD) TILE_ABSTRACT_STAGE=placed $(PNR_RUN) flow/tile/abstract.tcl \
		> $(TILE_BUILD)/abstract_placed.log 2>&1 || { tail -n 40 $(TILE_BUILD)/abstract_placed.log; exit 1; }

$(TILE_BUILD)/views_%.sha: $(TILE_BUILD)/final.odb FORCE
	$(call stamp,$@,$(TILE_BUILD)/route.sha flow/tile/views.tcl $(TIMING_HOOK) $(TILE_TIMING) $(TILE_BUDGETS),$(PNR_VERSION) $(shell openroad -version 2>/dev/null) $*)

$(TILE_BUILD)/cbc_tile_%.lib: $(TILE_BUILD)/views_%.sha
	TILE_BUILD=$(TILE_BUILD) TILE_CORNER=$* $(PNR_RUN) flow/tile/views.tcl \
		> $(TILE_BUILD)/views_$*.log 2>&1 || { tail -n 40 $(TILE_BUILD)/views_$*.log; exit 1; }

tile-views: $(TILE_BUILD)/cbc_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/cbc_tile_$(corner).lib)

tile-final: tile-route tile-gds tile-views

# Sign-off of the tile, whole or its timing alone between layouts
SIGNOFF ?= signoff

tile-signoff: tile-final
	$(SIGNOFF) run signoff/cbc_tile.toml --out build/signoff/tile_full

tile-signoff-timing: tile-route
	$(SIGNOFF) run signoff/cbc_tile.toml --only slack,electrical,clocks --out build/signoff/tile_timing

tile-check: $(TILE_BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(TILE_BUILD)/placed.def --flow flow/tile

# Top synthesis, with the tiles as black boxes
$(TOP_SYNTH_BUILD)/synth.sha: FORCE
	$(if $(filter %/cbc_top.sv,$(TOP_SYNTH_RTL)),,$(error no cbc_top.sv among the top sources))
	$(call stamp,$@,$(TOP_SYNTH_RTL) tools/synth_top.tcl $(TOP_SYNTH_SDC),$(SYNTH_VERSION))

$(TOP_SYNTH_BUILD)/cbc_top.synth.v: $(TOP_SYNTH_BUILD)/synth.sha
	$(SYNTH_TOP) $(TOP_SYNTH_BUILD) $(TOP_SYNTH_RTL) > $(TOP_SYNTH_BUILD)/synth.log 2>&1 \
		|| { tail -n 40 $(TOP_SYNTH_BUILD)/synth.log; exit 1; }

top-synth: $(TOP_SYNTH_BUILD)/cbc_top.synth.v

.DEFAULT_GOAL := $(tile_default_goal)
