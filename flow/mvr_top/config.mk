# synthesis
CLOCK_PERIOD := 1000

# constraints
SDC_FUNC := constraints/mvr_top_func.sdc
SDC_SHIFT := constraints/mvr_top_shift.sdc

# routing
TOP_LAYER := M7

# hardened tile and SRAMs
TILE_DIR ?= build/mvr_tile
SRAMS := fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32
BLACKBOXES := mvr_tile
MACRO_LEFS := $(TILE_DIR)/mvr_tile.lef $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
MACRO_LIBS = $(TILE_DIR)/mvr_tile_$(CORNER).lib $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
