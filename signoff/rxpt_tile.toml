include = "signoff/rxpt_tile.limits.toml"
design = "designs/rxpt_tile.json"

[files]
synth = "build/rxpt_tile/synth.v"
def = "build/rxpt_tile/final.def"
gds = "build/rxpt_tile/final.gds"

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
input_ns = [0.0, 0.31]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "rb_*"
modes = ["func"]
input_ns = [0.0, 0.31]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "tile_rst_n"
modes = ["func"]
input_ns = [0.0, 0.31]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.31]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "tile_err*"
modes = ["shift"]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "rt_*"
modes = ["shift"]
input_ns = [0.0, 2.33]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "rb_*"
modes = ["shift"]
input_ns = [0.0, 2.33]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "tile_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.33]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.77]
output_ns = [0.0, 2.77]

# POWER POINT
# Power and IR drop are judged while every lane retrains at once, the specification's power point.
[power]
from_ns = "retrain_start_ns"
to_ns = "retrain_end_ns"
