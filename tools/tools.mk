GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck

# Messages that the layout tool's strict mode may pass. Everything else that it
# would drop, default or guess (an SDC name that matches nothing among them)
# stops the run.
LAYPNR_ALLOW :=

# The top's core fills its outline, and the supply straps and rails along the
# outline stand a few nanometres past it (GRT-0041), which the router reports
# at every global route.
$(BUILD)/msd_top/%: private LAYPNR_ALLOW = GRT-0041
$(BUILD)/eco1/msd_top/%: private LAYPNR_ALLOW = GRT-0041
$(BUILD)/eco2/msd_top/%: private LAYPNR_ALLOW = GRT-0041

# A stage that every level runs alike has one script in flow/, which a level's
# own script of the same name replaces, and an ECO's folder names its own
# (STEM_STAGE_SCRIPT).
stage_script = $(or $($*_$(1)_SCRIPT),$(firstword $(wildcard $($*_FLOW)/$(1).tcl) flow/$(1).tcl))

# A grade's settings file follows the level's own settings.
grade_env = $(if $($(1)_GRADE_SETTINGS),GRADE_SETTINGS=$($(1)_GRADE_SETTINGS))

level_env = DESIGN_TOP=$($*_TOP) FLOW_DIR=$($*_FLOW) $(call grade_env,$*) \
    RESULT_DIR=$(BUILD)/$* REPORT_DIR=$(BUILD)/$*/reports THREADS=$(THREADS) \
    TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" RC_SCRIPT=$(RC_SCRIPT) TRACKS_SCRIPT=$(TRACKS_SCRIPT)

# SYNTHESIS
define synthesize
	mkdir -p $(BUILD)/$*/reports $(BUILD)/$*/logs
	rm -rf $(BUILD)/$*/synth_stages
	env $(level_env) SLOW_LIBS="$(SLOW_LIBS)" RTL_FILES="$($*_RTL)" SDC_FILE=$($*_SDC_FUNC) \
	    KEEP_MODULES="$($*_KEEP)" RESET_INPUTS="$($*_RESETS)" DONT_USE="$(DONT_USE)" \
	    TIE_HIGH="$(TIE_HIGH)" TIE_LOW="$(TIE_LOW)" SYNTH_EFFORT=$(SYNTH_EFFORT) SIGNOFF_SDC_DIR=/opt/signoff TMPDIR=/tmp \
	    $(GATESYN) --run-record $(BUILD)/$*/reports/synth.run.json tools/synth.tcl > $(BUILD)/$*/logs/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/synth.log; exit 1; }
	grep -h "FLOW-040" $(BUILD)/$*/logs/synth.log
endef

# LAYOUT
# $(1) is the stage, $(2) the constraints.
define lay_out
	mkdir -p $(BUILD)/$*/reports $(BUILD)/$*/logs
	env $(level_env) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" SDC_FILE=$(2) SDC_SHIFT=$($*_SDC_SHIFT) RC_RULES=$(RC_RULES) \
	    DONT_USE="$(LAYOUT_DONT_USE)" STAGE=$(1) STAGE_SCRIPT=$(call stage_script,$(1)) TMPDIR=/tmp \
	    $(LAYPNR) -threads $(THREADS) -no_splash -no_init --no-guess $(if $(LAYPNR_ALLOW),--allow $(LAYPNR_ALLOW)) \
	    --run-record $(BUILD)/$*/reports/$(1).run.json -log $(BUILD)/$*/logs/$(1).log -exit tools/layout_stage.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/$(1).log; exit 1; }
endef

# ABSTRACT
# One session a corner, so that each view has its own corner's delays. The
# views are timed from the constraints without the driving cells, which would
# otherwise enter every arc.
define abstract_views
	mkdir -p $(BUILD)/$*/abstract
	grep -v set_driving_cell $($*_SDC_FUNC) > $(BUILD)/$*/abstract/$*_func.sdc
	for corner in slow fast; do \
	    libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	    env $(level_env) CORNER=$$corner CORNER_LIBS="$$libs" DONT_USE="$(LAYOUT_DONT_USE)" SDC_FILE=$(BUILD)/$*/abstract/$*_func.sdc \
	        STAGE=abstract STAGE_SCRIPT=$($*_FLOW)/abstract.tcl TMPDIR=/tmp \
	        $(LAYPNR) -threads $(THREADS) -no_splash -no_init --no-guess $(if $(LAYPNR_ALLOW),--allow $(LAYPNR_ALLOW)) \
	        --run-record $(BUILD)/$*/reports/abstract_$$corner.run.json \
	        -log $(BUILD)/$*/logs/abstract_$$corner.log -exit tools/layout_stage.tcl > /dev/null 2>&1 \
	        || { tail -20 $(BUILD)/$*/logs/abstract_$$corner.log; exit 1; }; \
	done
	cd $(BUILD)/$*/abstract && sha256sum $*.lef $*_slow.lib $*_fast.lib > $(notdir $@)
endef

# PORT REFERENCES
# Each mode's constraints resolved on the built tree, one session a mode and
# corner, for the stages from the route on.
define port_references
	rm -rf $(BUILD)/$*/references
	mkdir -p $(BUILD)/$*/references $(BUILD)/$*/logs $(BUILD)/$*/reports
	for mode in func shift; do \
	    sdc=$($*_SDC_FUNC); [ $$mode = shift ] && sdc=$($*_SDC_SHIFT); \
	    for corner in slow fast; do \
	        libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	        env $(level_env) MODE=$$mode CORNER=$$corner CORNER_LIBS="$$libs" SDC_FILE=$$sdc \
	            STAGE=references STAGE_SCRIPT=flow/references.tcl TMPDIR=/tmp \
	            $(LAYPNR) -threads $(THREADS) -no_splash -no_init --no-guess $(if $(LAYPNR_ALLOW),--allow $(LAYPNR_ALLOW)) \
	            --run-record $(BUILD)/$*/reports/references_$${mode}_$$corner.run.json \
	            -log $(BUILD)/$*/logs/references_$${mode}_$$corner.log -exit tools/layout_stage.tcl > /dev/null 2>&1 \
	            || { tail -20 $(BUILD)/$*/logs/references_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	cd $(BUILD)/$*/references && sha256sum *.sdc > $(notdir $@)
endef

# A further corner's view of a finished level, written beside its other views
# and from the same constraints. $(1) is the level, $(2) the corner and $(3)
# its libraries.
define corner_view
	env DESIGN_TOP=$($(1)_TOP) FLOW_DIR=$($(1)_FLOW) $(call grade_env,$(1)) RESULT_DIR=$(BUILD)/$(1) REPORT_DIR=$(BUILD)/$(1)/reports THREADS=$(THREADS) \
	    CORNER=$(2) CORNER_LIBS="$(3)" DONT_USE="$(LAYOUT_DONT_USE)" SDC_FILE=$(BUILD)/$(1)/abstract/$(1)_func.sdc \
	    STAGE=abstract STAGE_SCRIPT=$($(1)_FLOW)/abstract.tcl TMPDIR=/tmp \
	    $(LAYPNR) -threads $(THREADS) -no_splash -no_init --no-guess $(if $(LAYPNR_ALLOW),--allow $(LAYPNR_ALLOW)) \
	    --run-record $(BUILD)/$(1)/reports/abstract_$(2).run.json \
	    -log $(BUILD)/$(1)/logs/abstract_$(2).log -exit tools/layout_stage.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/abstract_$(2).log; exit 1; }
endef

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
# The scan output is taken off both designs, and the scan enable is held low.
# A level with a job of its own (tools/eqcheck_LEVEL.job) takes that one.
EQCHECK_WALL := 1800
EQUIVALENCE_JOBS := $(wildcard tools/eqcheck*.job)
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),"$(item)")))

define prove_equal
	rm -rf $(BUILD)/$*/equivalence
	mkdir -p $(BUILD)/$*/equivalence/in
	$(GATESYN) ref --top $($*_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(BUILD)/$*/equivalence/in/reference.findings -o $(BUILD)/$*/equivalence/in/reference.v $($*_RTL) \
	    > $(BUILD)/$*/logs/reference.log 2>&1 || { tail -20 $(BUILD)/$*/logs/reference.log; exit 1; }
	cp $(BUILD)/$*/place_equivalence.v $(BUILD)/$*/equivalence/in/netlist.v
	cp -r $(BUILD)/$*/synth_stages $(BUILD)/$*/equivalence/in/stages
	sed -e 's|@TOP@|$($*_TOP)|g' -e 's|@LIBS@|$(call yaml_list,$(SLOW_LIBS))|' -e 's|@CLOCKS@|$(call yaml_list,$($*_CLOCKS))|' \
	    -e 's|@WALL@|$(EQCHECK_WALL)|' -e 's|@THREADS@|$(THREADS)|' $(firstword $(wildcard tools/eqcheck_$*.job) tools/eqcheck.job) > $(BUILD)/$*/equivalence/job.yaml
	cd $(realpath $(BUILD))/$*/equivalence && $(EQCHECK) --config job.yaml > ../logs/equivalence.log 2>&1 \
	    || { tail -20 ../logs/equivalence.log; exit 1; }
	tail -3 $(BUILD)/$*/logs/equivalence.log
	touch $@
endef

# PATCH SYNTHESIS
# A metal-only ECO's rectification, synthesized onto the spare cells alone:
# every other cell of the libraries is kept out. $(1) is the patch's RTL, $(2)
# its module and $(3) the netlist.
define synthesize_patch
	mkdir -p $(dir $(3))
	$(GATESYN) --top $(2) $(addprefix --lib ,$(SLOW_LIBS)) --same-polarity \
	    $(addprefix --dont-use ,$(shell $(PYTHON) scripts/spare_mix.py --mix flow/spare_mix.tcl --dont-use $(SLOW_LIBS))) \
	    -o $(3) $(1) > $(dir $(3))synth.log 2>&1 || { tail -20 $(dir $(3))synth.log; exit 1; }
	grep -h "FLOW-040" $(dir $(3))synth.log
endef
