set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/eco.odb
set block [ord::get_db_block]

# ROUTING CHECK
# Router markers left at the end of detailed routing, and signal nets with two or more pins but no wire.
set markers 0
set report [open $reports/route_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match {violation type:*} [string trim $line]]} { incr markers }
}
close $report
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "unrouted: [$net getName]"
    }
}

# FILL
# Decap first, then plain fillers in what is left, so that every row is filled.
filler_placement $fill_cells
global_connect
check_placement

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $build/final_pg.v

# PARASITICS
read_corner_views
if {[info exists ::env(TILE_LIB_SS)]} {
    read_liberty -corner ss $::env(TILE_LIB_SS)
    read_liberty -corner ff $::env(TILE_LIB_FF)
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# The constraints come after the parasitics, since the port budgets count from the register nearest the
# mean clock arrival on the extracted wires, as in sign-off.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# REPORTS
report_checks -path_delay max -group_path_count 5 -corner ss -fields {slew cap fanout} -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -corner ff -digits 1 > $reports/final_hold_ff.txt
report_checks -path_delay min -group_path_count 5 -corner ss -digits 1 > $reports/final_hold_ss.txt
report_design_area > $reports/final_area.txt
set summary [open $reports/final_summary.txt w]
foreach corner {ss ff} {
    puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
puts $summary [format "cells %d slvt_cells %d slvt_pct %.1f" {*}[slvt_share]]
set spares [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] {^spare_.+_x\d+_y\d+_\d+$}]
puts $summary "spare_cells [llength $spares]"
puts $summary "router_markers $markers unrouted_nets $unrouted"
close $summary
