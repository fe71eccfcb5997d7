LEVEL ?= mvr_tile
NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

RTL_DIR ?= rtl
# The build folder follows LEVEL unless it is named on the command line. A value exported by the make
# that called this one belongs to another level.
ifneq ($(origin BUILD_DIR),command line)
BUILD_DIR := build/$(LEVEL)
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export LEVEL NUM_THREADS FLOW_HOME PLATFORM_DIR BUILD_DIR

# level settings: RTL, constraints, macros, black boxes
BLACKBOXES :=
MACRO_LEFS :=
MACRO_LIBS :=
include flow/$(LEVEL)/config.mk
# back-end settings of a level, kept apart so that they do not restart synthesis
-include flow/$(LEVEL)/back_end.mk
export BLACKBOXES MACRO_LEFS MACRO_LIBS SDC_FUNC SDC_SHIFT CLOCK_PERIOD TOP_LAYER

# kit Liberty at the slow corner, unpacked at run time
CORNER ?= SS
export CORNER
SYNTH_VTS ?= LVT RVT
FLOW_VTS ?= LVT RVT SLVT
LIB_DIR := $(BUILD_DIR)/lib
kit_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(or $(2),$(CORNER))_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(or $(2),$(CORNER))_nldm_220122.lib \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(or $(2),$(CORNER))_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(or $(2),$(CORNER))_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(or $(2),$(CORNER))_nldm_220123.lib)
SYNTH_LIBS := $(call kit_libs,$(SYNTH_VTS))
FLOW_LIBS := $(call kit_libs,$(FLOW_VTS))
export SYNTH_LIBS FLOW_LIBS

RTL_FILES := $(shell scripts/rtl_files $(LEVEL) --rtl $(RTL_DIR))
export RTL_FILES

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q

REPAIR_SLVT ?= 0
PLACE_REGIONS ?= 0
export REPAIR_SLVT PLACE_REGIONS
STAGE_SETTINGS = $(LEVEL) $(CORNER) $(SYNTH_VTS) $(FLOW_VTS) $(CLOCK_PERIOD) $(BLACKBOXES) $(REPAIR_SLVT) $(PLACE_REGIONS)
export STAMP_SETTINGS := $(STAGE_SETTINGS)
stamp = @scripts/stamp $@ $(filter-out FORCE,$^)

# back end: scan, clock tree, repair margins in ps, hold corner, fill
SCAN_CHAINS ?= 4
TEST_PORTS ?= scan_en test_mode
CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L
CTS_BUFFERS ?= BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE ?= 20
CTS_CLUSTER_DIAMETER ?= 20
SETUP_MARGIN ?= 10
HOLD_MARGIN ?= 10
HOLD_CORNER ?= FF
FILL_CELLS ?= $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
DETAIL_ROUTE_ITERATIONS ?= 64
# The ECO's detailed route after incremental global routing starts the whole route afresh (493,252
# markers at 70% of its first iteration on the tile), so the stage passes the routed database on
# unchanged until that is mended.
ECO_MAX_MARKERS ?= -1
MACRO_GDS ?=
GDS_ALLOW_EMPTY ?=
export SCAN_CHAINS TEST_PORTS CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
  SETUP_MARGIN HOLD_MARGIN FILL_CELLS DETAIL_ROUTE_ITERATIONS ECO_MAX_MARKERS
BACK_END_SETTINGS = $(SCAN_CHAINS) $(TEST_PORTS) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) \
  $(CTS_CLUSTER_DIAMETER) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_CORNER)

# Stages that repair hold read the slow and the fast corner in one session, with the macros' views of
# the fast corner where the level names them (HOLD_MACRO_LIBS).
HOLD_LIBS := $(call kit_libs,$(FLOW_VTS),$(HOLD_CORNER))
export FLOW_LIBS_$(CORNER) := $(FLOW_LIBS)
export FLOW_LIBS_$(HOLD_CORNER) := $(HOLD_LIBS)
TWO_CORNERS := FLOW_CORNERS="$(CORNER) $(HOLD_CORNER)"
ifneq ($(HOLD_MACRO_LIBS),)
HOLD_LIBS += $(HOLD_MACRO_LIBS)
TWO_CORNERS += MACRO_LIBS_$(HOLD_CORNER)="$(HOLD_MACRO_LIBS)"
endif

# Each OpenROAD stage appends its wall time and peak memory to logs/stage_times.log.
timed = /usr/bin/time -a -o $(BUILD_DIR)/logs/stage_times.log -f "$(1) %e s %M kB"

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE synth floorplan pdn global_place place scan cts global_route detail_route eco final gds \
	report views checks tile-place tile tile-signoff scan-shift top-scan-shift top-place top-early ci-flow ci-top-floorplan check-selftest \
	reset-xcheck model lint clean-level flat-timing top-signoff signoff

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb
scan: $(BUILD_DIR)/scan.odb
cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
detail_route: $(BUILD_DIR)/detail_route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
VIEW_CORNERS ?= SS TT FF
views: $(BUILD_DIR)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(LEVEL)_$(corner).lib)

tile-place:
	$(MAKE) LEVEL=mvr_tile place report

# the tile to GDS with its hand-off views and a picture of the routed layout
tile:
	$(MAKE) LEVEL=mvr_tile gds views build/mvr_tile/final.png

# whole sign-off of the tile, then the project's own checks on the final database and the scan flush
# The checks run even when sign-off fails, and the target fails if any of them did.
tile-signoff: tile
	signoff run signoff/mvr_tile.toml -j $(NUM_THREADS) --record --out build/signoff/mvr_tile; status=$$?; \
	$(MAKE) LEVEL=mvr_tile checks CHECK_DB=build/mvr_tile/final.odb || status=1; \
	scripts/scan_shift.sh build/mvr_tile || status=1; \
	exit $$status

# the top to GDS on the routed tile's views, its whole sign-off, its checks and the flush of its chains
top-signoff:
	$(MAKE) LEVEL=mvr_top TILE_VIEW_SOURCE=final gds
	signoff run signoff/mvr_top.toml -j $(NUM_THREADS) --record --out build/signoff/mvr_top; status=$$?; \
	$(MAKE) LEVEL=mvr_top checks CHECK_DB=build/mvr_top/final.odb || status=1; \
	scripts/scan_shift.sh build/mvr_top build/mvr_top/final.v build/mvr_tile/final.v || status=1; \
	exit $$status

# every level from a clean checkout to GDS, the whole sign-off of each, and the project's own checks
# Each step runs when an earlier one failed, and the target fails if any of them did.
signoff:
	status=0; \
	$(MAKE) tile-signoff || status=1; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) reset-xcheck || status=1; \
	exit $$status

scan-shift: $(BUILD_DIR)/final.v $(BUILD_DIR)/scan_chains.txt
	scripts/scan_shift.sh $(BUILD_DIR)

# the top's chains flushed before either level has a final netlist: the top's global-routed netlist with
# the tile's netlist after scan stitching, whose chains the top's description lists
top-scan-shift:
	$(MAKE) LEVEL=mvr_tile build/mvr_tile/scan_netlist.v
	$(MAKE) LEVEL=mvr_top build/mvr_top/global_route_netlist.v
	scripts/scan_shift.sh build/mvr_top build/mvr_top/global_route_netlist.v build/mvr_tile/scan_netlist.v

# gate netlist of a stage's database
$(BUILD_DIR)/%_netlist.v: $(BUILD_DIR)/%.odb flow/netlist.tcl
	DB=$< NETLIST=$@ $(OPENROAD) -log $(BUILD_DIR)/logs/$*_netlist.log flow/netlist.tcl

top-place:
	$(MAKE) LEVEL=mvr_top place report

# top netlist for the early sign-off run: signoff run signoff/mvr_top.toml --early build/mvr_top/synth.v
top-early:
	$(MAKE) LEVEL=mvr_top synth

$(LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then \
	  gunzip -c $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@.tmp; \
	else \
	  cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@.tmp; \
	fi
	@mv $@.tmp $@

# synthesis
$(BUILD_DIR)/synth.stamp: FORCE flow/synth.tcl flow/$(LEVEL)/config.mk $(RTL_FILES) $(MACRO_LIBS)
	$(stamp)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp $(SYNTH_LIBS)
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(YOSYS) -l $(BUILD_DIR)/logs/synth.log -c flow/synth.tcl

# floorplan, scan replacement, pins and taps
$(BUILD_DIR)/floorplan.stamp: FORCE flow/common.tcl flow/floorplan.tcl flow/scan_replace.tcl \
		flow/$(LEVEL)/floorplan.tcl $(SDC_FUNC) $(MACRO_LEFS) $(MACRO_LIBS) $(BUILD_DIR)/synth.v
	$(stamp)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp $(FLOW_LIBS)
	$(OPENROAD) -log $(BUILD_DIR)/logs/floorplan.log flow/floorplan.tcl

# power grid
$(BUILD_DIR)/pdn.stamp: FORCE flow/common.tcl flow/pdn.tcl flow/$(LEVEL)/pdn.tcl $(BUILD_DIR)/floorplan.odb
	$(stamp)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(OPENROAD) -log $(BUILD_DIR)/logs/pdn.log flow/pdn.tcl

# placement
# The top places with the tile's own views, and its sign-off reads the typical one too. They come from the
# tile's placed database until the tile's detailed route converges (TILE_VIEW_SOURCE=final for the routed
# one).
TILE_VIEW_SOURCE ?= place
ifneq ($(TILE_DIR),)
$(TILE_DIR)/mvr_tile.lef $(TILE_DIR)/mvr_tile_$(CORNER).lib $(TILE_DIR)/mvr_tile_$(HOLD_CORNER).lib &: FORCE
	$(MAKE) LEVEL=mvr_tile BUILD_DIR=$(TILE_DIR) VIEW_CORNERS="$(CORNER) TT $(HOLD_CORNER)" \
	  VIEW_SOURCE=$(TILE_VIEW_SOURCE) views

# the order of the tile's chains, for the top's chain description
$(TILE_DIR)/scan_chains.txt: FORCE
	$(MAKE) LEVEL=mvr_tile BUILD_DIR=$(TILE_DIR) scan

$(BUILD_DIR)/mvr_tile_clocked_%.lib: $(TILE_DIR)/mvr_tile_%.lib flow/mvr_top/tile_clock_view.tcl \
		$(call kit_libs,$(FLOW_VTS),%)
	tclsh flow/mvr_top/tile_clock_view.tcl $< $(CTS_ROOT_BUFFER) $@ \
	  $(foreach lib,$(call kit_libs,$(FLOW_VTS),$*),$(if $(findstring _INVBUF_,$(lib)),$(lib)))
endif

$(BUILD_DIR)/global_place.stamp: FORCE flow/common.tcl flow/global_place.tcl $(SDC_FUNC) \
		$(wildcard flow/$(LEVEL)/global_place.tcl flow/$(LEVEL)/geometry.tcl) $(BUILD_DIR)/pdn.odb
	$(stamp)

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.stamp
	$(OPENROAD) -log $(BUILD_DIR)/logs/global_place.log flow/global_place.tcl

$(BUILD_DIR)/place.stamp: FORCE flow/common.tcl flow/place.tcl flow/chains.tcl $(SDC_FUNC) \
		$(wildcard flow/$(LEVEL)/place.tcl flow/$(LEVEL)/geometry.tcl) $(BUILD_DIR)/global_place.odb
	$(stamp)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.stamp
	$(OPENROAD) -log $(BUILD_DIR)/logs/place.log flow/place.tcl

# A level with a script of its own for a back-end stage runs it in place of the common one, and a level
# may give the stages after scan macro views of their own (BACK_END_MACRO_LIBS).
stage_script = $(or $(wildcard flow/$(LEVEL)/$(1).tcl),flow/$(1).tcl)
BACK_END_LIBS = $(if $(BACK_END_MACRO_LIBS),MACRO_LIBS="$(BACK_END_MACRO_LIBS)")

# scan chains stitched by location
$(BUILD_DIR)/scan.stamp: private STAMP_SETTINGS += $(BACK_END_SETTINGS)
$(BUILD_DIR)/scan.stamp: FORCE flow/common.tcl $(call stage_script,scan) flow/chains.tcl $(SDC_FUNC) $(BUILD_DIR)/place.odb \
		$(TILE_SCAN_CHAINS) $(BACK_END_INPUTS)
	$(stamp)

$(BUILD_DIR)/scan.odb $(BUILD_DIR)/scan_chains.txt &: $(BUILD_DIR)/scan.stamp
	TILE_SCAN_CHAINS=$(TILE_SCAN_CHAINS) $(call timed,scan) $(OPENROAD) -log $(BUILD_DIR)/logs/scan.log \
	  $(call stage_script,scan)

# clock tree, then register cloning, setup and hold repair
# flow/clone.tcl goes last. The top lists it among its back-end inputs and make drops the repeat, so the
# top's stamp still hashes the same files in the same order.
$(BUILD_DIR)/cts.stamp: private STAMP_SETTINGS += $(BACK_END_SETTINGS)$(if $(CTS_SETTINGS), $(CTS_SETTINGS))
$(BUILD_DIR)/cts.stamp: FORCE flow/common.tcl $(call stage_script,cts) flow/chains.tcl flow/scan_order.tcl $(SDC_FUNC) $(BUILD_DIR)/scan.odb \
		$(BACK_END_INPUTS) flow/clone.tcl
	$(stamp)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp $(HOLD_LIBS) $(BACK_END_MACRO_LIBS)
	$(TWO_CORNERS) $(BACK_END_LIBS) SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) $(call timed,cts) \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/cts.log $(call stage_script,cts)

# global route of the clock tree database
$(BUILD_DIR)/global_route.stamp: private STAMP_SETTINGS += $(BACK_END_SETTINGS)
$(BUILD_DIR)/global_route.stamp: FORCE flow/common.tcl $(call stage_script,global_route) flow/chains.tcl $(SDC_FUNC) \
		$(wildcard flow/$(LEVEL)/channel_report.tcl) $(BUILD_DIR)/cts.odb $(BACK_END_INPUTS)
	$(stamp)

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/global_route.stamp $(HOLD_LIBS) $(BACK_END_MACRO_LIBS)
	$(TWO_CORNERS) $(BACK_END_LIBS) $(call timed,global_route) $(OPENROAD) -log $(BUILD_DIR)/logs/global_route.log \
	  $(call stage_script,global_route)

# detailed route
$(BUILD_DIR)/detail_route.stamp: private STAMP_SETTINGS += $(BACK_END_SETTINGS) $(DETAIL_ROUTE_ITERATIONS)
$(BUILD_DIR)/detail_route.stamp: FORCE flow/common.tcl flow/detail_route.tcl $(BUILD_DIR)/global_route.odb
	$(stamp)

$(BUILD_DIR)/detail_route.odb: $(BUILD_DIR)/detail_route.stamp $(HOLD_LIBS)
	$(TWO_CORNERS) $(call timed,detail_route) $(OPENROAD) -log $(BUILD_DIR)/logs/detail_route.log \
	  flow/detail_route.tcl

# repair of what detailed routing left, on the routed database
$(BUILD_DIR)/eco.stamp: private STAMP_SETTINGS += $(BACK_END_SETTINGS) $(ECO_MAX_MARKERS)
$(BUILD_DIR)/eco.stamp: FORCE flow/common.tcl flow/eco.tcl flow/vt_swap.tcl flow/stages.tcl $(SDC_FUNC) \
		$(BUILD_DIR)/detail_route.odb
	$(stamp)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp $(HOLD_LIBS)
	$(TWO_CORNERS) $(call timed,eco) $(OPENROAD) -log $(BUILD_DIR)/logs/eco.log flow/eco.tcl

# fill, supplies, hand-off database, DEF, netlist and parasitics
$(BUILD_DIR)/final.stamp: private STAMP_SETTINGS += $(BACK_END_SETTINGS) $(FILL_CELLS)
$(BUILD_DIR)/final.stamp: FORCE flow/common.tcl flow/final.tcl $(SDC_FUNC) $(BUILD_DIR)/eco.odb
	$(stamp)

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef &: \
		$(BUILD_DIR)/final.stamp $(HOLD_LIBS)
	$(TWO_CORNERS) $(call timed,final) $(OPENROAD) -log $(BUILD_DIR)/logs/final.log flow/final.tcl

# GDS from the final DEF with the kit's cell layouts
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def scripts/stream_gds.py
	$(call timed,gds) klayout -zz -r scripts/stream_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def=$(BUILD_DIR)/final.def -rd top=$(LEVEL) -rd out=$@ \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd gds="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(MACRO_GDS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  > $(BUILD_DIR)/logs/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/gds.log; exit 1; }

$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.def
	$(PYTHON) scripts/layout_image.py $< $@ --lef $(CELL_LEFS) $(MACRO_LEFS)

# reports and project checks on the placed database
report: $(BUILD_DIR)/place.odb
	MODE=func $(OPENROAD) -log $(BUILD_DIR)/logs/place_report_func.log flow/report.tcl
	MODE=shift $(OPENROAD) -log $(BUILD_DIR)/logs/place_report_shift.log flow/report.tcl
	$(PYTHON) scripts/layout_image.py $(BUILD_DIR)/place.def $(BUILD_DIR)/place.png \
	  --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
	$(MAKE) checks

CHECK_DB ?= $(BUILD_DIR)/place.odb
CHECKS ?= $(if $(filter mvr_top,$(LEVEL)),top_floorplan,floorplan) slvt fanout $(if $(filter mvr_tile,$(LEVEL)),stages)
checks: $(CHECK_DB)
	@for check in $(CHECKS); do \
	  script=scripts/check_$$check.tcl; \
	  [ $$check = top_floorplan ] && script=scripts/top_floorplan_check.tcl; \
	  echo "check $$check: $(CHECK_DB)"; \
	  DB=$(CHECK_DB) $(OPENROAD) $$script || exit 1; \
	done

# abstract and timing models for the level above, from the final database and its parasitics
# Each corner's model is written in an OpenROAD session that has read only that corner's Liberty.
# The abstract comes from the slow corner's session.
# VIEW_SOURCE=place writes them from the placed database, so that the top can be placed before the tile
# is routed. Like the stages, the views are written again when the content of their inputs changes, and
# not their dates, since the top's stages depend on the views' dates.
VIEW_SOURCE ?= final
export VIEW_SOURCE
VIEW_INPUTS := $(BUILD_DIR)/$(VIEW_SOURCE).odb $(if $(filter final,$(VIEW_SOURCE)),$(BUILD_DIR)/final.spef) \
  flow/common.tcl flow/views.tcl $(SDC_FUNC)
$(BUILD_DIR)/views.stamp: FORCE $(VIEW_INPUTS)
	$(stamp)

$(BUILD_DIR)/$(LEVEL).lef $(BUILD_DIR)/$(LEVEL)_SS.lib &: $(BUILD_DIR)/views.stamp $(call kit_libs,$(FLOW_VTS),SS)
	CORNER=SS HOLD_CORNER=$(HOLD_CORNER) FLOW_LIBS="$(call kit_libs,$(FLOW_VTS),SS)" \
	  $(call timed,views_SS) $(OPENROAD) -log $(BUILD_DIR)/logs/views_SS.log flow/views.tcl

$(BUILD_DIR)/$(LEVEL)_%.lib: $(BUILD_DIR)/views.stamp $(call kit_libs,$(FLOW_VTS),%)
	CORNER=$* HOLD_CORNER=$(HOLD_CORNER) FLOW_LIBS="$(call kit_libs,$(FLOW_VTS),$*)" \
	  $(call timed,views_$*) $(OPENROAD) -log $(BUILD_DIR)/logs/views_$*.log flow/views.tcl

# continuous integration: the tile through global placement with the flow's own checks
ci-flow:
	$(MAKE) LEVEL=mvr_tile global_place
	$(MAKE) LEVEL=mvr_tile checks CHECK_DB=$(BUILD_DIR)/global_place.odb CHECKS="floorplan slvt"

# continuous integration: the top's floorplan and its check, after top-early
# The top's grid takes about five minutes more, so the supply pins and shapes are judged by top-place.
ci-top-floorplan:
	$(MAKE) LEVEL=mvr_top floorplan
	$(MAKE) LEVEL=mvr_top checks CHECK_DB=build/mvr_top/floorplan.odb CHECKS=top_floorplan

# flat timing of the top with every copy of the tile, from both final netlists and parasitics, in one
# OpenSTA session for each mode and corner
FLAT_DIR ?= build/flat_timing
FLAT_CORNERS ?= SS FF
FLAT_TOP_DIR ?= build/mvr_top
FLAT_TILE_DIR ?= build/mvr_tile
FLAT_SRAM_LIBS := $(foreach sram,fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(call kit_libs,$(FLOW_VTS),$(corner)))
	@mkdir -p $(FLAT_DIR); status=0; \
	$(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS), \
	  echo "flat timing $(mode) $(corner)"; \
	  MODE=$(mode) CORNER=$(corner) SDC=constraints/mvr_top_$(mode).sdc FLAT_DIR=$(FLAT_DIR) \
	  TOP_DIR=$(FLAT_TOP_DIR) BLOCK_DIR=$(FLAT_TILE_DIR) \
	  LIBS="$(call kit_libs,$(FLOW_VTS),$(corner)) $(FLAT_SRAM_LIBS)" \
	  sta -no_init -no_splash -exit -threads $(NUM_THREADS) scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$(mode)_$(corner).log 2>&1 || status=1; \
	  tail -n 1 $(FLAT_DIR)/$(mode)_$(corner).log;)) \
	exit $$status

# every flow and project check fed one bad input, on the placed tile
check-selftest:
	scripts/check_selftest.sh

# four-state simulation of both levels through their resets, in Icarus
reset-xcheck:
	scripts/reset_xcheck.sh $(RTL_DIR)

model:
	$(PYTHON) model/test_mvr_model.py
	$(PYTHON) model/gen_tile_cases.py
	$(PYTHON) model/gen_top_cases.py

# package parameters that one level does not use are not a fault
lint:
	@for top in mvr_tile mvr_top; do \
	  echo "lint $$top"; \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-UNUSEDPARAM -I$(RTL_DIR) \
	    --top-module $$top tb/cell_models.sv $(wildcard models/*.sv) $$(scripts/rtl_files $$top --rtl $(RTL_DIR)) || exit 1; \
	done

clean-level:
	rm -rf $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.stamp $(BUILD_DIR)/synth.v $(BUILD_DIR)/final.*
