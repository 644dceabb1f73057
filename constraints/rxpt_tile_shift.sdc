source /opt/signoff/sdc.tcl

# SHIFT CLOCK
set rx_period 5000
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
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

# PORT BUDGETS
set outside [at_mean_arrival rx_clk]

# Scan: the top's 50% budget plus its wire between the north middle and the end tiles, the clamp on
# scan_out and the skew between tile pins.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -max [expr {0.5 * $rx_period + 270}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.5 * $rx_period + 270}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Front end: the top's 35% budget plus its port buffer and wire in, and its clamp, port buffer and wire out.
set fe_inputs [get_ports {fe_data[*] fe_edge[*]}]
set_input_delay {*}$outside -max [expr {0.35 * $rx_period + 30}] $fe_inputs
set_input_delay {*}$outside -min 0 $fe_inputs
set fe_outputs [get_ports {fe_pi_code[*]}]
set_output_delay {*}$outside -max [expr {0.35 * $rx_period + 70}] $fe_outputs
set_output_delay {*}$outside -min 0 $fe_outputs

# Top registers: the functional budgets' shares of the rx_clk period, taken of the shift clock.
set top_inputs [get_ports {tile_rst_n rt_active rt_window rt_target[*] rt_target_load rb_sel rb_write rb_addr[*] rb_wdata[*]}]
set_input_delay {*}$outside -max 2330 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set top_outputs [get_ports {ad_data[*] tile_err[*] rt_arrival_max[*] rt_found_all rt_locked_all rt_lane_error rb_ack rb_rdata[*]}]
set_output_delay {*}$outside -max 2250 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
