# HAND-OFF
# The views that chip integration takes, from the final databases that sign-off
# reads and from sign-off's own netlists, parasitics and reports. The top's
# views are written one corner a session, like the tile's.
.PHONY: handoff
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LEVELS := msd_tile msd_top
HANDOFF_CORNERS := slow fast typical
HANDOFF_SPEF_CORNERS := SS FF TT
HANDOFF_MODES := func shift
HANDOFF_RESOLVE_CORNER := SS

HANDOFF_VIEWS := $(addprefix msd_top/msd_top,.gds .lef .v _func.sdc _shift.sdc \
        $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_SPEF_CORNERS:%=_%.spef)) \
    $(addprefix msd_tile/msd_tile,.gds .lef .v $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_SPEF_CORNERS:%=_%.spef))

# Each corner's libraries at the top, the SRAMs' typical views in all three.
handoff_libs_slow = $(SLOW_LIBS) $(msd_top_SRAM_LIBS) $(msd_top_TILE_LIB)
handoff_libs_fast = $(FAST_LIBS) $(msd_top_SRAM_LIBS) $(msd_top_TILE_FAST_LIB)
handoff_libs_typical = $(TYPICAL_LIBS) $(msd_top_SRAM_LIBS) $(msd_top_TILE_TYPICAL_LIB)
handoff_corner_SS := slow
handoff_corner_FF := fast
handoff_corner_TT := typical
handoff_spef_slow := SS
handoff_spef_fast := FF
handoff_spef_typical := TT

# The clock check's results join the reports where the Makefile has that check.
HANDOFF_CLOCK_CHECK := $(if $(shell grep -lsE '^check-clocks[[:space:]]*:' Makefile ci.mk tools/*.mk),check-clocks)

# The LEF view keeps the obstructions of the top's signal layers and of the
# via cuts between them. The supply layers above carry the supply pins.
HANDOFF_OBSTRUCTION_LAYERS := M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
HANDOFF_SUPPLY_LAYERS := M8 M9

# The manifest names the commit and the register map revision (doc/interface.rst)
# that the views implement, and a base after the first (HANDOFF_BASE) its base.
HANDOFF_REVISION ?= 01

handoff: $(HANDOFF_VIEWS:%=$(HANDOFF)/%) $(HANDOFF)/reports/README.txt $(HANDOFF_WORK)/readback.pass
	cd $(HANDOFF) && { \
	    echo "commit $$(git -C $(CURDIR) rev-parse HEAD)$$(test -z "$$(git -C $(CURDIR) status --porcelain)" || echo -dirty)"; \
	    echo "revision $(HANDOFF_REVISION)"; \
	    $(if $(HANDOFF_BASE),echo "base $(HANDOFF_BASE)";) \
	    find . -type f ! -name MANIFEST | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum; \
	} > MANIFEST
	$(PYTHON) scripts/check_handoff.py $(HANDOFF) $(HANDOFF_VIEWS)

# $(1) is the view, $(2) the corner, $(3) the constraints, $(4) the output and
# $(5) the session's name; further settings go before it in $(6).
define handoff_session
	mkdir -p $(HANDOFF_WORK)/logs $(@D)
	env $(6) DESIGN_TOP=$(msd_top_TOP) FLOW_DIR=$(msd_top_FLOW) $(call grade_env,msd_top) RESULT_DIR=$(BUILD)/msd_top THREADS=$(THREADS) \
	    CORNER=$(2) CORNER_LIBS="$(handoff_libs_$(2))" SDC_FILE=$(3) \
	    SPEF_FILE=$(BUILD)/signoff/msd_top/parasitics/$(handoff_spef_$(2)).spef VIEW=$(1) OUTPUT=$(4) \
	    STAGE=abstract STAGE_SCRIPT=flow/handoff.tcl TMPDIR=/tmp \
	    $(LAYPNR) -threads $(THREADS) -no_splash -no_init --no-guess $(if $(LAYPNR_ALLOW),--allow $(LAYPNR_ALLOW)) \
	    --run-record $(HANDOFF_WORK)/logs/$(5).run.json -log $(HANDOFF_WORK)/logs/$(5).log -exit tools/layout_stage.tcl > /dev/null 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/logs/$(5).log; exit 1; }
endef

# SIGN-OFF
# A level's sign-off run stands while its report names the same layout, views
# and sources by content as the build holds, and its copy here keeps its date.
# Otherwise the level runs through sign-off again. The top's run needs the
# tile's, which its rule asks for first, so neither level runs twice.
$(HANDOFF_WORK)/signoff_msd_tile.json: $(BUILD)/msd_tile/final.gds $(BUILD)/msd_tile/abstract/views.txt FORCE
$(HANDOFF_WORK)/signoff_msd_top.json: $(HANDOFF_WORK)/signoff_msd_tile.json $(BUILD)/msd_top/final.gds \
    $(msd_top_TILE_TYPICAL_LIB) FORCE

# Sign-off's report names its inputs under the build folder that the run saw,
# which an ECO's view of the build replaces (HANDOFF_SIGNOFF_BUILD).
HANDOFF_SIGNOFF_BUILD ?= $(BUILD)

$(HANDOFF_WORK)/signoff_%.json:
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_signoff.py --report $(BUILD)/signoff/$*/report.json --build $(HANDOFF_SIGNOFF_BUILD) --copy $@ \
	    || { signoff run $($*_SIGNOFF) -j 8 $(call signoff_out,$*) \
	        && $(PYTHON) scripts/handoff_signoff.py --report $(BUILD)/signoff/$*/report.json --build $(HANDOFF_SIGNOFF_BUILD) --copy $@; }

# TOP LEF VIEW
# The layout tool writes the view over the bounding box with supply pins at
# the edge, so the outline and the supply mesh come from the database and
# replace them.
$(HANDOFF)/msd_top/msd_top.lef: $(BUILD)/msd_top/final.odb $(BUILD)/msd_top/final.def $(HANDOFF_WORK)/signoff_msd_top.json \
    flow/handoff.tcl scripts/pin_view.py scripts/handoff_lef.py
	$(call handoff_session,abstract,slow,$(msd_top_SDC_FUNC),$(HANDOFF_WORK)/msd_top_raw.lef,abstract,SHAPES=$(HANDOFF_WORK)/msd_top_shapes.txt)
	$(PYTHON) scripts/pin_view.py --band 1.0 --def $(BUILD)/msd_top/final.def --tech-lef $(TECH_LEF) \
	    $(HANDOFF_WORK)/msd_top_raw.lef $(HANDOFF_WORK)/msd_top_joined.lef
	$(PYTHON) scripts/handoff_lef.py --layers "$(HANDOFF_OBSTRUCTION_LAYERS)" \
	    $(HANDOFF_WORK)/msd_top_joined.lef $(HANDOFF_WORK)/msd_top_shapes.txt $@

# TOP LIBERTY VIEWS
# From the functional constraints without the driving cells, which would
# otherwise enter every arc.
$(HANDOFF_WORK)/msd_top_model.sdc: $(msd_top_SDC_FUNC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# The constraints bound the reset pins and the clock crossings with
# exceptions that end at inner registers, which a model of the ports leaves
# out (LPN-0006). The model then times each reset pin as a plain input of its
# clock, which is tighter than the constraints, and the crossings lie inside.
$(HANDOFF)/msd_top/msd_top_%.lib: private LAYPNR_ALLOW = LPN-0006

$(HANDOFF)/msd_top/msd_top_slow.lib: $(msd_top_TILE_LIB)
$(HANDOFF)/msd_top/msd_top_fast.lib: $(msd_top_TILE_FAST_LIB)
$(HANDOFF)/msd_top/msd_top_typical.lib: $(msd_top_TILE_TYPICAL_LIB)
$(HANDOFF)/msd_top/msd_top_%.lib: $(BUILD)/msd_top/final.odb $(HANDOFF_WORK)/msd_top_model.sdc $(HANDOFF_WORK)/signoff_msd_top.json \
    flow/handoff.tcl
	$(call handoff_session,liberty,$*,$(HANDOFF_WORK)/msd_top_model.sdc,$@,liberty_$*)

# TOP CONSTRAINTS
# Each mode's constraints as one corner reads them on the final layout, with
# the reference pins of the port budgets resolved there, and the mean clock
# arrivals at the other corners that sign-off times.
handoff_sdc_func := $(msd_top_SDC_FUNC)
handoff_sdc_shift := $(msd_top_SDC_SHIFT)
handoff_arrival_corners := $(filter-out $(HANDOFF_RESOLVE_CORNER),$(HANDOFF_SPEF_CORNERS))

$(HANDOFF_WORK)/msd_top_func_$(HANDOFF_RESOLVE_CORNER).sdc: $(handoff_sdc_func)
$(HANDOFF_WORK)/msd_top_shift_$(HANDOFF_RESOLVE_CORNER).sdc: $(handoff_sdc_shift)
$(HANDOFF_WORK)/msd_top_%_$(HANDOFF_RESOLVE_CORNER).sdc: $(BUILD)/msd_top/final.odb $(HANDOFF_WORK)/signoff_msd_top.json flow/handoff.tcl
	$(call handoff_session,constraints,$(handoff_corner_$(HANDOFF_RESOLVE_CORNER)),$(handoff_sdc_$*),$@,constraints_$*)

$(HANDOFF_WORK)/msd_top_func_%.arrivals: $(HANDOFF_WORK)/msd_top_func_$(HANDOFF_RESOLVE_CORNER).sdc
	$(call handoff_session,arrivals,$(handoff_corner_$*),$(handoff_sdc_func),$@,arrivals_func_$*,REFERENCES=$<.arrivals)

$(HANDOFF_WORK)/msd_top_shift_%.arrivals: $(HANDOFF_WORK)/msd_top_shift_$(HANDOFF_RESOLVE_CORNER).sdc
	$(call handoff_session,arrivals,$(handoff_corner_$*),$(handoff_sdc_shift),$@,arrivals_shift_$*,REFERENCES=$<.arrivals)

$(HANDOFF)/msd_top/msd_top_%.sdc: $(HANDOFF_WORK)/msd_top_%_$(HANDOFF_RESOLVE_CORNER).sdc \
    $(foreach corner,$(handoff_arrival_corners),$(HANDOFF_WORK)/msd_top_%_$(corner).arrivals) scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --mode $* --corner $(HANDOFF_RESOLVE_CORNER) \
	    --arrivals $(HANDOFF_RESOLVE_CORNER)=$<.arrivals \
	    $(foreach corner,$(handoff_arrival_corners),--arrivals $(corner)=$(HANDOFF_WORK)/msd_top_$*_$(corner).arrivals) \
	    --signoff-report $(HANDOFF_WORK)/signoff_msd_top.json $< $@

# NETLISTS, PARASITICS AND GDS
# The netlists and parasitics are sign-off's, which it wrote and extracted
# from the final DEF. The top's netlist carries the tile's as a module.
$(HANDOFF)/msd_top/msd_top.v: $(HANDOFF_WORK)/signoff_msd_tile.json $(HANDOFF_WORK)/signoff_msd_top.json
	mkdir -p $(@D)
	cat $(BUILD)/signoff/msd_tile/layout/final.v $(BUILD)/signoff/msd_top/layout/final.v > $@

$(HANDOFF)/msd_tile/msd_tile.v: $(HANDOFF_WORK)/signoff_msd_tile.json
	mkdir -p $(@D)
	cp $(BUILD)/signoff/msd_tile/layout/final.v $@

$(HANDOFF)/msd_top/msd_top_%.spef: $(HANDOFF_WORK)/signoff_msd_top.json
	mkdir -p $(@D)
	cp $(BUILD)/signoff/msd_top/parasitics/$*.spef $@

$(HANDOFF)/msd_tile/msd_tile_%.spef: $(HANDOFF_WORK)/signoff_msd_tile.json
	mkdir -p $(@D)
	cp $(BUILD)/signoff/msd_tile/parasitics/$*.spef $@

$(HANDOFF)/msd_top/msd_top.gds: $(BUILD)/msd_top/final.gds $(HANDOFF_WORK)/signoff_msd_top.json
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/msd_tile/msd_tile.gds: $(BUILD)/msd_tile/final.gds $(HANDOFF_WORK)/signoff_msd_tile.json
	mkdir -p $(@D)
	cp $< $@

# TILE VIEWS
# The views that the top's layout and sign-off read.
$(HANDOFF)/msd_tile/msd_tile.lef: $(BUILD)/msd_tile/abstract/views.txt $(HANDOFF_WORK)/signoff_msd_top.json
	mkdir -p $(@D)
	cp $(msd_top_TILE_LEF) $@

$(HANDOFF)/msd_tile/msd_tile_slow.lib: $(BUILD)/msd_tile/abstract/views.txt $(HANDOFF_WORK)/signoff_msd_top.json
	mkdir -p $(@D)
	cp $(msd_top_TILE_LIB) $@

$(HANDOFF)/msd_tile/msd_tile_fast.lib: $(BUILD)/msd_tile/abstract/views.txt $(HANDOFF_WORK)/signoff_msd_top.json
	mkdir -p $(@D)
	cp $(msd_top_TILE_FAST_LIB) $@

$(HANDOFF)/msd_tile/msd_tile_typical.lib: $(msd_top_TILE_TYPICAL_LIB) $(HANDOFF_WORK)/signoff_msd_top.json
	mkdir -p $(@D)
	cp $< $@

# REPORTS
$(HANDOFF)/reports/README.txt: $(HANDOFF_WORK)/signoff_msd_tile.json $(HANDOFF_WORK)/signoff_msd_top.json \
    scripts/handoff_reports.py $(HANDOFF_CLOCK_CHECK)
	$(PYTHON) scripts/handoff_reports.py $(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(BUILD)/signoff/$(level)) \
	    --clocks $(CHECKS)/clocks --out $(@D)

# READ BACK
# Every view is read back as chip integration reads it: the netlist linked on
# the kit's libraries with each corner's parasitics and each mode's
# constraints, the Liberty and LEF views against the netlist's ports.
handoff_readback = env CHECK=$(1) HANDOFF_DIR=$(HANDOFF) WORK_DIR=$(HANDOFF_WORK) DESIGN_TOP=$(msd_top_TOP) TILE_TOP=$(msd_tile_TOP) \
    PORTS=$(HANDOFF_WORK)/readback_ports.txt $(2) $(laypnr_check) scripts/handoff_readback.tcl > $(HANDOFF_WORK)/logs/readback_$(3).log 2>&1; \
    status=$$?; grep -h "^readback\|^READBACK" $(HANDOFF_WORK)/logs/readback_$(3).log || tail -5 $(HANDOFF_WORK)/logs/readback_$(3).log; \
    [ $$status -eq 0 ] || exit 1

$(HANDOFF_WORK)/readback.pass: $(HANDOFF_VIEWS:%=$(HANDOFF)/%) $(HANDOFF_WORK)/msd_top_model.sdc scripts/handoff_readback.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	rm -f $@
	@for mode in $(HANDOFF_MODES); do \
	    $(call handoff_readback,timing,LIBS="$(SLOW_LIBS) $(msd_top_SRAM_LIBS)" SPEF_CORNERS="$(HANDOFF_SPEF_CORNERS)" \
	        SDC_FILE=$(HANDOFF)/msd_top/msd_top_$$mode.sdc LIB_CORNERS="$(HANDOFF_CORNERS)" \
	        MODEL_SDC_TOP=$(HANDOFF_WORK)/msd_top_model.sdc MODEL_SDC_TILE=$(msd_tile_SDC_FUNC),timing_$$mode); \
	done
	@$(call handoff_readback,lef,TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(SRAM_LEFS)" \
	    SUPPLY_LAYERS="$(HANDOFF_SUPPLY_LAYERS)" OBSTRUCTION_LAYERS="$(HANDOFF_OBSTRUCTION_LAYERS)",lef)
	touch $@

# LIBERTY ARCS
# Each level's clock-to-output arcs in its views of every corner against
# sign-off's netlist and parasitics of that corner, timed from the functional
# constraints without the driving cells, one session a level and corner. A
# driving cell on the clock port would add its delay to every such arc, and
# the chip would read hold at the block's outputs better than it is. The
# tile's slow and fast views that laypnr 0.25.0 writes from the full
# constraints come out byte for byte the same as these, so today the check
# guards the filter against a later writer that honours the driving cell.
#
# Each level's bound lies between the gap that its views show without a
# driver and the least that a BUFx4 on its clock port adds to their arcs. The
# tile's views are timed on the layout's own extraction, and sign-off's
# parasitics make its arcs up to 4.0 ps faster, while a BUFx4 adds 9.5 to
# 11.6 ps at the fast corner and 23 to 29 ps at the slow one. The top's views
# are timed on sign-off's parasitics and match within 1.1 ps, but its clock
# port drives a light net, and a BUFx4 adds only 3.3 to 3.9 ps at the fast
# corner.
.PHONY: check-arcs
ARCS_DIR := $(HANDOFF_WORK)/arcs
ARCS_BOUND_PS_msd_tile := 5
ARCS_BOUND_PS_msd_top := 2
arcs_kit_slow = $(SLOW_LIBS)
arcs_kit_fast = $(FAST_LIBS)
arcs_kit_typical = $(TYPICAL_LIBS)

# $(1) is the level, $(2) the corner.
arcs_libs = $(arcs_kit_$(2)) $(if $(filter msd_top,$(1)),$(msd_top_SRAM_LIBS) $(HANDOFF)/msd_tile/msd_tile_$(2).lib)
arcs_session = env DESIGN_TOP=$($(1)_TOP) CORNER=$(2) BOUND_PS=$(ARCS_BOUND_PS_$(1)) LIBS="$(call arcs_libs,$(1),$(2))" \
    NETLIST=$(BUILD)/signoff/$(1)/layout/final.v SPEF=$(BUILD)/signoff/$(1)/parasitics/$(handoff_spef_$(2)).spef \
    SDC_FILE=$($(1)_SDC_FUNC) VIEW=$(HANDOFF)/$(1)/$(1)_$(2).lib WORK_DIR=$(ARCS_DIR) REPORT=$(ARCS_DIR)/$(1)_$(2).tsv \
    $(laypnr_check) scripts/check_liberty_arcs.tcl > $(ARCS_DIR)/$(1)_$(2).log 2>&1; \
    status=$$?; grep -h "^arcs \|^ARCS" $(ARCS_DIR)/$(1)_$(2).log || tail -5 $(ARCS_DIR)/$(1)_$(2).log; \
    [ $$status -eq 0 ] || failed="$$failed $(1)_$(2)";

check-arcs:
	mkdir -p $(ARCS_DIR)
	@for file in $(foreach level,$(HANDOFF_LEVELS),$($(level)_SDC_FUNC) $(BUILD)/signoff/$(level)/layout/final.v \
	        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib \
	            $(BUILD)/signoff/$(level)/parasitics/$(handoff_spef_$(corner)).spef)); do \
	    [ -f $$file ] || { echo "ARCS FAIL: no $$file (the hand-off views and both levels' sign-off must be built)"; exit 1; }; \
	done
	@failed=""; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call arcs_session,$(level),$(corner)))) \
	if [ -n "$$failed" ]; then echo "ARCS FAIL:$$failed"; exit 1; fi; \
	echo "ARCS PASS"
