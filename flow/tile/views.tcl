set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

read_db $build/final.odb
read_timing_views $corner
set ::clock_tree_built 1

# The model's constraints have no input drivers, which it would count into every arc; the top times its
# own drivers.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set name $::env(DESIGN)
write_timing_model -library_name ${name}_[string tolower $corner] $build/${name}_[string tolower $corner].lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$name.lef
}
