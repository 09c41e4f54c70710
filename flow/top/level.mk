LEVELS += msd_top

msd_top_TOP := msd_top
msd_top_FLOW := flow/top
msd_top_DESIGN ?= design.json
msd_top_SDC_FUNC ?= constraints/msd_top_func.sdc
msd_top_SDC_SHIFT ?= constraints/msd_top_shift.sdc
msd_top_KEEP :=
msd_top_RESETS := core_rst_n ring_rst_n
msd_top_SIGNOFF ?= signoff/msd_top.toml
msd_top_CLOCKS := core_clk ring_clk

# The tile is a block at this level, so its own files stay out of the top's
# synthesis. The clock gate wrapper serves both levels.
msd_top_RTL := $(shell $(PYTHON) -c 'import json, os; \
    tile = {f for f in json.load(open("$(msd_tile_DESIGN)"))["files"] if os.path.basename(f) != "clock_gate.sv"}; \
    print(" ".join(f for f in json.load(open("$(msd_top_DESIGN)"))["files"] if f not in tile))')

# MACROS
# The tile's views come from its own flow. The SRAM views are the kit's. The
# top follows the tile's views through views.txt, which holds their checksums.
# Naming the views themselves once they existed changed the stamps' input
# lists between a clean build and the next make call, which then built the
# top again from synthesis.
msd_top_TILE_LEF ?= $(BUILD)/msd_tile/abstract/msd_tile.lef
msd_top_TILE_LIB ?= $(BUILD)/msd_tile/abstract/msd_tile_slow.lib
msd_top_TILE_FAST_LIB ?= $(BUILD)/msd_tile/abstract/msd_tile_fast.lib
msd_top_TILE_VIEWS ?= $(BUILD)/msd_tile/abstract/views.txt
msd_top_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(msd_top_TILE_LEF)
msd_top_SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# The SRAM views are typical only and serve both corners. A session that loads
# both corners reads each library once, so the fast corner reads a copy under
# a name of its own.
msd_top_SRAM_FAST_LIBS := $(patsubst $(LIB_DIR)/%.lib,$(abspath $(BUILD))/msd_top/libs/%_fast.lib,$(msd_top_SRAM_LIBS))
$(abspath $(BUILD))/msd_top/libs/%_fast.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed 's/^library *( *$* *)/library ($*_fast)/' $< > $@

# The macros' views join the kit's for every step of this level, and the
# checker of the equivalence wants absolute paths. The settings are private,
# so that the tile's steps, which the top's synthesis waits for, keep their own.
msd_top_CELL_LEFS := $(CELL_LEFS) $(msd_top_MACRO_LEFS)
msd_top_SLOW_LIBS := $(SLOW_LIBS) $(msd_top_SRAM_LIBS) $(abspath $(msd_top_TILE_LIB))
msd_top_FAST_LIBS := $(FAST_LIBS) $(msd_top_SRAM_FAST_LIBS) $(abspath $(msd_top_TILE_FAST_LIB))
$(BUILD)/msd_top/%: private CELL_LEFS = $(msd_top_CELL_LEFS)
$(BUILD)/msd_top/%: private SLOW_LIBS = $(msd_top_SLOW_LIBS)
$(BUILD)/msd_top/%: private FAST_LIBS = $(msd_top_FAST_LIBS)
check-floorplan-msd_top: private CELL_LEFS = $(msd_top_CELL_LEFS)

# The top has no loop registers to hold in SLVT, so its repairs may size
# scan flops within LVT.
msd_top_LAYOUT_DONT_USE := $(filter-out SDFH*_ASAP7_75t_L,$(LAYOUT_DONT_USE))
$(BUILD)/msd_top/%: private LAYOUT_DONT_USE = $(msd_top_LAYOUT_DONT_USE)
$(BUILD)/msd_top/stamps/synth: $(msd_top_TILE_VIEWS)
# The databases hold the macros' LEF views from the floorplan on, so a new
# view of the tile starts the layout again there.
$(BUILD)/msd_top/stamps/floorplan: $(addprefix flow/top/,power_grid.tcl bump_sources.tcl) \
    $(filter-out $(msd_top_TILE_LEF),$(msd_top_MACRO_LEFS)) $(msd_top_TILE_VIEWS)
$(BUILD)/msd_top/stamps/place: $(addprefix flow/top/,regions.tcl scan_common.tcl scan_stitch.tcl)
$(BUILD)/msd_top/stamps/cts: $(addprefix flow/top/,scan_common.tcl scan_reorder.tcl)
$(addprefix $(BUILD)/msd_top/stamps/,cts references route eco fill final): $(msd_top_TILE_VIEWS) $(msd_top_SRAM_FAST_LIBS) flow/top/regions.tcl

# TILE TYPICAL VIEW
# The top's sign-off also times the tile at the typical corner. That view is
# written from the tile's final layout in a session of its own, like the
# tile's other views, and follows them by content.
TYPICAL_LIBS := $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT)
msd_top_TILE_TYPICAL_LIB := $(BUILD)/msd_tile/abstract/msd_tile_typical.lib
tile-typical: $(msd_top_TILE_TYPICAL_LIB) ;

$(msd_top_TILE_TYPICAL_LIB): $(BUILD)/msd_tile/stamps/abstract_typical
	$(call corner_view,msd_tile,typical,$(TYPICAL_LIBS))

$(BUILD)/msd_tile/stamps/abstract_typical: $(msd_top_TILE_VIEWS) flow/tile/abstract.tcl FORCE
	$(call stamp,$(call corner_view,msd_tile,typical,$(TYPICAL_LIBS)))

# GDS
# The top's layout takes in the tile's drawn layout. The SRAMs have none, so
# their LEF views stand in the GDS. The stream follows the tile's views by
# content, which change whenever the tile's layout does.
$(BUILD)/msd_top/final.gds $(BUILD)/msd_top/stamps/gds: private KIT_GDS += $(BUILD)/msd_tile/final.gds
$(BUILD)/msd_top/final.gds: export LEF_VIEW_CELLS = fakeram_256x128 fakeram_256x64
$(BUILD)/msd_top/stamps/gds: $(msd_top_TILE_VIEWS)

# Every run of the top's sign-off reads that view, the early one too.
early-msd_top signoff-msd_top: $(msd_top_TILE_TYPICAL_LIB)
