SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
export THREADS PLATFORM_DIR
export PYTHONDONTWRITEBYTECODE := 1

include tools/tools.mk

# KIT VIEWS AND GDS MERGE
PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_MERGE := $(PYTHON) flow/common/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt

# STAGE STAMPS
# A stage runs again when the content of its inputs changes, not their dates. Each stage has a stamp
# that holds the hashes of its inputs and its settings, and is rewritten only when these differ.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Runs a tool with its log beside the checkpoint, and shows the end of the log if it fails.
define run
	@echo "$(2): $@"
	@SECONDS=0; if $(1) > $(2) 2>&1; then echo "$(2): $$SECONDS s"; \
	else tail -40 $(2); echo "$(2): failed after $$SECONDS s"; exit 1; fi
endef

.PHONY: FORCE
FORCE:

# TILE
TILE := rxpt_tile
TILE_DIR := $(BUILD)/$(TILE)
TOP_UNITS := rxpt_top rxpt_cdc_bridge rxpt_clamp rxpt_ilo_loop rxpt_mgmt_decoder rxpt_output_stage \
             rxpt_phase_gather rxpt_power_seq rxpt_reg_bus rxpt_retrain rxpt_sync
TILE_RTL := rtl/rxpt_pkg.sv $(filter-out rtl/rxpt_pkg.sv $(TOP_UNITS:%=rtl/%.sv),$(sort $(wildcard rtl/*.sv)))
TILE_SETTINGS := flow/tile/settings.tcl flow/common/asap7.tcl
TILE_SDC := constraints/rxpt_tile_flow.sdc constraints/rxpt_tile_func.sdc constraints/rxpt_tile_model.sdc
TILE_ENV := BUILD=$(TILE_DIR) DESIGN=$(TILE) SETTINGS=flow/tile/settings.tcl
upper = $(shell echo $(1) | tr a-z A-Z)

$(TILE_DIR)/synth.stamp: FORCE
	$(call stamp,$(TILE_RTL) constraints/rxpt_tile_func.sdc constraints/rxpt_tile_model.sdc tools/synth.tcl,$(SYNTH_VERSION))
$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.stamp
	@mkdir -p $(TILE_DIR)/reports
	$(call run,$(TILE_ENV) RTL="$(TILE_RTL)" SDC=constraints/rxpt_tile_func.sdc NETLIST=$@ \
	    REPORTS=$(TILE_DIR)/reports $(SYNTH),$(TILE_DIR)/synth.log)

$(TILE_DIR)/scan.stamp: $(TILE_DIR)/synth.v FORCE
	$(call stamp,$< flow/tile/scan.tcl flow/common/scan.tcl $(TILE_SETTINGS),$(PNR_VERSION))
$(TILE_DIR)/scan.odb: $(TILE_DIR)/scan.stamp
	$(call run,$(TILE_ENV) $(PNR) flow/tile/scan.tcl,$(TILE_DIR)/scan.log)

$(TILE_DIR)/floorplan.stamp: $(TILE_DIR)/scan.odb FORCE
	$(call stamp,$< flow/tile/floorplan.tcl flow/common/row_plan.tcl flow/common/spares.tcl flow/top/settings.tcl $(TILE_SETTINGS),$(PNR_VERSION))
$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/floorplan.stamp
	$(call run,$(TILE_ENV) $(PNR) flow/tile/floorplan.tcl,$(TILE_DIR)/floorplan.log)

# The tile's pins are placed from a record of release 3.0's layout (settings, pin_record), so that its
# pins and the top's ports stay put; make tile-pin-record PIN_SOURCE=FOLDER writes the record again
# from the tile in another build folder.
TILE_PIN_RECORD := pins_3_0.txt
PIN_SOURCE ?= $(BUILD)
.PHONY: tile-pin-record
tile-pin-record:
	LAYOUT=$(PIN_SOURCE)/$(TILE)/final.odb PINS=flow/tile/$(TILE_PIN_RECORD) \
	    SOURCE="$(TILE) with the DEF $$(sha256sum $(PIN_SOURCE)/$(TILE)/final.def | cut -c1-8)" \
	    $(PNR) flow/tile/pin_record.tcl

$(TILE_DIR)/pins.stamp: $(TILE_DIR)/floorplan.odb FORCE
	$(call stamp,$< flow/tile/pins.tcl flow/tile/$(TILE_PIN_RECORD) $(TILE_SETTINGS),$(PNR_VERSION))
$(TILE_DIR)/pins.odb: $(TILE_DIR)/pins.stamp
	$(call run,$(TILE_ENV) $(PNR) flow/tile/pins.tcl,$(TILE_DIR)/pins.log)

$(TILE_DIR)/grid.stamp: $(TILE_DIR)/pins.odb FORCE
	$(call stamp,$< flow/tile/grid.tcl $(TILE_SETTINGS),$(PNR_VERSION))
$(TILE_DIR)/grid.odb: $(TILE_DIR)/grid.stamp
	$(call run,$(TILE_ENV) $(PNR) flow/tile/grid.tcl,$(TILE_DIR)/grid.log)

$(TILE_DIR)/place.stamp: $(TILE_DIR)/grid.odb FORCE
	$(call stamp,$< flow/tile/place.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/constraints.tcl $(TILE_SETTINGS) \
	    $(TILE_SDC),$(PNR_VERSION) threads $(THREADS))
$(TILE_DIR)/placed.odb $(TILE_DIR)/placed.def &: $(TILE_DIR)/place.stamp
	$(call run,$(TILE_ENV) SDC=constraints/rxpt_tile_flow.sdc $(PNR) flow/tile/place.tcl,$(TILE_DIR)/place.log)

$(TILE_DIR)/placed.png: $(TILE_DIR)/placed.def flow/common/picture.tcl
	$(call run,DEF=$< IMAGE=$@ RESOLUTION=0.1 $(VIEW) flow/common/picture.tcl,$(TILE_DIR)/picture.log)

$(TILE_DIR)/cts.stamp: $(TILE_DIR)/placed.odb FORCE
	$(call stamp,$< flow/tile/cts.tcl flow/common/repair.tcl flow/common/constraints.tcl $(TILE_SETTINGS) $(TILE_SDC) \
	    constraints/rxpt_tile_model.sdc,$(PNR_VERSION) threads $(THREADS))
$(TILE_DIR)/cts.odb: $(TILE_DIR)/cts.stamp
	$(call run,$(TILE_ENV) SDC=constraints/rxpt_tile_flow.sdc $(PNR) flow/tile/cts.tcl,$(TILE_DIR)/cts.log)

$(TILE_DIR)/route.stamp: $(TILE_DIR)/cts.odb FORCE
	$(call stamp,$< flow/common/route.tcl flow/common/repair.tcl flow/common/constraints.tcl $(TILE_SETTINGS) $(TILE_SDC) \
	    constraints/rxpt_tile_model.sdc,$(PNR_VERSION) threads $(THREADS))
$(TILE_DIR)/routed.odb: $(TILE_DIR)/route.stamp
	$(call run,$(TILE_ENV) SDC=constraints/rxpt_tile_flow.sdc $(PNR) flow/common/route.tcl,$(TILE_DIR)/route.log)

# The last hold fixes on the extracted wires, as an ECO on the routed database.
$(TILE_DIR)/eco.stamp: $(TILE_DIR)/routed.odb FORCE
	$(call stamp,$< flow/common/eco.tcl flow/common/repair.tcl flow/common/constraints.tcl $(TILE_SETTINGS) $(TILE_SDC) \
	    constraints/rxpt_tile_model.sdc,$(PNR_VERSION) threads $(THREADS))
$(TILE_DIR)/eco.odb: $(TILE_DIR)/eco.stamp
	$(call run,$(TILE_ENV) SDC=constraints/rxpt_tile_flow.sdc $(PNR) flow/common/eco.tcl,$(TILE_DIR)/eco.log)

$(TILE_DIR)/final.stamp: $(TILE_DIR)/eco.odb FORCE
	$(call stamp,$< flow/common/finish.tcl flow/common/constraints.tcl $(TILE_SETTINGS) $(TILE_SDC) \
	    constraints/rxpt_tile_model.sdc,$(PNR_VERSION) threads $(THREADS))
$(TILE_DIR)/final.odb $(TILE_DIR)/final.def $(TILE_DIR)/final.v $(TILE_DIR)/final.spef &: $(TILE_DIR)/final.stamp
	$(call run,$(TILE_ENV) SDC=constraints/rxpt_tile_flow.sdc $(PNR) flow/common/finish.tcl,$(TILE_DIR)/finish.log)

# The tile's share of the clock tree on the extracted wires, one corner a session.
$(TILE_DIR)/reports/clock_%.txt: $(TILE_DIR)/final.odb $(TILE_DIR)/final.spef flow/tile/clock.tcl $(TILE_SETTINGS) $(TILE_SDC)
	$(call run,$(TILE_ENV) CORNER=$(call upper,$*) SDC=constraints/rxpt_tile_func.sdc $(PNR) flow/tile/clock.tcl,$(TILE_DIR)/clock_$*.log)

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def flow/common/gds.py
	$(call run,$(GDS_MERGE) --def $< --top $(TILE) --out $@ --lef $(CELL_LEFS) --gds $(CELL_GDS),$(TILE_DIR)/gds.log)

$(TILE_DIR)/final.png: $(TILE_DIR)/final.def flow/common/picture.tcl
	$(call run,DEF=$< IMAGE=$@ RESOLUTION=0.1 $(VIEW) flow/common/picture.tcl,$(TILE_DIR)/picture.log)

# Abstract and timing views of the routed tile for the top, one session a corner, from the model's
# constraints, which have no input drivers or margins.
TILE_MODEL_SDC := constraints/rxpt_tile_model.sdc
$(TILE_DIR)/$(TILE)_ss.lib $(TILE_DIR)/$(TILE).lef &: $(TILE_DIR)/final.odb $(TILE_DIR)/final.spef flow/tile/views.tcl $(TILE_MODEL_SDC)
	$(call run,$(TILE_ENV) CORNER=SS SDC=$(TILE_MODEL_SDC) $(PNR) flow/tile/views.tcl,$(TILE_DIR)/views_ss.log)
$(TILE_DIR)/$(TILE)_tt.lib: $(TILE_DIR)/final.odb $(TILE_DIR)/final.spef flow/tile/views.tcl $(TILE_MODEL_SDC)
	$(call run,$(TILE_ENV) CORNER=TT SDC=$(TILE_MODEL_SDC) $(PNR) flow/tile/views.tcl,$(TILE_DIR)/views_tt.log)
$(TILE_DIR)/$(TILE)_ff.lib: $(TILE_DIR)/final.odb $(TILE_DIR)/final.spef flow/tile/views.tcl $(TILE_MODEL_SDC)
	$(call run,$(TILE_ENV) CORNER=FF SDC=$(TILE_MODEL_SDC) $(PNR) flow/tile/views.tcl,$(TILE_DIR)/views_ff.log)

.PHONY: tile-layout-check
.PHONY: tile tile-synth tile-scan tile-floorplan tile-pins tile-grid tile-place tile-cts tile-route tile-final \
        tile-eco tile-gds tile-views tile-picture tile-check tile-early tile-clock
tile-synth: $(TILE_DIR)/synth.v
tile-scan: $(TILE_DIR)/scan.odb
tile-floorplan: $(TILE_DIR)/floorplan.odb
tile-pins: $(TILE_DIR)/pins.odb
tile-grid: $(TILE_DIR)/grid.odb
tile-place: $(TILE_DIR)/placed.def
tile-cts: $(TILE_DIR)/cts.odb
tile-route: $(TILE_DIR)/routed.odb
tile-eco: $(TILE_DIR)/eco.odb
tile-final: $(TILE_DIR)/final.def
tile-gds tile: $(TILE_DIR)/final.gds
tile-picture: $(TILE_DIR)/placed.png $(TILE_DIR)/final.png
tile-views: $(TILE_DIR)/$(TILE).lef $(TILE_DIR)/$(TILE)_ss.lib $(TILE_DIR)/$(TILE)_tt.lib $(TILE_DIR)/$(TILE)_ff.lib

tile-check: $(TILE_DIR)/placed.def
	$(call run,LEVEL=tile DEF=$< SETTINGS=flow/tile/settings.tcl $(VIEW) flow/check_floorplan.tcl,$(TILE_DIR)/check.log)
	@grep -v '^\[INFO' $(TILE_DIR)/check.log

tile-clock: $(TILE_DIR)/reports/clock_ss.txt $(TILE_DIR)/reports/clock_ff.txt
	@cat $^

tile-layout-check: $(TILE_DIR)/final.def tile-clock
	$(PYTHON) flow/check_layout.py --level $(TILE) --summary $(TILE_DIR)/reports/final_summary.txt

tile-early: $(TILE_DIR)/placed.def
	signoff run signoff/$(TILE).toml --early $<

# CELL COUNT
# The synthesized tile's cells by unit and by kind, for one lane and for the tile, against the
# planned size of release 3.0.
.PHONY: cell-count
cell-count: $(TILE_DIR)/reports/cell_count.rst
$(TILE_DIR)/reports/cell_count.rst: $(TILE_DIR)/synth.v flow/cell_count.py
	$(PYTHON) flow/cell_count.py $< --out $@

# OWN CHECKS
# The own checks read the routed levels in CHECK_TILE_DIR and CHECK_TOP_DIR. CHECK_WORK, where set,
# holds the work folders that they keep in the build folder otherwise, and VERIFY_ENV passes settings
# to their scripts.
CHECK_TILE_DIR ?= $(TILE_DIR)
CHECK_TOP_DIR ?= $(TOP_DIR)
CHECK_WORK ?=
VERIFY_ENV ?=
work_env = $(if $(CHECK_WORK),$(1)=$(abspath $(CHECK_WORK))/$(2))

# TOP
-include tools/top.mk
-include tools/checks.mk
-include tools/verify.mk
-include tools/regress.mk
include tools/sweep.mk
include views/fe/fe.mk
include tests/cases/cases.mk

# SPARE-CELL VIEWS
# Every spare cell of a routed level with its kind, cell, place and input nets, for the next functional
# fix, checked against placement's list of spares on the way.
SPARE_VIEW = LAYOUT=$(1)/final.odb SPARES=$(1)/reports/spare_cells.txt OUT=$@ $(PNR) flow/common/spare_view.tcl
$(TILE_DIR)/$(TILE)_spares.tsv: $(TILE_DIR)/final.odb flow/common/spare_view.tcl flow/checks/inputs.tcl
	$(call run,$(call SPARE_VIEW,$(TILE_DIR)),$(TILE_DIR)/spare_view.log)
$(TOP_DIR)/$(TOP)_spares.tsv: $(TOP_DIR)/final.odb flow/common/spare_view.tcl flow/checks/inputs.tcl
	$(call run,$(call SPARE_VIEW,$(TOP_DIR)),$(TOP_DIR)/spare_view.log)
.PHONY: spare-views
spare-views: $(TILE_DIR)/$(TILE)_spares.tsv $(TOP_DIR)/$(TOP)_spares.tsv

# HAND-OFF VIEWS
# What chip integration takes for each level: the GDS, the abstract, the timing views (one a corner), the
# routed netlist with and without supplies, the extracted parasitics, and the constraints of every mode.
# The kit's extraction rules hold one process model, so one SPEF serves every corner. The top's abstract
# and timing views are read back from the hand-off folder, the abstract by the layout tool against the
# layout and the bump map, and each timing view by OpenSTA inside a wrapper. Each level's spare-cell view
# goes with them. A manifest then lists every file with its commit and SHA-256.
HANDOFF ?= $(BUILD)/handoff
READBACK ?= $(BUILD)/readback
HANDOFF_TILE_DIR ?= $(TILE_DIR)
HANDOFF_TOP_DIR ?= $(TOP_DIR)
handoff_views = $(addprefix $(1)/,$(2).lef $(2)_ss.lib $(2)_tt.lib $(2)_ff.lib $(2)_spares.tsv final.gds)
STA ?= sta -no_init -no_splash -exit
TIMING_READBACK = LIBRARY=$(HANDOFF)/$(TOP)/$(TOP)_$(1).lib DESIGN=$(TOP) \
    SDC=$(HANDOFF)/$(TOP)/rxpt_top_model.sdc WRAPPER=$(READBACK)/$(TOP)_$(1)_wrapper.v
.PHONY: handoff
handoff: $(call handoff_views,$(HANDOFF_TILE_DIR),$(TILE)) $(call handoff_views,$(HANDOFF_TOP_DIR),$(TOP))
	rm -rf $(HANDOFF) $(READBACK)
	mkdir -p $(HANDOFF)/$(TILE) $(HANDOFF)/$(TOP) $(READBACK)
	cp $(HANDOFF_TILE_DIR)/final.gds $(HANDOFF)/$(TILE)/$(TILE).gds
	cp $(HANDOFF_TILE_DIR)/$(TILE).lef $(HANDOFF_TILE_DIR)/$(TILE)_ss.lib $(HANDOFF_TILE_DIR)/$(TILE)_tt.lib $(HANDOFF_TILE_DIR)/$(TILE)_ff.lib $(HANDOFF)/$(TILE)
	cp $(HANDOFF_TILE_DIR)/final.v $(HANDOFF)/$(TILE)/$(TILE).v
	cp $(HANDOFF_TILE_DIR)/final_pg.v $(HANDOFF)/$(TILE)/$(TILE)_pg.v
	cp $(HANDOFF_TILE_DIR)/final.spef $(HANDOFF)/$(TILE)/$(TILE).spef
	cp $(HANDOFF_TILE_DIR)/$(TILE)_spares.tsv $(HANDOFF)/$(TILE)
	cp constraints/rxpt_tile_func.sdc constraints/rxpt_tile_model.sdc constraints/rxpt_tile_shift.sdc $(HANDOFF)/$(TILE)
	cp $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF)/$(TOP)/$(TOP).gds
	cp $(HANDOFF_TOP_DIR)/$(TOP).lef $(HANDOFF_TOP_DIR)/$(TOP)_ss.lib $(HANDOFF_TOP_DIR)/$(TOP)_tt.lib $(HANDOFF_TOP_DIR)/$(TOP)_ff.lib $(HANDOFF)/$(TOP)
	cp $(HANDOFF_TOP_DIR)/final.v $(HANDOFF)/$(TOP)/$(TOP).v
	cp $(HANDOFF_TOP_DIR)/final_pg.v $(HANDOFF)/$(TOP)/$(TOP)_pg.v
	cp $(HANDOFF_TOP_DIR)/final.spef $(HANDOFF)/$(TOP)/$(TOP).spef
	cp $(HANDOFF_TOP_DIR)/$(TOP)_spares.tsv $(HANDOFF)/$(TOP)
	cp constraints/rxpt_top_func.sdc constraints/rxpt_top_tiles_off.sdc constraints/rxpt_top_shift.sdc \
	    constraints/rxpt_top_model.sdc constraints/rxpt.upf $(HANDOFF)/$(TOP)
	$(call run,LAYOUT=$(HANDOFF_TOP_DIR)/final.odb ABSTRACT=$(HANDOFF)/$(TOP)/$(TOP).lef BUMPS=flow/top/bumps.csv \
	    $(PNR) flow/checks/abstract.tcl,$(READBACK)/abstract.log)
	@grep -e '^PASS' -e '^FAIL' -e 'past the outline' $(READBACK)/abstract.log
	$(call run,$(call TIMING_READBACK,ss) $(STA) flow/checks/timing_model.tcl,$(READBACK)/timing_model_ss.log)
	$(call run,$(call TIMING_READBACK,tt) $(STA) flow/checks/timing_model.tcl,$(READBACK)/timing_model_tt.log)
	$(call run,$(call TIMING_READBACK,ff) $(STA) flow/checks/timing_model.tcl,$(READBACK)/timing_model_ff.log)
	@grep -h -v -e '^read ' -e '^PASS' $(READBACK)/timing_model_ss.log $(READBACK)/timing_model_tt.log \
	    $(READBACK)/timing_model_ff.log
	$(MAKE) fe-view FE_HANDOFF=$(HANDOFF)/rxpt_fe
	$(PYTHON) flow/manifest.py $(HANDOFF)
	@ls -l $(HANDOFF)/*

# IR DROP OF BOTH LEVELS
# The drops of the tile and the top added per rail at 1.25 times the power point, from the last whole
# sign-off run of each level.
.PHONY: checks-ir
IR_TILE_REPORT ?= $(BUILD)/signoff/$(TILE)/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
checks-ir:
	$(PYTHON) flow/checks/ir_sum.py --tile $(IR_TILE_REPORT) --top $(IR_TOP_REPORT)

# PROOFS
# Proofs of what the bench cannot show: register flops whose mutants no port can show, the lane error
# raised ahead of a carry that the delay cannot take, and the timing and step facts that these rely on.
# Each proof has a bad task, which lets the effect loose or takes a fact away, and must fail.
PROOFS := $(basename $(notdir $(wildcard tb/proofs/*.sby)))
PROOF_DIR := $(BUILD)/proofs
.PHONY: proofs
proofs:
	@rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)
	@for proof in $(PROOFS); do \
	    (cd tb/proofs && sby -f $$proof.sby -d $(abspath $(PROOF_DIR))/$$proof-prove prove) > $(PROOF_DIR)/$$proof-prove.log 2>&1 || \
	        { tail -20 $(PROOF_DIR)/$$proof-prove.log; echo "proofs: FAIL: $$proof not proved"; exit 1; }; \
	    echo "proofs: $$proof: $$(tail -1 $(PROOF_DIR)/$$proof-prove.log)"; \
	    if (cd tb/proofs && sby -f $$proof.sby -d $(abspath $(PROOF_DIR))/$$proof-bad bad) > $(PROOF_DIR)/$$proof-bad.log 2>&1; then \
	        echo "proofs: FAIL: $$proof: the bad task passed"; exit 1; fi; \
	    echo "proofs: $$proof bad task: $$(tail -1 $(PROOF_DIR)/$$proof-bad.log)"; \
	done; [ -n "$(PROOFS)" ] || { echo "proofs: FAIL: no proof found"; exit 1; }

# METAL-ONLY ECO
# A change of function made in metal on routed levels, with every cell kept. ECO_BASE is the build folder
# of the routed base, ECO_TILE_PATCH and ECO_TOP_PATCH the patch lists, ECO_BASE_SUMS the SHA-256 sums
# of the base's DEF, GDS and netlists, and ECO_SRC_PATCHES the patches of RTL and bench that the ECO'd
# levels are checked against. The stage scripts are in eco/, and none of these targets runs in the
# build or sign-off of a release unless a patch list is given.
ECO_BASE ?= $(BUILD)
ECO_DIR ?= $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SRC_PATCHES ?=
ECO_BASE_SUMS ?=
ECO_TILE_PATCH ?=
ECO_TOP_PATCH ?=
ECO_TILE_DIR := $(ECO_DIR)/$(TILE)
ECO_TOP_DIR := $(ECO_DIR)/$(TOP)
ECO_TILE_RTL := $(TILE_RTL:%=$(ECO_SRC)/%)
ECO_TOP_RTL := $(TOP_RTL:%=$(ECO_SRC)/%)
ECO_TILE_LEF := $(ECO_TILE_DIR)/$(TILE).lef
ECO_TILE_LIB_SS := $(ECO_TILE_DIR)/$(TILE)_ss.lib
ECO_TILE_LIB_TT := $(ECO_TILE_DIR)/$(TILE)_tt.lib
ECO_TILE_LIB_FF := $(ECO_TILE_DIR)/$(TILE)_ff.lib

# Sources of the ECO'd levels: copies of rtl/ and tb/ with the ECO's patches.
.PHONY: eco-src
eco-src: $(ECO_SRC)/patched
$(ECO_SRC)/patched.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*.v)) $(ECO_SRC_PATCHES),)
$(ECO_SRC)/patched: $(ECO_SRC)/patched.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for p in $(ECO_SRC_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$p || exit 1; done
	touch $@

# The rebuilt base must equal the released one, file by file. The record is rewritten only when it
# changes, so that a passing check starts no ECO stage again.
ECO_BASE_FILES := $(foreach level,$(TILE) $(TOP),$(level)/final.def $(level)/final.gds $(level)/final.v)
eco_base_check = ( failed=0; [ -s "$(2)" ] || { echo "eco-base-check: FAIL: no sums file ($(2))"; exit 1; }; \
    for file in $(ECO_BASE_FILES); do \
    expected=$$(awk -v file=$$file '$$2 == file { print $$1 }' $(2)); \
    actual=$$(sha256sum < $(1)/$$file | cut -c 1-64); \
    if [ -n "$$expected" ] && [ "$$actual" = "$$expected" ]; then echo "eco-base-check: $(1)/$$file equals the base"; \
    else echo "eco-base-check: FAIL: $(1)/$$file differs from the base (sha256 $${actual:-none}, base $${expected:-none})"; \
    failed=1; fi; done; [ $$failed -eq 0 ] )
.PHONY: eco-base-check
eco-base-check: $(ECO_DIR)/base_check.txt
$(ECO_DIR)/base_check.txt: $(ECO_BASE_SUMS) $(addprefix $(ECO_BASE)/,$(ECO_BASE_FILES)) FORCE
	@mkdir -p $(@D)
	@$(call eco_base_check,$(ECO_BASE),$(ECO_BASE_SUMS)) > $@.new; status=$$?; cat $@.new; \
	if [ $$status -ne 0 ]; then rm -f $@.new $@; exit 1; fi; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

-include tools/eco.mk

$(ECO_TILE_DIR)/final.gds: $(ECO_TILE_DIR)/final.def flow/common/gds.py
	$(call run,$(GDS_MERGE) --def $< --top $(TILE) --out $@ --lef $(CELL_LEFS) --gds $(CELL_GDS),$(ECO_TILE_DIR)/gds.log)
$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(ECO_TILE_DIR)/final.gds $(ECO_TILE_LEF) flow/common/gds.py
	$(call run,$(GDS_MERGE) --def $< --top $(TOP) --out $@ --lef $(CELL_LEFS) $(ECO_TILE_LEF) \
	    --gds $(CELL_GDS) $(ECO_TILE_DIR)/final.gds,$(ECO_TOP_DIR)/gds.log)

# Layers whose shapes differ between the base's GDS and the ECO'd one. Only ECO_MASK_LAYERS may differ
# (by default M2 to M4 and V1 to V3, GDS layers 20, 21, 25, 30, 35 and 40).
ECO_MASK_LAYERS ?= 20,21,25,30,35,40
$(ECO_DIR)/%/reports/mask_diff.txt: $(ECO_BASE)/%/final.gds $(ECO_DIR)/%/final.gds eco/mask_diff.py
	@mkdir -p $(@D)
	$(PYTHON) eco/mask_diff.py $(word 1,$^) $(word 2,$^) --names $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(THREADS) \
	    --may-differ $(ECO_MASK_LAYERS) > $@.new; status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@
.PHONY: eco-masks eco-pictures eco-layout-check
eco-masks: $(ECO_TILE_DIR)/reports/mask_diff.txt $(ECO_TOP_DIR)/reports/mask_diff.txt

# Each level's M2 to M4 wiring, with the shapes that differ from the base drawn over it in red.
eco-pictures: $(ECO_DIR)/$(TILE)_eco.png $(ECO_DIR)/$(TOP)_eco.png
$(ECO_DIR)/$(TILE)_eco.png: $(ECO_BASE)/$(TILE)/final.gds $(ECO_TILE_DIR)/final.gds eco/picture.py
	$(PYTHON) eco/picture.py $(word 1,$^) $(word 2,$^) --out $@ --width 1600
$(ECO_DIR)/$(TOP)_eco.png: $(ECO_BASE)/$(TOP)/final.gds $(ECO_TOP_DIR)/final.gds eco/picture.py
	$(PYTHON) eco/picture.py $(word 1,$^) $(word 2,$^) --out $@ --width 2400

eco-layout-check: $(ECO_TILE_DIR)/reports/final_summary.txt $(ECO_TOP_DIR)/reports/final_summary.txt
	$(PYTHON) flow/check_layout.py --level $(TILE) --summary $(word 1,$^)
	$(PYTHON) flow/check_layout.py --level $(TOP) --summary $(word 2,$^)

# SIGN-OFF
# Rebuilds every level, runs the sign-off command on the tile and then on the top, each whole, and then
# the project's own scripts: flat timing and the clock tree, the netlist checks, the IR sum, the scan
# shift and capture, the equivalence of each level, the four-state power cycle on the RTL and on the
# routed netlists, the front-end view's timing, the unit bench, the proofs and every own check on its
# bad input.
# SIGNOFF_ARGS = --release applies the release bars to both whole runs.
# The power cycle on the routed netlists takes longer than both whole runs, so it starts first and runs
# beside them with threads of its own, and is waited for at the end. Its netlists are made before it
# starts, and the sub-make is told not to remake them, so that no two makes judge the same stage at once.
SIGNOFF_ARGS ?=
POWER_CYCLE_THREADS ?= 8
.PHONY: signoff
signoff: tile top handoff
	@echo "power cycle on the routed netlists beside the whole runs, log $(BUILD)/power_cycle_layout.log"
	@$(MAKE) --no-print-directory power-cycle-layout THREADS=$(POWER_CYCLE_THREADS) \
	    -o $(CHECK_TOP_DIR)/final.v -o $(CHECK_TILE_DIR)/final.v > $(BUILD)/power_cycle_layout.log 2>&1 & pid=$$!; \
	status=0; \
	signoff run signoff/$(TILE).toml -j $(THREADS) $(SIGNOFF_ARGS) && \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) && \
	$(MAKE) checks scan-shift-tile scan-shift-top equivalence-tile equivalence-top power-cycle \
	    fe-view-balance fe-integration inject-bench proofs check-cases || status=1; \
	echo "waiting for the power cycle on the routed netlists"; \
	wait $$pid || status=1; cat $(BUILD)/power_cycle_layout.log; \
	[ $$status -eq 0 ] && echo "signoff: every step passed" || { echo "signoff: FAIL"; exit 1; }

# FUNCTION
# The lock, the design descriptions, the bench on the RTL, its coverage and its mutants, at both levels.
# Each level writes to a folder of its own, since a run empties its folder.
.PHONY: function
function:
	signoff run signoff/$(TILE).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/function/$(TILE)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/function/$(TOP)

# DRC DRAWS
# Sign-off's drc judges a sample of each die's windows. More draws on the same layouts (--seed), each
# in a folder of its own, and then the distinct windows that the whole run and the draws judged.
DRC_SEEDS ?= 2 3 4
DRC_DIR = $(BUILD)/drc
.PHONY: drc-draws
drc-draws:
	@for level in $(TILE) $(TOP); do for seed in $(DRC_SEEDS); do \
	    signoff run signoff/$$level.toml --only drc --seed $$seed -j $(THREADS) --out $(DRC_DIR)/$$level-$$seed \
	        > $(DRC_DIR)-$$level-$$seed.log 2>&1 || { tail -20 $(DRC_DIR)-$$level-$$seed.log; exit 1; }; \
	    tail -1 $(DRC_DIR)-$$level-$$seed.log; done; done
	$(PYTHON) flow/checks/drc_windows.py $(BUILD)/signoff/$(TILE) $(addprefix $(DRC_DIR)/$(TILE)-,$(DRC_SEEDS))
	$(PYTHON) flow/checks/drc_windows.py $(BUILD)/signoff/$(TOP) $(addprefix $(DRC_DIR)/$(TOP)-,$(DRC_SEEDS))

# CONTINUOUS INTEGRATION
# The function checks, the unit bench and the proofs; each level from synthesis to its GDS, with the
# early sign-off of its constraints and taps, the floorplan check, the routing and slack check, the scan
# shift and the equivalence of its routed netlist. The top's targets join from its own include.
CI_TARGETS += function inject-bench proofs tile tile-check tile-early tile-layout-check scan-shift-tile equivalence-tile \
              fe-view fe-view-cases
.PHONY: ci clean-tile
ci: $(CI_TARGETS)

clean-tile:
	rm -rf $(TILE_DIR)

# ACCEPTANCE
# The four-state power cycle: rail off with every tile net unknown, power-up through retraining. The
# layout run takes the routed netlists of both levels, spare cells included, in place of the RTL, once
# for each seed of POWER_CYCLE_SEEDS, side by side with the threads shared out, each in a folder of its
# own; it fails if any seed fails or does not end.
POWER_CYCLE_SEEDS ?= 1 2 3 4
POWER_CYCLE_WORK = $(or $(CHECK_WORK),$(BUILD))
.PHONY: power-cycle power-cycle-layout
power-cycle:
	$(call work_env,BUILD,fourstate) $(VERIFY_ENV) tools/power_cycle.sh
power-cycle-layout: $(CHECK_TOP_DIR)/final.v $(CHECK_TILE_DIR)/final.v
	@seeds="$(POWER_CYCLE_SEEDS)"; set -- $$seeds; threads=$$(( $(THREADS) / $$# > 0 ? $(THREADS) / $$# : 1 )); \
	pids=""; for seed in $$seeds; do \
	    mkdir -p $(POWER_CYCLE_WORK)/fourstate_layout_seed$$seed; \
	    SEED=$$seed THREADS=$$threads BUILD=$(abspath $(POWER_CYCLE_WORK))/fourstate_layout_seed$$seed NETLISTS="$^" \
	        $(VERIFY_ENV) tools/power_cycle.sh > $(POWER_CYCLE_WORK)/fourstate_layout_seed$$seed/run.log 2>&1 & pids="$$pids $$!"; \
	    echo "power cycle on the routed netlists: seed $$seed, $$threads threads, log $(POWER_CYCLE_WORK)/fourstate_layout_seed$$seed/run.log"; \
	done; failed=0; set -- $$seeds; for pid in $$pids; do \
	    if wait $$pid; then tail -1 $(POWER_CYCLE_WORK)/fourstate_layout_seed$$1/run.log; \
	    else tail -5 $(POWER_CYCLE_WORK)/fourstate_layout_seed$$1/run.log; echo "power cycle seed $$1: FAIL"; failed=1; fi; shift; \
	done; [ $$failed -eq 0 ]
