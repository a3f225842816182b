# cbc_tile synthesis, floorplan and placement, and the top's synthesis

include tools/tools.mk

tile_default_goal := $(.DEFAULT_GOAL)

TILE_BUILD := build/tile
TILE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/cbc_tile.sdc
TILE_NETLIST := $(TILE_BUILD)/cbc_tile.synth.v

TOP_SYNTH_BUILD := build/synth_top
TOP_SYNTH_RTL = $(TILE_RTL) $(sort $(wildcard rtl/top/*.sv))
TOP_SYNTH_SDC := constraints/cbc_top.sdc

# Stamps
# A stamp holds the sha256 of a stage's inputs and the tool's version. It
# is rewritten only when that changes, so a file that is touched or built
# again with the same content runs nothing after it.
define tile_stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo '$3'; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

define tile_stage
	TILE_BUILD=$(TILE_BUILD) TILE_NETLIST=$(TILE_NETLIST) $(PNR_RUN) flow/tile/$1.tcl \
		> $(TILE_BUILD)/$1.log 2>&1 || { tail -n 40 $(TILE_BUILD)/$1.log; exit 1; }
endef

.PHONY: FORCE tile-synth tile-equiv tile-floorplan tile-place tile-check top-synth
FORCE:

# Synthesis
$(TILE_BUILD)/synth.sha: FORCE
	$(if $(filter %/cbc_tile.sv,$(TILE_RTL)),,$(error no cbc_tile.sv among the tile sources))
	$(call tile_stamp,$@,$(TILE_RTL) tools/synth_tile.tcl $(TILE_SDC),$(SYNTH_VERSION))

$(TILE_NETLIST): $(TILE_BUILD)/synth.sha
	$(SYNTH_TILE) $(TILE_BUILD) $(TILE_RTL) > $(TILE_BUILD)/synth.log 2>&1 \
		|| { tail -n 40 $(TILE_BUILD)/synth.log; exit 1; }

tile-synth: $(TILE_NETLIST)

# Equivalence of the synthesized netlist with the RTL
$(TILE_BUILD)/equiv.sha: $(TILE_NETLIST) FORCE
	$(call tile_stamp,$@,$(TILE_NETLIST) $(TILE_RTL) tools/equiv_tile.sh,$(EQUIV_VERSION))

$(TILE_BUILD)/equiv/passed: $(TILE_BUILD)/equiv.sha
	$(EQUIV_TILE) $(TILE_NETLIST) $(TILE_BUILD)/equiv $(TILE_RTL) > $(TILE_BUILD)/equiv.log 2>&1 \
		|| { tail -n 20 $(TILE_BUILD)/equiv.log; exit 1; }
	touch $@

tile-equiv: $(TILE_BUILD)/equiv/passed

# Floorplan, scan flip-flops and power grid
$(TILE_BUILD)/floorplan.sha: $(TILE_NETLIST) FORCE
	$(call tile_stamp,$@,$(TILE_NETLIST) flow/tile/floorplan.tcl,$(PNR_VERSION))

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.sha
	$(call tile_stage,floorplan)

$(TILE_BUILD)/scan.sha: $(TILE_BUILD)/floorplan.odb FORCE
	$(call tile_stamp,$@,$(TILE_BUILD)/floorplan.sha flow/tile/scan.tcl,$(PNR_VERSION))

$(TILE_BUILD)/scan.odb: $(TILE_BUILD)/scan.sha
	$(call tile_stage,scan)

$(TILE_BUILD)/pdn.sha: $(TILE_BUILD)/scan.odb FORCE
	$(call tile_stamp,$@,$(TILE_BUILD)/scan.sha flow/tile/pdn.tcl,$(PNR_VERSION))

$(TILE_BUILD)/pdn.odb: $(TILE_BUILD)/pdn.sha
	$(call tile_stage,pdn)

tile-floorplan: $(TILE_BUILD)/pdn.odb

# Placement
$(TILE_BUILD)/place.sha: $(TILE_BUILD)/pdn.odb FORCE
	$(call tile_stamp,$@,$(TILE_BUILD)/pdn.sha flow/tile/place.tcl $(TILE_SDC),$(PNR_VERSION))

$(TILE_BUILD)/placed.odb $(TILE_BUILD)/placed.def &: $(TILE_BUILD)/place.sha
	$(call tile_stage,place)

# The router's database is not readable by OpenROAD, so the picture is
# drawn from the DEF.
$(TILE_BUILD)/picture.sha: $(TILE_BUILD)/placed.def FORCE
	$(call tile_stamp,$@,$(TILE_BUILD)/placed.def flow/tile/picture.tcl,)

$(TILE_BUILD)/placed.png: $(TILE_BUILD)/picture.sha
	QT_QPA_PLATFORM=offscreen TILE_BUILD=$(TILE_BUILD) openroad -exit -no_init \
		-threads $(THREADS) flow/tile/picture.tcl > $(TILE_BUILD)/picture.log 2>&1 \
		|| { tail -n 20 $(TILE_BUILD)/picture.log; exit 1; }

tile-place: $(TILE_BUILD)/placed.def $(TILE_BUILD)/placed.png

tile-check: $(TILE_BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(TILE_BUILD)/placed.def --flow flow/tile

# Top synthesis, with the tiles as black boxes
$(TOP_SYNTH_BUILD)/synth.sha: FORCE
	$(if $(filter %/cbc_top.sv,$(TOP_SYNTH_RTL)),,$(error no cbc_top.sv among the top sources))
	$(call tile_stamp,$@,$(TOP_SYNTH_RTL) tools/synth_top.tcl $(TOP_SYNTH_SDC),$(SYNTH_VERSION))

$(TOP_SYNTH_BUILD)/cbc_top.synth.v: $(TOP_SYNTH_BUILD)/synth.sha
	$(SYNTH_TOP) $(TOP_SYNTH_BUILD) $(TOP_SYNTH_RTL) > $(TOP_SYNTH_BUILD)/synth.log 2>&1 \
		|| { tail -n 40 $(TOP_SYNTH_BUILD)/synth.log; exit 1; }

top-synth: $(TOP_SYNTH_BUILD)/cbc_top.synth.v

.DEFAULT_GOAL := $(tile_default_goal)
