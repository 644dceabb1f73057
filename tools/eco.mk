# METAL-ONLY ECO STAGES
# The synthesis of the patched RTL, the ECO stages and the views of the ECO'd levels, each level in
# ECO_DIR/LEVEL. The tile's ECO comes first, and the top's ECO, synthesis and views read the ECO'd tile.
ECO_TILE_ENV := BUILD=$(ECO_TILE_DIR) DESIGN=$(TILE) SETTINGS=flow/tile/settings.tcl
ECO_TOP_ENV := BUILD=$(ECO_TOP_DIR) DESIGN=$(TOP) TILE_LEF=$(ECO_TILE_LEF) TILE_LIB_SS=$(ECO_TILE_LIB_SS) \
               TILE_LIB_FF=$(ECO_TILE_LIB_FF) SETTINGS=flow/top/settings.tcl

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence compares each ECO'd netlist with these, so they are made as the base's are.
$(ECO_TILE_DIR)/synth.stamp: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_TILE_RTL) constraints/rxpt_tile_func.sdc tools/synth.tcl,$(SYNTH_VERSION))
$(ECO_TILE_DIR)/synth.v: $(ECO_TILE_DIR)/synth.stamp
	@mkdir -p $(ECO_TILE_DIR)/reports
	$(call run,$(ECO_TILE_ENV) RTL="$(ECO_TILE_RTL)" SDC=constraints/rxpt_tile_func.sdc NETLIST=$@ \
	    REPORTS=$(ECO_TILE_DIR)/reports $(SYNTH),$(ECO_TILE_DIR)/synth.log)

$(ECO_TOP_DIR)/synth.stamp: $(ECO_SRC)/patched $(ECO_TILE_LIB_SS) FORCE
	$(call stamp,$(ECO_TOP_RTL) $(ECO_TILE_LIB_SS) constraints/rxpt_top_func.sdc tools/synth.tcl,$(SYNTH_VERSION))
$(ECO_TOP_DIR)/synth.v: $(ECO_TOP_DIR)/synth.stamp
	@mkdir -p $(ECO_TOP_DIR)/reports
	$(call run,$(ECO_TOP_ENV) RTL="$(ECO_TOP_RTL)" SDC=constraints/rxpt_top_func.sdc NETLIST=$@ \
	    BLACKBOXES=$(TILE) BLOCK_LIBS=$(ECO_TILE_LIB_SS) REPORTS=$(ECO_TOP_DIR)/reports $(SYNTH),$(ECO_TOP_DIR)/synth.log)

.PHONY: eco-synth eco-tile-synth eco-top-synth
eco-tile-synth: $(ECO_TILE_DIR)/synth.v
eco-top-synth: $(ECO_TOP_DIR)/synth.v
eco-synth: eco-tile-synth eco-top-synth

# ECO STAGES
# Each level's ECO reads the routed base database once the base check has passed, applies its
# patch list, cuts the changed nets back to the pins that stay, routes them alone in a scratch session
# on M2 to M4, splices their wiring into the patched DEF, and checks and extracts the result.
ECO_ENGINE := eco/apply.tcl eco/trim.py eco/route.tcl eco/splice.py eco/finish.tcl
eco_outputs = $(addprefix $(1)/,final.odb final.def final.v final_pg.v final.spef reports/final_summary.txt)
define eco_steps
	@mkdir -p $(2)/reports
	$(call run,$(3) BASE=$(1) PATCH=$(4) $(PNR) eco/apply.tcl,$(2)/apply.log)
	$(call run,$(PYTHON) eco/trim.py --def $(2)/patched.def --out $(2)/trimmed.def --pins $(2)/changed_pins.tsv \
	    --lef $(word 1,$(CELL_LEFS)),$(2)/trim.log)
	$(call run,$(3) $(PNR) eco/route.tcl,$(2)/route.log)
	$(call run,$(PYTHON) eco/splice.py --base $(1)/final.def --patched $(2)/trimmed.def --branches $(2)/branch_nets.txt \
	    --scratch $(2)/scratch.def --changed $(2)/changed_nets.txt --out $(2)/spliced.def,$(2)/splice.log)
	$(call run,$(3) SDC=$(5) $(PNR) eco/finish.tcl,$(2)/finish.log)
endef

$(ECO_TILE_DIR)/eco.stamp: $(ECO_DIR)/base_check.txt FORCE
	$(call stamp,$(ECO_BASE)/$(TILE)/final.odb $(ECO_BASE)/$(TILE)/final.def $(ECO_TILE_PATCH) $(ECO_ENGINE) $(TILE_SETTINGS) \
	    constraints/rxpt_tile_flow.sdc,$(PNR_VERSION) threads $(THREADS))
$(call eco_outputs,$(ECO_TILE_DIR)) &: $(ECO_TILE_DIR)/eco.stamp
	$(call eco_steps,$(ECO_BASE)/$(TILE),$(ECO_TILE_DIR),$(ECO_TILE_ENV),$(ECO_TILE_PATCH),constraints/rxpt_tile_flow.sdc)

$(ECO_TOP_DIR)/eco.stamp: $(ECO_DIR)/base_check.txt $(ECO_TILE_LEF) $(ECO_TILE_LIB_SS) $(ECO_TILE_LIB_FF) FORCE
	$(call stamp,$(ECO_BASE)/$(TOP)/final.odb $(ECO_BASE)/$(TOP)/final.def $(ECO_TOP_PATCH) $(ECO_ENGINE) $(TOP_SETTINGS) \
	    constraints/rxpt_top_flow.sdc $(ECO_TILE_LEF) $(ECO_TILE_LIB_SS) $(ECO_TILE_LIB_FF),$(PNR_VERSION) threads $(THREADS))
$(call eco_outputs,$(ECO_TOP_DIR)) &: $(ECO_TOP_DIR)/eco.stamp
	$(call eco_steps,$(ECO_BASE)/$(TOP),$(ECO_TOP_DIR),$(ECO_TOP_ENV),$(ECO_TOP_PATCH),constraints/rxpt_top_flow.sdc)

# VIEWS OF THE ECO'D LEVELS
# Made as the base's are, one session a corner.
$(ECO_TILE_LIB_SS) $(ECO_TILE_LEF) &: $(ECO_TILE_DIR)/final.odb $(ECO_TILE_DIR)/final.spef flow/tile/views.tcl $(TILE_MODEL_SDC)
	$(call run,$(ECO_TILE_ENV) CORNER=SS SDC=$(TILE_MODEL_SDC) $(PNR) flow/tile/views.tcl,$(ECO_TILE_DIR)/views_ss.log)
$(ECO_TILE_LIB_TT): $(ECO_TILE_DIR)/final.odb $(ECO_TILE_DIR)/final.spef flow/tile/views.tcl $(TILE_MODEL_SDC)
	$(call run,$(ECO_TILE_ENV) CORNER=TT SDC=$(TILE_MODEL_SDC) $(PNR) flow/tile/views.tcl,$(ECO_TILE_DIR)/views_tt.log)
$(ECO_TILE_LIB_FF): $(ECO_TILE_DIR)/final.odb $(ECO_TILE_DIR)/final.spef flow/tile/views.tcl $(TILE_MODEL_SDC)
	$(call run,$(ECO_TILE_ENV) CORNER=FF SDC=$(TILE_MODEL_SDC) $(PNR) flow/tile/views.tcl,$(ECO_TILE_DIR)/views_ff.log)

ECO_TOP_VIEW_INPUTS := $(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.spef flow/top/views.tcl flow/common/asap7.tcl \
                       flow/common/constraints.tcl $(TOP_MODEL_SDC)
ECO_TOP_VIEW_ENV := BUILD=$(ECO_TOP_DIR) DESIGN=$(TOP) SDC=$(TOP_MODEL_SDC)
$(ECO_TOP_DIR)/$(TOP)_ss.lib $(ECO_TOP_DIR)/$(TOP).lef &: $(ECO_TOP_VIEW_INPUTS) $(ECO_TILE_LIB_SS)
	$(call run,$(ECO_TOP_VIEW_ENV) CORNER=SS TILE_LIB=$(ECO_TILE_LIB_SS) $(PNR) flow/top/views.tcl,$(ECO_TOP_DIR)/views_ss.log)
$(ECO_TOP_DIR)/$(TOP)_tt.lib: $(ECO_TOP_VIEW_INPUTS) $(ECO_TILE_LIB_TT)
	$(call run,$(ECO_TOP_VIEW_ENV) CORNER=TT TILE_LIB=$(ECO_TILE_LIB_TT) $(PNR) flow/top/views.tcl,$(ECO_TOP_DIR)/views_tt.log)
$(ECO_TOP_DIR)/$(TOP)_ff.lib: $(ECO_TOP_VIEW_INPUTS) $(ECO_TILE_LIB_FF)
	$(call run,$(ECO_TOP_VIEW_ENV) CORNER=FF TILE_LIB=$(ECO_TILE_LIB_FF) $(PNR) flow/top/views.tcl,$(ECO_TOP_DIR)/views_ff.log)

# SPARE-CELL VIEWS OF THE ECO'D LEVELS
# The spares that a patch list takes are listed with their new nets; placement's list is the base's.
$(ECO_TILE_DIR)/$(TILE)_spares.tsv: $(ECO_TILE_DIR)/final.odb $(ECO_TILE_PATCH) flow/common/spare_view.tcl flow/checks/inputs.tcl
	$(call run,PATCH=$(ECO_TILE_PATCH) LAYOUT=$< SPARES=$(ECO_BASE)/$(TILE)/reports/spare_cells.txt OUT=$@ \
	    $(PNR) flow/common/spare_view.tcl,$(ECO_TILE_DIR)/spare_view.log)
$(ECO_TOP_DIR)/$(TOP)_spares.tsv: $(ECO_TOP_DIR)/final.odb $(ECO_TOP_PATCH) flow/common/spare_view.tcl flow/checks/inputs.tcl
	$(call run,PATCH=$(ECO_TOP_PATCH) LAYOUT=$< SPARES=$(ECO_BASE)/$(TOP)/reports/spare_cells.txt OUT=$@ \
	    $(PNR) flow/common/spare_view.tcl,$(ECO_TOP_DIR)/spare_view.log)

.PHONY: eco-tile eco-top eco-tile-views eco-top-views eco-spare-views
eco-tile: $(call eco_outputs,$(ECO_TILE_DIR)) $(ECO_TILE_DIR)/final.gds
eco-top: $(call eco_outputs,$(ECO_TOP_DIR)) $(ECO_TOP_DIR)/final.gds
eco-tile-views: $(ECO_TILE_LEF) $(ECO_TILE_LIB_SS) $(ECO_TILE_LIB_TT) $(ECO_TILE_LIB_FF)
eco-top-views: $(ECO_TOP_DIR)/$(TOP).lef $(ECO_TOP_DIR)/$(TOP)_ss.lib $(ECO_TOP_DIR)/$(TOP)_tt.lib $(ECO_TOP_DIR)/$(TOP)_ff.lib
eco-spare-views: $(ECO_TILE_DIR)/$(TILE)_spares.tsv $(ECO_TOP_DIR)/$(TOP)_spares.tsv

# FEASIBILITY
# Slack at the pins that each patch list joins and the spares within reach, on the routed base, with
# the patch made in memory and its wires estimated (record "ECO feasibility for release 2.1").
.PHONY: eco-feasibility
eco-feasibility: $(ECO_BASE)/$(TILE)/final.odb $(ECO_BASE)/$(TILE)/final.spef $(ECO_BASE)/$(TOP)/final.odb $(ECO_BASE)/$(TOP)/final.spef \
                 $(ECO_BASE)/$(TILE)/$(TILE)_spares.tsv $(ECO_BASE)/$(TOP)/$(TOP)_spares.tsv
	@mkdir -p $(ECO_DIR)/feasibility
	$(call run,BUILD=$(ECO_BASE)/$(TILE) SETTINGS=flow/tile/settings.tcl SDC=constraints/rxpt_tile_flow.sdc \
	    PATCH=$(ECO_TILE_PATCH) SPARES=$(ECO_BASE)/$(TILE)/$(TILE)_spares.tsv REACH=20 OUT=$(ECO_DIR)/feasibility/$(TILE).txt \
	    $(PNR) eco/feasibility.tcl,$(ECO_DIR)/feasibility/$(TILE).log)
	$(call run,BUILD=$(ECO_BASE)/$(TOP) SETTINGS=flow/top/settings.tcl SDC=constraints/rxpt_top_flow.sdc \
	    TILE_LIB_SS=$(ECO_BASE)/$(TILE)/$(TILE)_ss.lib TILE_LIB_FF=$(ECO_BASE)/$(TILE)/$(TILE)_ff.lib PATCH=$(ECO_TOP_PATCH) SPARES=$(ECO_BASE)/$(TOP)/$(TOP)_spares.tsv \
	    REACH=60 OUT=$(ECO_DIR)/feasibility/$(TOP).txt $(PNR) eco/feasibility.tcl,$(ECO_DIR)/feasibility/$(TOP).log)
