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
