set flow [file dirname [file normalize [info script]]]
source $flow/common/asap7.tcl
set level $::env(LEVEL)
source $::env(SETTINGS)
if {![info exists top_layer]} { set top_layer [expr {$level eq "tile" ? "M6" : "M9"}] }
if {![info exists chain_limit]} { set chain_limit 2000 }
if {![info exists top_supply_layer]} { set top_supply_layer [expr {$level eq "tile" ? $top_layer : "M9"}] }

read_cell_views
if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set failures 0
proc verdict {name pass detail} {
    puts [format "%s %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    if {!$pass} { incr ::failures }
}
proc um {value} { return [expr {$value / double($::dbu)}] }
proc layer_level {name} { return [[$::tech findLayer $name] getRoutingLevel] }

# CORE
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die [$block getDieArea]

# SETTINGS
# The flow's own settings against the floorplan targets of the plan.
if {$level eq "tile"} {
    verdict settings [expr {$utilization == 0.68 && $aspect_ratio == 1.6 && $top_layer eq "M6"
                            && [lindex [split $signal_layers -] end] eq "M6" && $tap_distance <= 30}] \
        "utilization $utilization, aspect ratio $aspect_ratio, layers $signal_layers up to $top_layer, taps every $tap_distance um"
}

# UTILIZATION AND OUTLINE
# Cells and taps over the core, as sign-off counts it; fill and decap stay out.
set cell_area 0
set instances {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst; continue }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    lappend instances $inst
}
if {$level eq "tile"} {
    set share [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
    verdict utilization [expr {abs($share - 100 * $utilization) <= 2.0}] \
        [format "%.1f%% of the core (target %.0f%% within 2 points)" $share [expr {100 * $utilization}]]
    set ratio [expr {$core_width / $core_height}]
    verdict aspect_ratio [expr {abs($ratio - $aspect_ratio) <= 0.02}] \
        [format "core %.2f x %.2f um, %.3f:1 (target %.1f:1)" $core_width $core_height $ratio $aspect_ratio]
}

# PIN SIDES
# Tile: each lane's front-end pins on the south edge before its column, its output word on the north
# edge above it, and every other pin on the north edge within the control span about its middle, the
# clock within a micron of the middle.
proc pin_box {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
                 [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}
if {$level eq "tile"} {
    set lanes [expr {[llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {fe_pi_code\[*}]] / 7}]
    set column [expr {$core_width / $lanes}]
    set left [um [$core xMin]]
    set south [um [$die yMin]]
    set north [um [$die yMax]]
    set middle [expr {[um [expr {[$die xMin] + [$die xMax]}]] / 2}]
    set misplaced {}
    set pins 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        lassign [pin_box $bterm] x y layer
        incr pins
        if {[regexp {^(fe_data|fe_edge|fe_pi_code|ad_data)\[(\d+)\]$} $name -> bus bit]} {
            set lane [expr {$bit / ($bus eq "fe_pi_code" ? 7 : 16)}]
            set edge [expr {$bus eq "ad_data" ? $north : $south}]
            set low [expr {$left + $lane * $column}]
            set good [expr {abs($y - $edge) < 0.5 && $x >= $low - 0.1 && $x <= $low + $column + 0.1}]
        } elseif {$name eq "rx_clk"} {
            set good [expr {abs($y - $north) < 0.5 && abs($x - $middle) <= 1.0}]
        } else {
            set good [expr {abs($y - $north) < 0.5 && abs($x - $middle) <= $control_span / 2 + 0.1}]
        }
        if {!$good} { lappend misplaced [format "%s at (%.2f, %.2f)" $name $x $y] }
    }
    verdict pin_sides [expr {![llength $misplaced]}] \
        "$pins pins, $lanes lane columns of [format %.2f $column] um; misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : {none}}]"
}

# LANE COLUMNS
# The cells of lane i, found by name, lie in its column; repair and legalization may push a few out.
if {$level eq "tile"} {
    set outside 0
    set named 0
    foreach inst $instances {
        if {![regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} continue
        incr named
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set low [expr {$left + $lane * $column}]
        if {$x < $low - 1.0 || $x > $low + $column + 1.0} { incr outside }
    }
    set share [expr {$named ? 100.0 * $outside / $named : 100.0}]
    verdict lane_columns [expr {$named > 0 && $share <= 2.0}] \
        [format "%d lane cells, %.2f%% more than 1 um outside their column (at most 2%%)" $named $share]
}

# ROUTING LAYERS
# No signal pin above the level's top layer, and no grid above its top supply layer. The supply pins
# of a tile are M6 straps that run across the whole tile.
set above {}
foreach bterm [$block getBTerms] {
    set limit [layer_level [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? $top_supply_layer : $top_layer}]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend above [$bterm getName] }
        }
    }
}
set limit [layer_level $top_supply_layer]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend above [$net getName] }
        }
    }
}
verdict routing_layers [expr {![llength $above]}] \
    "signals up to $top_layer, supplies up to $top_supply_layer; above them: [expr {[llength $above] ? [lsort -unique $above] : {nothing}}]"
if {$level eq "tile"} {
    set wrong {}
    set straps {}
    foreach name [list $supply_net $ground_net] {
        set bterm [$block findBTerm $name]
        set count 0
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M6"} { lappend wrong "$name on [[$box getTechLayer] getName]" }
                    if {[$box getDX] >= [$die dx] - 2 * $dbu} { incr count }
                }
            }
        }
        lappend straps "$name $count"
        if {$count < int($core_height / $strap_pitch) - 1} { lappend wrong "$name has $count straps" }
    }
    verdict supply_pins [expr {![llength $wrong]}] \
        "M6 straps across the tile: [join $straps {, }]; [expr {[llength $wrong] ? $wrong : {no other pin shapes}}]"
}

# TAPS
# Every cell centre lies within 30 um of a tap in its own row, which serves both of its wells.
set taps {}
foreach inst $instances {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend taps $y [expr {$x + [[$inst getMaster] getWidth] / 2}]
    }
}
set farthest 0.0
set untapped 0
foreach inst $instances {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set centre [expr {$x + [$master getWidth] / 2}]
    set nearest 1e12
    foreach row_y [list $y] {
        if {![dict exists $taps $row_y]} continue
        foreach tap [dict get $taps $row_y] {
            set nearest [expr {min($nearest, abs($tap - $centre))}]
        }
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {[um $nearest] > 30.0} { incr untapped }
}
verdict taps [expr {$untapped == 0 && [dict size $taps] > 0}] \
    [format "%d cells, the farthest %.1f um from a tap in its row, %d beyond 30 um" [llength $instances] [um $farthest] $untapped]

# SUPPLY CONNECTIONS
# Every power and ground pin of every cell is on a supply net, and the grid reaches every cell.
set open {}
foreach inst [concat $instances $macros] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_connections [expr {![llength $open]}] \
    "unconnected supply pins: [expr {[llength $open] ? "[llength $open], such as [lrange $open 0 4]" : {none}}]"
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set grid_error [catch {check_power_grid -net [$net getName]} message]
    verdict grid_[$net getName] [expr {!$grid_error}] [expr {$grid_error ? $message : "every cell reaches the grid"}]
}

# MACROS
# Top: the tiles stand unmirrored in one row along the south edge, with channels of at most 12 um.
if {$level eq "top"} {
    set tiles {}
    foreach inst $macros {
        if {[regexp {u_tile_(\d+)} [$inst getName] -> index]} { lappend tiles [list $index $inst] }
    }
    set tiles [lsort -integer -index 0 $tiles]
    set problems {}
    set channels {}
    set previous ""
    foreach entry $tiles {
        set inst [lindex $entry 1]
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0"} { lappend problems "[$inst getName] is [$inst getOrient]" }
        if {![$inst isFixed]} { lappend problems "[$inst getName] is not fixed" }
        if {[um [expr {[$box yMin] - [$core yMin]}]] > 8.0} { lappend problems "[$inst getName] is not on the south edge" }
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [$previous xMax]}]]
            lappend channels [format %.2f $gap]
            if {$gap < 0 || $gap > 12.0} { lappend problems "channel of [format %.2f $gap] um before [$inst getName]" }
            if {[$box yMin] != [$previous yMin]} { lappend problems "[$inst getName] is out of the row" }
        }
        set previous $box
    }
    verdict macros [expr {[llength $tiles] == 8 && ![llength $problems]}] \
        "[llength $tiles] tiles, channels $channels um; [expr {[llength $problems] ? $problems : {orientation, row and channels as planned}}]"

    # Every tile's pattern of whole pads of the bump map, rail by rail, as the row plan lays the sites.
    source $flow/common/row_plan.tcl
    set boxes [lmap entry $tiles {
        set box [[lindex $entry 1] getBBox]
        list [lindex $entry 0] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }]
    set pads [rail_pads_per_tile [bump_sites [um [$die xMax]] [um [$die yMax]] $boxes $bump_pitch $bump_pad $tile_rails]]
    set wanted [rails_wanted $tile_rails]
    set shortfall [rail_shortfall $pads $wanted]
    verdict bump_floor [expr {[llength $boxes] == 8 && $shortfall eq ""}] \
        "whole pads over tiles 0 to 7: [rail_table $pads] (each tile [join [lmap rail {VDD_RX VSS VDD} { format "%s %d" $rail [dict get $wanted $rail] }] {, }]); [expr {$shortfall eq "" ? "as planned" : $shortfall}]"
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through the SI pins of scan flops, by way of buffers and inverters
# only, to scan_out[i]. Every scan flop lies on exactly one chain, and no plain flop is left.
proc chain_step {net} {
    set seen {}
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend queue [$out getNet] }
                }
            }
        }
    }
    set scan_ports [lsearch -all -inline -glob $ports {scan_out*}]
    if {[llength $scan_ports]} { return [list port [lindex $scan_ports 0]] }
    if {[llength $ports]} { return [list port [lindex $ports 0]] }
    return {}
}
set scan_flops 0
set plain_flops 0
foreach inst $instances {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[regexp {^DFF} $master]} { incr plain_flops }
}
# The top's own chains follow those of the tiles, which the tiles' views carry.
if {$level eq "top"} {
    set first_top_chain [expr {[llength [lsearch -all -regexp [lmap b [$block getBTerms] {$b getName}] {^scan_in\[\d+\]$}]]
                               - [llength $top_chains] / 2}]
}
set lengths {}
set broken {}
set chained 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    if {$level eq "top" && $chain < $first_top_chain} continue
    set length 0
    set net [$bterm getNet]
    set end ""
    while {1} {
        set step [chain_step $net]
        if {![llength $step]} { lappend broken "chain $chain ends after $length flops"; break }
        lassign $step kind what
        if {$kind eq "port"} { set end $what; break }
        incr length
        set net [[$what findITerm QN] getNet]
        if {$length > 100000} { lappend broken "chain $chain loops"; break }
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends at $end" }
    lappend lengths $length
    incr chained $length
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set expected [expr {$level eq "tile" ? $scan_chains : [llength $lengths]}]
verdict scan_chains [expr {[llength $lengths] == $expected && $expected > 0 && ![llength $broken]
                           && $chained == $scan_flops && $plain_flops == 0 && $longest <= $chain_limit}] \
    "[llength $lengths] chains of $lengths flops (at most $chain_limit), $chained of $scan_flops scan flops on them, $plain_flops plain flops; [expr {[llength $broken] ? $broken : {every chain reaches its output}}]"

puts "$failures failed"
if {$failures} { exit 1 }
