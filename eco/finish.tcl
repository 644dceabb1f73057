set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_cell_views
if {[info exists ::env(TILE_LEF)]} { read_lef $::env(TILE_LEF) }
read_def $build/spliced.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_corner_views
if {[info exists ::env(TILE_LIB_SS)]} {
    read_liberty -corner ss $::env(TILE_LIB_SS)
    read_liberty -corner ff $::env(TILE_LIB_FF)
}

# The layers' resistance and capacitance, which the main flow's databases hold from the kit's wire
# values and a DEF read from LEF lacks. Extraction would guess the resistance from the widths.
set_wire_values

set flags [open $build/dont_touch.txt]
while {[gets $flags line] >= 0} {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} { error "dont_touch $kind $name is not in the spliced DEF" }
    $object setDoNotTouch 1
}
close $flags

set changed {}
set list [open $build/changed_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "changed net $name is not in the spliced DEF" }
    dict set changed $name $net
}
close $list

# CONNECTIVITY OF THE CHANGED NETS
# Each pin, wire and via of a net is a node with its boxes by layer; nodes whose boxes overlap or
# touch on a layer are joined. A net is open if its pins end up in more than one group.
proc find {parent node} {
    while {[dict get $parent $node] != $node} { set node [dict get $parent $node] }
    return $node
}

proc net_groups {net} {
    set boxes {}
    set node 0
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list $node [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        incr node
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list $node [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        incr node
    }
    set pins $node
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set bbox [$via getBBox]
                set dx [expr {[$shape xMin] - [$bbox xMin]}]
                set dy [expr {[$shape yMin] - [$bbox yMin]}]
                foreach box [$via getBoxes] {
                    lappend boxes [list $node [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] \
                        [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                }
            } else {
                lappend boxes [list $node [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]]
            }
            incr node
        }
    }
    set parent {}
    for {set i 0} {$i < $node} {incr i} { dict set parent $i $i }
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] a layer x1 y1 x2 y2
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $boxes $j] b other u1 v1 u2 v2
            if {$layer ne $other || $u1 > $x2 || $u2 < $x1 || $v1 > $y2 || $v2 < $y1} continue
            set root_a [find $parent $a]
            set root_b [find $parent $b]
            if {$root_a != $root_b} { dict set parent $root_a $root_b }
        }
    }
    set pin_groups {}
    set all_groups {}
    for {set i 0} {$i < $node} {incr i} {
        set root [find $parent $i]
        dict set all_groups $root 1
        if {$i < $pins} { dict set pin_groups $root 1 }
    }
    return [list $pins [dict size $pin_groups] [expr {[dict size $all_groups] - [dict size $pin_groups]}]]
}

set open_nets 0
set dangling 0
set extent {}
foreach {name net} $changed {
    lassign [net_groups $net] pins groups floating
    puts "net $name pins $pins pin_groups $groups floating_pieces $floating"
    if {$pins > 1 && $groups > 1} { incr open_nets }
    incr dangling $floating
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$extent eq ""} {
        set extent $corners
    } else {
        lassign $extent x1 y1 x2 y2
        set extent [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
}

# DESIGN RULES AROUND THE CHANGED NETS
# The router's own check, on every shape within 2 um of the changed wiring, held nets included. Its
# box is in database units.
set drc_markers 0
if {$extent ne ""} {
    lassign $extent x1 y1 x2 y2
    set margin [expr {2 * $dbu}]
    set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    puts "drc_box $area"
    drt::check_drc -box $area -output_file $reports/eco_drc.rpt
    if {[file exists $reports/eco_drc.rpt]} {
        set report [open $reports/eco_drc.rpt]
        while {[gets $report line] >= 0} {
            if {[string match {violation type:*} [string trim $line]]} { incr drc_markers }
        }
        close $report
    }
}

set antenna_violations 0
foreach {name net} $changed {
    if {[$net getWire] eq "NULL"} continue
    check_antennas -net $name
    incr antenna_violations [ant::antenna_violation_count]
}
puts "open_nets $open_nets floating_pieces $dangling drc_markers $drc_markers antenna_violations $antenna_violations"
if {$open_nets || $dangling || $drc_markers || $antenna_violations} {
    error "the changed nets are open, dangling, break a rule or an antenna limit"
}

# OUTPUTS
write_db $build/final.odb
write_def $build/final.def

# PARASITICS
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# REPORTS
report_checks -path_delay max -group_path_count 5 -corner ss -fields {slew cap fanout} -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -corner ff -digits 1 > $reports/final_hold_ff.txt
report_checks -path_delay min -group_path_count 5 -corner ss -digits 1 > $reports/final_hold_ss.txt
report_design_area > $reports/final_area.txt

# Worst paths through each changed net, both checks at both corners.
set paths [open $reports/eco_paths.txt w]
foreach {name net} $changed {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
    if {![llength $pins]} continue
    foreach {check corner} {max ss min ff min ss} {
        with_output_to_variable text {
            report_checks -path_delay $check -corner $corner -through $pins -format end
        }
        puts $paths "net $name $check $corner"
        puts $paths $text
    }
}
close $paths

set route_summary [open $reports/eco_route_summary.txt]
set route_lines [string trim [read $route_summary]]
close $route_summary
set summary [open $reports/final_summary.txt w]
foreach corner {ss ff} {
    puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
puts $summary [format "cells %d slvt_cells %d slvt_pct %.1f" {*}[slvt_share]]
set spares [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] {^spare_.+_x\d+_y\d+_\d+$}]
puts $summary "spare_cells [llength $spares]"
puts $summary $route_lines
puts $summary "open_nets $open_nets floating_pieces $dangling drc_markers $drc_markers antenna_violations $antenna_violations"
close $summary
