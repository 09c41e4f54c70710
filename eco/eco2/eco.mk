# ECO 2: REGISTER MAP REVISION 03
# SAT_COUNT reads 0 while the LMS freeze is set and ID reads 0x4D534403, as
# a metal-only change of base B's routed top. The patches apply to a copy of
# base B's sources, and the changed cones go onto base B's spare cells.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))

# The changed nets are routed on M2 to M5, and every layer from V5 up stays
# as in base B.
ECO2_BOTTOM_LAYER := M2
ECO2_TOP_LAYER := M5

# PATCHED SOURCES
$(ECO2_SRC)/done: $(ECO2)/stamps/src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(addprefix $(B_SRC)/,rtl model tb tests) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	    patch -s -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(ECO2_SRC)/done: $(B_SRC)/done

$(ECO2)/stamps/src: $(B_PATCHES) $(B_SOURCES) $(ECO2_PATCHES) FORCE
	$(call stamp,cp -r $(B_SRC)/rtl model tb tests; patch -p1 $(ECO2_PATCHES))

$(ECO2_SRC)/%: $(ECO2_SRC)/done ;

eco2-sources: $(ECO2_SRC)/done
.PHONY: eco2-sources

# SYNTHESIS OF THE PATCHED TOP
# The stem eco2/msd_top takes base B's top settings with the patched RTL. Its
# netlist is the one that the ECO's layout is proved equal to.
eco2/msd_top_TOP := msd_top
eco2/msd_top_FLOW := flow/top
eco2/msd_top_DESIGN := designs/b/eco2/msd_top.json
eco2/msd_top_RTL := $(patsubst $(B_SRC)/rtl/%,$(ECO2_SRC)/rtl/%,$(msd_top_RTL))
eco2/msd_top_SDC_FUNC := $(msd_top_SDC_FUNC)
eco2/msd_top_SDC_SHIFT := $(msd_top_SDC_SHIFT)
eco2/msd_top_GRADE_SETTINGS := $(msd_top_GRADE_SETTINGS)
eco2/msd_top_KEEP := $(msd_top_KEEP)
eco2/msd_top_RESETS := $(msd_top_RESETS)
eco2/msd_top_CLOCKS := $(msd_top_CLOCKS)

$(ECO2)/msd_top/%: private CELL_LEFS = $(msd_top_CELL_LEFS)
$(ECO2)/msd_top/%: private SLOW_LIBS = $(msd_top_SLOW_LIBS)
$(ECO2)/msd_top/%: private FAST_LIBS = $(msd_top_FAST_LIBS)
$(ECO2)/msd_top/%: private LAYOUT_DONT_USE = $(msd_top_LAYOUT_DONT_USE)
$(ECO2)/msd_top/stamps/synth: $(msd_top_TILE_VIEWS)

eco2-synth: $(ECO2)/msd_top/synth.v
.PHONY: eco2-synth

# PATCH ON THE SPARES
# The rectification (eco/eco2/patch.v) is synthesized onto the spare mix
# alone, and each of its gates takes the nearest free spare of its cell on
# base B's routed top.
ECO2_SPARE_CELLS := $(shell $(PYTHON) scripts/spare_mix.py --mix flow/spare_mix.tcl)
$(ECO2)/patch/eco2_patch.v: $(ECO2)/stamps/patch_synth
	$(call synthesize_patch,eco/eco2/patch.v,eco2_patch,$@)

$(ECO2)/stamps/patch_synth: eco/eco2/patch.v flow/spare_mix.tcl scripts/spare_mix.py FORCE
	$(call stamp,$(call synthesize_patch,eco/eco2/patch.v,eco2_patch,$(ECO2)/patch/eco2_patch.v))

$(BUILD)/msd_top/final.v: $(BUILD)/msd_top/final.odb ;

# The base's setup slack at the changed registers, so that the least slack
# gets the nearest spares.
ECO2_REGISTERS := u_lms.st_sat_count* u_ring_station.ring_out_data*

define eco2_base_slack
	mkdir -p $(ECO2)/msd_top/reports $(ECO2)/msd_top/logs
	env ODB_FILE=$(BUILD)/msd_top/final.odb LIBS="$(msd_top_SLOW_LIBS)" SDC_FILE=$(BUILD)/msd_top/references/func_slow.sdc \
	    SPEF_FILE=$(BUILD)/msd_top/final.spef PATTERNS="$(ECO2_REGISTERS)" OUTPUT=$(ECO2)/msd_top/reports/base_slack.txt \
	    $(laypnr_check) scripts/register_slack.tcl > $(ECO2)/msd_top/logs/base_slack.log 2>&1 \
	    || { tail -20 $(ECO2)/msd_top/logs/base_slack.log; exit 1; }
endef

$(ECO2)/msd_top/reports/base_slack.txt: $(ECO2)/msd_top/stamps/base_slack
	$(eco2_base_slack)

$(ECO2)/msd_top/stamps/base_slack: $(BUILD)/msd_top/final.odb $(BUILD)/msd_top/final.spef $(BUILD)/msd_top/references/done \
    scripts/register_slack.tcl FORCE
	$(call stamp,$(eco2_base_slack))

ECO2_PATCH_COMMAND = $(PYTHON) scripts/eco_spares.py --patch-netlist $(ECO2)/patch/eco2_patch.v --binding eco/eco2/patch.json \
    --base $(BUILD)/msd_top/final.v --def $(BUILD)/msd_top/final.def --new $(ECO2)/msd_top/synth.v \
    --liberty $(msd_top_SLOW_LIBS) --prefix eco2_ --top-layer $(ECO2_TOP_LAYER) \
    --inverter INVx2_ASAP7_75t_L --buffer BUFx4_ASAP7_75t_L --slack $(ECO2)/msd_top/reports/base_slack.txt --patch $(ECO2)/msd_top/patch.tcl --report $(ECO2)/msd_top/reports/patch.txt

$(ECO2)/msd_top/patch.tcl: $(ECO2)/msd_top/stamps/patch
	mkdir -p $(ECO2)/msd_top/reports
	$(ECO2_PATCH_COMMAND)

$(ECO2)/msd_top/stamps/patch: $(ECO2)/patch/eco2_patch.v eco/eco2/patch.json $(ECO2)/msd_top/synth.v $(BUILD)/msd_top/final.v \
    $(ECO2)/msd_top/reports/base_slack.txt \
    $(BUILD)/msd_top/final.def scripts/eco_spares.py scripts/eco_cones.py FORCE
	$(call stamp,$(ECO2_PATCH_COMMAND))

eco2-patch: $(ECO2)/msd_top/patch.tcl
.PHONY: eco2-patch

# LAYOUT
# The edit rewires the spares and the registers on base B's routed database
# and writes it as DEF with the changed nets unrouted. The router then routes
# those nets alone on M2 to M5, every other wire held as it was
# (flow/eco_route.tcl), and their wiring is spliced back into the edited DEF.
# The ECO's eco stage reads the result, and the top's final stage follows it
# in the ECO's folder.
define eco2_edit
	mkdir -p $(ECO2)/msd_top/logs $(ECO2)/msd_top/reports
	env THREADS=$(THREADS) RESULT_DIR=$(ECO2)/msd_top REPORT_DIR=$(ECO2)/msd_top/reports ECO_BASE=$(BUILD)/msd_top \
	    ECO_PATCH=$(ECO2)/msd_top/patch.tcl $(laypnr_check) eco/eco2/edit.tcl > $(ECO2)/msd_top/logs/edit.log 2>&1 \
	    || { tail -20 $(ECO2)/msd_top/logs/edit.log; exit 1; }
	cat $(ECO2)/msd_top/reports/eco2_edit.txt | grep -v "^  "
endef

$(ECO2)/msd_top/patched.def $(ECO2)/msd_top/eco_nets.txt: $(ECO2)/msd_top/stamps/edit
	$(eco2_edit)

$(ECO2)/msd_top/stamps/edit: $(ECO2)/msd_top/patch.tcl $(BUILD)/msd_top/final.odb eco/eco2/edit.tcl FORCE
	$(call stamp,$(eco2_edit))

define eco2_route
	env TECH_LEF=$(TECH_LEF) LEFS="$(msd_top_CELL_LEFS)" DEF_FILE=$(ECO2)/msd_top/patched.def NET_LIST=$(ECO2)/msd_top/eco_nets.txt \
	    BOTTOM_LAYER=$(ECO2_BOTTOM_LAYER) TOP_LAYER=$(ECO2_TOP_LAYER) THREADS=$(THREADS) OUTPUT_DEF=$(ECO2)/msd_top/routed.def \
	    REPORT_DIR=$(ECO2)/msd_top/reports $(laypnr_check) flow/eco_route.tcl > $(ECO2)/msd_top/logs/eco_route.log 2>&1 \
	    || { tail -20 $(ECO2)/msd_top/logs/eco_route.log; exit 1; }
	$(PYTHON) scripts/def_splice.py $(ECO2)/msd_top/patched.def $(ECO2)/msd_top/routed.def $(ECO2)/msd_top/eco_nets.txt \
	    -o $(ECO2)/msd_top/spliced.def
	$(PYTHON) scripts/def_held_check.py $(BUILD)/msd_top/final.def $(ECO2)/msd_top/spliced.def --tech-lef $(TECH_LEF) \
	    --nets $(ECO2)/msd_top/eco_nets.txt --from-layer V5 > $(ECO2)/msd_top/reports/held_check.txt \
	    || { tail -20 $(ECO2)/msd_top/reports/held_check.txt; exit 1; }
	tail -3 $(ECO2)/msd_top/reports/held_check.txt
endef

$(ECO2)/msd_top/spliced.def: $(ECO2)/msd_top/stamps/route_held
	$(eco2_route)

$(ECO2)/msd_top/stamps/route_held: $(ECO2)/msd_top/patched.def $(ECO2)/msd_top/eco_nets.txt flow/eco_route.tcl scripts/def_splice.py \
    $(msd_top_TILE_VIEWS) FORCE
	$(call stamp,$(eco2_route))

eco2/msd_top_eco_SCRIPT := eco/eco2/layout.tcl

$(ECO2)/msd_top/references/done: $(BUILD)/msd_top/references/done
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(BUILD)/msd_top/references/*.sdc $(@D)/
	cd $(@D) && sha256sum *.sdc > $(@F)

$(ECO2)/msd_top/fill.odb: $(BUILD)/%/fill.odb: $(BUILD)/%/stamps/eco2
	$(call lay_out,eco,$($*_SDC_FUNC))

$(ECO2)/msd_top/stamps/eco2: $(BUILD)/%/stamps/eco2: $(ECO2)/msd_top/spliced.def $(ECO2)/msd_top/references/done \
    eco/eco2/layout.tcl $(timing_inputs) FORCE
	$(call stamp,$(call lay_out,eco,$($*_SDC_FUNC)))

$(ECO2)/msd_top/fill.odb $(ECO2)/msd_top/stamps/eco2: export ECO_BASE = $(BUILD)/msd_top
$(ECO2)/msd_top/fill.odb $(ECO2)/msd_top/stamps/eco2: export ECO_DEF = $(ECO2)/msd_top/spliced.def
$(addprefix $(ECO2)/msd_top/stamps/,eco2 final): $(msd_top_TILE_VIEWS) $(msd_top_SRAM_FAST_LIBS)

# GDS
$(ECO2)/msd_top/final.gds $(ECO2)/msd_top/stamps/gds: private KIT_GDS += $(BUILD)/msd_tile/final.gds
$(ECO2)/msd_top/final.gds: export LEF_VIEW_CELLS = fakeram_256x128 fakeram_256x64
$(ECO2)/msd_top/stamps/gds: $(msd_top_TILE_VIEWS)

eco2: $(ECO2)/msd_top/final.gds
.PHONY: eco2

# SIGN-OFF, CHECKS AND HAND-OFF
# As ECO 1's: the checks and the hand-off run on a view of the build in which
# msd_top is the ECO's layout and its sign-off run. The spare check there
# counts the spares that the ECO used and lists them.
ECOS += eco2
ECO2_SIGNOFF := signoff/b/eco2/msd_top.toml
ECO2_VIEW := $(ECO2)/rev03
ECO2_VIEW_BUILT := $(addprefix $(ECO2_VIEW)/msd_top/,synth.v final.odb final.def final.spef final.v final.gds) \
    $(addprefix $(ECO2_VIEW)/msd_tile/,synth.v floorplan.def final.odb final.def final.spef final.v final.gds) \
    $(addprefix $(ECO2_VIEW)/msd_tile/abstract/,views.txt msd_tile.lef msd_tile_slow.lib msd_tile_fast.lib msd_tile_typical.lib)
ECO2_VIEW_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO2_VIEW_BUILT)) BASE=b BUILD=$(ECO2_VIEW) \
    msd_top_DESIGN=$(eco2/msd_top_DESIGN) msd_top_SIGNOFF=$(ECO2_SIGNOFF) HANDOFF_SIGNOFF_BUILD=$(BUILD) HANDOFF_REVISION=03 \
    SPARE_USED_OK=1

.PHONY: signoff-eco2 checks-eco2 handoff-eco2 check-arcs-eco2 eco2-view
signoff-eco2: signoff-msd_tile eco2 $(msd_top_TILE_TYPICAL_LIB)
	signoff run $(ECO2_SIGNOFF) -j 8 --out $(BUILD)/signoff/msd_top-eco2 $(SIGNOFF_FLAGS)

eco2-view:
	mkdir -p $(ECO2_VIEW)/signoff
	ln -sfn $(abspath $(BUILD))/msd_tile $(ECO2_VIEW)/msd_tile
	ln -sfn $(abspath $(ECO2))/msd_top $(ECO2_VIEW)/msd_top
	ln -sfn $(abspath $(BUILD))/signoff/msd_tile $(ECO2_VIEW)/signoff/msd_tile
	ln -sfn $(abspath $(BUILD))/signoff/msd_top-eco2 $(ECO2_VIEW)/signoff/msd_top
	ln -sfn $(abspath $(B_SRC)) $(ECO2_VIEW)/src

checks-eco2: eco2-view
	$(ECO2_VIEW_MAKE) checks

# Pins, outline and grid are frozen, so the top's LEF view keeps base B's
# pins, size and supply pins.
handoff-eco2: handoff eco2-view
	$(ECO2_VIEW_MAKE) handoff
	$(PYTHON) scripts/lef_frozen.py $(ECO2_VIEW)/handoff/msd_top/msd_top.lef $(BUILD)/handoff/msd_top/msd_top.lef

check-arcs-eco2: eco2-view
	$(ECO2_VIEW_MAKE) check-arcs

# PICTURE
# Base B's top with the spares that the ECO used, for runs/b (make BASE=b
# eco2-picture).
$(PICTURE_DIR)/eco2_spares_used.png: $(ECO2)/msd_top/final.gds $(ECO2)/msd_top/final.def $(BUILD)/msd_top/final.def scripts/spare_picture.py
	env GDS_FILE=$(ECO2)/msd_top/final.gds DEF_FILE=$(ECO2)/msd_top/final.def BASE_DEF=$(BUILD)/msd_top/final.def \
	    LEF_FILES="$(msd_top_CELL_LEFS)" MODE=used PICTURE_FILE=$@ PICTURE_SIZE="$(PICTURE_SIZE_msd_top)" TITLE="ECO 2 spares used, msd_top" \
	    QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/spare_picture.py > $(ECO2)/msd_top/logs/spare_picture.log 2>&1 \
	    || { tail -20 $(ECO2)/msd_top/logs/spare_picture.log; exit 1; }

eco2-picture: $(PICTURE_DIR)/eco2_spares_used.png
.PHONY: eco2-picture
