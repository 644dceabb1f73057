# CHECKS
# The project's own checks on the layouts of both levels: flat timing by mode and corner, the clock
# tree at both corners, and the clamps, SLVT share, utilization and bump map. Each report is shown and
# its full log stays in build/checks. CHECK_STAGE = placed runs them on the placed layouts, with
# parasitics estimated from the placement and ideal clocks.
CHECKS := $(BUILD)/checks
CHECK_STAGE ?= final
CHECK_MODES := func tiles_off shift
# The tile is planned at 68% after placement; the tree and hold buffers add about two points, and four
# more is where routing was seen to grow long detours. The top's own area is mostly free.
TILE_UTIL_MAX_PCT ?= 72
TOP_UTIL_MAX_PCT ?= 50
CHECK_FILTER := grep -v -e '^\[' -e '^read ' -e '^wrote ' -e '^generated-by' -e '_ASAP7_75t_R$$'

ifeq ($(CHECK_STAGE),placed)
CHECK_NETLISTS := $(CHECKS)/$(TILE)_placed.v $(CHECKS)/$(TOP)_placed.v
TILE_SPEF_SS := $(CHECKS)/$(TILE)_estimated.spef
TILE_SPEF_FF := $(TILE_SPEF_SS)
TOP_SPEF_SS := $(CHECKS)/$(TOP)_estimated.spef
TOP_SPEF_FF := $(TOP_SPEF_SS)
FLAT_STAGE := PARASITICS=estimated CLOCKS=ideal
CLOCK_STAGE := PARASITICS=estimated
CHECK_INPUTS := $(CHECKS)/$(TILE)_estimated.spef $(CHECKS)/$(TOP)_estimated.spef
else
CHECK_NETLISTS := $(CHECK_TILE_DIR)/final.v $(CHECK_TOP_DIR)/final.v
TILE_SPEF_SS ?= $(CHECK_TILE_DIR)/final.spef
TILE_SPEF_FF ?= $(CHECK_TILE_DIR)/final.spef
TOP_SPEF_SS ?= $(CHECK_TOP_DIR)/final.spef
TOP_SPEF_FF ?= $(CHECK_TOP_DIR)/final.spef
CHECK_INPUTS := $(CHECK_NETLISTS) $(sort $(TILE_SPEF_SS) $(TILE_SPEF_FF) $(TOP_SPEF_SS) $(TOP_SPEF_FF))
endif
FLAT_ENV = TILE_NETLIST=$(word 1,$(CHECK_NETLISTS)) TOP_NETLIST=$(word 2,$(CHECK_NETLISTS)) \
    TILE_SPEF=$(TILE_SPEF_$(1)) TOP_SPEF=$(TOP_SPEF_$(1)) CORNER=$(1)

# Runs a check with its log in build/checks and shows its report; the check's status is make's.
define check
	@mkdir -p $(CHECKS)
	@echo "$(2)"
	@$(1) > $(2) 2>&1; status=$$?; $(CHECK_FILTER) $(2); exit $$status
endef

# Netlists and parasitics estimated from the placed layouts.
$(CHECKS)/%_estimated.spef: $(BUILD)/%/placed.odb flow/checks/estimate.tcl
	$(call check,LAYOUT=$< SPEF=$@ NETLIST=$(CHECKS)/$*_placed.v $(PNR) flow/checks/estimate.tcl,$(CHECKS)/$*_estimate.log)

FLAT_CHECKS := $(foreach corner,SS FF,$(CHECK_MODES:%=checks-flat-%-$(corner)))
CLOCK_CHECKS := checks-clock-SS checks-clock-FF
# A placed layout has no clock tree to measure.
.PHONY: checks
checks: $(FLAT_CHECKS) $(if $(filter placed,$(CHECK_STAGE)),,$(CLOCK_CHECKS) checks-ir) checks-netlist

# tiles_off is timed one input at a time (tools/joint_inputs_off.tcl).
FLAT_HOOKS = $(if $(filter tiles_off,$(1)),TIMER_HOOKS=tools/joint_inputs_off.tcl)

checks-flat-%-SS: $(CHECK_INPUTS) FORCE
	$(call check,$(call FLAT_ENV,SS) $(call FLAT_HOOKS,$*) $(FLAT_STAGE) MODE=$* $(PNR) flow/checks/flat_timing.tcl,$(CHECKS)/flat_$*_SS.log)

checks-flat-%-FF: $(CHECK_INPUTS) FORCE
	$(call check,$(call FLAT_ENV,FF) $(call FLAT_HOOKS,$*) $(FLAT_STAGE) MODE=$* $(PNR) flow/checks/flat_timing.tcl,$(CHECKS)/flat_$*_FF.log)

checks-clock-%: $(CHECK_INPUTS) FORCE
	$(call check,$(call FLAT_ENV,$*) $(CLOCK_STAGE) MODE=func $(PNR) flow/checks/clock_tree.tcl,$(CHECKS)/clock_$*.log)

checks-netlist: $(CHECK_TOP_DIR)/$(CHECK_STAGE).odb $(CHECK_TILE_DIR)/$(CHECK_STAGE).def flow/top/bumps.csv FORCE
	$(call check,TOP_LAYOUT=$< TILE_DEF=$(word 2,$^) BUMPS=$(word 3,$^) \
	    TILE_UTIL_MAX_PCT=$(TILE_UTIL_MAX_PCT) TOP_UTIL_MAX_PCT=$(TOP_UTIL_MAX_PCT) \
	    $(PNR) flow/checks/netlist.tcl,$(CHECKS)/netlist.log)

# The clock gates' enables and their clock arrivals at SS in func, for the run records.
.PHONY: checks-gates
checks-gates: $(CHECK_INPUTS) FORCE
	$(call check,$(call FLAT_ENV,SS) MODE=func $(PNR) flow/checks/gate_enables.tcl,$(CHECKS)/gates_SS.log)

# TRACE OF THE TOP'S ADDED CELLS
# Hold paths of the routed top as sign-off times them (the tiles as their timing views, one corner a
# session), split by class (flow/checks/hold_trace.py); sign-off's extraction of the top
# (TRACE_SPEF_DIR, from a sign-off run) by default, else TRACE_SPEF_DIR=flow for the flow's own. The
# cells and power by class come from sign-off's power table (flow/checks/top_cells.py), the delay
# cells' tables from the kit (flow/checks/delay_cells.py).
TRACE := $(BUILD)/trace
TRACE_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)/parasitics
TRACE_MARGINS ?= --margin adapter_port=40 --margin fe_code_port=40 --margin other_port=40 --margin scan_in=15 \
                 --margin top_other=15 --default-margin 20
trace_spef = $(if $(filter flow,$(TRACE_SPEF_DIR)),$(CHECK_TOP_DIR)/final.spef,$(TRACE_SPEF_DIR)/$(1).spef)
.PHONY: hold-trace top-cells delay-cells
hold-trace: $(CHECK_TOP_DIR)/final.odb $(CHECK_TILE_DIR)/$(TILE)_ss.lib $(CHECK_TILE_DIR)/$(TILE)_ff.lib
	@mkdir -p $(TRACE)
	@set -e; for corner in FF SS; do lower=$$(echo $$corner | tr A-Z a-z); for mode in func shift; do \
	    LAYOUT=$< SPEF=$(call trace_spef,$$corner) TILE_LIB=$(CHECK_TILE_DIR)/$(TILE)_$$lower.lib CORNER=$$corner \
	    SDC=constraints/rxpt_top_$$mode.sdc REPORT=$(TRACE)/hold_$${mode}_$$corner.rpt \
	    $(PNR) flow/checks/hold_trace.tcl > $(TRACE)/hold_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(TRACE)/hold_$${mode}_$$corner.log; exit 1; }; done; \
	  echo "hold paths at $$corner:"; \
	  $(PYTHON) flow/checks/hold_trace.py --report $(TRACE)/hold_func_$$corner.rpt --report $(TRACE)/hold_shift_$$corner.rpt \
	    $(TRACE_MARGINS) --out $(TRACE)/paths_$$corner.tsv | tee $(TRACE)/classes_$$corner.txt; done
top-cells:
	$(PYTHON) flow/checks/top_cells.py $(BUILD)/signoff/$(TOP)/power/instances.tsv
delay-cells:
	$(PYTHON) flow/checks/delay_cells.py $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
	    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz \
	    --cells HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L
