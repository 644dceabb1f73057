set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/checks/inputs.tcl
set_thread_count [expr {min([setting THREADS 4], 4)}]

# Parasitics estimated from the placement, with the netlist they belong to, for a flat timing run
# before the layout is extracted. The timing reports say that they were estimated.
read_db [input_file LAYOUT]
# Without Liberty the file is written with capacitances in farads under a header of picofarads.
read_timing_views SS
set_wire_values
estimate_parasitics -placement -spef_file [setting SPEF]
write_verilog [setting NETLIST]
