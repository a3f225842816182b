# cbc_top: tile abstract, floorplan, scan flip-flops, power grid and placement

include tools/tools.mk

TOP_RESULTS := build/top
TOP_NETLIST ?= build/synth_top/cbc_top.synth.v
TOP_SDC ?= constraints/cbc_top.sdc
TILE_PLACED_DEF ?= build/tile/placed.def
TILE_SDC ?= constraints/cbc_tile.sdc
TILE_LEF ?= $(TOP_RESULTS)/cbc_tile.lef
TILE_CORNERS ?= slow typ fast

TOP_ENV = TOP_RESULTS=$(TOP_RESULTS) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
	TILE_LEF=$(TILE_LEF) TILE_DEF=$(TILE_PLACED_DEF) TILE_SDC=$(TILE_SDC)

# Stamps
# A stamp holds the sha256 of a stage's inputs and the router's version, and
# is rewritten only when that changes. A stage whose inputs were rebuilt
# with the same content therefore does not run again.
define top_stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo '$3'; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# $(call top_stage,SCRIPT,LOG,EXTRA_ENV)
define top_stage
	$(TOP_ENV) $3 $(PNR_RUN) flow/top/$1.tcl > $(TOP_RESULTS)/$2.log 2>&1 \
		|| { tail -n 40 $(TOP_RESULTS)/$2.log; exit 1; }
endef

.PHONY: FORCE top-abstract top-floorplan top-place top-check
FORCE:

# Tile abstract and timing views, one mode and corner a session
$(TOP_RESULTS)/abstract.sha: $(TILE_PLACED_DEF) FORCE
	$(call top_stamp,$@,$(TILE_PLACED_DEF) flow/top/abstract.tcl,$(PNR_VERSION))

$(TOP_RESULTS)/cbc_tile.lef: $(TOP_RESULTS)/abstract.sha
	$(call top_stage,abstract,abstract)

$(TOP_RESULTS)/views.sha: $(TILE_PLACED_DEF) FORCE
	$(call top_stamp,$@,$(TILE_PLACED_DEF) $(TILE_SDC) flow/top/timing_view.tcl,$(PNR_VERSION))

$(TOP_RESULTS)/cbc_tile_func_%.lib: $(TOP_RESULTS)/views.sha
	$(call top_stage,timing_view,timing_view_func_$*,MODE=func CORNER=$*)

$(TOP_RESULTS)/cbc_tile_shift_%.lib: $(TOP_RESULTS)/views.sha
	$(call top_stage,timing_view,timing_view_shift_$*,MODE=shift CORNER=$*)

TILE_VIEWS := $(foreach corner,$(TILE_CORNERS),$(foreach mode,func shift,$(TOP_RESULTS)/cbc_tile_$(mode)_$(corner).lib))

top-abstract: $(TILE_LEF) $(TILE_VIEWS)

# Floorplan, scan flip-flops and power grid
$(TOP_RESULTS)/floorplan.sha: $(TOP_NETLIST) $(TILE_LEF) FORCE
	$(call top_stamp,$@,$(TOP_NETLIST) $(TILE_LEF) flow/top/floorplan.tcl flow/top/libraries.tcl,$(PNR_VERSION))

$(TOP_RESULTS)/floorplan.odb: $(TOP_RESULTS)/floorplan.sha
	$(call top_stage,floorplan,floorplan)

$(TOP_RESULTS)/scan.sha: $(TOP_RESULTS)/floorplan.odb FORCE
	$(call top_stamp,$@,$(TOP_RESULTS)/floorplan.sha flow/top/scan.tcl,$(PNR_VERSION))

$(TOP_RESULTS)/scan.odb: $(TOP_RESULTS)/scan.sha
	$(call top_stage,scan,scan)

$(TOP_RESULTS)/pdn.sha: $(TOP_RESULTS)/scan.odb FORCE
	$(call top_stamp,$@,$(TOP_RESULTS)/scan.sha flow/top/pdn.tcl,$(PNR_VERSION))

$(TOP_RESULTS)/pdn.odb: $(TOP_RESULTS)/pdn.sha
	$(call top_stage,pdn,pdn)

top-floorplan: $(TOP_RESULTS)/pdn.odb

# Placement, timed with the tile's views where they exist
$(TOP_RESULTS)/place.sha: $(TOP_RESULTS)/pdn.odb $(TILE_VIEWS) FORCE
	$(call top_stamp,$@,$(TOP_RESULTS)/pdn.sha $(TILE_VIEWS) $(TOP_SDC) flow/top/place.tcl,$(PNR_VERSION))

$(TOP_RESULTS)/placed.odb $(TOP_RESULTS)/placed.def &: $(TOP_RESULTS)/place.sha
	$(call top_stage,place,place)

# The router's database is not readable by OpenROAD, so the picture is
# drawn from the DEF.
$(TOP_RESULTS)/picture.sha: $(TOP_RESULTS)/placed.def FORCE
	$(call top_stamp,$@,$(TOP_RESULTS)/placed.def $(TILE_LEF) flow/top/picture.tcl,)

$(TOP_RESULTS)/placed.png: $(TOP_RESULTS)/picture.sha
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_LEF) PICTURE_DEF=$(TOP_RESULTS)/placed.def \
		PICTURE_PNG=$@ openroad -exit -no_init -threads $(THREADS) flow/top/picture.tcl \
		> $(TOP_RESULTS)/picture.log 2>&1 || { tail -n 20 $(TOP_RESULTS)/picture.log; exit 1; }

top-place: $(TOP_RESULTS)/placed.def $(TOP_RESULTS)/placed.png

top-check: $(TOP_RESULTS)/placed.def
	python3 scripts/check_floorplan_top.py $(TOP_RESULTS)/placed.def --tile-lef $(TILE_LEF)
