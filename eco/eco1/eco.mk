# ECO 1: REGISTER MAP REVISION 02
# SAT_COUNT saturates and ID reads 0x4D534402. The patches apply to a copy of
# the sources in the grade's build folder, whose synthesis uses the frozen
# script and settings. The ECO then edits the top's routed database, and the
# frozen design's own results stay as they are.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := $(shell find rtl model tb tests -type f -not -path '*__pycache__*')

# PATCHED SOURCES
$(ECO1_SRC)/done: $(ECO1)/stamps/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb tests $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(ECO1)/stamps/src: $(ECO1_PATCHES) $(ECO1_SOURCES) FORCE
	$(call stamp,cp -r rtl model tb tests; patch -p1 $(ECO1_PATCHES))

$(ECO1_SRC)/%: $(ECO1_SRC)/done ;

eco1-sources: $(ECO1_SRC)/done
.PHONY: eco1-sources

# SYNTHESIS OF THE PATCHED TOP
# The stem eco1/msd_top takes the top's own settings, with the patched RTL, so
# the generic synthesis rule serves it unchanged.
eco1/msd_top_TOP := msd_top
eco1/msd_top_FLOW := flow/top
eco1/msd_top_DESIGN := $(if $(filter-out 850,$(GRADE)),designs/$(GRADE)/eco1/msd_top.json,designs/eco1/msd_top.json)
eco1/msd_top_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(msd_top_RTL))
eco1/msd_top_SDC_FUNC := $(msd_top_SDC_FUNC)
eco1/msd_top_SDC_SHIFT := $(msd_top_SDC_SHIFT)
eco1/msd_top_GRADE_SETTINGS := $(msd_top_GRADE_SETTINGS)
eco1/msd_top_KEEP := $(msd_top_KEEP)
eco1/msd_top_RESETS := $(msd_top_RESETS)
eco1/msd_top_CLOCKS := $(msd_top_CLOCKS)

$(ECO1)/msd_top/%: private CELL_LEFS = $(msd_top_CELL_LEFS)
$(ECO1)/msd_top/%: private SLOW_LIBS = $(msd_top_SLOW_LIBS)
$(ECO1)/msd_top/%: private FAST_LIBS = $(msd_top_FAST_LIBS)
$(ECO1)/msd_top/%: private LAYOUT_DONT_USE = $(msd_top_LAYOUT_DONT_USE)
$(ECO1)/msd_top/stamps/synth: $(msd_top_TILE_VIEWS)

eco1-synth: $(ECO1)/msd_top/synth.v
.PHONY: eco1-synth

# PATCH
# The changed registers' cones, copied from the patched netlist onto the nets
# of the released routed netlist.
$(BUILD)/msd_top/final.v: $(BUILD)/msd_top/final.odb ;

ECO1_PATCH_COMMAND = $(PYTHON) scripts/eco_cones.py --new $(ECO1)/msd_top/synth.v --base $(BUILD)/msd_top/final.v \
    --def $(BUILD)/msd_top/final.def --liberty $(msd_top_SLOW_LIBS) --prefix eco1_ --inverter INVx1_ASAP7_75t_L \
    --patch $(ECO1)/msd_top/patch.tcl --report $(ECO1)/msd_top/reports/patch.txt

$(ECO1)/msd_top/patch.tcl: $(ECO1)/msd_top/stamps/patch
	mkdir -p $(ECO1)/msd_top/reports
	$(ECO1_PATCH_COMMAND)

$(ECO1)/msd_top/stamps/patch: $(ECO1)/msd_top/synth.v $(BUILD)/msd_top/final.v $(BUILD)/msd_top/final.def scripts/eco_cones.py FORCE
	$(call stamp,$(ECO1_PATCH_COMMAND))

# LAYOUT
# The ECO is the layout's eco stage of its own folder, on the released
# database, and the top's final stage follows it there. The clock tree is
# frozen and the ECO adds no register, so each scene's resolved constraints
# are the released ones.
eco1/msd_top_eco_SCRIPT := eco/eco1/layout.tcl

$(ECO1)/msd_top/references/done: $(BUILD)/msd_top/references/done
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(BUILD)/msd_top/references/*.sdc $(@D)/
	cd $(@D) && sha256sum *.sdc > $(@F)

$(ECO1)/msd_top/fill.odb: $(BUILD)/%/fill.odb: $(BUILD)/%/stamps/eco1
	$(call lay_out,eco,$($*_SDC_FUNC))

$(ECO1)/msd_top/stamps/eco1: $(BUILD)/%/stamps/eco1: $(ECO1)/msd_top/patch.tcl $(BUILD)/msd_top/final.odb $(ECO1)/msd_top/references/done \
    eco/eco1/layout.tcl flow/top/regions.tcl $(timing_inputs) FORCE
	$(call stamp,$(call lay_out,eco,$($*_SDC_FUNC)))

$(ECO1)/msd_top/fill.odb $(ECO1)/msd_top/stamps/eco1: export ECO_BASE = $(BUILD)/msd_top
$(ECO1)/msd_top/fill.odb $(ECO1)/msd_top/stamps/eco1: export ECO_PATCH = $(ECO1)/msd_top/patch.tcl
$(addprefix $(ECO1)/msd_top/stamps/,eco1 final): $(msd_top_TILE_VIEWS) $(msd_top_SRAM_FAST_LIBS)

# GDS
$(ECO1)/msd_top/final.gds $(ECO1)/msd_top/stamps/gds: private KIT_GDS += $(BUILD)/msd_tile/final.gds
$(ECO1)/msd_top/final.gds: export LEF_VIEW_CELLS = fakeram_256x128 fakeram_256x64
$(ECO1)/msd_top/stamps/gds: $(msd_top_TILE_VIEWS)

eco1: $(ECO1)/msd_top/final.gds
.PHONY: eco1

# SIGN-OFF, CHECKS AND HAND-OFF
# The project's own checks and the hand-off run unchanged on a view of the
# build in which msd_top is the ECO's layout and its sign-off run. Sign-off's
# report names its inputs under the real build folder, which the hand-off
# follows.
ECOS += eco1
ECO1_SIGNOFF := $(if $(filter-out 850,$(GRADE)),signoff/$(GRADE)/eco1/msd_top.toml,signoff/eco1/msd_top.toml)
ECO1_VIEW := $(ECO1)/rev02

# The view's layouts are built, and its make must not lay them out again
# under the view's paths, so each one is taken as old (make -o).
ECO1_VIEW_BUILT := $(addprefix $(ECO1_VIEW)/msd_top/,synth.v final.odb final.def final.spef final.v final.gds) \
    $(addprefix $(ECO1_VIEW)/msd_tile/,synth.v floorplan.def final.odb final.def final.spef final.v final.gds) \
    $(addprefix $(ECO1_VIEW)/msd_tile/abstract/,views.txt msd_tile.lef msd_tile_slow.lib msd_tile_fast.lib msd_tile_typical.lib)
ECO1_VIEW_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO1_VIEW_BUILT)) BUILD=$(ECO1_VIEW) \
    msd_top_DESIGN=$(eco1/msd_top_DESIGN) msd_top_SIGNOFF=$(ECO1_SIGNOFF) HANDOFF_SIGNOFF_BUILD=$(BUILD) HANDOFF_REVISION=02

.PHONY: signoff-eco1 checks-eco1 handoff-eco1 check-arcs-eco1 eco1-view
signoff-eco1: signoff-msd_tile eco1 $(msd_top_TILE_TYPICAL_LIB)
	signoff run $(ECO1_SIGNOFF) -j 8 --out $(BUILD)/signoff/msd_top-eco1 $(SIGNOFF_FLAGS)

# The links are renewed in place, so the view's checks and hand-off stay.
eco1-view:
	mkdir -p $(ECO1_VIEW)/signoff
	ln -sfn $(abspath $(BUILD))/msd_tile $(ECO1_VIEW)/msd_tile
	ln -sfn $(abspath $(ECO1))/msd_top $(ECO1_VIEW)/msd_top
	ln -sfn $(abspath $(BUILD))/signoff/msd_tile $(ECO1_VIEW)/signoff/msd_tile
	ln -sfn $(abspath $(BUILD))/signoff/msd_top-eco1 $(ECO1_VIEW)/signoff/msd_top

checks-eco1: eco1-view
	$(ECO1_VIEW_MAKE) checks

# Pins, outline and grid are frozen, so the top's LEF view keeps the grade's
# released pins, size and supply pins. Its obstructions near the edge follow
# the wires, which the ECO may have changed there.
handoff-eco1: handoff eco1-view
	$(ECO1_VIEW_MAKE) handoff
	$(PYTHON) scripts/lef_frozen.py $(ECO1_VIEW)/handoff/msd_top/msd_top.lef $(BUILD)/handoff/msd_top/msd_top.lef

check-arcs-eco1: eco1-view
	$(ECO1_VIEW_MAKE) check-arcs

# PICTURE
# The revised top around the ECO's cells, for runs/ (make eco1-picture).
$(PICTURE_DIR)/eco1_msd_top.png: $(ECO1)/msd_top/final.gds $(ECO1)/msd_top/patch.tcl scripts/eco_picture.py
	env GDS_FILE=$(ECO1)/msd_top/final.gds DEF_FILE=$(ECO1)/msd_top/final.def START_DEF=$(BUILD)/msd_top/final.def \
	    PATCH_FILE=$(ECO1)/msd_top/patch.tcl LEF_FILES="$(CELL_LEFS)" PICTURE_FILE=$@ PICTURE_SIZE="800 600" \
	    QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_picture.py > $(ECO1)/msd_top/logs/picture.log 2>&1 \
	    || { tail -20 $(ECO1)/msd_top/logs/picture.log; exit 1; }

eco1-picture: $(PICTURE_DIR)/eco1_msd_top.png
.PHONY: eco1-picture
