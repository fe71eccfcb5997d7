# views of the tile, from its placement until its detailed route converges (TILE_VIEW_SOURCE=final)
TILE_VIEW_SOURCE ?= place
SRAM_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# The placed tile has no clock tree, so the clock pin of its view carries the whole unbuffered clock net
# (about 530 fF) and that net's delay as its clock tree path. The clock tree and routing stages read a
# run-time copy instead, with the input of the tile's root buffer on that pin and no clock tree path,
# as the routed tile's view will have. The SRAMs have one view for every corner.
ifeq ($(TILE_VIEW_SOURCE),place)
TILE_TIMING = $(BUILD_DIR)/mvr_tile_clocked
else
TILE_TIMING = $(TILE_DIR)/mvr_tile
endif
BACK_END_MACRO_LIBS = $(TILE_TIMING)_$(CORNER).lib $(SRAM_LIBS)
HOLD_MACRO_LIBS = $(TILE_TIMING)_$(HOLD_CORNER).lib $(SRAM_LIBS)

# scan: chains 0 to 15 through one tile each, chain 16 on ring_clk
SCAN_CHAINS := 17
TILE_SCAN_CHAINS = $(TILE_DIR)/scan_chains.txt

# clock tree: the SRAM clock pins ahead of the registers, in ps
SRAM_CLOCK_LEAD ?= 40
CTS_SETTINGS = $(SRAM_CLOCK_LEAD) $(REGISTER_HOLD_MARGIN) $(PORT_HOLD_MARGIN)

# top scripts that the back-end stages source
BACK_END_INPUTS := flow/mvr_top/geometry.tcl flow/mvr_top/back_end.tcl flow/clone.tcl flow/mvr_top/tile_gaps.tcl

# GDS: the tile's own layout; the kit's fakeram SRAMs have an abstract and no layout
MACRO_GDS = $(TILE_DIR)/final.gds
GDS_ALLOW_EMPTY := fakeram7_.* fakeregfile_.*

# setup margin and SLVT
# Repair before the route reads the placement estimate, which crosses the tiles in straight lines. The
# routed wires go round the tiles or over them on M7, and view 3's records into its SRAMs came out
# 251 ps short at SS after meeting at placement (top_route_2). The top therefore repairs setup to 50 ps
# and may use SLVT cells, which the top's share of 0% (top_route_2) leaves room for under the cap.
SETUP_MARGIN := 50
REPAIR_SLVT := 1

# hold margin
# Hold at FF after the route came out up to 68 ps worse than the global-route stage's repair on the
# placement estimate (top_route_2: -58.3 ps against +10), and the routed ECO can swap cells but not add
# them, so the paths between registers are repaired to 30 ps. A margin of 30 ps on every path put three
# delay cells behind view0_ready, and setup there fell to -175.1 ps (top_groute_20).
REGISTER_HOLD_MARGIN := 30
export REGISTER_HOLD_MARGIN
# The paths from input ports moved by up to 45 ps from the placement estimate to the global route's
# (mesh_valid to u_input.gap_q[1] in top_groute_26: +11.6 to -33.8 ps), so they are repaired to 50 ps
# where setup leaves room for it.
PORT_HOLD_MARGIN := 50
export PORT_HOLD_MARGIN
$(BUILD_DIR)/global_route.stamp: private STAMP_SETTINGS += $(REGISTER_HOLD_MARGIN) $(PORT_HOLD_MARGIN)

# routed ECO: hold repair's delay cells on the worst setup paths may change flavour
# On top_route_11 the setup swaps stopped at -2.4 ps, with every cell on the worst path at SLVT but the
# RVT delay cell (HB4xp67, 170 ps at SS) that drives view 2's write data pin, which the flow keeps from
# repair's choices. The swap keeps the ECO's hold guard of HOLD_MARGIN at the cell's output.
ECO_DELAY_CELL_SWAPS := 1
export ECO_DELAY_CELL_SWAPS
$(BUILD_DIR)/eco.stamp: private STAMP_SETTINGS += $(ECO_DELAY_CELL_SWAPS)

# detailed route: the router's markers held at about 285 from its sixth to its ninth iteration on the top
# (top_route_1), so it stopped after its twentieth; with the tile's edge band open they were still falling
# in the last iterations (130, 98 and 12 in the eighteenth to twentieth of top_route_3), so it may run
# ten more, which it skips once no marker is left
DETAIL_ROUTE_ITERATIONS := 30
