read_liberty $::env(LIBERTY)
read_verilog $::env(WRAPPER)
link_design fe_view_link

# PINS
report_lib_cell rxpt_fe
set clock [get_lib_pins rxpt_fe/rx_clk]
puts "clock rx_clk [get_property $clock direction] [get_property $clock is_clock]"

# ARCS
create_clock -name rx_clk -period 666 [get_pins u_fe/rx_clk]
report_edges -from [get_pins u_fe/rx_clk]
puts "report done"
