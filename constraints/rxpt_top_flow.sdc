source [file join [file dirname [info script]] rxpt_top_func.sdc]

# TEST INPUTS
# scan_mode keeps its functional case analysis of 0. It is static and held for the whole of a test, so
# no path from it switches at speed. scan_en is left free, so that layout also times the shift paths
# and gives them hold repair (at the functional clocks, which are tighter than the shift clock). Its
# budget is half the shift period, far beyond a functional cycle, so it enters with a delay of 0 like
# the other scan ports, and its tree must still reach every register within one functional cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$rx_outside 0 [get_ports scan_en]
set_input_delay {*}$mgmt_outside 0 -add_delay [get_ports scan_en]

# scan_en reaches the registers of both clocks, each timed from its own clock's arrival. The paths that
# the crossing bound would take from one clock's arrival to the other clock's registers are not
# crossings: scan_en is one static port.
set_false_path -from [get_clocks rx_clk] -through [get_ports scan_en] -to [get_clocks mgmt_clk]
set_false_path -from [get_clocks mgmt_clk] -through [get_ports scan_en] -to [get_clocks rx_clk]
