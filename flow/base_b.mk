# BASE B
# The 850 MHz design on register map revision 02, laid out again at both levels
# with spare cells, for metal-only fixes (make BASE=b). Its sources are the
# release's with ECO 1's patches applied, in a copy in its own build folder,
# so that releases 1.0 to 1.2 keep building from the same files as before.
# Outline, floorplan, pins, constraints and settings are release 1.0's; the
# base's settings add the spare plan.
BUILD := build/b
B_SRC := $(BUILD)/src
B_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
B_SOURCES := $(shell find rtl model tb tests -type f -not -path '*__pycache__*')

msd_tile_DESIGN := designs/b/msd_tile.json
msd_tile_SIGNOFF := signoff/b/msd_tile.toml
msd_tile_GRADE_SETTINGS := flow/tile/base_b.tcl

msd_top_DESIGN := designs/b/msd_top.json
msd_top_SIGNOFF := signoff/b/msd_top.toml
msd_top_GRADE_SETTINGS := flow/top/base_b.tcl


PICTURE_DIR := runs/b
ECO_NAMES := eco2 eco3
BASE_CHECKS := check-spares
HANDOFF_BASE := B
HANDOFF_REVISION := 02

# The spare plan enters at placement.
$(BUILD)/msd_tile/stamps/place $(BUILD)/msd_top/stamps/place: flow/spares.tcl flow/spare_mix.tcl

# PATCHED SOURCES
$(B_SRC)/done: $(BUILD)/stamps/src
	rm -rf $(B_SRC)
	mkdir -p $(B_SRC)
	cp -r rtl model tb tests $(B_SRC)/
	for patch in $(B_PATCHES); do \
	    patch -s -p1 -d $(B_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(BUILD)/stamps/src: $(B_PATCHES) $(B_SOURCES) FORCE
	$(call stamp,cp -r rtl model tb tests; patch -p1 $(B_PATCHES))

$(B_SRC)/%: $(B_SRC)/done ;

b-sources: $(B_SRC)/done
.PHONY: b-sources

# Base B's RTL is revision 02 as ECO 1 builds it: its patched copy must be
# byte for byte the one that ECO 1's rule makes from the same files.
check-b-sources: $(B_SRC)/done
	$(MAKE) --no-print-directory BASE= eco1-sources
	diff -r build/eco1/src/rtl $(B_SRC)/rtl
	diff -r build/eco1/src/model $(B_SRC)/model
	@echo "base B sources: rtl and model equal to ECO 1's revision 02"
.PHONY: check-b-sources

# PICTURES
# Spare clusters on each level's routed layout, for runs/b (make BASE=b
# spare-pictures).
.PHONY: spare-pictures
spare-pictures: $(PICTURE_DIR)/msd_tile_spares.png $(PICTURE_DIR)/msd_top_spares.png

$(PICTURE_DIR)/%_spares.png: $(BUILD)/%/final.gds $(BUILD)/%/final.def scripts/spare_picture.py
	env GDS_FILE=$< DEF_FILE=$(BUILD)/$*/final.def LEF_FILES="$(if $(filter msd_top,$*),$(msd_top_CELL_LEFS),$(CELL_LEFS))" \
	    MODE=spares PICTURE_FILE=$@ PICTURE_SIZE="$(PICTURE_SIZE_$*)" TITLE="$* spare cells, base B" \
	    QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/spare_picture.py > $(BUILD)/$*/logs/spare_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/spare_picture.log; exit 1; }
