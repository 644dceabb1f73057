set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
source $flow/common/scan.tcl
source $flow/common/spares.tcl
source $flow/tile/settings.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $build/grid.odb
read_timing_views SS
read_constraints $::env(SDC)
set_wire_values
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# SLVT stays barred until timing repair shows that a path needs it.
set slvt_cells *_ASAP7_75t_SL
set_dont_use $barred_cells
set_dont_use $slvt_cells

# PORT BUFFERS
# Every port but the clock meets one buffer, so that the top sees the same load and drive on each pin.
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# The lane regions have done their work: legalization and repair may use the whole core.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# SPARE CELLS
# The location stitching below puts the spare flops on the chains, so their room is that of all chains.
set flop_count [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
insert_spare_cells $spare_share $spare_bin [dict create rx_clk [expr {$scan_chains * $chain_limit - $flop_count}]]

# SCAN CHAINS
# One chain for each equal share of the core's width, stitched by location.
set core [$block getCoreArea]
set step [expr {([$core xMax] - [$core xMin]) / double($scan_chains)}]
set ranges {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend ranges [list [expr {[$core xMin] + $chain * $step}] [expr {[$core xMin] + ($chain + 1) * $step}]]
}
set lengths [stitch_scan_chains $ranges scan_in scan_out]
puts "scan chains: $lengths"
check_constraints

# Hold repair would turn an output's buffer into a delay cell, whose slow edge then runs through the
# top's clamp and wire (scan_out of a far tile missed setup by 10 ps read flat). The output buffers and
# their port nets are left alone, so hold is padded ahead of them.
set kept_outputs 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            $net setDoNotTouch 1
            incr kept_outputs
        }
    }
}
puts "output buffers kept: $kept_outputs"

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# LVT cells alone first, then SLVT only if ends still miss.
estimate_parasitics -placement
repair_timing -setup
if {[sta::worst_slack -max] < 0} {
    unset_dont_use $slvt_cells
    repair_timing -setup
}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_tns > $reports/place_tns.txt
report_wns > $reports/place_wns.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_design_area > $reports/place_area.txt

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
set kinds [report_spare_cells $reports/spare_cells.txt]
set summary [open $reports/place_summary.txt w]
puts $summary [format "cells %d\nspare_cells %d\nslvt_cells %d\nslvt_pct %.1f\nwns_ps %.1f\ntns_ps %.1f\nscan_chains %s\nspare_kinds %s" \
    $cells [tcl::mathop::+ 0 {*}[dict values $kinds]] $slvt $share [sta::worst_slack -max] [sta::total_negative_slack -max] \
    $lengths $kinds]
close $summary

write_db $build/placed.odb
write_def $build/placed.def
