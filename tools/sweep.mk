# LANE COUNT SWEEP
# Synthesizes the tile at each lane count from a copy of rtl/ in which only LANES_PER_TILE differs,
# two or three runs at a time within THREADS, and tables the cells against the placed-cell aim.
SWEEP_DIR := $(BUILD)/sweep
SWEEP_LANES ?= 10 11 12 13 14 15 16 17 18
SWEEP_TARGET ?= 37000
SWEEP_RATIO ?= 1.16
SWEEP_JOBS ?= $(shell t=$(THREADS); j=$$((t / 2)); [ $$j -gt 3 ] && j=3; [ $$j -lt 1 ] && j=1; echo $$j)
SWEEP_THREADS := $(shell echo $$(( $(THREADS) / $(SWEEP_JOBS) > 0 ? $(THREADS) / $(SWEEP_JOBS) : 1 )))
SWEEP_RUNS := $(SWEEP_LANES:%=$(SWEEP_DIR)/lanes_%/synth.v)
LANES_LINE := ^([[:space:]]*localparam[[:space:]]+int[[:space:]]+LANES_PER_TILE[[:space:]]*=[[:space:]]*)[0-9]+

.SECONDARY: $(SWEEP_LANES:%=$(SWEEP_DIR)/lanes_%/synth.stamp)
$(SWEEP_DIR)/lanes_%/synth.stamp: FORCE
	$(call stamp,$(TILE_RTL) constraints/rxpt_tile_func.sdc tools/synth.tcl,$(SYNTH_VERSION) lanes $*)

# The package must set the lane count on exactly one line, or the copy would not differ as intended.
$(SWEEP_DIR)/lanes_%/synth.v: $(SWEEP_DIR)/lanes_%/synth.stamp
	@rm -rf $(@D)/rtl $(@D)/reports
	@mkdir -p $(@D)/reports
	@cp -r rtl $(@D)/rtl
	@test "$$(grep -cE '$(LANES_LINE)' rtl/rxpt_pkg.sv)" = 1 || \
	    { echo "sweep: rtl/rxpt_pkg.sv must set LANES_PER_TILE on exactly one line"; exit 1; }
	@sed -i -E 's/$(LANES_LINE)/\1$*/' $(@D)/rtl/rxpt_pkg.sv
	@grep -qE '^[[:space:]]*localparam[[:space:]]+int[[:space:]]+LANES_PER_TILE[[:space:]]*=[[:space:]]*$*[^0-9]' \
	    $(@D)/rtl/rxpt_pkg.sv || { echo "sweep: LANES_PER_TILE not set to $* in the copy"; exit 1; }
	$(call run,BUILD=$(@D) DESIGN=$(TILE) SETTINGS=flow/tile/settings.tcl THREADS=$(SWEEP_THREADS) \
	    RTL="$(TILE_RTL:rtl/%=$(@D)/rtl/%)" SDC=constraints/rxpt_tile_func.sdc NETLIST=$@ \
	    REPORTS=$(@D)/reports $(SYNTH),$(@D)/synth.log)

$(SWEEP_DIR)/lanes.rst: $(SWEEP_RUNS) tools/sweep_table.py FORCE
	@rm -f $@
	$(PYTHON) tools/sweep_table.py --target $(SWEEP_TARGET) --ratio $(SWEEP_RATIO) --out $@ \
	    $(foreach lanes,$(SWEEP_LANES),$(lanes):$(SWEEP_DIR)/lanes_$(lanes))

.PHONY: tile-sweep
tile-sweep:
	@echo "sweep: lanes $(SWEEP_LANES), $(SWEEP_JOBS) at a time with $(SWEEP_THREADS) threads each"
	@$(MAKE) --no-print-directory -j$(SWEEP_JOBS) $(SWEEP_DIR)/lanes.rst
