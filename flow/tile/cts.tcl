set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
source $flow/tile/settings.tcl
set build $::env(BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/placed.odb
read_corner_views
read_constraints $::env(SDC)
set_wire_values
set_clock_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set slvt_cells *_ASAP7_75t_SL
set_dont_use $barred_cells
set_dont_use $slvt_cells

# CLOCK TREE
# One tree from the pin at the middle of the north edge. The lane clock gates are balanced against the
# ungated flops, and the skew bound keeps the builder from spending skew on data paths.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_skew_limit -apply_ndr root_only
set_propagated_clock [all_clocks]

# Port budgets count from the registers' mean clock arrival, which the tree has now fixed.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
check_constraints

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[sta::worst_slack -max] < $setup_margin} {
    unset_dont_use $slvt_cells
    repair_timing -setup -setup_margin $setup_margin
}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
foreach corner {ss ff} {
    report_clock_skew -corner $corner > $reports/cts_skew_$corner.txt
    report_clock_latency -corner $corner > $reports/cts_latency_$corner.txt
}
report_checks -path_delay max -group_path_count 5 -corner ss -fields {slew cap fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -corner ff -digits 1 > $reports/cts_hold_ff.txt
report_checks -path_delay min -group_path_count 5 -corner ss -digits 1 > $reports/cts_hold_ss.txt
report_design_area > $reports/cts_area.txt
set summary [open $reports/cts_summary.txt w]
foreach corner {ss ff} {
    puts $summary [format "%s setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
puts $summary [format "cells %d slvt_cells %d slvt_pct %.1f" {*}[slvt_share]]
close $summary

write_db $build/cts.odb
