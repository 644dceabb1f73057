set flow [file dirname [file dirname [file normalize [info script]]]]
set root [file dirname $flow]
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
source $flow/checks/inputs.tcl
set_thread_count [expr {min([setting THREADS 4], 4)}]

# INPUTS
set corner [choice CORNER {SS FF}]
set mode [choice MODE {func tiles_off shift}]
set sdc [setting SDC $root/constraints/rxpt_top_$mode.sdc]
set parasitics [choice PARASITICS {extracted estimated} extracted]
set clocks [choice CLOCKS {propagated ideal} propagated]
set tile_netlist [input_file TILE_NETLIST]
set top_netlist [input_file TOP_NETLIST]
set tile_spef [input_file TILE_SPEF]
set top_spef [input_file TOP_SPEF]
if {![file readable $sdc]} { error "no constraints for mode $mode ($sdc)" }

# DESIGN
# The tiles link to the tile's netlist rather than to its timing model, and the hierarchy stays, so
# that each tile's parasitics can be read under its instance.
read_cell_views
read_timing_views $corner
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier rxpt_top

# Settings of the timer that runs the check, kept with the tools.
foreach hook [optional TIMER_HOOKS] { source $hook }

set tiles [get_cells -quiet {u_tile_?}]
set tile_names [lsort -dictionary [lmap tile $tiles { get_full_name $tile }]]
if {$tile_names ne {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}} {
    error "expected tile instances u_tile_0 to u_tile_7, found: [lrange $tile_names 0 9]"
}
# Each copy links to a module of its own (rxpt_tile, rxpt_tile_u_tile_1 and so on).
foreach tile $tiles {
    if {![string match rxpt_tile* [get_property $tile ref_name]] || ![get_property $tile is_hierarchical]} {
        error "[get_full_name $tile] does not resolve to the tile netlist (rxpt_tile)"
    }
}

# PARASITICS
read_spef $top_spef
foreach name $tile_names {
    read_spef -path $name $tile_spef
}

# CONSTRAINTS
# The constraint file counts port budgets from the mean clock arrival once the tree is built.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_constraints $sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05

puts "rxpt_top flat, mode $mode, corner $corner"
puts "  netlists: $tile_netlist (8 tiles), $top_netlist"
if {$parasitics eq "estimated"} {
    puts "  parasitics: ESTIMATED from placement, not extracted ($tile_spef, $top_spef)"
} else {
    puts "  parasitics: $tile_spef, $top_spef"
}
puts "  clocks $clocks, derate 0.95 early and 1.05 late, constraints $sdc"

# A driver whose net has loads but no parasitics means that a file does not match its netlist. Outputs
# that drive nothing, such as unused adder carries, have no net to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend unannotated $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
    }
}
verdict parasitics [expr {![llength $unannotated]}] \
    [string trim "[llength $unannotated] drivers with loads lack parasitics [lrange $unannotated 0 4]"]
