set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
source $flow/common/repair.tcl
source $flow/top/settings.tcl
set build $::env(BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/routed.odb
read_corner_views
read_liberty -corner ss $::env(TILE_LIB_SS)
read_liberty -corner ff $::env(TILE_LIB_FF)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells
set_dont_use *_ASAP7_75t_SL

# EXTRACTED TIMING
# Hold is judged on the routed wires. The extraction reaches the timer only through a SPEF. The
# constraints are read after it, since the port budgets count from the register nearest the mean clock
# arrival, which must be found on the extracted wires as sign-off finds it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
eco_report before $reports

# HOLD REPAIR
# Every path is repaired to the routing margin, and those that enter or leave a tile's pins to the
# tile-pin margin: the tiles' timing views read those paths up to 13 ps better than flat timing does,
# while paths among the top's own cells read alike. The class margins are the layout tool's path
# margins (HOLD_HOOKS, from tools/), given the tiles' data pins; the hook also gives the repair's own
# options (hold_repair_options).
set tile_cells [lmap cell [get_cells *] { expr {[get_property $cell is_macro] ? $cell : [continue]} }]
set tile_inputs {}
set tile_outputs {}
foreach pin [get_pins -of_objects $tile_cells] {
    if {[sta::is_clock $pin]} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} { lappend tile_inputs $pin }
    if {$direction eq "output"} { lappend tile_outputs $pin }
}
puts "hold classes: [llength $tile_inputs] tile inputs, [llength $tile_outputs] tile outputs at $tile_pin_hold_margin ps, others at $routing_hold_margin ps"
set hold_repair_options {}
foreach hook [expr {[info exists ::env(HOLD_HOOKS)] ? $::env(HOLD_HOOKS) : ""}] {
    source $hook
}
global_route -start_incremental
set held [eco_lock]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $routing_hold_margin -setup_margin $eco_setup_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells
detailed_placement
eco_release $held
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
write_db $build/eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_after.spef
read_spef $build/eco_after.spef
eco_report after $reports
