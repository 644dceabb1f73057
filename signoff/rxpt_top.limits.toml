kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "rx_clk"
modes = ["func", "tiles_off"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func", "tiles_off"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.020]

# SHIFT CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# FRONT END
[[timing.port]]
name = "fe_*"
modes = ["func", "tiles_off"]
input_pct = [0, 35]
output_pct = [0, 35]
against = "mean"

# ADAPTER
[[timing.port]]
name = "ad_*"
modes = ["func", "tiles_off"]
output_pct = [0, 45]
against = "mean"

# MANAGEMENT PORT
[[timing.port]]
name = "mg_*"
modes = ["func", "tiles_off"]
input_pct = [0, 50]
output_pct = [0, 50]
against = "mean"

# SCAN
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
against = "mean"

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_lane_bits_per_cycle"
min = 16.0

[[goal]]
figure = "bench_lane_code_latency_cycles"
max = 6

[[goal]]
figure = "bench_ilo_code_latency_cycles"
max = 10

# OUTLINE
# Fixed at the release 3.0 RTL freeze: the row of eight 16-lane tiles at a step of three bump pitches,
# channels of at most 12 um, and both strips (1,213.92 x 114.75 um at the freeze).
[[goal]]
figure = "die_area_um2"
max = 140700
