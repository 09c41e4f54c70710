BUILD := build
THREADS := 4
PYTHON ?= python3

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

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

# STEPS
.PHONY: synth floorplan place abstract equivalence early check-floorplan flow
synth: $(LEVELS:%=synth-%)
floorplan: $(LEVELS:%=floorplan-%)
place: $(LEVELS:%=place-%)
abstract: $(LEVELS:%=abstract-%)
equivalence: $(LEVELS:%=equivalence-%)
early: $(LEVELS:%=early-%)
check-floorplan: $(LEVELS:%=check-floorplan-%)
flow: place equivalence early check-floorplan abstract

synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
place-%: $(BUILD)/%/place.odb ;
abstract-%: $(BUILD)/%/abstract/views.txt ;
equivalence-%: $(BUILD)/%/equivalence/pass ;

$(BUILD)/%/synth.v: $$($$*_DESIGN) $$($$*_RTL) $$($$*_SDC_FUNC) tools/synth.tcl
	$(synthesize)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v $$($$*_SDC_FUNC) $$($$*_FLOW)/floorplan.tcl $$($$*_FLOW)/settings.tcl \
        $$($$*_FLOW)/scan_swap.tcl flow/checks.tcl tools/layout_stage.tcl
	$(call lay_out,floorplan,$($*_SDC_FUNC))

$(BUILD)/%/place.odb: $(BUILD)/%/floorplan.odb $$($$*_FLOW)/place.tcl $$($$*_FLOW)/settings.tcl
	$(call lay_out,place,$($*_SDC_FUNC))

$(BUILD)/%/abstract/views.txt: $(BUILD)/%/place.odb $$($$*_FLOW)/abstract.tcl
	$(abstract_views)

$(BUILD)/%/equivalence/pass: $(BUILD)/%/place.odb
	$(prove_equal)

early-%: $(BUILD)/%/place.odb
	signoff run $($*_SIGNOFF) --early $(BUILD)/$*/place.def

check-floorplan-%: $(BUILD)/%/place.odb scripts/check_floorplan.tcl
	for stage in floorplan place; do \
	    env FLOW_DIR=$($*_FLOW) STAGE=$$stage DEF_FILE=$(BUILD)/$*/$$stage.def TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
	        openroad -no_splash -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl > $(BUILD)/$*/logs/check_$$stage.log 2>&1; \
	    status=$$?; \
	    grep -E "^(PASS|FAIL)|check:|rror" $(BUILD)/$*/logs/check_$$stage.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

clean-%:
	rm -rf $(BUILD)/$*
