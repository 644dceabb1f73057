# TOP
# The top's stages, each with its checkpoint and stamp in build/rxpt_top. The tiles enter as the placed
# tile's abstract and timing views.
TOP := rxpt_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_RTL := rtl/rxpt_pkg.sv $(filter-out rtl/rxpt_pkg.sv,$(TOP_UNITS:%=rtl/%.sv))
TOP_SETTINGS := flow/top/settings.tcl flow/common/asap7.tcl
TOP_SDC := constraints/rxpt_top_flow.sdc constraints/rxpt_top_func.sdc constraints/rxpt_top_tiles_off.sdc
TOP_PLACE_SDC ?= constraints/rxpt_top_flow.sdc
TILE_LEF ?= $(TILE_DIR)/$(TILE).lef
TILE_LIB_SS ?= $(TILE_DIR)/$(TILE)_ss.lib
TILE_LIB_FF ?= $(TILE_DIR)/$(TILE)_ff.lib
TILE_GDS ?= $(TILE_DIR)/final.gds
TOP_ENV := BUILD=$(TOP_DIR) DESIGN=$(TOP) TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) \
           SETTINGS=flow/top/settings.tcl

$(TOP_DIR)/synth.stamp: $(TILE_LIB_SS) FORCE
	$(call stamp,$(TOP_RTL) $(TILE_LIB_SS) constraints/rxpt_top_func.sdc tools/synth.tcl,$(SYNTH_VERSION))
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	@mkdir -p $(TOP_DIR)/reports
	$(call run,$(TOP_ENV) RTL="$(TOP_RTL)" SDC=constraints/rxpt_top_func.sdc NETLIST=$@ \
	    BLACKBOXES=$(TILE) BLOCK_LIBS=$(TILE_LIB_SS) REPORTS=$(TOP_DIR)/reports $(SYNTH),$(TOP_DIR)/synth.log)

$(TOP_DIR)/scan.stamp: $(TOP_DIR)/synth.v $(TILE_LEF) FORCE
	$(call stamp,$< $(TILE_LEF) $(TILE_LIB_SS) flow/top/scan.tcl flow/common/scan.tcl $(TOP_SETTINGS),$(PNR_VERSION))
$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.stamp
	$(call run,$(TOP_ENV) $(PNR) flow/top/scan.tcl,$(TOP_DIR)/scan.log)

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/scan.odb FORCE
	$(call stamp,$< flow/top/floorplan.tcl flow/common/row_plan.tcl $(TOP_SETTINGS),$(PNR_VERSION))
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call run,$(TOP_ENV) $(PNR) flow/top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/pins.stamp: $(TOP_DIR)/floorplan.odb FORCE
	$(call stamp,$< flow/top/pins.tcl $(TOP_SETTINGS),$(PNR_VERSION))
$(TOP_DIR)/pins.odb: $(TOP_DIR)/pins.stamp
	$(call run,$(TOP_ENV) $(PNR) flow/top/pins.tcl,$(TOP_DIR)/pins.log)

$(TOP_DIR)/grid.stamp: $(TOP_DIR)/pins.odb FORCE
	$(call stamp,$< flow/top/grid.tcl $(TOP_SETTINGS),$(PNR_VERSION))
$(TOP_DIR)/grid.odb: $(TOP_DIR)/grid.stamp
	$(call run,$(TOP_ENV) $(PNR) flow/top/grid.tcl,$(TOP_DIR)/grid.log)

# The bump map is generated from the grid into flow/top, where it is kept with the scripts.
$(TOP_DIR)/bumps.stamp: $(TOP_DIR)/grid.odb FORCE
	$(call stamp,$< flow/top/bumps.tcl flow/common/row_plan.tcl $(TOP_SETTINGS),$(PNR_VERSION))
flow/top/bumps.csv flow/top/bumps.toml &: $(TOP_DIR)/bumps.stamp
	$(call run,$(TOP_ENV) $(PNR) flow/top/bumps.tcl,$(TOP_DIR)/bumps.log)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/grid.odb FORCE
	$(call stamp,$< $(TILE_LIB_SS) flow/top/place.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/constraints.tcl \
	    tools/noise_cures.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_PLACE_SDC),$(PNR_VERSION) threads $(THREADS) $(TOP_PLACE_SDC))
$(TOP_DIR)/placed.odb $(TOP_DIR)/placed.def &: $(TOP_DIR)/place.stamp
	$(call run,$(TOP_ENV) SDC=$(TOP_PLACE_SDC) PLACE_HOOKS=tools/noise_cures.tcl $(PNR) flow/top/place.tcl,$(TOP_DIR)/place.log)

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/placed.odb $(TILE_LIB_FF) FORCE
	$(call stamp,$< $(TILE_LIB_SS) $(TILE_LIB_FF) flow/top/cts.tcl flow/common/repair.tcl flow/common/constraints.tcl $(TOP_SETTINGS) \
	    $(TOP_SDC),$(PNR_VERSION) threads $(THREADS))
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(call run,$(TOP_ENV) SDC=constraints/rxpt_top_flow.sdc $(PNR) flow/top/cts.tcl,$(TOP_DIR)/cts.log)

# The route stage's setup repair closes every end within reach (tools/route_repair.tcl).
$(TOP_DIR)/route.stamp: $(TOP_DIR)/cts.odb FORCE
	$(call stamp,$< $(TILE_LIB_SS) $(TILE_LIB_FF) flow/top/route.tcl flow/common/repair.tcl flow/common/constraints.tcl \
	    tools/route_repair.tcl $(TOP_SETTINGS) $(TOP_SDC),$(PNR_VERSION) threads $(THREADS))
$(TOP_DIR)/routed.odb: $(TOP_DIR)/route.stamp
	$(call run,$(TOP_ENV) SDC=constraints/rxpt_top_flow.sdc REPAIR_HOOKS=tools/route_repair.tcl $(PNR) flow/top/route.tcl,$(TOP_DIR)/route.log)

# Hold is repaired here alone, on the extracted wires, to the margins of its path classes
# (tools/hold_margins.tcl).
$(TOP_DIR)/eco.stamp: $(TOP_DIR)/routed.odb FORCE
	$(call stamp,$< $(TILE_LIB_SS) $(TILE_LIB_FF) flow/top/eco.tcl flow/common/repair.tcl flow/common/constraints.tcl \
	    tools/hold_margins.tcl $(TOP_SETTINGS) $(TOP_SDC),$(PNR_VERSION) threads $(THREADS))
$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	$(call run,$(TOP_ENV) SDC=constraints/rxpt_top_flow.sdc HOLD_HOOKS=tools/hold_margins.tcl $(PNR) flow/top/eco.tcl,$(TOP_DIR)/eco.log)

$(TOP_DIR)/final.stamp: $(TOP_DIR)/eco.odb FORCE
	$(call stamp,$< $(TILE_LIB_SS) $(TILE_LIB_FF) flow/common/finish.tcl flow/common/constraints.tcl \
	    $(TOP_SETTINGS) $(TOP_SDC),$(PNR_VERSION) threads $(THREADS))
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(TOP_DIR)/final.stamp
	$(call run,$(TOP_ENV) SDC=constraints/rxpt_top_flow.sdc $(PNR) flow/common/finish.tcl,$(TOP_DIR)/finish.log)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TILE_GDS) $(TILE_LEF) flow/common/gds.py
	$(call run,$(GDS_MERGE) --def $< --top $(TOP) --out $@ --lef $(CELL_LEFS) $(TILE_LEF) \
	    --gds $(CELL_GDS) $(TILE_GDS),$(TOP_DIR)/gds.log)

# Abstract and timing views of the routed top for chip integration, one session a corner, from the
# model's constraints. Each session reads the tiles' view of its own corner alone.
TOP_MODEL_SDC := constraints/rxpt_top_model.sdc
TILE_LIB_TT ?= $(TILE_DIR)/$(TILE)_tt.lib
TOP_VIEW_INPUTS := $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef flow/top/views.tcl flow/common/asap7.tcl \
                   flow/common/constraints.tcl $(TOP_MODEL_SDC)
TOP_VIEW_ENV := BUILD=$(TOP_DIR) DESIGN=$(TOP) SDC=$(TOP_MODEL_SDC)
$(TOP_DIR)/$(TOP)_ss.lib $(TOP_DIR)/$(TOP).lef &: $(TOP_VIEW_INPUTS) $(TILE_LIB_SS)
	$(call run,$(TOP_VIEW_ENV) CORNER=SS TILE_LIB=$(TILE_LIB_SS) $(PNR) flow/top/views.tcl,$(TOP_DIR)/views_ss.log)
$(TOP_DIR)/$(TOP)_tt.lib: $(TOP_VIEW_INPUTS) $(TILE_LIB_TT)
	$(call run,$(TOP_VIEW_ENV) CORNER=TT TILE_LIB=$(TILE_LIB_TT) $(PNR) flow/top/views.tcl,$(TOP_DIR)/views_tt.log)
$(TOP_DIR)/$(TOP)_ff.lib: $(TOP_VIEW_INPUTS) $(TILE_LIB_FF)
	$(call run,$(TOP_VIEW_ENV) CORNER=FF TILE_LIB=$(TILE_LIB_FF) $(PNR) flow/top/views.tcl,$(TOP_DIR)/views_ff.log)

# IR trial on the placed top at the workload power, fed at the bumps.
$(TOP_DIR)/ir.stamp: $(TOP_DIR)/placed.odb flow/top/bumps.csv FORCE
	$(call stamp,$(TOP_DIR)/placed.odb flow/top/bumps.csv flow/top/ir_trial.tcl flow/common/constraints.tcl $(TOP_SETTINGS) $(TOP_SDC),$(PNR_VERSION))
$(TOP_DIR)/reports/ir_summary.txt: $(TOP_DIR)/ir.stamp
	$(call run,$(TOP_ENV) TILE_LIB=$(TILE_LIB_SS) SDC=constraints/rxpt_top_func.sdc $(PNR) flow/top/ir_trial.tcl,$(TOP_DIR)/ir.log)
	@cat $@

build/top/%.png: $(TOP_DIR)/%.def flow/top/picture.tcl
	@mkdir -p $(dir $@)
	$(call run,DEF=$< IMAGE=$@ BLOCK_LEFS=$(TILE_LEF) $(VIEW) flow/top/picture.tcl,$(TOP_DIR)/picture.log)

.PHONY: top top-synth top-scan top-floorplan top-pins top-grid top-bumps top-place top-cts top-route top-eco top-final \
        top-gds top-views top-ir top-picture top-check top-early
top-synth: $(TOP_DIR)/synth.v
top-scan: $(TOP_DIR)/scan.odb
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pins: $(TOP_DIR)/pins.odb
top-grid: $(TOP_DIR)/grid.odb
top-bumps: flow/top/bumps.csv
top-place: $(TOP_DIR)/placed.def
top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/routed.odb
top-eco: $(TOP_DIR)/eco.odb
top-final: $(TOP_DIR)/final.def
top-gds: $(TOP_DIR)/final.gds
top: $(TOP_DIR)/final.gds flow/top/bumps.csv
top-views: $(TOP_DIR)/$(TOP).lef $(TOP_DIR)/$(TOP)_ss.lib $(TOP_DIR)/$(TOP)_tt.lib $(TOP_DIR)/$(TOP)_ff.lib
top-ir: $(TOP_DIR)/reports/ir_summary.txt
top-picture: build/top/placed.png build/top/final.png

top-check: $(TOP_DIR)/placed.def
	$(call run,LEVEL=top DEF=$< SETTINGS=flow/top/settings.tcl BLOCK_LEFS=$(TILE_LEF) $(VIEW) flow/check_floorplan.tcl,$(TOP_DIR)/check.log)
	@grep -v '^\[INFO' $(TOP_DIR)/check.log

top-early: $(TOP_DIR)/placed.def tile-views
	signoff run signoff/$(TOP).toml --early $<

top-layout-check: $(TOP_DIR)/final.def
	$(PYTHON) flow/check_layout.py --level $(TOP) --summary $(TOP_DIR)/reports/final_summary.txt

CI_TARGETS += top top-check top-early top-layout-check scan-shift-top equivalence-top

.PHONY: top-layout-check clean-top
clean-top:
	rm -rf $(TOP_DIR)
