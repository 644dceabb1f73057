set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# Each corner is written in a session of its own, with the tiles' view of that corner alone.
read_db $build/final.odb
read_timing_views $corner
read_liberty $::env(TILE_LIB)
set ::clock_tree_built 1

read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
check_constraints
read_spef $build/final.spef

set name $::env(DESIGN)
write_timing_model -library_name ${name}_[string tolower $corner] $build/${name}_[string tolower $corner].lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$name.lef
}
