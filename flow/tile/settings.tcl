# FLOORPLAN
set utilization 0.68          ;# cells, taps and buffers over the core after placement
set growth 1.055              ;# taps and repair buffers over the scan netlist's area
set aspect_ratio 1.6          ;# core width over height
set core_margin 1.08          ;# um from core to die on every side
set band_utilization 0.55     ;# north band, which also takes the port buffers and reset fanout
set die_width_limits {140.0 146.0}  ;# um; the top's step of three bump pitches (150 um) gives such a tile three whole VDD_RX pads
set outline_rows 327          ;# release 3.0's outline, 143.424 x 90.45 um, which keeps the pins and the top's bump map
set outline_utilization_max 0.70  ;# planned utilization above which the kept outline gives way

# BUMP FLOOR
set supply_pads 3             ;# whole VDD_RX pads of the top's bump map over every tile, at the least

# LAYERS
set signal_layers M2-M6
set top_layer M6

# TAPS
set tap_distance 25           ;# um between taps in a row, which keeps every cell within 30 um of one

# PINS
set pin_layers {M3 M5}       ;# vertical layers for the pins of both edges
set control_span 24.0         ;# um of the north edge, about its middle, for the control pins
set pin_record pins_3_0.txt  ;# release 3.0's pins, kept so that the top's ports stay put

# POWER GRID
set supply_net VDD_RX
set ground_net VSS
set strap_pitch 4.32          ;# um, M5 and M6 alike

# SCAN
set scan_chains 7
set chain_limit 2000          ;# flops a chain

# PLACEMENT
set place_density 0.70

# SPARE CELLS
set spare_share 0.01          ;# of the cells at global placement, held low by the utilization limit after routing
set spare_bin 15.0            ;# um, side of the bins that the sets are spread over

# CLOCK TREE
set clock_layers M4-M6
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_skew_limit 30       ;# ps inside the tile, against 40 in the plan
set clock_insertion_share 250 ;# ps from the clock pin to the latest register, late derate in
set clock_skew_share 40       ;# ps among the registers' late arrivals
set hold_margin 10            ;# ps over the sign-off's hold, kept at the estimate; extraction takes 5 to 7 ps of it
set setup_margin 10           ;# ps, for extraction and the tile's timing across the hierarchy

# ROUTING
set route_adjustment 0.25     ;# share of each signal layer's tracks held back in global routing

# ECO
set eco_hold_margin 13        ;# ps on the extracted wires: the 10 ps margin and the 3.2 ps less that sign-off's extraction reads
