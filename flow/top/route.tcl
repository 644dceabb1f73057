set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
source $flow/common/repair.tcl
source $flow/top/settings.tcl
set build $::env(BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/cts.odb
read_corner_views
read_liberty -corner ss $::env(TILE_LIB_SS)
read_liberty -corner ff $::env(TILE_LIB_FF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_clock_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set slvt_cells *_ASAP7_75t_SL
set_dont_use $barred_cells
set_dont_use $slvt_cells

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt

# Repair on global-route parasitics, of the electrical limits and setup, with the repair's own settings
# from the tools (REPAIR_HOOKS). Hold is repaired once, on the extracted wires (flow/top/eco.tcl).
estimate_parasitics -global_routing
foreach hook [expr {[info exists ::env(REPAIR_HOOKS)] ? $::env(REPAIR_HOOKS) : ""}] {
    source $hook
}
# scan_mode is held at 0 by case analysis, so the timer gives its nets no slew, while sign-off's
# electrical check reads them: their slews are repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_setup

# The tiles_off mode only adds case analysis to these constraints and is not repaired on its own.
# Its clamps make the sums' operands constant, and a timer that takes equal constant registers as
# one signal read the quad sums up to 57 ps slower, which circuit simulation does not show.

detailed_placement
check_placement
global_route -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
set summary [open $reports/groute_summary.txt w]
foreach corner {ss ff} {
    puts $summary [format "%s setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
close $summary

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
write_db $build/routed.odb
