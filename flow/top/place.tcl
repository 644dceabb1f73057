set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
source $flow/common/scan.tcl
source $flow/common/spares.tcl
source $flow/top/settings.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $build/grid.odb
read_timing_views SS
read_liberty $::env(TILE_LIB_SS)
read_constraints $::env(SDC)
set_wire_values
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Settings of the layout tool's own (PLACE_HOOKS, from tools/), which the database keeps for the later
# stages.
foreach hook [expr {[info exists ::env(PLACE_HOOKS)] ? $::env(PLACE_HOOKS) : ""}] {
    source $hook
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set slvt_cells *_ASAP7_75t_SL
set_dont_use $barred_cells
set_dont_use $slvt_cells

# PORT BUFFERS
# Every port that switches gets a buffer. Each buffer joins the region at its port, which puts the
# front-end buffers in the south strip under their tile and those of the shared ports in the middle.
# The adapter buffers follow their output registers.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
buffer_ports
set boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend boxes [list $box [lindex [$region getGroups] 0]]
    }
}
set joined 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lassign [$bterm getFirstPinLocation] found x y
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $before [$inst getName]]} continue
        foreach entry $boxes {
            lassign $entry box group
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
}
puts "port buffers in regions: $joined"

# CLAMPS
# The clamps are the isolation cells that the power intent names. No step may resize, rename or remove
# them, nor buffer the tile output ahead of them.
set clamps 0
foreach inst [$block getInsts] {
    if {![string match {*clamp*.u_gate} [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr clamps
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[[$other getInst] isBlock] && [$other isOutputSignal]} { $net setDoNotTouch 1 }
        }
    }
}
puts "clamps kept: $clamps"

# GLOBAL PLACEMENT
# First by connections and timing alone, which puts the output stages and clamps in line with their
# pins. Regions in that run also pull cells outside them away from their pins, so they are taken off
# and put back by name: timing-driven placement rebuilds some buffers.
set regions {}
foreach region [$block getRegions] {
    set rects [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set names [lmap inst [[lindex [$region getGroups] 0] getInsts] { $inst getName }]
    lappend regions [list [$region getName] $rects $names]
}
proc drop_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] { odb::dbGroup_destroy $group }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}
drop_regions
global_placement -timing_driven -density $place_density

# Then the members of each region alone, into its boxes, with every other cell held where it is.
set members {}
foreach entry $regions {
    lassign $entry name rects names
    set region [odb::dbRegion_create $block $name]
    foreach rect $rects { odb::dbBox_create $region {*}$rect }
    set group [odb::dbGroup_create $region $name]
    foreach member $names {
        set inst [$block findInst $member]
        if {$inst eq "NULL"} continue
        $group addInst $inst
        dict set members $member 1
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [dict exists $members [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
}
global_placement -incremental -density $place_density
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# The regions have done their work: legalization and repair may use the whole core.
drop_regions

# SPARE CELLS
# A clock's spare flops take only what is left of the limits of its chains. The tiles are registers of
# rx_clk too and are left out.
set chain_count [dict create]
foreach {clock side} $top_chains {
    dict incr chain_count $clock
}
set room [dict create]
dict for {clock count} $chain_count {
    set flops [lmap inst [all_registers -clock $clock -cells -edge_triggered] {
        expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? [continue] : 1}
    }]
    dict set room $clock [expr {$count * $chain_limit - [llength $flops]}]
}
insert_spare_cells $spare_share $spare_bin $room

# SCAN CHAINS
# The top's own flops of rx_clk form two chains, one for each half of the die, since they are more than
# one chain's limit; those of mgmt_clk form one. Each runs in bands of 2 um snaking from the south edge
# up. No chain may end on the first stage of a synchronizer, so such a flop is moved off the end.
proc stitch_clock_chain {chain clock side} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set flops {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "name == CLK"] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {($side eq "west" && $x >= $middle) || ($side eq "east" && $x < $middle)} continue
        lappend flops [list $inst $x $y]
    }
    if {![llength $flops]} { error "no scan flops on $clock ($side)" }
    set band [ord::microns_to_dbu 2.0]
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set ordered {}
    set odd 0
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        if {$odd} { set sorted [lreverse $sorted] }
        lappend ordered {*}[lmap flop $sorted { lindex $flop 0 }]
        set odd [expr {!$odd}]
    }
    while {[string match *_sync.first* [[lindex $ordered end] getName]]} {
        set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }
    # The chain input had no load when the ports were buffered, so it gets its buffer here, at the port.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_${chain}_buffer"]
    [$buffer findITerm A] connect [port_net [$port getName]]
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm Y] connect $previous
    lassign [$port getFirstPinLocation] found x y
    $buffer setLocation $x [expr {min($y, [[$block getCoreArea] yMax] - [ord::microns_to_dbu 1.0])}]
    $buffer setPlacementStatus PLACED
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    set_scan_output "scan_out\[$chain\]" $previous
    return [llength $ordered]
}
# The top's chains take the last scan ports, after those of the tiles.
set scan_ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^scan_in\[\d+\]$}]]
set chain [expr {$scan_ports - [llength $top_chains] / 2}]
set lengths {}
foreach {clock side} $top_chains {
    lappend lengths [stitch_clock_chain $chain $clock $side]
    incr chain
}
puts "top scan chains: $lengths"

# The chain input buffers were made by hand, so they join the supply nets here.
global_connect
check_constraints

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

unset_dont_use $slvt_cells
estimate_parasitics -placement
repair_timing -setup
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
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set kinds [report_spare_cells $reports/spare_cells.txt]
set summary [open $reports/place_summary.txt w]
puts $summary [format "cells %d\nspare_cells %d\ncell_area_um2 %.1f\nslvt_cells %d\nslvt_pct %.1f\nwns_ps %.1f\ntns_ps %.1f\nscan_chains %s\nspare_kinds %s" \
    $cells [tcl::mathop::+ 0 {*}[dict values $kinds]] $area $slvt [expr {100.0 * $slvt / $cells}] \
    [sta::worst_slack -max] [sta::total_negative_slack -max] $lengths $kinds]
close $summary

write_db $build/placed.odb
write_def $build/placed.def
