set views [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $views]]
source $root/flow/common/asap7.tcl
source $root/flow/checks/inputs.tcl

# INPUTS
set corner [choice CORNER {SS TT FF}]
set scope [choice SCOPE {block chip}]
set top_netlist [input_file TOP_NETLIST]
set top_spef [input_file TOP_SPEF]
set tile_lib [input_file TILE_LIB]
set fe_lib [input_file FE_LIB]
set work [setting WORK]

# VIEWS
read_timing_views $corner
read_liberty $tile_lib
read_liberty $fe_lib
read_verilog $top_netlist

# BLOCK ALONE
# The block with its own functional constraints, whose FE budgets count from the mean clock arrival.
if {$scope eq "block"} {
    link_design rxpt_top
    read_spef $top_spef
    set ::clock_tree_built 1
    read_sdc $root/constraints/rxpt_top_func.sdc
    set launch_from [list -from [get_ports {fe_data[*] fe_edge[*]}]]
    set capture_at [list -to [get_ports {fe_pi_code[*] fe_ilo_code[*]}]]
}

# CHIP
# The FE instance drives the block's rx_clk and sample ports and takes its codes. Every other port of
# the block becomes a port of the wrapper.
if {$scope eq "chip"} {
    set fe_nets {rx_clk fe_data fe_edge fe_pi_code fe_ilo_code}
    set ports {}
    set wires {}
    set connections {}
    set netlist [open $top_netlist]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} break
        if {![regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} continue
        lappend connections ".$name\($name\)"
        if {$name in $fe_nets} {
            lappend wires "  wire $range$name;"
        } else {
            lappend ports "  $direction $range$name"
        }
    }
    close $netlist
    if {[llength $wires] != [llength $fe_nets]} { error "$top_netlist: found [llength $wires] of the block's FE ports" }

    file mkdir $work
    set wrapper [open $work/rxpt_chip.v w]
    puts $wrapper "module rxpt_chip (\n[join $ports ",\n"]\n);"
    puts $wrapper [join $wires \n]
    puts $wrapper "  rxpt_fe u_fe ([join [lmap name $fe_nets { string cat .$name ($name) }] {, }]);"
    puts $wrapper "  rxpt_top u_top ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $work/rxpt_chip.v
    link_design rxpt_chip
    read_spef -path u_top $top_spef

    # Chip constraints for the FE paths: the clock starts at the FE's pin, with the block's uncertainty
    # and derates. The FE's arcs are budgets and are not derated.
    create_clock -name rx_clk -period 666 [get_pins u_fe/rx_clk]
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 20 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_timing_derate -early 1.0 -cell_delay [get_cells u_fe]
    set_timing_derate -late 1.0 -cell_delay [get_cells u_fe]
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    set launch_from [list -through [get_pins {u_fe/fe_data[*] u_fe/fe_edge[*]}]]
    set capture_at [list -to [get_pins {u_fe/fe_pi_code[*] u_fe/fe_ilo_code[*]}]]
}

# FE PATHS
puts "FE paths, $scope, corner $corner: $top_netlist, $top_spef, $tile_lib, $fe_lib"
foreach {label selection} [list samples $launch_from codes $capture_at] {
    foreach {check side} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $side {*}$selection -group_path_count 1] 0]
        if {$path eq ""} {
            verdict "$label $check" 0 "no path"
            continue
        }
        set slack [get_property $path slack]
        verdict "$label $check" [expr {$slack >= 0}] \
            [format "%.1f ps at %s" $slack [get_full_name [get_property $path endpoint]]]
    }
}
finish
