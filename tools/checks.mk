# PROJECT CHECKS
.PHONY: checks check-reset check-scan check-targets check-flat
# A base adds its own checks to BASE_CHECKS.
CHECK_LIST := check-reset check-scan check-targets check-flat check-clocks $(BASE_CHECKS)

POPPY := poppy
CHECKS := $(BUILD)/checks
CHECK_SEED := 1
CHECK_LEVELS := msd_tile msd_top
CHECK_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# A level's blocks are simulated and timed from their own netlists.
CHECK_BLOCKS_msd_top := msd_tile

poppy_sim = $(POPPY) sim --timescale 1ns/1ps --threads $(THREADS) --seed $(CHECK_SEED)
laypnr_check = $(LAYPNR) -threads $(THREADS) -no_splash -no_init -exit

# LATEST LAYOUT
# The checks read the last stage that a level has reached.
LAYOUT_STAGES := final fill eco route cts place
latest = $(firstword $(foreach stage,$(LAYOUT_STAGES),$(wildcard $(BUILD)/$(1)/$(stage).$(2))))
check_netlists = $(foreach level,$(CHECK_BLOCKS_$(1)) $(1),$(call latest,$(level),v))
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$($(1)_DESIGN)"))["files"]))')
require = test -n "$(1)" || { echo "$(2)"; exit 1; }

checks:
	@failed=""; \
	for check in $(CHECK_LIST); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# CELL MODELS
# Zero-delay models from the slow Liberty. The benches' own model of the clock
# gate stands in for the kit's smallest one.
$(CHECKS)/models/cells.v: scripts/cell_models.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/cell_models.py $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --lef ,$(CELL_LEFS)) \
	    --skip ICGx1_ASAP7_75t_L -o $@

# FOUR-STATE RESET
check-reset: $(CHECK_LEVELS:%=check-reset-%)

check-reset-%: $(CHECKS)/models/cells.v
	mkdir -p $(CHECKS)/$*
	@$(call require,$(call latest,$*,v),reset check: no netlist of $* in $(BUILD)/$*)
	$(poppy_sim) $(CHECK_MODELS) $(call design_files,$*) tests/reset_x_$*_tb.sv --top reset_x_$*_tb \
	    > $(CHECKS)/$*/reset_rtl.log 2>&1 || { tail -20 $(CHECKS)/$*/reset_rtl.log; exit 1; }
	grep -h "reset x check" $(CHECKS)/$*/reset_rtl.log
	grep -q "RESET X PASS" $(CHECKS)/$*/reset_rtl.log
	$(poppy_sim) -nospecify $(CHECKS)/models/cells.v $(CHECK_MODELS) $(call check_netlists,$*) tests/reset_x_$*_tb.sv \
	    --top reset_x_$*_tb > $(CHECKS)/$*/reset_netlist.log 2>&1 || { tail -20 $(CHECKS)/$*/reset_netlist.log; exit 1; }
	@echo "netlists $(call check_netlists,$*)"
	grep -h "reset x check" $(CHECKS)/$*/reset_netlist.log
	grep -q "RESET X PASS" $(CHECKS)/$*/reset_netlist.log

# SCAN SHIFT
check-scan: $(CHECK_LEVELS:%=check-scan-%)

check-scan-%: $(CHECKS)/models/cells.v
	mkdir -p $(CHECKS)/$*
	@$(call require,$(call latest,$*,v),scan check: no netlist of $* in $(BUILD)/$*)
	$(PYTHON) scripts/scan_chains.py $(addprefix --models ,$(CHECKS)/models/cells.v $(CHECK_MODELS)) \
	    $(foreach block,$(CHECK_BLOCKS_$*),--block $(call latest,$(block),v)) --top $(call latest,$*,v) --design $($*_TOP) \
	    -o $(CHECKS)/$*/chains.json --plusargs $(CHECKS)/$*/chains.f
	$(poppy_sim) -nospecify $(CHECKS)/models/cells.v $(CHECK_MODELS) $(call check_netlists,$*) tests/scan_shift_checker.sv \
	    tests/scan_shift_$*_tb.sv -f $(CHECKS)/$*/chains.f --top scan_shift_$*_tb \
	    > $(CHECKS)/$*/scan.log 2>&1 || { tail -20 $(CHECKS)/$*/scan.log; exit 1; }
	grep -h "scan shift:" $(CHECKS)/$*/scan.log
	grep -q "SCAN SHIFT PASS" $(CHECKS)/$*/scan.log

# TARGETS
# The tile's start is read from its floorplan, the rest from each level's last
# layout. The loop is timed at the slow corner in functional mode, with
# sign-off's parasitics once the tile is final. Cell counts per unit come from
# the last layout and the synthesized netlist of each level.
CHECK_TILE_SPEF ?= $(BUILD)/signoff/msd_tile/parasitics/SS.spef
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
PLANNED_SIZE ?= scripts/planned_size.json
CHECK_IR_REPORTS ?= $(BUILD)/signoff/msd_tile/report.json $(BUILD)/signoff/msd_top/report.json

layout_facts = env TECH_LEF=$(TECH_LEF) LEFS="$(2)" DEF_FILE=$(1) OUTPUT=$(3) \
    $(laypnr_check) scripts/layout_facts.tcl > $(3:.json=.log) 2>&1 || { tail -20 $(3:.json=.log); exit 1; }

check-targets:
	mkdir -p $(CHECKS)/targets
	@$(call require,$(wildcard $(BUILD)/msd_tile/floorplan.def),targets: no floorplan of msd_tile)
	@$(call require,$(call latest,msd_tile,def),targets: no layout of msd_tile)
	@$(call require,$(call latest,msd_top,def),targets: no layout of msd_top)
	$(call layout_facts,$(BUILD)/msd_tile/floorplan.def,$(CELL_LEFS),$(CHECKS)/targets/msd_tile_floorplan.json)
	$(call layout_facts,$(call latest,msd_tile,def),$(CELL_LEFS),$(CHECKS)/targets/msd_tile.json)
	$(call layout_facts,$(call latest,msd_top,def),$(CELL_LEFS) $(SRAM_LEFS) $(msd_top_TILE_LEF),$(CHECKS)/targets/msd_top.json)
	stage=$(basename $(notdir $(call latest,msd_tile,def))); \
	propagated=0; [ $$stage = place ] || propagated=1; \
	rules=""; case $$stage in cts|place) ;; *) rules=$(EXTRACTION_RULES);; esac; \
	spef=""; [ $$stage = final ] && [ -f $(CHECK_TILE_SPEF) ] && spef=$(CHECK_TILE_SPEF); \
	env FLOW_DIR=$(msd_tile_FLOW) TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS)" LIBS="$(SLOW_LIBS)" \
	    DEF_FILE=$(call latest,msd_tile,def) SDC_FILE=$(msd_tile_SDC_FUNC) PROPAGATED=$$propagated SPEF_FILE=$$spef EXTRACTION_RULES=$$rules \
	    RC_SCRIPT=$(RC_SCRIPT) OUTPUT=$(CHECKS)/targets/loop.json \
	    $(laypnr_check) scripts/loop_timing.tcl > $(CHECKS)/targets/loop.log 2>&1 \
	    || { tail -20 $(CHECKS)/targets/loop.log; exit 1; }
	$(PYTHON) scripts/check_targets.py --tile-floorplan $(CHECKS)/targets/msd_tile_floorplan.json \
	    --tile $(CHECKS)/targets/msd_tile.json --top $(CHECKS)/targets/msd_top.json --loop $(CHECKS)/targets/loop.json \
	    $(foreach level,$(CHECK_LEVELS),--sdc $($(level)_SDC_FUNC) --sdc $($(level)_SDC_SHIFT)) \
	    $(addprefix --ir-report ,$(CHECK_IR_REPORTS)) --planned-size $(PLANNED_SIZE) \
	    --tile-netlist $(BUILD)/msd_tile/synth.v --top-netlist $(BUILD)/msd_top/synth.v \
	    $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS) $(msd_top_TILE_LEF)) -o $(CHECKS)/targets/targets.json

# FLAT TIMING
# Sign-off's netlists and parasitics of both levels, one session for each mode
# and corner.
FLAT_TILE_NETLIST ?= $(BUILD)/signoff/msd_tile/layout/final.v
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/msd_top/layout/final.v
FLAT_SPEF_slow := SS
FLAT_SPEF_fast := FF

check-flat:
	mkdir -p $(CHECKS)/flat
	@for file in $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) \
	        $(foreach level,msd_tile msd_top,$(foreach corner,slow fast,$(BUILD)/signoff/$(level)/parasitics/$(FLAT_SPEF_$(corner)).spef)); do \
	    [ -f $$file ] || { echo "flat timing cannot run: no $$file (both levels must be routed and through sign-off)"; exit 1; }; \
	done
	@failed=""; \
	for mode in func shift; do \
	    sdc=$(msd_top_SDC_FUNC); [ $$mode = shift ] && sdc=$(msd_top_SDC_SHIFT); \
	    for corner in slow fast; do \
	        libs="$(SLOW_LIBS) $(SRAM_LIBS)"; spef=$(FLAT_SPEF_slow); \
	        [ $$corner = fast ] && { libs="$(FAST_LIBS) $(SRAM_LIBS)"; spef=$(FLAT_SPEF_fast); }; \
	        env MODE=$$mode CORNER=$$corner LIBS="$$libs" DESIGN_TOP=$(msd_top_TOP) TILE_MODULE=$(msd_tile_TOP) \
	            TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) SDC_FILE=$$sdc \
	            TILE_SPEF=$(BUILD)/signoff/msd_tile/parasitics/$$spef.spef TOP_SPEF=$(BUILD)/signoff/msd_top/parasitics/$$spef.spef \
	            REPORT_DIR=$(CHECKS)/flat $(laypnr_check) scripts/flat_timing.tcl > $(CHECKS)/flat/$${mode}_$$corner.log 2>&1; \
	        status=$$?; \
	        grep -h "^flat timing" $(CHECKS)/flat/$${mode}_$$corner.log || tail -5 $(CHECKS)/flat/$${mode}_$$corner.log; \
	        [ $$status -eq 0 ] || failed="$$failed $${mode}_$$corner"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "FLAT TIMING FAIL:$$failed"; exit 1; fi

# PORT CLOCKS
# Clock arrival at the port registers of each level alone, with the tile's
# Liberty views at the top as sign-off times it, and of the flat top with all
# tiles through their trees, one session per view, mode and corner from
# sign-off's netlists and parasitics. The flat sessions run flat_timing.tcl,
# which writes the figures and stops before its timing verdict.
#
# The bars are derived in the plan's section on clock arrival at the port
# registers. Every budgeted group must lie within CLOCK_OFFSET_PCT of the
# period of the mean that its budget counts from (the level's own mean, the
# flat mean for top ports in the flat view, each tile's own mean for its
# pins), because the port budgets were set against sign-off's 5% (58.8 ps at
# 1,176 ps). Each end of a group's offset may move from the level view to the
# flat one by at most the hold margin that the level's repair keeps at its
# port registers (crossing_hold_margin in its settings.tcl where it sets one,
# hold_margin otherwise), because the move comes straight off hold.
# A tile's move is taken against the top's own mean, from the top's clock pin
# arrival plus the tile's own arrival from the start of its tree.
.PHONY: check-clocks
CLOCK_OFFSET_PCT ?= 5
hold_margin = $(shell sed -n 's/^set $(2)hold_margin \([0-9.]*\)$$/\1/p' $($(1)_FLOW)/settings.tcl)
port_hold_margin = $(or $(call hold_margin,$(1),crossing_),$(call hold_margin,$(1)))
CLOCK_SHIFT_PS_msd_tile ?= $(call port_hold_margin,msd_tile)
CLOCK_SHIFT_PS_msd_top ?= $(call port_hold_margin,msd_top)
CLOCK_LEVELS := msd_tile msd_top
CLOCK_SDC_func := FUNC
CLOCK_SDC_shift := SHIFT
CLOCK_NETLIST_msd_tile := $(FLAT_TILE_NETLIST)
CLOCK_NETLIST_msd_top := $(FLAT_TOP_NETLIST)
CLOCK_LIBS_msd_tile_slow = $(SLOW_LIBS)
CLOCK_LIBS_msd_tile_fast = $(FAST_LIBS)
CLOCK_LIBS_msd_top_slow = $(SLOW_LIBS) $(SRAM_LIBS) $(msd_top_TILE_LIB)
CLOCK_LIBS_msd_top_fast = $(FAST_LIBS) $(SRAM_LIBS) $(msd_top_TILE_FAST_LIB)
CLOCK_INPUTS = $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) $(msd_top_TILE_LIB) $(msd_top_TILE_FAST_LIB) \
    $(foreach level,$(CLOCK_LEVELS),$(BUILD)/signoff/$(level)/report.json \
        $(foreach corner,slow fast,$(BUILD)/signoff/$(level)/parasitics/$(FLAT_SPEF_$(corner)).spef))

# $(1) is the session's name, $(2) its command.
clock_session = $(2) > $(CHECKS)/clocks/$(1).log 2>&1 || { tail -5 $(CHECKS)/clocks/$(1).log; failed="$$failed $(1)"; };

# $(1) is the level, $(2) the mode, $(3) the corner.
level_clock_session = $(call clock_session,$(1)_$(2)_$(FLAT_SPEF_$(3)),env MODE=$(2) CORNER=$(FLAT_SPEF_$(3)) LEVEL=$(1) \
    DESIGN_TOP=$($(1)_TOP) LIBS="$(CLOCK_LIBS_$(1)_$(3))" NETLIST=$(CLOCK_NETLIST_$(1)) \
    SPEF=$(BUILD)/signoff/$(1)/parasitics/$(FLAT_SPEF_$(3)).spef SDC_FILE=$($(1)_SDC_$(CLOCK_SDC_$(2))) \
    CLOCK_DIR=$(CHECKS)/clocks $(laypnr_check) scripts/level_clocks.tcl)

# $(1) is the mode, $(2) the corner.
flat_clock_session = $(call clock_session,flat_$(1)_$(FLAT_SPEF_$(2)),env MODE=$(1) CORNER=$(2) \
    LIBS="$(if $(filter fast,$(2)),$(FAST_LIBS),$(SLOW_LIBS)) $(SRAM_LIBS)" DESIGN_TOP=$(msd_top_TOP) TILE_MODULE=$(msd_tile_TOP) \
    TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) SDC_FILE=$(msd_top_SDC_$(CLOCK_SDC_$(1))) \
    TILE_SPEF=$(BUILD)/signoff/msd_tile/parasitics/$(FLAT_SPEF_$(2)).spef \
    TOP_SPEF=$(BUILD)/signoff/msd_top/parasitics/$(FLAT_SPEF_$(2)).spef \
    REPORT_DIR=$(CHECKS)/clocks CLOCK_DIR=$(CHECKS)/clocks $(laypnr_check) scripts/flat_timing.tcl)

check-clocks:
	mkdir -p $(CHECKS)/clocks
	rm -f $(CHECKS)/clocks/*.json $(CHECKS)/clocks/*.txt
	@for file in $(CLOCK_INPUTS); do \
	    [ -f $$file ] || { echo "port clocks cannot run: no $$file (both levels must be through sign-off)"; exit 1; }; \
	done
	@failed=""; \
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	    $(foreach level,$(CLOCK_LEVELS),$(call level_clock_session,$(level),$(mode),$(corner))) \
	    $(call flat_clock_session,$(mode),$(corner)))) \
	if [ -n "$$failed" ]; then echo "PORT CLOCKS FAIL: no figures from$$failed"; exit 1; fi
	$(PYTHON) scripts/check_clocks.py --dir $(CHECKS)/clocks --tile $(msd_tile_TOP) --top $(msd_top_TOP) \
	    --mode func --mode shift --corner $(FLAT_SPEF_slow) --corner $(FLAT_SPEF_fast) \
	    $(foreach level,$(CLOCK_LEVELS),--signoff $(level)=$(BUILD)/signoff/$(level)/report.json) \
	    --offset-pct $(CLOCK_OFFSET_PCT) $(foreach level,$(CLOCK_LEVELS),--shift-ps $(level)=$(CLOCK_SHIFT_PS_$(level)))

# SPARE CELLS
# The clusters of each level's last database against the spare plan: the mix,
# the spares' share of the placed cells, each register's distance to a
# cluster, the ties and dont_touch. SPARE_USED_OK=1 lets an ECO's used spares
# pass and lists them.
.PHONY: check-spares
SPARE_REACH_UM_msd_tile := 20
SPARE_REACH_UM_msd_top := 50
SPARE_SHARE_MIN_PCT := 1
SPARE_SHARE_MAX_PCT := 3
SPARE_USED_OK ?= 0

check-spares: $(CHECK_LEVELS:%=check-spares-%)

check-spares-%:
	mkdir -p $(CHECKS)/$*
	@$(call require,$(call latest,$*,odb),spares check: FAIL no placed database of $* in $(BUILD)/$*)
	@echo "database $(call latest,$*,odb)"
	@env ODB_FILE=$(call latest,$*,odb) LEVEL=$* REACH_UM=$(SPARE_REACH_UM_$*) SHARE_MIN=$(SPARE_SHARE_MIN_PCT) \
	    SHARE_MAX=$(SPARE_SHARE_MAX_PCT) USED_OK=$(SPARE_USED_OK) SPARE_MIX=flow/spare_mix.tcl OUTPUT=$(CHECKS)/$*/spares.json \
	    $(laypnr_check) scripts/check_spares.tcl > $(CHECKS)/$*/spares.log 2>&1; \
	status=$$?; \
	grep -h "^spares check\|^  " $(CHECKS)/$*/spares.log || tail -5 $(CHECKS)/$*/spares.log; \
	grep -q "^spares check: PASS" $(CHECKS)/$*/spares.log && exit $$status; \
	exit 1

# SRAM MODELS
# The project's own macro models against review R7, in four states.
.PHONY: test-sram-models
# The simulator exits 0 after a BENCH FAIL, so the last line decides.
test-sram-models:
	mkdir -p $(CHECKS)
	$(poppy_sim) tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tests/sram_model_tb.sv --top sram_model_tb \
	    > $(CHECKS)/sram_models.log 2>&1; tail -3 $(CHECKS)/sram_models.log
	test "$$(tail -1 $(CHECKS)/sram_models.log)" = "BENCH PASS"
	! grep -q "BENCH FAIL" $(CHECKS)/sram_models.log

# ECO MUTANTS
# The mutants that eco/eco1/tests/mutants.toml draws on the lines of ECO 1,
# each run on the patched copy with the bench it names. The script runs the
# simulator command given here.
.PHONY: check-eco1-mutants
check-eco1-mutants: eco1-sources
	$(PYTHON) scripts/eco_mutants.py --list eco/eco1/tests/mutants.toml --src $(BUILD)/eco1/src \
	    --out $(BUILD)/eco1/mutants --sim "$(poppy_sim)"

# ECO 2's, on base B (make BASE=b).
.PHONY: check-eco2-mutants
check-eco2-mutants: eco2-sources
	$(PYTHON) scripts/eco_mutants.py --list eco/eco2/tests/mutants.toml --src $(ECO2_SRC) \
	    --out $(ECO2)/mutants --sim "$(poppy_sim)"

# ECO 3's, on base B (make BASE=b).
.PHONY: check-eco3-mutants
check-eco3-mutants: eco3-sources
	$(PYTHON) scripts/eco_mutants.py --list eco/eco3/tests/mutants.toml --src $(ECO3_SRC) \
	    --out $(ECO3)/mutants --sim "$(poppy_sim)"

# MU RESET VALUE
# The top at its register defaults on a channel off the default target
# (tests/default_mu_msd_top_tb.sv), in ECO 3's patched copy, which must decide
# blocks 300 to 699 right, and in the revision below it, whose reset value of
# 16 must fail on wrong symbols. The period is the design file's.
.PHONY: check-default-mu
DEFAULT_MU_CHANNELS := gain105 post4
DEFAULT_MU_ARGS_gain105 := +gain=1.05 +post_cursor=8
DEFAULT_MU_ARGS_post4 := +gain=1.0 +post_cursor=4 +allowed_errors=4
default_mu_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
default_mu_period = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(1)"))["clocks"][0]["period_ns"])')

# $(1) is the design file, $(2) the run's name and $(3) the channel.
define default_mu_run
	$(poppy_sim) $(CHECK_MODELS) $(call default_mu_files,$(1)) tests/default_mu_msd_top_tb.sv --top default_mu_msd_top_tb \
	    +core_period=$(call default_mu_period,$(1)) $(DEFAULT_MU_ARGS_$(3)) > $(CHECKS)/default_mu/$(2)_$(3).log 2>&1 || true
	@echo "$(2) $(3): $$(tail -1 $(CHECKS)/default_mu/$(2)_$(3).log)"

endef

check-default-mu: eco3-sources
	$(MAKE) --no-print-directory $(ECO3_ON)-sources
	mkdir -p $(CHECKS)/default_mu
	$(foreach channel,$(DEFAULT_MU_CHANNELS),$(call default_mu_run,$(eco3/msd_top_DESIGN),eco3,$(channel)))
	$(foreach channel,$(DEFAULT_MU_CHANNELS),$(call default_mu_run,$($(ECO3_ON)/msd_top_DESIGN),below,$(channel)))
	@failed=""; \
	for channel in $(DEFAULT_MU_CHANNELS); do \
	    log=$(CHECKS)/default_mu/eco3_$$channel.log; \
	    { test "$$(tail -1 $$log)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; } || failed="$$failed eco3_$$channel"; \
	    tail -1 $(CHECKS)/default_mu/below_$$channel.log | grep -q "^BENCH FAIL: [0-9]* wrong symbols" || failed="$$failed below_$$channel"; \
	done; \
	if [ -n "$$failed" ]; then echo "DEFAULT MU FAIL:$$failed"; exit 1; fi; \
	echo "DEFAULT MU PASS: ECO 3 decides every channel, the revision below fails each"

# PATH CLASSES
# Worst setup slack at SS and worst hold slack at FF of each class of paths
# (the loop, tile ports, tap broadcast, write bus, SRAM pins, reorder buffer,
# crossings, resets), in the tile, in the top with the tile's views and in the
# flat top, from sign-off's netlists and parasitics and the functional
# constraints. CLASS_LAYOUTS names the build folder whose layouts are timed, so
# that one grade's constraints can time another grade's layouts.
.PHONY: path-classes
CLASS_LAYOUTS ?= $(BUILD)
CLASS_DIR ?= $(CHECKS)/classes
class_libs_slow = $(SLOW_LIBS) $(SRAM_LIBS)
class_libs_fast = $(FAST_LIBS) $(SRAM_LIBS)
class_tile_lib_slow = $(CLASS_LAYOUTS)/msd_tile/abstract/msd_tile_slow.lib
class_tile_lib_fast = $(CLASS_LAYOUTS)/msd_tile/abstract/msd_tile_fast.lib
class_netlists_tile = $(CLASS_LAYOUTS)/signoff/msd_tile/layout/final.v
class_netlists_top = $(CLASS_LAYOUTS)/signoff/msd_top/layout/final.v
class_netlists_flat = $(class_netlists_tile) $(class_netlists_top)

# $(1) is the view, $(2) the corner.
define class_session
	env VIEW=$(1) DESIGN_TOP=$(if $(filter tile,$(1)),$(msd_tile_TOP),$(msd_top_TOP)) TILE_MODULE=$(msd_tile_TOP) \
	    LIBS="$(class_libs_$(2)) $(if $(filter top,$(1)),$(class_tile_lib_$(2)))" NETLISTS="$(class_netlists_$(1))" \
	    SPEF=$(CLASS_LAYOUTS)/signoff/$(if $(filter tile,$(1)),msd_tile,msd_top)/parasitics/$(FLAT_SPEF_$(2)).spef \
	    TILE_SPEF=$(CLASS_LAYOUTS)/signoff/msd_tile/parasitics/$(FLAT_SPEF_$(2)).spef \
	    SDC_FILE=$(if $(filter tile,$(1)),$(msd_tile_SDC_FUNC),$(msd_top_SDC_FUNC)) OUTPUT=$(CLASS_DIR)/$(1)_$(2).tsv \
	    $(laypnr_check) scripts/path_classes.tcl > $(CLASS_DIR)/$(1)_$(2).log 2>&1 || { tail -5 $(CLASS_DIR)/$(1)_$(2).log; exit 1; }

endef

path-classes:
	mkdir -p $(CLASS_DIR)
	$(foreach view,tile top flat,$(foreach corner,slow fast,$(call class_session,$(view),$(corner))))
	for view in tile top flat; do \
	    echo "$$view: worst setup at SS and hold at FF in ps, and the setup path"; \
	    awk -F '\t' 'FNR == 1 { next } \
	        FILENAME ~ /_slow/ && $$2 == "max" { setup[$$1] = $$3; path[$$1] = $$4 " -> " $$5; order[++count] = $$1 } \
	        FILENAME ~ /_fast/ && $$2 == "min" { hold[$$1] = $$3 } \
	        END { for (i = 1; i <= count; i++) { name = order[i]; \
	            printf "  %-24s %8s %8s  %s\n", name, setup[name], (name in hold) ? hold[name] : "-", path[name] } }' \
	        $(CLASS_DIR)/$${view}_slow.tsv $(CLASS_DIR)/$${view}_fast.tsv; \
	done
