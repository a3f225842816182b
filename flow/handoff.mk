# Hand-off of the signed-off tile and block to the chip, one folder a level

include tools/tools.mk
include flow/stamp.mk

handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF := build/handoff
# Release 1.1 hands over the tile and the block after the DAC safe word ECO.
HANDOFF_BLOCK_RESULTS = $(ECO_RESULTS)
HANDOFF_TILE := $(HANDOFF)/cbc_tile
HANDOFF_TOP := $(HANDOFF)/cbc_top
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
PYTHON ?= python3

.PHONY: FORCE handoff handoff-files handoff-timing
.PRECIOUS: $(HANDOFF_WORK)/tile_constraints_%.sha $(HANDOFF_WORK)/top_constraints_%.sha
FORCE:

# Libraries of each corner
# The cells' Liberty is the copy in the flow scripts' platform, which the
# sign-off reads. The kit's copy under libs.ref is a later revision with
# other tables for some cells, and the block's setup WNS is 73 ps lower on it.
HANDOFF_CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_SRAM_LEF := $(HANDOFF_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

handoff_cells_slow := $(HANDOFF_CELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib
handoff_cells_typ := $(HANDOFF_CELL_LIBERTY)/sg13g2_stdcell_typ_1p20V_25C.lib
handoff_cells_fast := $(HANDOFF_CELL_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib
handoff_sram_slow := $(HANDOFF_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
handoff_sram_typ := $(HANDOFF_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
handoff_sram_fast := $(HANDOFF_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

handoff_tile_liberty_of = $(handoff_cells_$1)
handoff_top_liberty_of = $(handoff_cells_$1) $(handoff_sram_$1) $(HANDOFF_TILE)/cbc_tile_$1.lib

# Each as a Tcl dictionary of corner and files, for the sessions
handoff_dictionary = $(foreach corner,$(HANDOFF_CORNERS),$(corner) {$(call $1,$(corner))})

HANDOFF_BUDGETS := $(wildcard /opt/signoff/sdc.tcl)
HANDOFF_OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

# $(call handoff_copy,SOURCE), rewriting the target only when its content changes
define handoff_copy
	@mkdir -p $(dir $@)
	@cmp -s $1 $@ || cp $1 $@
endef

# Tile: layout, abstract, netlist, views and parasitics as the tile flow wrote them
HANDOFF_TILE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/cbc_tile_$(corner).spef)
HANDOFF_TILE_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/cbc_tile_$(corner).lib)

$(HANDOFF_TILE)/cbc_tile.gds: FORCE
	$(call handoff_copy,$(TILE_BUILD)/final.gds)

$(HANDOFF_TILE)/cbc_tile.lef: FORCE
	$(call handoff_copy,$(TILE_BUILD)/cbc_tile.lef)

$(HANDOFF_TILE)/cbc_tile.v: FORCE
	$(call handoff_copy,$(TILE_BUILD)/final.v)

$(HANDOFF_TILE)/scan_chains.txt: FORCE
	$(call handoff_copy,$(TILE_BUILD)/scan_chains.txt)

$(HANDOFF_TILE)/cbc_tile_%.lib: FORCE
	$(call handoff_copy,$(TILE_BUILD)/cbc_tile_$*.lib)

# The views stage extracts the tile with OpenRCX and keeps the SPEF beside each view.
$(HANDOFF_TILE)/cbc_tile_%.spef: FORCE
	$(call handoff_copy,$(TILE_BUILD)/views_$*.spef)

# Tile constraints, one file a mode and hold role
# The tile's hold budget on its hop outputs follows the corner's role, so
# each mode has a file for the fast corner and one for slow and typical.
HANDOFF_TILE_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TILE)/cbc_tile_$(mode)_slow.sdc $(HANDOFF_TILE)/cbc_tile_$(mode)_fast.sdc)

$(HANDOFF_WORK)/tile_constraints_%.sha: $(HANDOFF_TILE_SPEF) FORCE
	$(call stamp,$@,$(TILE_BUILD)/final.odb $(HANDOFF_TILE_SPEF) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_tile_liberty_of,$(corner))) \
		$(TILE_SDC) $(HANDOFF_BUDGETS) $(TIMING_HOOK) flow/handoff/constraints.tcl,$(PNR_VERSION) $*)

$(HANDOFF_TILE)/cbc_tile_%.sdc: $(HANDOFF_WORK)/tile_constraints_%.sha
	CONSTRAINTS_DESIGN=cbc_tile CONSTRAINTS_MODE=$(word 1,$(subst _, ,$*)) CONSTRAINTS_ROLE=$(word 2,$(subst _, ,$*)) \
		CONSTRAINTS_SERVES="$(if $(filter %_fast,$*),fast,slow typ)" CONSTRAINTS_OUT=$@ \
		CONSTRAINTS_LIBERTY="$(call handoff_dictionary,handoff_tile_liberty_of)" CONSTRAINTS_DB=$(TILE_BUILD)/final.odb \
		CONSTRAINTS_SPEF=$(HANDOFF_TILE)/cbc_tile_CORNER.spef CONSTRAINTS_SDC=$(TILE_SDC) \
		$(PNR_RUN) flow/handoff/constraints.tcl > $(HANDOFF_WORK)/tile_constraints_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/tile_constraints_$*.log; rm -f $@; exit 1; }

HANDOFF_TILE_FILES := $(HANDOFF_TILE)/cbc_tile.gds $(HANDOFF_TILE)/cbc_tile.lef $(HANDOFF_TILE)/cbc_tile.v \
	$(HANDOFF_TILE)/scan_chains.txt \
	$(HANDOFF_TILE_LIBERTY) $(HANDOFF_TILE_SPEF) $(HANDOFF_TILE_SDC)

# Block: layout with the tiles merged, netlist, parasitics and constraints
HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/cbc_top_$(corner).spef)
HANDOFF_TOP_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/cbc_top_$(mode).sdc)

$(HANDOFF_TOP)/cbc_top.gds: FORCE
	$(call handoff_copy,$(HANDOFF_BLOCK_RESULTS)/final.gds)

$(HANDOFF_TOP)/cbc_top.v: FORCE
	$(call handoff_copy,$(HANDOFF_BLOCK_RESULTS)/final.v)

$(HANDOFF_TOP)/scan_chains.txt: FORCE
	$(call handoff_copy,$(HANDOFF_BLOCK_RESULTS)/scan_chains.txt)

# Parasitics by OpenRCX on the routed DEF, as the tile's views are extracted
$(HANDOFF_WORK)/top_extract.sha: $(HANDOFF_TILE)/cbc_tile.lef FORCE
	$(call stamp,$@,$(HANDOFF_BLOCK_RESULTS)/final.def $(HANDOFF_TILE)/cbc_tile.lef $(HANDOFF_SRAM_LEF) flow/handoff/extract.tcl,$(HANDOFF_OPENROAD_VERSION))

$(HANDOFF_TOP_SPEF) &: $(HANDOFF_WORK)/top_extract.sha
	@mkdir -p $(HANDOFF_TOP)
	EXTRACT_DESIGN=cbc_top EXTRACT_DEF=$(HANDOFF_BLOCK_RESULTS)/final.def EXTRACT_LEFS="$(HANDOFF_SRAM_LEF) $(HANDOFF_TILE)/cbc_tile.lef" \
		EXTRACT_OUT=$(HANDOFF_TOP) EXTRACT_RAW=$(HANDOFF_WORK)/cbc_top.raw.spef \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/handoff/extract.tcl \
		> $(HANDOFF_WORK)/top_extract.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/top_extract.log; exit 1; }

$(HANDOFF_WORK)/top_constraints_%.sha: $(HANDOFF_TOP_SPEF) $(HANDOFF_TILE_LIBERTY) FORCE
	$(call stamp,$@,$(HANDOFF_BLOCK_RESULTS)/final.odb $(HANDOFF_TOP_SPEF) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_liberty_of,$(corner))) \
		$(TOP_SDC) $(HANDOFF_BUDGETS) $(TIMING_HOOK) flow/handoff/constraints.tcl,$(PNR_VERSION) $*)

$(HANDOFF_TOP)/cbc_top_%.sdc: $(HANDOFF_WORK)/top_constraints_%.sha
	CONSTRAINTS_DESIGN=cbc_top CONSTRAINTS_MODE=$* CONSTRAINTS_ROLE= CONSTRAINTS_SERVES="$(HANDOFF_CORNERS)" \
		CONSTRAINTS_OUT=$@ CONSTRAINTS_LIBERTY="$(call handoff_dictionary,handoff_top_liberty_of)" \
		CONSTRAINTS_DB=$(HANDOFF_BLOCK_RESULTS)/final.odb CONSTRAINTS_SPEF=$(HANDOFF_TOP)/cbc_top_CORNER.spef CONSTRAINTS_SDC=$(TOP_SDC) \
		$(PNR_RUN) flow/handoff/constraints.tcl > $(HANDOFF_WORK)/top_constraints_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/top_constraints_$*.log; rm -f $@; exit 1; }

HANDOFF_TOP_FILES := $(HANDOFF_TOP)/cbc_top.gds $(HANDOFF_TOP)/cbc_top.v $(HANDOFF_TOP)/scan_chains.txt \
	$(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_SDC)

# Manifests
HANDOFF_NOTE_RC := Parasitics: OpenRCX on the routed DEF with IHP_rcx_patterns.rules of the flow scripts' ihp-sg13g2 platform. \
	The rules are nominal: the capacitance is scaled as the table gives, and wires and vias keep their nominal resistance \
	(vias at the tech LEF's resistance per cut).

$(HANDOFF_TILE)/MANIFEST.txt: $(HANDOFF_TILE_FILES) FORCE
	$(PYTHON) flow/handoff/manifest.py --design cbc_tile --layout $(TILE_BUILD)/final.def --out $@ \
		$(foreach corner,$(HANDOFF_CORNERS),$(foreach file,$(call handoff_tile_liberty_of,$(corner)),--liberty $(corner)=$(file)) \
			--spef $(corner)=$(HANDOFF_TILE)/cbc_tile_$(corner).spef) \
		--note "$(HANDOFF_NOTE_RC)" \
		--note "Liberty views: written by the tile flow from the routed tile and its own parasitics, with the cells of the kit's libs.ref. Constraints: cbc_tile_MODE_fast.sdc is for the fast corner, cbc_tile_MODE_slow.sdc for slow and typical." \
		--view GDS=$(HANDOFF_TILE)/cbc_tile.gds --view "LEF abstract=$(HANDOFF_TILE)/cbc_tile.lef" \
		--view "routed netlist=$(HANDOFF_TILE)/cbc_tile.v" --view "scan chains=$(HANDOFF_TILE)/scan_chains.txt" \
		$(foreach corner,$(HANDOFF_CORNERS),--view "Liberty $(corner)=$(HANDOFF_TILE)/cbc_tile_$(corner).lib") \
		$(foreach corner,$(HANDOFF_CORNERS),--view "SPEF $(corner)=$(HANDOFF_TILE)/cbc_tile_$(corner).spef") \
		$(foreach file,$(HANDOFF_TILE_SDC),--view "SDC $(subst _, ,$(patsubst cbc_tile_%.sdc,%,$(notdir $(file))))=$(file)")

$(HANDOFF_TOP)/MANIFEST.txt: $(HANDOFF_TOP_FILES) FORCE
	$(PYTHON) flow/handoff/manifest.py --design cbc_top --layout $(HANDOFF_BLOCK_RESULTS)/final.def --out $@ \
		$(foreach corner,$(HANDOFF_CORNERS),$(foreach file,$(call handoff_top_liberty_of,$(corner)),--liberty $(corner)=$(file)) \
			--spef $(corner)=$(HANDOFF_TOP)/cbc_top_$(corner).spef) \
		--note "$(HANDOFF_NOTE_RC)" \
		--note "Constraints: one file a mode for every corner. The port budgets count from the clock arrival at a reference register, which the header of each file names with its arrival and the mean at each corner." \
		--view "GDS, tiles merged=$(HANDOFF_TOP)/cbc_top.gds" --view "routed netlist=$(HANDOFF_TOP)/cbc_top.v" \
		--view "scan chains=$(HANDOFF_TOP)/scan_chains.txt" \
		$(foreach corner,$(HANDOFF_CORNERS),--view "SPEF $(corner)=$(HANDOFF_TOP)/cbc_top_$(corner).spef") \
		$(foreach mode,$(HANDOFF_MODES),--view "SDC $(mode)=$(HANDOFF_TOP)/cbc_top_$(mode).sdc")

# The hand-off files take the stages' results by content, and are made only
# once both levels are built, so that a hand-off is always of the layouts
# that make signoff judges.
handoff: tile-final eco-gds
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-files

handoff-files: $(HANDOFF_TILE)/MANIFEST.txt $(HANDOFF_TOP)/MANIFEST.txt

# Timing from the hand-off files alone
# Each mode and corner is timed in a fresh OpenROAD session of its own, and
# the worst slacks are compared with the sign-off run of the same layout.
# The check runs in OpenROAD, not in the router's timer. That timer derates
# the clock path to a port's reference register, where OpenSTA and so the
# sign-off do not, and it put the block's output paths up to 216 ps worse.
HANDOFF_TILE_REFERENCE ?= build/signoff/tile_full/report.json
HANDOFF_TOP_REFERENCE ?= $(ECO_SIGNOFF_RUN)/report.json
HANDOFF_CHECK_CORNERS := slow fast
HANDOFF_TOLERANCE_PS := 5
HANDOFF_TIMEOUT := 600
HANDOFF_TILE_CHECK_SDC ?= $(HANDOFF_TILE)/cbc_tile_MODE_ROLE.sdc
HANDOFF_TOP_CHECK_SDC ?= $(HANDOFF_TOP)/cbc_top_MODE.sdc

# $(call handoff_session,DESIGN,SDC,LIBERTY,LEFS,NETLIST,SPEF) in a loop over mode, corner and role
handoff_session = table=$(HANDOFF_WORK)/timing_$1_$${mode}_$${corner}; \
	CHECK_DESIGN=$1 CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	CHECK_SDC=$$(echo $2 | sed "s/MODE/$$mode/; s/ROLE/$$role/") CHECK_LIBERTY='$3' CHECK_LEFS='$4' \
	CHECK_NETLIST=$5 CHECK_SPEF=$6 CHECK_OUT=$$table.tsv \
	timeout $(HANDOFF_TIMEOUT) openroad -exit -no_init -no_splash -threads $(THREADS) flow/handoff/timing.tcl > $$table.log 2>&1 \
		|| { status=$$?; failed=1; grep -q '^FAIL' $$table.log \
			|| echo "FAIL $1 $$mode $$corner: the session ended with exit $$status, see $$table.log"; }; \
	grep -E '^FAIL|ports:' $$table.log

handoff_compare = $(PYTHON) flow/handoff/compare.py --design $1 --reference $2 --layout $3 \
	--tolerance-ps $(HANDOFF_TOLERANCE_PS) $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),--expect $(mode):$(corner))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_WORK)/timing_$1_$(mode)_$(corner).tsv)) \
	|| failed=1

handoff-timing: handoff-files
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_WORK)/timing_*.tsv
	@failed=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CHECK_CORNERS); do \
		role=$$corner; [ $$corner = fast ] || role=slow; \
		$(call handoff_session,cbc_tile,$(HANDOFF_TILE_CHECK_SDC),$(call handoff_dictionary,handoff_tile_liberty_of),,$(HANDOFF_TILE)/cbc_tile.v,$(HANDOFF_TILE)/cbc_tile_CORNER.spef); \
		$(call handoff_session,cbc_top,$(HANDOFF_TOP_CHECK_SDC),$(call handoff_dictionary,handoff_top_liberty_of),$(HANDOFF_SRAM_LEF) $(HANDOFF_TILE)/cbc_tile.lef,$(HANDOFF_TOP)/cbc_top.v,$(HANDOFF_TOP)/cbc_top_CORNER.spef); \
	done; done; \
	$(call handoff_compare,cbc_tile,$(HANDOFF_TILE_REFERENCE),$(TILE_BUILD)/final.def); \
	$(call handoff_compare,cbc_top,$(HANDOFF_TOP_REFERENCE),$(HANDOFF_BLOCK_RESULTS)/final.def); \
	exit $$failed

.DEFAULT_GOAL := $(handoff_default_goal)
