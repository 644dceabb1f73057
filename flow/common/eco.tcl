set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
source $flow/common/repair.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/routed.odb
read_corner_views
if {[info exists ::env(TILE_LIB_SS)]} {
    read_liberty -corner ss $::env(TILE_LIB_SS)
    read_liberty -corner ff $::env(TILE_LIB_FF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $barred_cells
set_dont_use *_ASAP7_75t_SL

# EXTRACTED TIMING
# Hold is judged on the routed wires, which read up to 3 ps worse than the global route's estimate at
# FF. The extraction reaches the timer only through a SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef
eco_report before $reports

# HOLD REPAIR
global_route -start_incremental
set held [eco_lock]
set hold_margin $eco_hold_margin
repair_hold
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
