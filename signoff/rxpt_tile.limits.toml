kind = "block"
kit = "asap7"
cells = 74000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# RX CLOCK
[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "rx_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# OUTLINE
# Fixed at the release 3.0 RTL freeze: 16 lanes, the placed cell area at 68% utilization, 1.6:1,
# 140 to 146 um wide for a tile step of three bump pitches (143.42 x 90.45 um at the freeze).
[[goal]]
figure = "die_area_um2"
max = 13100
