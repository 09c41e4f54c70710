LEVELS += msd_tile

msd_tile_TOP := msd_tile
msd_tile_FLOW := flow/tile
msd_tile_DESIGN ?= designs/msd_tile.json
msd_tile_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(msd_tile_DESIGN)"))["files"]))')
msd_tile_SDC_FUNC ?= constraints/msd_tile_func.sdc
msd_tile_SDC_SHIFT ?= constraints/msd_tile_shift.sdc
msd_tile_KEEP := survivor_select
msd_tile_RESETS := core_rst_n
msd_tile_SIGNOFF ?= signoff/msd_tile.toml
msd_tile_CLOCKS := core_clk

$(BUILD)/msd_tile/stamps/place: flow/tile/scan_stitch.tcl
