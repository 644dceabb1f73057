# SCAN SHIFT AND CAPTURE
# Random data through every chain of the routed netlists, then capture patterns held to a reference copy
# of the same netlists. Every cell that holds state sits on a chain or matches flow/scan_exclusions.txt.
# The top runs with the tile netlist in each tile.
.PHONY: scan-shift-tile scan-shift-top
scan-shift-tile: $(TILE_DIR)/final.v
	tools/scan_shift.sh tile $<
scan-shift-top: $(TOP_DIR)/final.v $(TILE_DIR)/final.v
	tools/scan_shift.sh top $^

# EQUIVALENCE
# The routed netlist of each level against its RTL, with scan_en at 0. The tiles are compared at their
# pins at the top.
.PHONY: equivalence-tile equivalence-top
equivalence-tile: $(TILE_DIR)/final.v
	RTL="$(TILE_RTL)" tools/eqcheck.sh $(TILE) $<
equivalence-top: $(TOP_DIR)/final.v $(TILE_LIB_SS)
	RTL="$(TOP_RTL)" TILE_LIB_SS=$(TILE_LIB_SS) tools/eqcheck.sh $(TOP) $<
