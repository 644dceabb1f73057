# FRONT-END VIEW
# The FE's black box, its Liberty budget view at SS, TT and FF, and the behavioural model of the bench
# with the packages and far end that it needs, collected in FE_HANDOFF and read back by the timer.
FE_HANDOFF ?= $(BUILD)/handoff_fe
FE_WORK := $(BUILD)/fe_view
STA ?= sta
FE_CORNERS := ss tt ff
FE_LIBS := $(FE_CORNERS:%=$(FE_HANDOFF)/rxpt_fe_%.lib)
FE_MODEL := tb/rxpt_fe_model.sv tb/rxpt_tb_pkg.sv tb/rxpt_far_end.sv rtl/rxpt_pkg.sv

# FE budget, 35% of the 666 ps rx_clk period, as in the block's constraints.
FE_WINDOW_PS := 233.1

# The block's mean rx_clk arrival at its registers in ps, from sign-off's clocks check of the top at commit
# 49218d4 (figures clock_arrival_rx_clk_func_{SS,TT,FF}_ns). They must follow the block's clock tree:
# fe-view-balance compares them with a later sign-off report.
FE_BALANCE_PS := ss=506.1 tt=388.3 ff=320.8
fe_balance = $(or $(patsubst $(1)=%,%,$(filter $(1)=%,$(FE_BALANCE_PS))),$(error no FE balance for corner $(1)))

$(FE_HANDOFF)/rxpt_fe_%.lib: views/fe/fe_liberty.py views/fe/fe.mk rtl/rxpt_pkg.sv
	@mkdir -p $(@D)
	$(PYTHON) views/fe/fe_liberty.py --package rtl/rxpt_pkg.sv --corner $* --balance $(call fe_balance,$*) \
	    --window $(FE_WINDOW_PS) --out $@

$(FE_HANDOFF)/rxpt_fe.v: views/fe/rxpt_fe.v
	@mkdir -p $(@D)
	cp $< $@

$(FE_HANDOFF)/model/%.sv: tb/%.sv
	@mkdir -p $(@D)
	cp $< $@

$(FE_HANDOFF)/model/rxpt_pkg.sv: rtl/rxpt_pkg.sv
	@mkdir -p $(@D)
	cp $< $@

FE_CHECK = $(PYTHON) views/fe/check_fe_view.py --window $(FE_WINDOW_PS) --sta $(STA)

.PHONY: fe-view fe-view-cases fe-view-balance fe-integration fe-integration-case
fe-view: $(FE_LIBS) $(FE_HANDOFF)/rxpt_fe.v $(addprefix $(FE_HANDOFF)/model/,$(notdir $(FE_MODEL)))
	$(FE_CHECK) --blackbox $(FE_HANDOFF)/rxpt_fe.v --work $(FE_WORK) $(FE_LIBS)
	@ls -l $(FE_HANDOFF) $(FE_HANDOFF)/model

# BAD INPUTS
# Each case must make its check fail with the fault named.
define fe_case
	@mkdir -p $(FE_WORK)/cases
	@if $(2) > $(FE_WORK)/cases/$(1).log 2>&1; then \
	    cat $(FE_WORK)/cases/$(1).log; echo "FAIL case $(1): the check passed"; exit 1; fi
	@grep -F -q '$(3)' $(FE_WORK)/cases/$(1).log || { cat $(FE_WORK)/cases/$(1).log; \
	    echo "FAIL case $(1): the check failed without naming '$(3)'"; exit 1; }
	@grep -F '$(3)' $(FE_WORK)/cases/$(1).log | head -2
	@echo "PASS case $(1): the check failed as it should"
endef

FE_CHECK_BALANCE = $(PYTHON) views/fe/check_fe_balance.py

fe-view-cases: $(FE_HANDOFF)/rxpt_fe_ss.lib
	$(call fe_case,fe_missing_hold,$(FE_CHECK) --work $(FE_WORK)/cases/fe_missing_hold --blackbox views/fe/rxpt_fe.v \
	    tests/cases/fe_missing_hold.lib,fe_ilo_code[0]: 1 setup and 0 hold arcs)
	$(call fe_case,fe_stale_blackbox,$(FE_CHECK) --work $(FE_WORK)/cases/fe_stale_blackbox \
	    --blackbox tests/cases/fe_stale_blackbox.v $<,port fe_data: black box)
	$(call fe_case,fe_narrow_window,$(FE_CHECK) --work $(FE_WORK)/cases/fe_narrow_window --blackbox views/fe/rxpt_fe.v \
	    tests/cases/fe_narrow_window.lib,not a 233.1 ps window)
	$(call fe_case,fe_balance_report,$(FE_CHECK_BALANCE) --report tests/cases/fe_balance_report.json \
	    $(FE_BALANCE_PS),FAIL ss: balance $(call fe_balance,ss) ps)

# The faulty Liberty inputs of the cases above and of fe_unbalanced_ff, written again from the generator
# whenever the lane count, the window or the balance changes; they are committed.
.PHONY: fe-case-inputs
fe-case-inputs:
	$(PYTHON) tests/cases/fe_case_inputs.py --package rtl/rxpt_pkg.sv --balance-ss $(call fe_balance,ss) --window $(FE_WINDOW_PS)

# BALANCE AGAINST SIGN-OFF
# The clock balance of each corner against the mean arrival that a later sign-off of the top measured.
FE_SIGNOFF_REPORT ?= $(BUILD)/signoff/rxpt_top/report.json
fe-view-balance:
	$(FE_CHECK_BALANCE) --report $(FE_SIGNOFF_REPORT) $(FE_BALANCE_PS)

# INTEGRATION
# The routed top with its tiles' timing views and the FE view, timed on the FE paths at every corner,
# first as the block alone with its own constraints and then as a chip with the FE instance.
FE_TOP_DIR ?= $(TOP_DIR)
FE_TILE_DIR ?= $(TILE_DIR)
fe-integration: $(FE_LIBS) $(FE_TOP_DIR)/final.v $(FE_TOP_DIR)/final.spef
	@mkdir -p $(FE_WORK)
	@for corner in $(FE_CORNERS); do for scope in block chip; do \
	    CORNER=$$(echo $$corner | tr a-z A-Z) SCOPE=$$scope TOP_NETLIST=$(FE_TOP_DIR)/final.v \
	    TOP_SPEF=$(FE_TOP_DIR)/final.spef TILE_LIB=$(FE_TILE_DIR)/$(TILE)_$$corner.lib \
	    FE_LIB=$(FE_HANDOFF)/rxpt_fe_$$corner.lib WORK=$(FE_WORK) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(STA) -no_init -exit views/fe/integration.tcl > $(FE_WORK)/integration_$${scope}_$$corner.log 2>&1; \
	    status=$$?; grep -e '^FE paths' -e '^PASS' -e '^FAIL' -e '^Error' -e 'checks' $(FE_WORK)/integration_$${scope}_$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; done; done

# An FE without the clock balance launches its samples about 280 ps before the block's registers
# take them at FF, which the chip's hold check must catch.
fe-integration-case: $(FE_TOP_DIR)/final.v $(FE_TOP_DIR)/final.spef
	$(call fe_case,fe_unbalanced_ff,CORNER=FF SCOPE=chip TOP_NETLIST=$(FE_TOP_DIR)/final.v \
	    TOP_SPEF=$(FE_TOP_DIR)/final.spef TILE_LIB=$(FE_TILE_DIR)/$(TILE)_ff.lib FE_LIB=tests/cases/fe_unbalanced_ff.lib \
	    WORK=$(FE_WORK)/cases/fe_unbalanced_ff PLATFORM_DIR=$(PLATFORM_DIR) $(STA) -no_init -exit views/fe/integration.tcl,FAIL samples hold)
