source /opt/signoff/sdc.tcl

# SHIFT CLOCKS
# Both clock ports carry the 200 MHz test clock.
set rx_period 5000
set mgmt_period 5000
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST INPUTS
# A test holds scan_mode high throughout, which opens the clamps and keeps the rail on; scan_en is free,
# so that both shift and capture are timed.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
set rx_outside [at_mean_arrival rx_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# Front end, 35% of the period both ways.
set fe_inputs [get_ports {fe_data[*] fe_edge[*]}]
set_input_delay {*}$rx_outside -max [expr {0.35 * $rx_period}] $fe_inputs
set_input_delay {*}$rx_outside -min 0 $fe_inputs
set fe_outputs [get_ports {fe_pi_code[*] fe_ilo_code[*]}]
set_output_delay {*}$rx_outside -max [expr {0.35 * $rx_period}] $fe_outputs
set_output_delay {*}$rx_outside -min 0 $fe_outputs

# Adapter, 45% of the period.
set ad_outputs [get_ports {ad_data[*] ad_valid ad_train}]
set_output_delay {*}$rx_outside -max [expr {0.45 * $rx_period}] $ad_outputs
set_output_delay {*}$rx_outside -min 0 $ad_outputs

# Regulator enable, 50% of the period.
set_output_delay {*}$rx_outside -max [expr {0.5 * $rx_period}] [get_ports pwr_rx_on]
set_output_delay {*}$rx_outside -min 0 [get_ports pwr_rx_on]

# Management port, 50% of its period.
set mg_inputs [get_ports {mg_req_valid mg_req_data[*] mg_rsp_ready}]
set_input_delay {*}$mgmt_outside -max [expr {0.5 * $mgmt_period}] $mg_inputs
set_input_delay {*}$mgmt_outside -min 0 $mg_inputs
set mg_outputs [get_ports {mg_req_ready mg_rsp_valid mg_rsp_data[*]}]
set_output_delay {*}$mgmt_outside -max [expr {0.5 * $mgmt_period}] $mg_outputs
set_output_delay {*}$mgmt_outside -min 0 $mg_outputs

# Scan ports, 50% of the period. Every chain but the last shifts on rx_clk (seven a tile, then the top's
# two), the last on mgmt_clk, and scan_en serves both.
set_input_delay {*}$rx_outside -max [expr {0.5 * $rx_period}] [get_ports scan_en]
set_input_delay {*}$rx_outside -min 0 [get_ports scan_en]
set_input_delay {*}$mgmt_outside -max [expr {0.5 * $mgmt_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$mgmt_outside -min 0 -add_delay [get_ports scan_en]
set rx_scan_in {}
set rx_scan_out {}
set mgmt_chain [expr {[llength [get_ports scan_in*]] - 1}]
for {set chain 0} {$chain < $mgmt_chain} {incr chain} {
    lappend rx_scan_in "scan_in\[$chain\]"
    lappend rx_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$rx_outside -max [expr {0.5 * $rx_period}] [get_ports $rx_scan_in]
set_input_delay {*}$rx_outside -min 0 [get_ports $rx_scan_in]
set_output_delay {*}$rx_outside -max [expr {0.5 * $rx_period}] [get_ports $rx_scan_out]
set_output_delay {*}$rx_outside -min 0 [get_ports $rx_scan_out]
set_input_delay {*}$mgmt_outside -max [expr {0.5 * $mgmt_period}] [get_ports "scan_in\[$mgmt_chain\]"]
set_input_delay {*}$mgmt_outside -min 0 [get_ports "scan_in\[$mgmt_chain\]"]
set_output_delay {*}$mgmt_outside -max [expr {0.5 * $mgmt_period}] [get_ports "scan_out\[$mgmt_chain\]"]
set_output_delay {*}$mgmt_outside -min 0 [get_ports "scan_out\[$mgmt_chain\]"]

# ASYNCHRONOUS INPUTS
# rx_rst_n, mgmt_rst_n and pwr_rx_good enter through three-flop synchronizers. Their delay counts from the
# clock that samples them, and each is bounded by one functional rx_clk period from the pin, as in the
# functional modes, with no hold check, since the pin may change at any time.
set_input_delay 0 -clock rx_clk [get_ports {rx_rst_n pwr_rx_good}]
set_input_delay 0 -clock mgmt_clk [get_ports mgmt_rst_n]
set_max_delay 666 -ignore_clock_latency -from [get_ports {rx_rst_n mgmt_rst_n pwr_rx_good}]
set_false_path -hold -from [get_ports {rx_rst_n mgmt_rst_n pwr_rx_good}]

# CLOCK CROSSINGS
# The bridge passes its handshake levels through synchronizers and holds its words steady while the
# other side samples them. Paths from the registers of one clock to the other keep the functional bound
# of one rx_clk period, and have no hold check. The bound starts at registers only, because scan_en
# enters on both clocks with half the shift period and is timed to the registers of each as usual.
set_max_delay 666 -ignore_clock_latency -from [all_registers -clock mgmt_clk] -to [get_clocks rx_clk]
set_max_delay 666 -ignore_clock_latency -from [all_registers -clock rx_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks mgmt_clk]
