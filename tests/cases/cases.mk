# CHECK CASES
# Each of the project's own checks runs on a faulty copy of a real result and must fail on it with
# its own message. Each faulty input is written again on every run into $(BUILD)/cases/NAME from the
# results in CASE_SOURCE, which are only read. No result is a prerequisite, so that a case never starts
# a stage of the flow. A metal-only ECO points CASE_TILE and CASE_TOP at its ECO'd levels and CASE_BASE
# at the base, which holds the placement.
CASES := $(BUILD)/cases
CASE_SOURCE ?= $(BUILD)
CASE_TILE := $(CASE_SOURCE)/$(TILE)
CASE_TOP := $(CASE_SOURCE)/$(TOP)
CASE_BASE ?= $(CASE_SOURCE)
CASE_TILE_REPORT ?= $(CASE_SOURCE)/signoff/$(TILE)/report.json
CASE_TOP_REPORT ?= $(CASE_SOURCE)/signoff/$(TOP)/report.json
CASE_RTL ?= rtl
CASE_SPARE_PATCH ?=
comma := ,
CHECK_CASES += clamp_removed clamp_vdd_rx slvt_share utilization_upsized bump_off_grid bump_two_supply_pads flat_late_tile \
               clock_late_tile floorplan_pin floorplan_mirrored floorplan_shifted layout_markers layout_unrouted layout_slack shift_swap \
               shift_clock shift_power scan_capture_gate scan_exclusions power_unclamped power_clamp_buffer ir_sum_over \
               cell_count_truncated spare_untied eco_base_changed

# Writes a case's faulty input with the command given. A generator that fails, or an edit that
# leaves its source as it was, means that the case can't be built.
define case_input
	@mkdir -p $(CASES)/$(1)
	@SECONDS=0; if ! { $(2); } > $(CASES)/$(1)/input.log 2>&1; then \
	    tail -5 $(CASES)/$(1)/input.log; rm -rf $@; echo "case $(1): cannot be built (see $(CASES)/$(1)/input.log)"; exit 1; fi; \
	echo "input written in $$SECONDS s" >> $(CASES)/$(1)/input.log
	@if [ -n "$(3)" ] && cmp -s $(3) $@; then rm -f $@; echo "case $(1): cannot be built (the edit left $(3) as it was)"; exit 1; fi
endef

# Runs a check on a case's input. The case passes only when the check exits with an error and its log
# holds the expected message, so that a crash or a missing file is not taken for the fault.
define expect_failure
	@SECONDS=0; $(2) > $(CASES)/$(1)/check.log 2>&1; status=$$?; \
	message=$$(grep -m 1 -E -e '$(3)' $(CASES)/$(1)/check.log | cut -c 1-160); \
	echo "exit $$status after $$SECONDS s" >> $(CASES)/$(1)/check.log; \
	if [ $$status -ne 0 ] && [ -n "$$message" ]; then echo "case $(1): failed as expected ($$message)"; \
	else echo "case $(1): NOT CAUGHT (exit $$status, see $(CASES)/$(1)/check.log)"; exit 1; fi
endef

# Runs every case, whatever the others gave, and fails if one was not caught or not built.
.PHONY: check-cases
check-cases:
	@failed=0; for name in $(CHECK_CASES); do \
	    $(MAKE) --no-print-directory case-$$name || failed=$$((failed + 1)); done; \
	echo "check-cases: $$(($(words $(CHECK_CASES)) - failed)) of $(words $(CHECK_CASES)) cases failed as expected"; \
	[ $$failed -eq 0 ]

# NETLIST CHECK
# Clamps, SLVT share, utilization and bump map, on the routed top, the routed tile and the bump map.
CASE_NETLIST_CHECK = TOP_LAYOUT=$(1) TILE_DEF=$(2) BUMPS=$(3) TILE_UTIL_MAX_PCT=$(TILE_UTIL_MAX_PCT) \
    TOP_UTIL_MAX_PCT=$(TOP_UTIL_MAX_PCT) $(PNR) flow/checks/netlist.tcl

$(CASES)/clamp_removed/$(TOP).odb: FORCE
	$(call case_input,clamp_removed,FAULT=removed LAYOUT=$(CASE_TOP)/final.odb OUT=$@ $(PNR) tests/cases/clamp.tcl)
.PHONY: case-clamp_removed
case-clamp_removed: $(CASES)/clamp_removed/$(TOP).odb
	$(call expect_failure,clamp_removed,$(call CASE_NETLIST_CHECK,$<,$(CASE_TILE)/final.def,flow/top/bumps.csv),^FAIL clamp_crossings: 1 loads)

$(CASES)/clamp_vdd_rx/$(TOP).odb: FORCE
	$(call case_input,clamp_vdd_rx,FAULT=vdd_rx LAYOUT=$(CASE_TOP)/final.odb OUT=$@ $(PNR) tests/cases/clamp.tcl)
.PHONY: case-clamp_vdd_rx
case-clamp_vdd_rx: $(CASES)/clamp_vdd_rx/$(TOP).odb
	$(call expect_failure,clamp_vdd_rx,$(call CASE_NETLIST_CHECK,$<,$(CASE_TILE)/final.def,flow/top/bumps.csv),^FAIL clamp_supply: .* on VDD_RX)

$(CASES)/slvt_share/$(TILE).def: FORCE
	$(call case_input,slvt_share,sed -f tests/cases/slvt_share.sed $(CASE_TILE)/final.def > $@,$(CASE_TILE)/final.def)
.PHONY: case-slvt_share
case-slvt_share: $(CASES)/slvt_share/$(TILE).def
	$(call expect_failure,slvt_share,$(call CASE_NETLIST_CHECK,$(CASE_TOP)/final.odb,$<,flow/top/bumps.csv),^FAIL slvt_tile: )

$(CASES)/utilization_upsized/$(TILE).def: FORCE
	$(call case_input,utilization_upsized,sed -f tests/cases/utilization_upsized.sed $(CASE_TILE)/final.def > $@,$(CASE_TILE)/final.def)
.PHONY: case-utilization_upsized
case-utilization_upsized: $(CASES)/utilization_upsized/$(TILE).def
	$(call expect_failure,utilization_upsized,$(call CASE_NETLIST_CHECK,$(CASE_TOP)/final.odb,$<,flow/top/bumps.csv),^FAIL utilization_tile: )

$(CASES)/bump_off_grid/bumps.csv: FORCE
	$(call case_input,bump_off_grid,awk -f tests/cases/bump_off_grid.awk flow/top/bumps.csv > $@,flow/top/bumps.csv)
.PHONY: case-bump_off_grid
case-bump_off_grid: $(CASES)/bump_off_grid/bumps.csv
	$(call expect_failure,bump_off_grid,$(call CASE_NETLIST_CHECK,$(CASE_TOP)/final.odb,$(CASE_TILE)/final.def,$<),^FAIL bump_grid: .* 1 off the)

$(CASES)/bump_two_supply_pads/bumps.csv: FORCE
	$(call case_input,bump_two_supply_pads,awk -f tests/cases/bump_two_supply_pads.awk flow/top/bumps.csv > $@,flow/top/bumps.csv)
.PHONY: case-bump_two_supply_pads
case-bump_two_supply_pads: $(CASES)/bump_two_supply_pads/bumps.csv
	$(call expect_failure,bump_two_supply_pads,$(call CASE_NETLIST_CHECK,$(CASE_TOP)/final.odb,$(CASE_TILE)/final.def,$<),^FAIL bump_rails: .*u_tile_0 VDD_RX 2 of 3)

# FLAT TIMING AND CLOCK TREE
# The top netlist with the two clock buffers before u_tile_3 made delay cells, so that the tile's
# clock comes late.
CASE_FLAT = TILE_NETLIST=$(CASE_TILE)/final.v TOP_NETLIST=$(1) TILE_SPEF=$(CASE_TILE)/final.spef \
    TOP_SPEF=$(CASE_TOP)/final.spef CORNER=SS MODE=func $(PNR) flow/checks/$(2).tcl

$(CASES)/flat_late_tile/$(TOP).v: FORCE
	$(call case_input,flat_late_tile,$(PYTHON) tests/cases/netlist_cases.py slow_clock $(CASE_TOP)/final.v $@,$(CASE_TOP)/final.v)
.PHONY: case-flat_late_tile
case-flat_late_tile: $(CASES)/flat_late_tile/$(TOP).v
	$(call expect_failure,flat_late_tile,$(call CASE_FLAT,$<,flat_timing),^FAIL setup: WNS -)

$(CASES)/clock_late_tile/$(TOP).v: FORCE
	$(call case_input,clock_late_tile,$(PYTHON) tests/cases/netlist_cases.py slow_clock $(CASE_TOP)/final.v $@,$(CASE_TOP)/final.v)
.PHONY: case-clock_late_tile
case-clock_late_tile: $(CASES)/clock_late_tile/$(TOP).v
	$(call expect_failure,clock_late_tile,$(call CASE_FLAT,$<,clock_tree),^FAIL skew: )

# FLOORPLAN CHECK
# The placed tile with ad_data[0] moved from the north edge to the south edge, the placed top with
# u_tile_7 mirrored, and the placed top with u_tile_0 moved off its west column of pads.
$(CASES)/floorplan_pin/$(TILE).def: FORCE
	$(call case_input,floorplan_pin,sed -f tests/cases/floorplan_pin.sed $(CASE_BASE)/$(TILE)/placed.def > $@,$(CASE_BASE)/$(TILE)/placed.def)
.PHONY: case-floorplan_pin
case-floorplan_pin: $(CASES)/floorplan_pin/$(TILE).def
	$(call expect_failure,floorplan_pin,LEVEL=tile DEF=$< SETTINGS=flow/tile/settings.tcl $(VIEW) flow/check_floorplan.tcl,^FAIL pin_sides: .*ad_data\[0\] at)

$(CASES)/floorplan_mirrored/$(TOP).def: FORCE
	$(call case_input,floorplan_mirrored,sed -f tests/cases/floorplan_mirrored.sed $(CASE_BASE)/$(TOP)/placed.def > $@,$(CASE_BASE)/$(TOP)/placed.def)
.PHONY: case-floorplan_mirrored
case-floorplan_mirrored: $(CASES)/floorplan_mirrored/$(TOP).def
	$(call expect_failure,floorplan_mirrored,LEVEL=top DEF=$< SETTINGS=flow/top/settings.tcl BLOCK_LEFS=$(CASE_TILE)/$(TILE).lef \
	    $(VIEW) flow/check_floorplan.tcl,^FAIL macros: .*u_tile_7 is )

$(CASES)/floorplan_shifted/$(TOP).def: FORCE
	$(call case_input,floorplan_shifted,awk -f tests/cases/floorplan_shifted.awk $(CASE_BASE)/$(TOP)/placed.def > $@,$(CASE_BASE)/$(TOP)/placed.def)
.PHONY: case-floorplan_shifted
case-floorplan_shifted: $(CASES)/floorplan_shifted/$(TOP).def
	$(call expect_failure,floorplan_shifted,LEVEL=top DEF=$< SETTINGS=flow/top/settings.tcl BLOCK_LEFS=$(CASE_TILE)/$(TILE).lef \
	    $(VIEW) flow/check_floorplan.tcl,^FAIL bump_floor: .*tile 0 has 2 VDD_RX of 3)

# ROUTING AND SLACK CHECK
# The routed tile's summary with router markers, an unrouted net or a setup miss, judged against a
# pending list that holds only a row of the top and the catch-all row.
CASE_LAYOUT = $(PYTHON) flow/check_layout.py --level $(TILE) --summary $(1) --pending tests/cases/layout_pending

$(CASES)/layout_%/summary.txt: FORCE
	$(call case_input,layout_$*,sed -f tests/cases/layout_$*.sed $(CASE_TILE)/reports/final_summary.txt > $@,$(CASE_TILE)/reports/final_summary.txt)
.PHONY: case-layout_markers case-layout_unrouted case-layout_slack
case-layout_markers: $(CASES)/layout_markers/summary.txt
	$(call expect_failure,layout_markers,$(call CASE_LAYOUT,$<),^FAIL $(TILE): router_markers$$)
case-layout_unrouted: $(CASES)/layout_unrouted/summary.txt
	$(call expect_failure,layout_unrouted,$(call CASE_LAYOUT,$<),^FAIL $(TILE): unrouted_nets$$)
case-layout_slack: $(CASES)/layout_slack/summary.txt
	$(call expect_failure,layout_slack,$(call CASE_LAYOUT,$<),^FAIL $(TILE): ss_setup_wns_ps$$)

# SCAN SHIFT
# The routed tile with two chain links swapped, which leaves one flop on no chain, and with one chain
# flop's clock pin tied low. The routed top with pwr_rx_on no longer held by scan_mode.
$(CASES)/shift_swap/$(TILE).v: FORCE
	$(call case_input,shift_swap,$(PYTHON) tests/cases/netlist_cases.py swap_links $(CASE_TILE)/final.v $@,$(CASE_TILE)/final.v)
.PHONY: case-shift_swap
case-shift_swap: $(CASES)/shift_swap/$(TILE).v
	$(call expect_failure,shift_swap,$(VERIFY_ENV) BUILD=$(abspath $(CASES)/shift_swap/sim) tools/scan_shift.sh tile $<,^scan_shift: $(TILE): 1 scan flops on no chain)

$(CASES)/shift_clock/$(TILE).v: FORCE
	$(call case_input,shift_clock,$(PYTHON) tests/cases/netlist_cases.py stop_clock $(CASE_TILE)/final.v $@,$(CASE_TILE)/final.v)
.PHONY: case-shift_clock
case-shift_clock: $(CASES)/shift_clock/$(TILE).v
	$(call expect_failure,shift_clock,$(VERIFY_ENV) BUILD=$(abspath $(CASES)/shift_clock/sim) tools/scan_shift.sh tile $<,^scan_shift: chain +[0-9]+ .* errors [1-9])

$(CASES)/shift_power/$(TOP).v: FORCE
	$(call case_input,shift_power,$(PYTHON) tests/cases/netlist_cases.py release_power $(CASE_TOP)/final.v $@,$(CASE_TOP)/final.v)
.PHONY: case-shift_power
case-shift_power: $(CASES)/shift_power/$(TOP).v
	$(call expect_failure,shift_power,$(VERIFY_ENV) BUILD=$(abspath $(CASES)/shift_power/sim) tools/scan_shift.sh top $< $(CASE_TILE)/final.v,^scan_shift: PWR_RX_ON checked [0-9]+ edges$(comma) drops [1-9])

# SCAN CAPTURE
# One gate changed in the copy under test alone, so that the captured state differs from the
# reference copy's, and a reason list that leaves out the checker's clock gates.
.PHONY: case-scan_capture_gate case-scan_exclusions
case-scan_capture_gate:
	@mkdir -p $(CASES)/scan_capture_gate
	$(call expect_failure,scan_capture_gate,$(VERIFY_ENV) DUT_EDIT=tests/cases/scan_capture_bad_gate.sed \
	    BUILD=$(abspath $(CASES)/scan_capture_gate/sim) tools/scan_shift.sh tile $(CASE_TILE)/final.v,CAPTURE MISMATCH)

case-scan_exclusions:
	@mkdir -p $(CASES)/scan_exclusions
	$(call expect_failure,scan_exclusions,$(VERIFY_ENV) EXCLUSIONS=tests/cases/scan_exclusions_no_check_gate.txt \
	    BUILD=$(abspath $(CASES)/scan_exclusions/sim) tools/scan_shift.sh tile $(CASE_TILE)/final.v,with no listed reason)

# IR DROP OF BOTH LEVELS
# The top's last sign-off report with its VDD_RX drop raised to 2.2%, over its share, which with the
# tile's drop and the factor of 1.25 passes 3%.
$(CASES)/ir_sum_over/report.json: FORCE
	$(call case_input,ir_sum_over,$(PYTHON) tests/cases/ir_over.py $(CASE_TOP_REPORT) VDD_RX 2.2 $@)
.PHONY: case-ir_sum_over
case-ir_sum_over: $(CASES)/ir_sum_over/report.json
	$(call expect_failure,ir_sum_over,$(PYTHON) flow/checks/ir_sum.py --tile $(CASE_TILE_REPORT) \
	    --top $<,^ir_sum: FAIL: over the limit: VDD_RX)

# CELL COUNT
# The synthesized tile cut at half its lines, inside a statement, as a full disk would leave it.
$(CASES)/cell_count_truncated/synth.v: FORCE
	$(call case_input,cell_count_truncated,head -n $$(($$(wc -l < $(CASE_TILE)/synth.v) / 2)) $(CASE_TILE)/synth.v > $@,$(CASE_TILE)/synth.v)
.PHONY: case-cell_count_truncated
case-cell_count_truncated: $(CASES)/cell_count_truncated/synth.v
	$(call expect_failure,cell_count_truncated,$(PYTHON) flow/cell_count.py $<,^cell_count: FAIL: .* ends (inside a statement|before the end of module))

# SPARE-CELL VIEW
# The routed tile with one spare gate's input taken off its tie net.
$(CASES)/spare_untied/$(TILE).odb: FORCE
	$(call case_input,spare_untied,PATCH=$(CASE_SPARE_PATCH) LAYOUT=$(CASE_TILE)/final.odb OUT=$@ $(PNR) tests/cases/spare_untied.tcl)
.PHONY: case-spare_untied
case-spare_untied: $(CASES)/spare_untied/$(TILE).odb
	$(call expect_failure,spare_untied,PATCH=$(CASE_SPARE_PATCH) LAYOUT=$< SPARES=$(CASE_BASE)/$(TILE)/reports/spare_cells.txt \
	    OUT=$(CASES)/spare_untied/$(TILE)_spares.tsv $(PNR) flow/common/spare_view.tcl,^FAIL spare_inputs: 1 spare inputs)

# BASE OF A METAL-ONLY ECO
# Sums of the base's DEF, GDS and netlists, and a copy of the base in which one byte of the tile's
# netlist differs, the other files linked.
$(CASES)/eco_base_changed/$(TILE)/final.v: FORCE
	$(call case_input,eco_base_changed,rm -rf $(CASES)/eco_base_changed/$(TILE) $(CASES)/eco_base_changed/$(TOP) && \
	    mkdir -p $(CASES)/eco_base_changed/$(TILE) $(CASES)/eco_base_changed/$(TOP) && \
	    (cd $(CASE_BASE) && sha256sum $(ECO_BASE_FILES)) > $(CASES)/eco_base_changed/base.sha256 && \
	    for file in $(filter-out $(TILE)/final.v,$(ECO_BASE_FILES)); do \
	        ln -s $(abspath $(CASE_BASE))/$$file $(CASES)/eco_base_changed/$$file || exit 1; done && \
	    { head -c 1000 $(CASE_BASE)/$(TILE)/final.v && printf X && tail -c +1002 $(CASE_BASE)/$(TILE)/final.v; } > $@,$(CASE_BASE)/$(TILE)/final.v)
.PHONY: case-eco_base_changed
case-eco_base_changed: $(CASES)/eco_base_changed/$(TILE)/final.v
	$(call expect_failure,eco_base_changed,$(call eco_base_check,$(CASES)/eco_base_changed,$(CASES)/eco_base_changed/base.sha256),^eco-base-check: FAIL: .*$(TILE)/final.v differs)

# POWER CYCLE
# A copy of the RTL in which the clamp of one tile error bit always passes, and the routed top with
# that clamp made a buffer, run with the routed tile. The netlist case stops at 600 cycles, since its
# unknowns start with the unknown check and the whole sequence takes about 45 minutes.
$(CASES)/power_unclamped/rtl/rxpt_top.sv: FORCE
	$(call case_input,power_unclamped,mkdir -p $(dir $@) && cp $(CASE_RTL)/*.sv $(dir $@) && sed -f tests/cases/power_unclamped.sed $(CASE_RTL)/rxpt_top.sv > $@,$(CASE_RTL)/rxpt_top.sv)
.PHONY: case-power_unclamped
case-power_unclamped: $(CASES)/power_unclamped/rtl/rxpt_top.sv
	$(call expect_failure,power_unclamped,$(VERIFY_ENV) RTL=$(abspath $(dir $<)) BUILD=$(abspath $(CASES)/power_unclamped/sim) tools/power_cycle.sh,POWER CYCLE FAIL: [1-9][0-9]* unknowns)

$(CASES)/power_clamp_buffer/$(TOP).v: FORCE
	$(call case_input,power_clamp_buffer,$(PYTHON) tests/cases/netlist_cases.py buffer_clamp $(CASE_TOP)/final.v $@,$(CASE_TOP)/final.v)
.PHONY: case-power_clamp_buffer
case-power_clamp_buffer: $(CASES)/power_clamp_buffer/$(TOP).v
	$(call expect_failure,power_clamp_buffer,$(VERIFY_ENV) NETLISTS="$< $(CASE_TILE)/final.v" BUILD=$(abspath $(CASES)/power_clamp_buffer/sim) \
	    tools/power_cycle.sh +cycle_limit=600,POWER CYCLE FAIL: [1-9][0-9]* unknowns)

-include tools/cases.mk
