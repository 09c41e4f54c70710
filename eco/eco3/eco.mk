# ECO 3: MU RESETS TO 19
# MU's reset value goes from 16 to 19 in the revision that each grade's chip
# takes. On base B (make BASE=b) it follows ECO 2 on revision 03's routed top
# as a metal-only change on the spares; at 950 MHz (make GRADE=950) it follows
# ECO 1 on revision 02's routed top as an all-layer change, since base A has
# no spares. ID stays as in the revision below. The patches apply to a copy of
# that revision's patched sources, whose cases are then generated again from
# the patched model, since cases that keep the defaults now run at a step of 19.
ECO3 := $(BUILD)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))
ECO3_ON := $(if $(filter b,$(BASE)),eco2,eco1)
ECO3_BELOW := $(BUILD)/$(ECO3_ON)
ECO3_BELOW_TOP := $(ECO3_BELOW)/msd_top

# PATCHED SOURCES
$(ECO3_SRC)/done: $(ECO3)/stamps/src
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(addprefix $(ECO3_BELOW)/src/,rtl model tb tests) $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
	    patch -s -p1 -d $(ECO3_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO3_SRC) && $(PYTHON) model/gen_cases.py > /dev/null
	touch $@

$(ECO3_SRC)/done: $(ECO3_BELOW)/src/done

$(ECO3)/stamps/src: $(ECO3_BELOW)/stamps/src $(ECO3_PATCHES) FORCE
	$(call stamp,cp -r $(ECO3_BELOW)/src/rtl model tb tests; patch -p1 $(ECO3_PATCHES); model/gen_cases.py)

$(ECO3_SRC)/%: $(ECO3_SRC)/done ;

eco3-sources: $(ECO3_SRC)/done
.PHONY: eco3-sources

# SYNTHESIS OF THE PATCHED TOP
eco3/msd_top_TOP := msd_top
eco3/msd_top_FLOW := flow/top
eco3/msd_top_DESIGN := designs/$(if $(filter b,$(BASE)),b,$(GRADE))/eco3/msd_top.json
eco3/msd_top_RTL := $(patsubst $(ECO3_BELOW)/src/rtl/%,$(ECO3_SRC)/rtl/%,$($(ECO3_ON)/msd_top_RTL))
eco3/msd_top_SDC_FUNC := $(msd_top_SDC_FUNC)
eco3/msd_top_SDC_SHIFT := $(msd_top_SDC_SHIFT)
eco3/msd_top_GRADE_SETTINGS := $(msd_top_GRADE_SETTINGS)
eco3/msd_top_KEEP := $(msd_top_KEEP)
eco3/msd_top_RESETS := $(msd_top_RESETS)
eco3/msd_top_CLOCKS := $(msd_top_CLOCKS)

$(ECO3)/msd_top/%: private CELL_LEFS = $(msd_top_CELL_LEFS)
$(ECO3)/msd_top/%: private SLOW_LIBS = $(msd_top_SLOW_LIBS)
$(ECO3)/msd_top/%: private FAST_LIBS = $(msd_top_FAST_LIBS)
$(ECO3)/msd_top/%: private LAYOUT_DONT_USE = $(msd_top_LAYOUT_DONT_USE)
$(ECO3)/msd_top/stamps/synth: $(msd_top_TILE_VIEWS)

eco3-synth: $(ECO3)/msd_top/synth.v
.PHONY: eco3-synth

$(ECO3_BELOW_TOP)/final.v: $(ECO3_BELOW_TOP)/final.odb ;

$(ECO3)/msd_top/references/done: $(ECO3_BELOW_TOP)/references/done
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(ECO3_BELOW_TOP)/references/*.sdc $(@D)/
	cd $(@D) && sha256sum *.sdc > $(@F)

ifeq ($(BASE),b)
# PATCH ON THE SPARES
# As ECO 2's: the rectification (eco/eco3/patch.v) is synthesized onto the
# spare mix, and each gate takes the nearest spare that ECO 2 left free.
$(ECO3)/patch/eco3_patch.v: $(ECO3)/stamps/patch_synth
	$(call synthesize_patch,eco/eco3/patch.v,eco3_patch,$@)

$(ECO3)/stamps/patch_synth: eco/eco3/patch.v flow/spare_mix.tcl scripts/spare_mix.py FORCE
	$(call stamp,$(call synthesize_patch,eco/eco3/patch.v,eco3_patch,$(ECO3)/patch/eco3_patch.v))

ECO3_REGISTERS := u_control_regs.config_ring* u_control_regs.config_core*

# The data nets of three of the four MU registers run on M6 or M7 in revision
# 03, so ECO 3 may route on M2 to M7, and every layer from V7 up stays.
ECO3_BOTTOM_LAYER := M2
ECO3_TOP_LAYER := M7

define eco3_base_slack
	mkdir -p $(ECO3)/msd_top/reports $(ECO3)/msd_top/logs
	env ODB_FILE=$(ECO3_BELOW_TOP)/final.odb LIBS="$(msd_top_SLOW_LIBS)" SDC_FILE=$(ECO3_BELOW_TOP)/references/func_slow.sdc \
	    SPEF_FILE=$(ECO3_BELOW_TOP)/final.spef PATTERNS="$(ECO3_REGISTERS)" OUTPUT=$(ECO3)/msd_top/reports/base_slack.txt \
	    $(laypnr_check) scripts/register_slack.tcl > $(ECO3)/msd_top/logs/base_slack.log 2>&1 \
	    || { tail -20 $(ECO3)/msd_top/logs/base_slack.log; exit 1; }
endef

$(ECO3)/msd_top/reports/base_slack.txt: $(ECO3)/msd_top/stamps/base_slack
	$(eco3_base_slack)

$(ECO3)/msd_top/stamps/base_slack: $(ECO3_BELOW_TOP)/final.odb $(ECO3_BELOW_TOP)/final.spef $(ECO3_BELOW_TOP)/references/done \
    scripts/register_slack.tcl FORCE
	$(call stamp,$(eco3_base_slack))

ECO3_PATCH_COMMAND = $(PYTHON) scripts/eco_spares.py --patch-netlist $(ECO3)/patch/eco3_patch.v --binding eco/eco3/patch.json \
    --base $(ECO3_BELOW_TOP)/final.v --def $(ECO3_BELOW_TOP)/final.def --new $(ECO3)/msd_top/synth.v \
    --liberty $(msd_top_SLOW_LIBS) --prefix eco3_ --top-layer $(ECO3_TOP_LAYER) \
    --inverter INVx2_ASAP7_75t_L --buffer BUFx4_ASAP7_75t_L --slack $(ECO3)/msd_top/reports/base_slack.txt \
    --patch $(ECO3)/msd_top/patch.tcl --report $(ECO3)/msd_top/reports/patch.txt

$(ECO3)/msd_top/patch.tcl: $(ECO3)/msd_top/stamps/patch
	mkdir -p $(ECO3)/msd_top/reports
	$(ECO3_PATCH_COMMAND)

$(ECO3)/msd_top/stamps/patch: $(ECO3)/patch/eco3_patch.v eco/eco3/patch.json $(ECO3)/msd_top/synth.v $(ECO3_BELOW_TOP)/final.v \
    $(ECO3)/msd_top/reports/base_slack.txt $(ECO3_BELOW_TOP)/final.def scripts/eco_spares.py scripts/eco_cones.py FORCE
	$(call stamp,$(ECO3_PATCH_COMMAND))

# LAYOUT
# ECO 2's edit, held route and eco stage, on revision 03's routed top: the
# spares are rewired, the changed nets alone are routed on M2 to M7, and every
# layer from V7 up stays as in revision 03. The reports keep ECO 2's names.
define eco3_edit
	mkdir -p $(ECO3)/msd_top/logs $(ECO3)/msd_top/reports
	env THREADS=$(THREADS) RESULT_DIR=$(ECO3)/msd_top REPORT_DIR=$(ECO3)/msd_top/reports ECO_BASE=$(ECO3_BELOW_TOP) \
	    ECO_PATCH=$(ECO3)/msd_top/patch.tcl $(laypnr_check) eco/eco2/edit.tcl > $(ECO3)/msd_top/logs/edit.log 2>&1 \
	    || { tail -20 $(ECO3)/msd_top/logs/edit.log; exit 1; }
	cat $(ECO3)/msd_top/reports/eco2_edit.txt | grep -v "^  "
endef

$(ECO3)/msd_top/patched.def $(ECO3)/msd_top/eco_nets.txt: $(ECO3)/msd_top/stamps/edit
	$(eco3_edit)

$(ECO3)/msd_top/stamps/edit: $(ECO3)/msd_top/patch.tcl $(ECO3_BELOW_TOP)/final.odb eco/eco2/edit.tcl FORCE
	$(call stamp,$(eco3_edit))

define eco3_route
	env TECH_LEF=$(TECH_LEF) LEFS="$(msd_top_CELL_LEFS)" DEF_FILE=$(ECO3)/msd_top/patched.def NET_LIST=$(ECO3)/msd_top/eco_nets.txt \
	    BOTTOM_LAYER=$(ECO3_BOTTOM_LAYER) TOP_LAYER=$(ECO3_TOP_LAYER) THREADS=$(THREADS) OUTPUT_DEF=$(ECO3)/msd_top/routed.def \
	    REPORT_DIR=$(ECO3)/msd_top/reports $(laypnr_check) flow/eco_route.tcl > $(ECO3)/msd_top/logs/eco_route.log 2>&1 \
	    || { tail -20 $(ECO3)/msd_top/logs/eco_route.log; exit 1; }
	$(PYTHON) scripts/def_splice.py $(ECO3)/msd_top/patched.def $(ECO3)/msd_top/routed.def $(ECO3)/msd_top/eco_nets.txt \
	    -o $(ECO3)/msd_top/spliced.def
	$(PYTHON) scripts/def_held_check.py $(ECO3_BELOW_TOP)/final.def $(ECO3)/msd_top/spliced.def --tech-lef $(TECH_LEF) \
	    --nets $(ECO3)/msd_top/eco_nets.txt --from-layer V7 > $(ECO3)/msd_top/reports/held_check.txt \
	    || { tail -20 $(ECO3)/msd_top/reports/held_check.txt; exit 1; }
	tail -3 $(ECO3)/msd_top/reports/held_check.txt
endef

$(ECO3)/msd_top/spliced.def: $(ECO3)/msd_top/stamps/route_held
	$(eco3_route)

$(ECO3)/msd_top/stamps/route_held: $(ECO3)/msd_top/patched.def $(ECO3)/msd_top/eco_nets.txt flow/eco_route.tcl scripts/def_splice.py \
    $(msd_top_TILE_VIEWS) FORCE
	$(call stamp,$(eco3_route))

eco3/msd_top_eco_SCRIPT := eco/eco2/layout.tcl

$(ECO3)/msd_top/fill.odb: $(BUILD)/%/fill.odb: $(BUILD)/%/stamps/eco3
	$(call lay_out,eco,$($*_SDC_FUNC))

$(ECO3)/msd_top/stamps/eco3: $(BUILD)/%/stamps/eco3: $(ECO3)/msd_top/spliced.def $(ECO3)/msd_top/references/done \
    eco/eco2/layout.tcl $(timing_inputs) FORCE
	$(call stamp,$(call lay_out,eco,$($*_SDC_FUNC)))

$(ECO3)/msd_top/fill.odb $(ECO3)/msd_top/stamps/eco3: export ECO_BASE = $(ECO3_BELOW_TOP)
$(ECO3)/msd_top/fill.odb $(ECO3)/msd_top/stamps/eco3: export ECO_DEF = $(ECO3)/msd_top/spliced.def

# PICTURE
# Revision 03's top with the spares that ECO 3 used, for runs/b (make BASE=b
# eco3-picture).
$(PICTURE_DIR)/eco3_spares_used.png: $(ECO3)/msd_top/final.gds $(ECO3)/msd_top/final.def $(ECO3_BELOW_TOP)/final.def scripts/spare_picture.py
	env GDS_FILE=$(ECO3)/msd_top/final.gds DEF_FILE=$(ECO3)/msd_top/final.def BASE_DEF=$(ECO3_BELOW_TOP)/final.def \
	    LEF_FILES="$(msd_top_CELL_LEFS)" MODE=used PICTURE_FILE=$@ PICTURE_SIZE="$(PICTURE_SIZE_msd_top)" TITLE="ECO 3 spares used, msd_top" \
	    QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/spare_picture.py > $(ECO3)/msd_top/logs/spare_picture.log 2>&1 \
	    || { tail -20 $(ECO3)/msd_top/logs/spare_picture.log; exit 1; }

eco3-picture: $(PICTURE_DIR)/eco3_spares_used.png
.PHONY: eco3-picture

else
# PATCH
# As ECO 1's: the changed registers' cones are copied from the patched netlist
# onto the nets of revision 02's routed netlist.
ECO3_PATCH_COMMAND = $(PYTHON) scripts/eco_cones.py --new $(ECO3)/msd_top/synth.v --base $(ECO3_BELOW_TOP)/final.v \
    --def $(ECO3_BELOW_TOP)/final.def --liberty $(msd_top_SLOW_LIBS) --prefix eco3_ --inverter INVx1_ASAP7_75t_L \
    --patch $(ECO3)/msd_top/patch.tcl --report $(ECO3)/msd_top/reports/patch.txt

$(ECO3)/msd_top/patch.tcl: $(ECO3)/msd_top/stamps/patch
	mkdir -p $(ECO3)/msd_top/reports
	$(ECO3_PATCH_COMMAND)

$(ECO3)/msd_top/stamps/patch: $(ECO3)/msd_top/synth.v $(ECO3_BELOW_TOP)/final.v $(ECO3_BELOW_TOP)/final.def scripts/eco_cones.py FORCE
	$(call stamp,$(ECO3_PATCH_COMMAND))

# LAYOUT
# ECO 1's eco stage on revision 02's routed database. The reports keep ECO 1's
# names.
eco3/msd_top_eco_SCRIPT := eco/eco1/layout.tcl

$(ECO3)/msd_top/fill.odb: $(BUILD)/%/fill.odb: $(BUILD)/%/stamps/eco3
	$(call lay_out,eco,$($*_SDC_FUNC))

$(ECO3)/msd_top/stamps/eco3: $(BUILD)/%/stamps/eco3: $(ECO3)/msd_top/patch.tcl $(ECO3_BELOW_TOP)/final.odb $(ECO3)/msd_top/references/done \
    eco/eco1/layout.tcl flow/top/regions.tcl $(timing_inputs) FORCE
	$(call stamp,$(call lay_out,eco,$($*_SDC_FUNC)))

$(ECO3)/msd_top/fill.odb $(ECO3)/msd_top/stamps/eco3: export ECO_BASE = $(ECO3_BELOW_TOP)
$(ECO3)/msd_top/fill.odb $(ECO3)/msd_top/stamps/eco3: export ECO_PATCH = $(ECO3)/msd_top/patch.tcl
endif

$(addprefix $(ECO3)/msd_top/stamps/,eco3 final): $(msd_top_TILE_VIEWS) $(msd_top_SRAM_FAST_LIBS)

# GDS
$(ECO3)/msd_top/final.gds $(ECO3)/msd_top/stamps/gds: private KIT_GDS += $(BUILD)/msd_tile/final.gds
$(ECO3)/msd_top/final.gds: export LEF_VIEW_CELLS = fakeram_256x128 fakeram_256x64
$(ECO3)/msd_top/stamps/gds: $(msd_top_TILE_VIEWS)

eco3: $(ECO3)/msd_top/final.gds
.PHONY: eco3

# SIGN-OFF, CHECKS AND HAND-OFF
# As the revision's below, on a view of the build in which msd_top is ECO 3's
# layout and its sign-off run.
ECOS += eco3
ECO3_SIGNOFF := signoff/$(if $(filter b,$(BASE)),b,$(GRADE))/eco3/msd_top.toml
ECO3_REVISION := $(if $(filter b,$(BASE)),03,02)
ECO3_VIEW := $(ECO3)/view
ECO3_VIEW_BUILT := $(addprefix $(ECO3_VIEW)/msd_top/,synth.v final.odb final.def final.spef final.v final.gds) \
    $(addprefix $(ECO3_VIEW)/msd_tile/,synth.v floorplan.def final.odb final.def final.spef final.v final.gds) \
    $(addprefix $(ECO3_VIEW)/msd_tile/abstract/,views.txt msd_tile.lef msd_tile_slow.lib msd_tile_fast.lib msd_tile_typical.lib)
ECO3_VIEW_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO3_VIEW_BUILT)) BUILD=$(ECO3_VIEW) \
    msd_top_DESIGN=$(eco3/msd_top_DESIGN) msd_top_SIGNOFF=$(ECO3_SIGNOFF) HANDOFF_SIGNOFF_BUILD=$(BUILD) \
    HANDOFF_REVISION=$(ECO3_REVISION) $(if $(filter b,$(BASE)),SPARE_USED_OK=1)

.PHONY: signoff-eco3 checks-eco3 handoff-eco3 check-arcs-eco3 eco3-view
signoff-eco3: signoff-msd_tile eco3 $(msd_top_TILE_TYPICAL_LIB)
	signoff run $(ECO3_SIGNOFF) -j 8 --out $(BUILD)/signoff/msd_top-eco3 $(SIGNOFF_FLAGS)

eco3-view:
	mkdir -p $(ECO3_VIEW)/signoff
	ln -sfn $(abspath $(BUILD))/msd_tile $(ECO3_VIEW)/msd_tile
	ln -sfn $(abspath $(ECO3))/msd_top $(ECO3_VIEW)/msd_top
	ln -sfn $(abspath $(BUILD))/signoff/msd_tile $(ECO3_VIEW)/signoff/msd_tile
	ln -sfn $(abspath $(BUILD))/signoff/msd_top-eco3 $(ECO3_VIEW)/signoff/msd_top
	$(if $(filter b,$(BASE)),ln -sfn $(abspath $(B_SRC)) $(ECO3_VIEW)/src)

checks-eco3: eco3-view
	$(ECO3_VIEW_MAKE) checks
	$(MAKE) --no-print-directory check-default-mu

handoff-eco3: handoff eco3-view
	$(ECO3_VIEW_MAKE) handoff
	$(PYTHON) scripts/lef_frozen.py $(ECO3_VIEW)/handoff/msd_top/msd_top.lef $(BUILD)/handoff/msd_top/msd_top.lef

check-arcs-eco3: eco3-view
	$(ECO3_VIEW_MAKE) check-arcs
