# SCAN SHIFT AND CAPTURE
# Random data through every chain of the routed netlists, then capture patterns held to a reference copy
# of the same netlists. Every cell that holds state sits on a chain or matches flow/scan_exclusions.txt.
# The top runs with the tile netlist in each tile.
.PHONY: scan-shift-tile scan-shift-top
scan-shift-tile: $(CHECK_TILE_DIR)/final.v
	$(call work_env,BUILD,scansim/tile) $(VERIFY_ENV) tools/scan_shift.sh tile $<
scan-shift-top: $(CHECK_TOP_DIR)/final.v $(CHECK_TILE_DIR)/final.v
	$(call work_env,BUILD,scansim/top) $(VERIFY_ENV) tools/scan_shift.sh top $^

# EQUIVALENCE
# The routed netlist of each level against its RTL, with scan_en at 0. The tiles are compared at their
# pins at the top.
VERIFY_TILE_RTL ?= $(TILE_RTL)
VERIFY_TOP_RTL ?= $(TOP_RTL)
VERIFY_TILE_LIB_SS ?= $(TILE_LIB_SS)
.PHONY: equivalence-tile equivalence-top
equivalence-tile: $(CHECK_TILE_DIR)/final.v
	$(call work_env,EQCHECK_DIR,eqcheck) SYNTH_NETLIST=$(CHECK_TILE_DIR)/synth.v RTL="$(VERIFY_TILE_RTL)" \
	    tools/eqcheck.sh $(TILE) $<
equivalence-top: $(CHECK_TOP_DIR)/final.v $(VERIFY_TILE_LIB_SS)
	$(call work_env,EQCHECK_DIR,eqcheck) SYNTH_NETLIST=$(CHECK_TOP_DIR)/synth.v RTL="$(VERIFY_TOP_RTL)" \
	    TILE_LIB_SS=$(VERIFY_TILE_LIB_SS) tools/eqcheck.sh $(TOP) $<

# UNIT BENCH OF THE INJECT
# The lane registers, checker and compare clock gate alone, for the inject cases that the chip bench
# can't place: a carry up, two new words and saturated counters, which it presets in the counter flops.
INJECT_DIR := $(BUILD)/inject
INJECT_FILES := $(addprefix rtl/,rxpt_pkg.sv rxpt_clock_gate.sv rxpt_lane_regs.sv rxpt_prbs_checker.sv) \
                tb/cells/asap7_cells.v $(addprefix tb/,rxpt_tb_pkg.sv rxpt_inject_tb.sv)
.PHONY: inject-bench
inject-bench:
	@rm -rf $(INJECT_DIR) && mkdir -p $(INJECT_DIR)
	@printf '%s\n' $(abspath $(INJECT_FILES)) > $(INJECT_DIR)/files.f
	@cd $(INJECT_DIR) && poppy sim -f files.f --top rxpt_inject_tb --seed 1 > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep '^BENCH' $(INJECT_DIR)/run.log
	@grep -q '^BENCH PASS' $(INJECT_DIR)/run.log && ! grep -q '^BENCH FAIL' $(INJECT_DIR)/run.log
