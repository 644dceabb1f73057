set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
source $flow/common/repair.tcl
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
repair_setup
repair_hold
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage cts $reports

write_db $build/cts.odb
