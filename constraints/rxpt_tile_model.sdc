source /opt/signoff/sdc.tcl

# RX CLOCK
set rx_period 666
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

# SCAN
# Shift paths are timed in the shift mode, so scan_en holds the capture value here.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
set outside [at_mean_arrival rx_clk]

# Front end: the top's 35% budget plus its port buffer and wire in, and its clamp, port buffer and wire out.
set fe_inputs [get_ports {fe_data[*] fe_edge[*]}]
set_input_delay {*}$outside -max [expr {0.35 * $rx_period + 30}] $fe_inputs
set_input_delay {*}$outside -min 0 $fe_inputs
set fe_outputs [get_ports {fe_pi_code[*]}]
set_output_delay {*}$outside -max [expr {0.35 * $rx_period + 70}] $fe_outputs
set_output_delay {*}$outside -min 0 $fe_outputs

# Top registers in the middle of the north strip, 540 um of row from the end tiles' pins: clock to output,
# the row's wire and the skew between tile pins in; the clamp, the wire, setup and the skew out.
set top_inputs [get_ports {tile_rst_n rt_active rt_window rt_target[*] rt_target_load rb_sel rb_write rb_addr[*] rb_wdata[*] scan_in[*] scan_en}]
set_input_delay {*}$outside -max 310 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set top_outputs [get_ports {ad_data[*] tile_err[*] rt_arrival_max[*] rt_found_all rt_locked_all rt_lane_error rb_ack rb_rdata[*] scan_out[*]}]
set_output_delay {*}$outside -max 300 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
