include = "signoff/rxpt_tile.limits.toml"
design = "designs/rxpt_tile-eco.json"

[files]
synth = "build/eco/rxpt_tile/synth.v"
def = "build/eco/rxpt_tile/final.def"
gds = "build/eco/rxpt_tile/final.gds"

# FROZEN BASE
[frozen]
start = "build/rxpt_tile/final.def"
keep = ["ports", "pins", "outline", "base_layers", "clock_tree"]
layers = ["M1", "M5", "M6", "V4", "V5"]
reason = "release 2.1 changes wires on M2 to M4 alone, with V1 to V3 to reach the pins; cells, fill, M1, M5, M6 and their vias stay those of release 2.0, so that its base masks are reused. The nets of the patch list are excepted: each pin that the list joins takes a V1 via whose bottom lies on the cell's M1 pin, so these nets gain or move via shapes on M1 while the M1 mask stays that of 2.0, as the mask comparison of the two GDS shows; make eco-goals checks that this list is exactly the patch list's nets"
except = [
    "_0682_", "_0701_", "_0705_", "_0707_", "_0709_", "_0711_", "_0713_", "_0715_", "eco_inject_20",
    "eco_inject_d_0", "eco_inject_d_1", "eco_inject_d_2", "eco_inject_d_3", "eco_inject_d_4",
    "eco_inject_d_5", "eco_inject_d_6", "eco_inject_d_7", "eco_inject_d_8", "eco_inject_d_9",
    "eco_inject_n_0", "eco_inject_n_1", "eco_inject_n_2", "eco_inject_n_3", "eco_inject_n_4",
    "eco_inject_n_5", "eco_inject_n_6", "eco_inject_n_7", "eco_inject_n_8", "eco_inject_n_9",
    "g_lane*0*.u_lane.u_prbs_checker._130_", "g_lane*1*.u_lane.u_prbs_checker._130_",
    "g_lane*2*.u_lane.u_prbs_checker._130_", "g_lane*4*.u_lane.u_prbs_checker._130_",
    "g_lane*5*.u_lane.u_prbs_checker._130_", "g_lane*6*.u_lane.u_prbs_checker._130_",
    "g_lane*7*.u_lane.u_prbs_checker._130_", "g_lane*8*.u_lane.u_prbs_checker._130_", "net2716", "net5844",
    "net733", "spare_tie_x0_y1_0_low", "spare_tie_x0_y2_0_low", "spare_tie_x1_y1_0_low",
    "spare_tie_x1_y2_0_low", "spare_tie_x2_y1_0_low", "spare_tie_x2_y2_0_low", "spare_tie_x3_y2_0_low",
    "spare_tie_x4_y1_0_low", "spare_tie_x4_y2_0_low", "spare_tie_x5_y1_0_low", "spare_tie_x5_y2_0_low",
    "spare_tie_x6_y2_0_low", "spare_tie_x6_y3_0_low"
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxpt_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxpt_tile_shift.sdc"]

# INSERTED LOGIC
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# PORT BUDGETS
# Derived from the top's paths in the design specification (Budgets). The driver is the top's port or
# row buffer and the load a clamp input with up to 10 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0
against = "mean"

# FRONT END
[[timing.port]]
name = "fe_data*"
modes = ["func"]
input_ns = [0.0, 0.263]

[[timing.port]]
name = "fe_edge*"
modes = ["func"]
input_ns = [0.0, 0.263]

[[timing.port]]
name = "fe_pi_code*"
modes = ["func"]
output_ns = [0.0, 0.303]

[[timing.port]]
name = "fe_data*"
modes = ["shift"]
input_ns = [0.0, 1.78]

[[timing.port]]
name = "fe_edge*"
modes = ["shift"]
input_ns = [0.0, 1.78]

[[timing.port]]
name = "fe_pi_code*"
modes = ["shift"]
output_ns = [0.0, 1.82]

# TOP INTERFACE
[[timing.port]]
name = "ad_*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "ad_*"
modes = ["shift"]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "tile_err*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "rt_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "rb_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "tile_rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "tile_err*"
modes = ["shift"]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "rt_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "rb_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "tile_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]

# POWER POINT
# Power and IR drop are judged while every lane retrains at once, the specification's power point.
[power]
from_ns = "retrain_start_ns"
to_ns = "retrain_end_ns"

# METAL-ONLY CHANGE
# nets_rerouted is the count of distinct nets that the patch list names; make eco-goals holds the two
# to each other.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 56
max = 56
