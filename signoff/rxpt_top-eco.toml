# The feed points of the bump map ([power] sources) come from the table that the flow writes with it.
include = ["signoff/rxpt_top.limits.toml", "flow/top/bumps.toml"]
design = "designs/rxpt_top-eco.json"
patience = 3

[files]
synth = "build/eco/rxpt_top/synth.v"
def = "build/eco/rxpt_top/final.def"
gds = "build/eco/rxpt_top/final.gds"

# FROZEN BASE
[frozen]
start = "build/rxpt_top/final.def"
keep = ["ports", "pins", "outline", "base_layers", "clock_tree"]
layers = ["M1", "M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 2.1 changes wires on M2 to M4 alone, with V1 to V3 to reach the pins; cells, fill, M1, M5 to M9 and their vias stay those of release 2.0, so that its base masks are reused. The nets of the patch list are excepted: each pin that the list joins takes a V1 via whose bottom lies on the cell's M1 pin, so these nets gain or move via shapes on M1 while the M1 mask stays that of 2.0, as the mask comparison of the two GDS shows; make eco-goals checks that this list is exactly the patch list's nets"
except = [
    "eco_revision_28", "eco_revision_read", "net15982", "net7099", "spare_tie_x10_y1_0_low"
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxpt_top_func.sdc"]

[[mode]]
name = "tiles_off"
sdc = ["constraints/rxpt_top_tiles_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxpt_top_shift.sdc"]

# HARDENED TILE
[[macro]]
name = "rxpt_tile"
lef = "build/eco/rxpt_tile/rxpt_tile.lef"
gds = "build/eco/rxpt_tile/final.gds"
lib = { slow = "build/eco/rxpt_tile/rxpt_tile_ss.lib", typical = "build/eco/rxpt_tile/rxpt_tile_tt.lib", fast = "build/eco/rxpt_tile/rxpt_tile_ff.lib" }

# CROSSINGS
# The asynchronous pins and the management bridge, as the specification draws them (Resets, Bridge).
[[crossing]]
scheme = "synchroniser"
from = ["pwr_rx_good"]
to = ["u_rail_good_sync.first"]
reason = "the regulator's rail-good pin is asynchronous and enters through a three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.first"]
reason = "asynchronous reset pin, released through a three-flop synchronizer on rx_clk"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset_sync.first"]
reason = "asynchronous reset pin, released through a three-flop synchronizer on mgmt_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.ack_level", "u_cdc_bridge.req_level", "u_cdc_bridge.rx_ready"]
reason = "the bridge's handshake levels and the rx side's ready level, each through a three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cdc_bridge.mgmt_ready"]
reason = "the management side's ready level, through a three-flop synchronizer; the rx side holds its requests while it is low"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.held_write", "u_cdc_bridge.held_wdata", "u_cdc_bridge.held_addr"]
to = ["u_reg_bus.request_write", "u_reg_bus.request_wdata", "u_reg_bus.request_lane", "u_reg_bus.request_register",
      "u_reg_bus.request_tile", "u_reg_bus.request_tile_index"]
reason = "request words held on the management side while the request level is up; the rx side takes them on the synchronized level"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.held_status", "u_cdc_bridge.held_rdata"]
to = ["u_cdc_bridge.m_status", "u_cdc_bridge.m_rdata"]
reason = "answer words held on the rx side while the acknowledge level is up; the management side takes them on the synchronized level"

# INSERTED LOGIC
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after placement"

# REGULATOR ENABLE
# pwr_rx_on has no budget in the specification. It is held to half the period, as its constraints
# give it, like the management port.
[[timing.port]]
name = "pwr_rx_on"
modes = ["func", "tiles_off"]
output_pct = [0, 50]

# SCAN PORTS IN FUNCTIONAL USE
# The specification gives none: scan_en holds at 0 and the chains carry nothing. A nominal 5% of the
# period each way keeps their paths timed and hold-checked within the cycle.
[[timing.port]]
name = "scan_*"
modes = ["func", "tiles_off"]
input_pct = [0, 5]
output_pct = [0, 5]

# FUNCTIONAL PORTS IN SHIFT
# The shift clock keeps the functional shares of its period.
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = "ad_*"
modes = ["shift"]
output_pct = [0, 45]

[[timing.port]]
name = "mg_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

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
min = 6
max = 6
