source [file join [file dirname [info script]] rxpt_tile_model.sdc]

# The tile's timing model is written from the constraints above, without margins or drivers, which the
# top adds to its own.

# MARGINS
set_clock_uncertainty -setup 20 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# The top drives every tile input from a BUFx2 (port buffer, repeater or clock leaf) and loads every
# output with one clamp gate placed beside the pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]
