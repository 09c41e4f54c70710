# CONTINUOUS INTEGRATION
# The landing check: model tests, benches, coverage and mutants at both levels, the tile
# through placement with its equivalence proof and floorplan check, and the
# early sign-off of both levels on their placed layouts. The 950 MHz grade adds
# its configurations' lock and design checks. ECO 1 adds the model tests, the
# bench runs and its own mutants on its patched copy, and the lock and design
# checks of both grades' ECO configurations. Base B adds the proof that its
# sources are ECO 1's revision 02, its configurations' lock and design checks,
# its tile through placement with the floorplan check, the spare check and the
# early sign-off, and ECO 2's model tests, bench runs and mutants. The 950 MHz
# tile's own placement, which differs from release 1.0's only in its period,
# gave its place in the time to base B's. ECO 3 adds, on both grades' lines,
# the model tests and the bench runs on its patched copy, the check of MU's
# reset value on a channel off the default target, and on base B its own
# mutants.
.PHONY: ci test-model test-bench test-flow test-grade test-eco test-base test-eco3

SIGNOFF_CORES := 8

ci: test-model test-sram-models test-bench test-flow test-grade test-eco test-base test-eco3

test-model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'
	$(PYTHON) model/gen_cases.py --check

test-bench:
	signoff run signoff/msd_tile.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/msd_tile_ci --only lock,design,bench,coverage,mutants
	signoff run signoff/msd_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/msd_top_ci --only lock,design,bench,coverage,mutants

test-flow: place-msd_tile equivalence-msd_tile check-floorplan-msd_tile early-msd_tile early-msd_top

# The grade's bench runs are those of release 1.0 at another period, so CI
# does not repeat them.
test-grade:
	signoff run signoff/950/msd_tile.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/msd_tile-950_ci --only lock,design
	signoff run signoff/950/msd_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/msd_top-950_ci --only lock,design

test-eco: eco1-sources
	cd $(BUILD)/eco1/src && $(PYTHON) -m unittest discover -s model -p 'test_*.py'
	$(MAKE) check-eco1-mutants
	signoff run signoff/eco1/msd_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/msd_top-eco1_ci --only lock,design,bench
	$(MAKE) GRADE=950 eco1-sources
	signoff run signoff/950/eco1/msd_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/msd_top-950-eco1_ci --only lock,design

# Base B's top bench is ECO 1's revision 02, which test-eco runs.
test-base:
	$(MAKE) BASE=b check-b-sources
	signoff run signoff/b/msd_tile.toml -j $(SIGNOFF_CORES) --out $(BUILD)/b/signoff/msd_tile_ci --only lock,design
	signoff run signoff/b/msd_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/b/signoff/msd_top_ci --only lock,design
	$(MAKE) BASE=b place-msd_tile check-floorplan-msd_tile check-spares-msd_tile early-msd_tile
	$(MAKE) BASE=b eco2-sources
	cd $(BUILD)/b/eco2/src && $(PYTHON) -m unittest discover -s model -p 'test_*.py'
	$(MAKE) BASE=b check-eco2-mutants
	signoff run signoff/b/eco2/msd_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/b/signoff/msd_top-eco2_ci --only lock,design,bench

test-eco3:
	$(MAKE) BASE=b eco3-sources
	cd $(BUILD)/b/eco3/src && $(PYTHON) -m unittest discover -s model -p 'test_*.py'
	$(MAKE) BASE=b check-default-mu
	$(MAKE) BASE=b check-eco3-mutants
	signoff run signoff/b/eco3/msd_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/b/signoff/msd_top-eco3_ci --only lock,design,bench
	$(MAKE) GRADE=950 eco3-sources
	cd $(BUILD)/950/eco3/src && $(PYTHON) -m unittest discover -s model -p 'test_*.py'
	$(MAKE) GRADE=950 check-default-mu
	signoff run signoff/950/eco3/msd_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/950/signoff/msd_top-eco3_ci --only lock,design,bench
