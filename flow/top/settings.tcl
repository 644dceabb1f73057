# FLOORPLAN
set channel 4.0               ;# um between neighbouring tiles, the least
set channel_limit 12.0        ;# um, the most
set side_margin 10.0          ;# um from the east and west die edges to the end tiles
set south_strip 5.0           ;# um under the tiles for the front-end port buffers and code clamps
set north_strip 19.0          ;# um over the tiles for the output stages, sums and control
set tile_grid 0.144           ;# um; tile origins on the M3 and M5 tracks, so that tile pins land on them
set tile_halo 0.54            ;# um of rows kept free around each tile
set stage_height 5.4          ;# um of the north strip over each tile for its output stage
set control_span 100.0        ;# um of the north strip, about its middle, for the shared control
set outer_pair_reach 0.32     ;# share of the way from an end tile's pins to the middle for its pair sum
set quad_reach 0.63           ;# and for the quad sum of its half
set sum_box_width 20.0        ;# um, each of these boxes

# LAYERS
set signal_layers M2-M7
set top_layer M7

# TAPS
set tap_distance 25           ;# um between taps in a row, which keeps every cell within 30 um of one

# PINS
set middle_pin_layer M7       ;# clear of the tile pins on M3 and M5 below the middle groups
set middle_pin_pitch 0.128    ;# um, two M7 tracks
set m7_pin_clearance 0.1      ;# um from an M7 strap's edge to a middle pin's centre

# POWER GRID
set rail_pitch 5.4            ;# um between pairs of M5, M6 and M7 straps
set m7_offset 1.0             ;# um from the core's west edge to the first M7 strap's centre
set m7_width 0.544            ;# um, M7 straps
set mesh_width 1.6            ;# um, M8 straps
set mesh_slot 2.7             ;# um between neighbouring M8 straps
set top_mesh_width 2.1        ;# um, M9 straps, at the 1.0 um that wide M9 keeps from its neighbour
set top_mesh_pitch 12.5       ;# um between M9 groups (VDD_RX, VSS, VDD, VSS), a quarter of the bump pitch

# BUMPS
set bump_pitch 50.0           ;# um, both ways
set bump_pad 20.0             ;# um, square pad on M9
set tile_pitches 3            ;# bump pitches from one tile to the next, so that every tile sees the same sites
set ir_share 1.9              ;# percent of the supply that the top may drop, bumps to tile pins and cells

# Sites over each tile, rows from the south and columns from the west. VSS carries the current of both
# rails, so it takes two of the three sites that VDD_RX leaves.
set tile_rails {{VSS VDD_RX VSS} {VDD_RX VDD VDD_RX}}

# SCAN
set top_chains {rx_clk west rx_clk east mgmt_clk all}   ;# clock and half of the die, numbered after the tiles' chains
set chain_limit 2000          ;# flops a chain

# PLACEMENT
set place_density 0.60

# SPARE CELLS
set spare_share 0.01          ;# of the cells at global placement; at 0.02 the middle's repair fell short
set spare_bin 50.0            ;# um, which gives one row of bins for each strip

# CLOCK TREE
set clock_layers M4-M7
set port_buffer BUFx16f_ASAP7_75t_L   ;# at the rx_clk port, driving the climb up the middle channel
set port_row_offset 1.0       ;# um over the south edge, for the port buffer
set trunk_buffer BUFx16f_ASAP7_75t_L  ;# root, half and pair nodes of the H-tree and their repeaters
set leaf_buffer BUFx12f_ASAP7_75t_L   ;# one over each tile's clock pin
set trunk_row_offset 12.0     ;# um over the tiles' north edge, where the H-tree runs
set trunk_repeat_length 100.0 ;# um of trunk between two buffers, about; longer branches get repeaters
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew_limit 30       ;# ps within each leaf's local tree
set setup_margin 30           ;# ps on estimated wires, so that the routed top keeps the 20 ps flow margin

# ROUTING
set route_adjustment 0.25

# HOLD REPAIR
# Hold is repaired once, in the ECO stage on the extracted wires of the routed top, to a margin by path
# class (record "The top's added cells at release 3.0").
set routing_hold_margin 15    ;# ps, every path: sign-off's extraction reads the top's hold up to 13.4 ps worse than the flow's
set tile_pin_hold_margin 20   ;# ps, paths into or out of a tile's pins: flat timing reads them up to 13 ps worse
set output_hold_margin 40     ;# ps, paths to output ports: flat timing and the FE's chip check read them up to 35.2 ps worse
set eco_setup_margin 20       ;# ps of setup that hold repair keeps, the flow margin of the routed top
# Delay cells at FF from the kit's tables (flow/checks/delay_cells.py, 10 ps in, 1 fF out): HB1xp67 13.7 ps
# for 0.150 fJ a transition, HB2xp67 20.2 ps for 0.162, HB3xp67 27.5 ps for 0.182, HB4xp67 35.6 ps for
# 0.204; BUFx2 11.8 ps for 0.348. The repair puts one cell where a path is short and takes the least that
# covers the need, so all four serve: on a 3.1 trial they took 738 fJ a transition of every cell, against
# 793 with HB1xp67 and HB4xp67 alone and 1,664 with HB4xp67 alone (record "Release 3.1").
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
