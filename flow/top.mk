# cbc_top: floorplan, scan, placement, clock tree, routing and GDS

include tools/tools.mk
include flow/stamp.mk

TOP_RESULTS := build/top
TOP_NETLIST ?= build/synth_top/cbc_top.synth.v
TOP_SDC ?= constraints/cbc_top.sdc
TILE_RESULTS ?= build/tile
TILE_SDC ?= constraints/cbc_tile.sdc
TILE_CORNERS ?= slow typ fast
TOP_CORNERS ?= slow fast
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_GDS = $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
CELL_GDS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# Tile views
# The top is built on the routed tile's own LEF, Liberty and GDS, which
# flow/tile.mk makes first. The tile's Liberty of a corner serves both
# modes, since the tile writes one view a corner. (Deciding this from the
# files present when make starts left a clean build on the placed tile's
# abstract, whose GDS merge then had no tile to take.)
TILE_LEF := $(TILE_RESULTS)/cbc_tile.lef
TILE_GDS := $(TILE_RESULTS)/final.gds

TOP_ENV = TOP_RESULTS=$(TOP_RESULTS) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
	TILE_LEF=$(TILE_LEF) TILE_SDC=$(TILE_SDC)

# $(call top_stage,SCRIPT,LOG,EXTRA_ENV)
define top_stage
	$(TOP_ENV) $3 $(PNR_RUN) flow/top/$1.tcl > $(TOP_RESULTS)/$2.log 2>&1 \
		|| { tail -n 40 $(TOP_RESULTS)/$2.log; exit 1; }
endef

.PHONY: FORCE top-abstract top-floorplan top-place top-cts top-route top-gds top-check top-outline-check \
	top-tm2
FORCE:

TILE_VIEWS := $(foreach corner,$(TILE_CORNERS),$(foreach mode,func shift,$(TOP_RESULTS)/cbc_tile_$(mode)_$(corner).lib))

# Views of the routed tile, copied only when their content changes
$(TOP_RESULTS)/cbc_tile_func_%.lib: $(TILE_RESULTS)/cbc_tile_%.lib FORCE
	@mkdir -p $(TOP_RESULTS)
	@cmp -s $< $@ || cp $< $@

$(TOP_RESULTS)/cbc_tile_shift_%.lib: $(TILE_RESULTS)/cbc_tile_%.lib FORCE
	@mkdir -p $(TOP_RESULTS)
	@cmp -s $< $@ || cp $< $@

top-abstract: $(TILE_LEF) $(TILE_VIEWS)

# Floorplan, scan flip-flops and power grid
$(TOP_RESULTS)/floorplan.sha: $(TOP_NETLIST) $(TILE_LEF) FORCE
	$(call stamp,$@,$(TOP_NETLIST) $(TILE_LEF) flow/top/floorplan.tcl flow/top/libraries.tcl,$(PNR_VERSION))

$(TOP_RESULTS)/floorplan.odb: $(TOP_RESULTS)/floorplan.sha
	$(call top_stage,floorplan,floorplan)

$(TOP_RESULTS)/scan.sha: $(TOP_RESULTS)/floorplan.odb FORCE
	$(call stamp,$@,$(TOP_RESULTS)/floorplan.sha flow/top/scan.tcl,$(PNR_VERSION))

$(TOP_RESULTS)/scan.odb: $(TOP_RESULTS)/scan.sha
	$(call top_stage,scan,scan)

$(TOP_RESULTS)/pdn.sha: $(TOP_RESULTS)/scan.odb FORCE
	$(call stamp,$@,$(TOP_RESULTS)/scan.sha flow/top/pdn.tcl,$(PNR_VERSION))

$(TOP_RESULTS)/pdn.odb: $(TOP_RESULTS)/pdn.sha
	$(call top_stage,pdn,pdn)

top-floorplan: $(TOP_RESULTS)/pdn.odb

# Placement, timed with the tile's views
$(TOP_RESULTS)/place.sha: $(TOP_RESULTS)/pdn.odb $(TILE_VIEWS) FORCE
	$(call stamp,$@,$(TOP_RESULTS)/pdn.sha $(TILE_VIEWS) $(TOP_SDC) flow/top/place.tcl,$(PNR_VERSION))

$(TOP_RESULTS)/placed.odb $(TOP_RESULTS)/placed.def &: $(TOP_RESULTS)/place.sha
	$(call top_stage,place,place)

# Scan chains stitched by location
$(TOP_RESULTS)/stitch.sha: $(TOP_RESULTS)/placed.odb FORCE
	$(call stamp,$@,$(TOP_RESULTS)/place.sha flow/top/stitch.tcl,$(PNR_VERSION))

$(TOP_RESULTS)/stitched.odb $(TOP_RESULTS)/scan_chains.txt &: $(TOP_RESULTS)/stitch.sha
	$(call top_stage,stitch,stitch)

# The router's database is not readable by OpenROAD, so the picture is
# drawn from the DEF.
$(TOP_RESULTS)/picture.sha: $(TOP_RESULTS)/placed.def FORCE
	$(call stamp,$@,$(TOP_RESULTS)/placed.def $(TILE_LEF) flow/top/picture.tcl,)

$(TOP_RESULTS)/placed.png: $(TOP_RESULTS)/picture.sha
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_LEF) PICTURE_DEF=$(TOP_RESULTS)/placed.def \
		PICTURE_PNG=$@ openroad -exit -no_init -threads $(THREADS) flow/top/picture.tcl \
		> $(TOP_RESULTS)/picture.log 2>&1 || { tail -n 20 $(TOP_RESULTS)/picture.log; exit 1; }

top-place: $(TOP_RESULTS)/stitched.odb $(TOP_RESULTS)/placed.png

# Clock trees and repair at both corners
$(TOP_RESULTS)/cts.sha: $(TOP_RESULTS)/stitched.odb FORCE
	$(call stamp,$@,$(TOP_RESULTS)/stitch.sha flow/top/cts.tcl flow/top/reports.tcl,$(PNR_VERSION) $(TOP_CORNERS))

$(TOP_RESULTS)/cts.odb: $(TOP_RESULTS)/cts.sha
	$(call top_stage,cts,cts,CORNERS="$(TOP_CORNERS)")

top-cts: $(TOP_RESULTS)/cts.odb

# Global and detailed route, fill and the final database
$(TOP_RESULTS)/global.sha: $(TOP_RESULTS)/cts.odb FORCE
	$(call stamp,$@,$(TOP_RESULTS)/cts.sha flow/top/route_global.tcl flow/top/reports.tcl,$(PNR_VERSION))

$(TOP_RESULTS)/global.odb: $(TOP_RESULTS)/global.sha
	$(call top_stage,route_global,route_global,CORNERS="$(TOP_CORNERS)")

$(TOP_RESULTS)/detail.sha: $(TOP_RESULTS)/global.odb FORCE
	$(call stamp,$@,$(TOP_RESULTS)/global.sha flow/top/route_detail.tcl,$(PNR_VERSION))

$(TOP_RESULTS)/routed.odb: $(TOP_RESULTS)/detail.sha
	$(call top_stage,route_detail,route_detail,CORNERS="$(TOP_CORNERS)")

$(TOP_RESULTS)/final.sha: $(TOP_RESULTS)/routed.odb FORCE
	$(call stamp,$@,$(TOP_RESULTS)/detail.sha flow/top/finish.tcl flow/top/reports.tcl,$(PNR_VERSION))

$(TOP_RESULTS)/final.odb $(TOP_RESULTS)/final.def $(TOP_RESULTS)/final.v &: $(TOP_RESULTS)/final.sha
	$(call top_stage,finish,finish,CORNERS="$(TOP_CORNERS)")

$(TOP_RESULTS)/routed.png: $(TOP_RESULTS)/final.def
	QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_LEF) PICTURE_DEF=$(TOP_RESULTS)/final.def \
		PICTURE_PNG=$@ openroad -exit -no_init -threads $(THREADS) flow/top/picture.tcl \
		> $(TOP_RESULTS)/picture_routed.log 2>&1 || { tail -n 20 $(TOP_RESULTS)/picture_routed.log; exit 1; }

top-route: $(TOP_RESULTS)/final.def $(TOP_RESULTS)/routed.png

# GDS: the routed DEF with the kit's cells, the SRAM and the routed tile
$(TOP_RESULTS)/gds.sha: $(TOP_RESULTS)/final.def $(TILE_GDS) FORCE
	$(call stamp,$@,$(TOP_RESULTS)/final.def $(TILE_LEF) $(TILE_GDS) flow/top/gds.py,$(shell klayout -v))

$(TOP_RESULTS)/final.gds: $(TOP_RESULTS)/gds.sha
	klayout -zz -r flow/top/gds.py -rd def_file=$(TOP_RESULTS)/final.def -rd out_file=$@ \
		-rd block_lefs="$(TILE_LEF)" -rd cell_gds="$(CELL_GDS) $(SRAM_GDS) $(TILE_GDS)" \
		> $(TOP_RESULTS)/gds.log 2>&1 || { tail -n 20 $(TOP_RESULTS)/gds.log; exit 1; }

top-gds: $(TOP_RESULTS)/final.gds

# Checks of the placed and the final layout
top-check: $(TOP_RESULTS)/placed.def
	python3 scripts/check_floorplan_top.py $(TOP_RESULTS)/placed.def --tile-lef $(TILE_LEF)

# The outline, macros, rows, notch and pins are all set by the floorplan
# stage, so CI checks them on a floorplan made from the placed tile's
# abstract, which has the routed tile's outline and pins.
TOP_OUTLINE := build/top_outline
TILE_PLACED_LEF := $(TILE_RESULTS)/cbc_tile_placed.lef

top-outline-check: $(TOP_NETLIST) $(TILE_PLACED_LEF)
	@mkdir -p $(TOP_OUTLINE)
	$(TOP_ENV) TOP_RESULTS=$(TOP_OUTLINE) TILE_LEF=$(TILE_PLACED_LEF) $(PNR_RUN) flow/top/floorplan.tcl \
		> $(TOP_OUTLINE)/floorplan.log 2>&1 || { tail -n 40 $(TOP_OUTLINE)/floorplan.log; exit 1; }
	python3 scripts/check_floorplan_top.py $(TOP_OUTLINE)/floorplan.def --tile-lef $(TILE_PLACED_LEF) \
		--stage floorplan

top-tm2: $(TOP_RESULTS)/final.gds
	python3 scripts/check_tm2_spacing.py $(TOP_RESULTS)/final.gds
