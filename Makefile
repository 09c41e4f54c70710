BUILD := build
THREADS := 4
PYTHON ?= python3

# SPEED GRADES
# Release 1.0 is the 850 MHz grade, which builds in build/. Another grade
# (make GRADE=950) reads flow/grade_GRADE.mk, which gives it a build folder,
# constraints, settings and sign-off configurations of its own.
GRADE := 850
ifneq ($(GRADE),850)
include flow/grade_$(GRADE).mk
endif

# BASES
# Releases 1.0 to 1.2 are base A. Base B (make BASE=b) reads flow/base_b.mk:
# the 850 MHz design on register map revision 02 with spare cells, in a build
# folder, sources and sign-off configurations of its own.
BASE :=
ifneq ($(BASE),)
include flow/base_$(BASE).mk
endif

# A grade's or base's sign-off runs write into its own build folder.
signoff_out = $(if $(filter-out build,$(BUILD)),--out $(BUILD)/signoff/$(1))

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
kit_libs = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SLOW_LIBS := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS)
FAST_LIBS := $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
TRACKS_SCRIPT := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SYNTHESIS
# Plain flops with a Q output (DFFHQx4) have no scan twin. The scan flops,
# latches and flops with set or clear are kept out of mapping, and the clock
# gates are instantiated in the RTL alone.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
TIE_HIGH := TIEHIx1_ASAP7_75t_L H
TIE_LOW := TIELOx1_ASAP7_75t_L L
SYNTH_EFFORT := high

# LAYOUT
# Layout keeps the scan flops in the SLVT flavor, so that a resized loop
# register stays SLVT, and it uses no plain flop or latch.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFH* DFFL* DFFASRHQN* DHL* DLL* SDFL* SDFH*_ASAP7_75t_L

# LEVELS
# Each level's folder under flow/ holds its level.mk, which adds the level to
# LEVELS and names its top, sources, constraints and flow folder.
LEVELS :=
include $(sort $(wildcard flow/*/level.mk))

include tools/tools.mk
include tools/checks.mk
include tools/handoff.mk

.SECONDEXPANSION:
.DELETE_ON_ERROR:

# No file is an intermediate one, so none is removed and each stage's result
# is judged by its stamp's date alone. Make checks an intermediate file's own
# prerequisites against the file that needs it, so a stamp reached only
# through pattern rules passed its FORCE prerequisite up, and the first make
# handoff after make signoff ran the top's final stage again.
.NOTINTERMEDIATE:

# STEPS
.PHONY: synth floorplan place cts route eco fill final gds abstract equivalence early check-floorplan flow FORCE
synth: $(LEVELS:%=synth-%)
floorplan: $(LEVELS:%=floorplan-%)
place: $(LEVELS:%=place-%)
cts: $(LEVELS:%=cts-%)
route: $(LEVELS:%=route-%)
eco: $(LEVELS:%=eco-%)
fill: $(LEVELS:%=fill-%)
final: $(LEVELS:%=final-%)
gds: $(LEVELS:%=gds-%)
abstract: $(LEVELS:%=abstract-%)
equivalence: $(LEVELS:%=equivalence-%)
early: $(LEVELS:%=early-%)
check-floorplan: $(LEVELS:%=check-floorplan-%)
flow: place equivalence early check-floorplan abstract

synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
place-%: $(BUILD)/%/place.odb ;
cts-%: $(BUILD)/%/cts.odb ;
route-%: $(BUILD)/%/route.odb ;
eco-%: $(BUILD)/%/eco.odb ;
fill-%: $(BUILD)/%/fill.odb ;
final-%: $(BUILD)/%/final.odb ;
gds-%: $(BUILD)/%/final.gds ;
abstract-%: $(BUILD)/%/abstract/views.txt ;
equivalence-%: $(BUILD)/%/equivalence/pass ;

# STAMPS
# Every result depends on a stamp that holds the checksums of its inputs and of
# its command as make expands it. The stamp is rewritten only when one of these
# changes, so a stage runs again for new content and never for a new date.
stamp = $(shell mkdir -p $(@D))$(file >$@.command,$(1))scripts/stamp.sh $@ $(filter-out FORCE,$^) $@.command
layout_inputs = $$($$*_FLOW)/settings.tcl $$($$*_GRADE_SETTINGS) $$($$*_SDC_FUNC) flow/checks.tcl tools/layout_stage.tcl tools/layout_hooks.tcl
timing_inputs = $(layout_inputs) $$($$*_SDC_SHIFT) flow/scenes.tcl

FORCE:

# SYNTHESIS
$(BUILD)/%/synth.v: $(BUILD)/%/stamps/synth
	$(synthesize)

$(BUILD)/%/stamps/synth: $$($$*_DESIGN) $$($$*_RTL) $$($$*_SDC_FUNC) tools/synth.tcl FORCE
	$(call stamp,$(synthesize))

# LAYOUT
$(BUILD)/%/floorplan.odb: $(BUILD)/%/stamps/floorplan
	$(call lay_out,floorplan,$($*_SDC_FUNC))

$(BUILD)/%/stamps/floorplan: $(BUILD)/%/synth.v $$($$*_FLOW)/floorplan.tcl $$($$*_FLOW)/scan_swap.tcl $(layout_inputs) FORCE
	$(call stamp,$(call lay_out,floorplan,$($*_SDC_FUNC)))

$(BUILD)/%/place.odb: $(BUILD)/%/stamps/place
	$(call lay_out,place,$($*_SDC_FUNC))

$(BUILD)/%/stamps/place: $(BUILD)/%/floorplan.odb $$($$*_FLOW)/place.tcl $(layout_inputs) FORCE
	$(call stamp,$(call lay_out,place,$($*_SDC_FUNC)))

$(BUILD)/%/cts.odb: $(BUILD)/%/stamps/cts
	$(call lay_out,cts,$($*_SDC_FUNC))

$(BUILD)/%/stamps/cts: $(BUILD)/%/place.odb $$($$*_FLOW)/cts.tcl $(timing_inputs) FORCE
	$(call stamp,$(call lay_out,cts,$($*_SDC_FUNC)))

# Each scene's constraints resolved on the built tree, for the stages after it.
$(BUILD)/%/references/done: $(BUILD)/%/stamps/references
	$(port_references)

$(BUILD)/%/stamps/references: $(BUILD)/%/cts.odb flow/references.tcl $(layout_inputs) $$($$*_SDC_SHIFT) FORCE
	$(call stamp,$(port_references))

$(BUILD)/%/route.odb: $(BUILD)/%/stamps/route
	$(call lay_out,route,$($*_SDC_FUNC))

$(BUILD)/%/stamps/route: $(BUILD)/%/cts.odb $(BUILD)/%/references/done $$($$*_FLOW)/route.tcl $(timing_inputs) FORCE
	$(call stamp,$(call lay_out,route,$($*_SDC_FUNC)))

$(BUILD)/%/eco.odb: $(BUILD)/%/stamps/eco
	$(call lay_out,eco,$($*_SDC_FUNC))

$(BUILD)/%/stamps/eco: $(BUILD)/%/route.odb $$(call stage_script,eco) $(BUILD)/%/references/done $(timing_inputs) FORCE
	$(call stamp,$(call lay_out,eco,$($*_SDC_FUNC)))

$(BUILD)/%/fill.odb: $(BUILD)/%/stamps/fill
	$(call lay_out,fill,$($*_SDC_FUNC))

$(BUILD)/%/stamps/fill: $(BUILD)/%/eco.odb $$(call stage_script,fill) $(BUILD)/%/references/done $(timing_inputs) FORCE
	$(call stamp,$(call lay_out,fill,$($*_SDC_FUNC)))

$(BUILD)/%/final.odb: $(BUILD)/%/stamps/final
	$(call lay_out,final,$($*_SDC_FUNC))

$(BUILD)/%/stamps/final: $(BUILD)/%/fill.odb $$($$*_FLOW)/final.tcl $(BUILD)/%/references/done $(timing_inputs) FORCE
	$(call stamp,$(call lay_out,final,$($*_SDC_FUNC)))

$(BUILD)/%/final.def $(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

# GDS AND PICTURE
# The layout's own shapes come from the final DEF, and each cell's from the
# kit's GDS.
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_COLOURS := $(PLATFORM_DIR)/KLayout/asap7.lyp

define stream_out
	env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" CELL_GDS="$(KIT_GDS)" LAYER_FILE=$(KIT_LAYERS) \
	    DEF_FILE=$(BUILD)/$*/final.def TOP=$($*_TOP) GDS_FILE=$@ \
	    klayout -zz -r scripts/merge_gds.py > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/gds.log; exit 1; }
endef

$(BUILD)/%/final.gds: $(BUILD)/%/stamps/gds
	$(stream_out)

$(BUILD)/%/stamps/gds: $(BUILD)/%/final.def scripts/merge_gds.py FORCE
	$(call stamp,$(stream_out))

# VIEWS AND PROOF
$(BUILD)/%/abstract/views.txt: $(BUILD)/%/stamps/abstract
	$(abstract_views)

$(BUILD)/%/stamps/abstract: $(BUILD)/%/final.odb $(BUILD)/%/final.spef $$($$*_FLOW)/abstract.tcl scripts/pin_view.py $$($$*_FLOW)/settings.tcl \
    $$($$*_GRADE_SETTINGS) $$($$*_SDC_FUNC) FORCE
	$(call stamp,$(abstract_views))

$(BUILD)/%/equivalence/pass: $(BUILD)/%/stamps/equivalence
	$(prove_equal)

$(BUILD)/%/stamps/equivalence: $(BUILD)/%/place.odb $$($$*_RTL) $(EQUIVALENCE_JOBS) FORCE
	$(call stamp,$(prove_equal))

early-%: $(BUILD)/%/place.odb
	signoff run $($*_SIGNOFF) --early $(BUILD)/$*/place.def $(call signoff_out,$*.early)

# A level with a check of its own (scripts/check_floorplan_LEVEL.tcl) takes that one.
floorplan_check = $(firstword $(wildcard scripts/check_floorplan_$(1).tcl) scripts/check_floorplan.tcl)

check-floorplan-%: $(BUILD)/%/place.odb $$(call floorplan_check,$$*)
	for stage in floorplan place; do \
	    env FLOW_DIR=$($*_FLOW) $(call grade_env,$*) STAGE=$$stage DEF_FILE=$(BUILD)/$*/$$stage.def TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
	        openroad -no_splash -no_init -threads $(THREADS) -exit $(call floorplan_check,$*) > $(BUILD)/$*/logs/check_$$stage.log 2>&1; \
	    status=$$?; \
	    grep -E "^(PASS|FAIL)|check:|rror" $(BUILD)/$*/logs/check_$$stage.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

clean-%:
	rm -rf $(BUILD)/$*
include ci.mk

# PICTURES
# Placed layouts drawn by OpenROAD from the DEF, for runs/, or for the
# grade's own folder in runs/.
.PHONY: pictures
PICTURE_DIR ?= runs
pictures: $(PICTURE_DIR)/msd_tile_placed.png $(PICTURE_DIR)/msd_top_placed.png

$(PICTURE_DIR)/%_placed.png: $(BUILD)/%/place.def scripts/def_picture.tcl
	env LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(msd_top_MACRO_LEFS)" DEF_FILE=$< PICTURE_FILE=$(abspath $@) WIDTH=$(if $(filter msd_tile,$*),300,600) \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/def_picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/picture.log; exit 1; }

# Routed layouts drawn from the GDS, with each level's signal metals.
pictures: $(PICTURE_DIR)/msd_tile_routed.png $(PICTURE_DIR)/msd_top_routed.png
PICTURE_SIZE_msd_tile := 500 1000
PICTURE_SIZE_msd_top := 1000 850
TOP_LAYER_msd_tile := 5
TOP_LAYER_msd_top := 7

$(PICTURE_DIR)/%_routed.png: $(BUILD)/%/final.gds scripts/layout_picture.py
	env GDS_FILE=$< COLOUR_FILE=$(KIT_COLOURS) PICTURE_FILE=$@ PICTURE_SIZE="$(PICTURE_SIZE_$*)" TOP_LAYER=$(TOP_LAYER_$*) \
	    klayout -zz -r scripts/layout_picture.py > $(BUILD)/$*/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$*/logs/picture.log; exit 1; }

# The top's floorplan drawn from its DEF, with the units and interfaces named.
pictures: $(PICTURE_DIR)/msd_top_floorplan.png

$(PICTURE_DIR)/msd_top_floorplan.png: $(BUILD)/msd_top/final.def scripts/floorplan_picture.py
	env DEF_FILE=$< LEF_FILES="$(msd_top_MACRO_LEFS)" PICTURE_FILE=$@ PICTURE_SIZE="800 700" \
	    klayout -zz -r scripts/floorplan_picture.py > $(BUILD)/msd_top/logs/floorplan_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/msd_top/logs/floorplan_picture.log; exit 1; }

# ECOS
# Each ECO of the released design keeps its patches, layout script and rules
# in a folder of its own under eco/, and adds its name to ECOS. ECO 1 is
# base A's, ECO 2 base B's.
ECOS :=
ECO_NAMES ?= eco1
include $(foreach eco,$(ECO_NAMES),eco/$(eco)/eco.mk)

# SIGN-OFF
# Every level from a clean checkout to GDS, each level's whole sign-off run,
# the tile's first since the top reads its result, then the project's own
# checks.
# ECO revisions follow on the released layouts, with their own sign-off runs
# and checks.
.PHONY: signoff signoff-msd_tile signoff-msd_top
signoff: signoff-msd_top $(addprefix signoff-,$(ECOS))
	$(MAKE) checks
	$(foreach eco,$(ECOS),$(MAKE) checks-$(eco) &&) true

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-msd_tile: gds-msd_tile abstract-msd_tile
	signoff run $(msd_tile_SIGNOFF) -j 8 $(call signoff_out,msd_tile) $(SIGNOFF_FLAGS)

signoff-msd_top: signoff-msd_tile gds-msd_top
	signoff run $(msd_top_SIGNOFF) -j 8 $(call signoff_out,msd_top) $(SIGNOFF_FLAGS)
