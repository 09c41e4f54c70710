# CONTINUOUS INTEGRATION
# The landing check: model tests, benches, coverage and mutants at both levels, the tile
# through placement with its equivalence proof and floorplan check, and the
# early sign-off of both levels on their placed layouts.
.PHONY: ci test-model test-bench test-flow

SIGNOFF_CORES := 8

ci: test-model test-sram-models test-bench test-flow

test-model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'
	$(PYTHON) model/gen_cases.py --check

test-bench:
	signoff run signoff/msd_tile.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/msd_tile_ci --only lock,design,bench,coverage,mutants
	signoff run signoff/msd_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/msd_top_ci --only lock,design,bench,coverage,mutants

test-flow: place-msd_tile equivalence-msd_tile check-floorplan-msd_tile early-msd_tile early-msd_top
