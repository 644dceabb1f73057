set checks_dir [file dirname [file normalize [info script]]]
set flow [file dirname $checks_dir]
source $checks_dir/inputs.tcl
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
set_thread_count [setting THREADS 4]

read_db [input_file LAYOUT]
read_timing_views [choice CORNER {SS TT FF}]
read_liberty [input_file TILE_LIB]
read_spef [input_file SPEF]
set ::clock_tree_built 1
read_constraints [input_file SDC]
set_propagated_clock [all_clocks]

# One path to each endpoint, with the tiles as their timing views, as sign-off times the top.
set report [setting REPORT]
set endpoints [llength [sta::endpoints]]
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 2 > $report
puts [format "hold trace: %d endpoints, worst %.2f ps, report %s" $endpoints [sta::worst_slack -min] $report]
if {![file size $report]} { error "the hold report is empty" }
