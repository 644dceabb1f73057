# SEED REGRESSION
# Every run of each level's bench over SEEDS, JOBS at a time, each in its own folder under REGRESS_DIR.
# Levels whose benches match are built and run once. REGRESS_BENCH runs a given binary in place of a build.
SEEDS ?= 1..50
JOBS ?= $(THREADS)
REGRESS_DIR ?= $(BUILD)/regress
REGRESS_DESIGNS ?= designs/$(TILE).json designs/$(TOP).json
REGRESS_TIMEOUT ?= 300
REGRESS_BENCH ?=
VERILATE ?= poppy verilate

.PHONY: seed-regression
seed-regression:
	$(PYTHON) tools/seed_regression.py --seeds '$(SEEDS)' --jobs $(JOBS) --timeout $(REGRESS_TIMEOUT) \
	    --verilate '$(VERILATE)' --out $(REGRESS_DIR) $(if $(REGRESS_BENCH),--bench $(REGRESS_BENCH)) $(REGRESS_DESIGNS)
