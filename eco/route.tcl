set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/common/asap7.tcl
set build $::env(BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)
set layers [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : "M2-M4"}]
lassign [split $layers -] bottom_layer top_layer
set free_layers {}
for {set number [string range $bottom_layer 1 end]} {$number <= [string range $top_layer 1 end]} {incr number} {
    lappend free_layers M$number
}

read_cell_views
if {[info exists ::env(TILE_LEF)]} { read_lef $::env(TILE_LEF) }
read_def $build/trimmed.def
set block [ord::get_db_block]

set changed {}
set list [open $build/changed_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "changed net $name is not in the patched DEF" }
    dict set changed $name $net
}
close $list

set gained {}
set table [open $build/changed_pins.tsv]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name role instance pin
    if {$role ne "gained"} continue
    set iterm [[$block findInst $instance] findITerm $pin]
    if {![dict exists $gained $name] || $iterm ni [dict get $gained $name]} { dict lappend gained $name $iterm }
}
close $table

# HOLD EVERY OTHER NET
# Each routed net but the changed ones becomes special, its wires and vias special shapes, so that
# both routers take them as fixed obstructions and leave them where they are.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc hold_wiring {net {owner ""}} {
    global shape shapes
    if {$owner eq ""} { set owner $net }
    set wires {}
    set wire [$net getWire]
    set swire [odb::dbSWire_create $owner ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            set layer [$shape getTechLayer]
            odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            lappend wires [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::dbWire_destroy $wire
    return $wires
}

proc frozen_wiring {net free_layers} {
    global shape shapes
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $free_layers} { return 1 }
    }
    return 0
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    if {[$net getWire] eq "NULL"} continue
    hold_wiring $net
    $net setSpecial
    incr held
}
puts "held_nets $held"

# CHANGED NETS WITH WIRING LEFT
# A net whose kept wiring lies wholly on the free layers is routed again whole. That gives the router
# the most room, and frees the tracks over pins that left it, which may be their only access. Wiring
# on other layers must stay: a net with such wiring that took no new pins is held like the others,
# and one that did is routed from its new pins to a tap, a pin of the scratch session drawn over one
# of its kept wires on the free layers near them. The rest of its wiring and its old pins move to a
# scratch net of their own and are held, so that none of it is routed again.
proc place_tap {name bterm choice} {
    global branches taps
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    lassign [lindex [dict get $branches $name] $choice] distance layer x1 y1 x2 y2
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    dict set taps $name [list [$layer getName] $x1 $y1 $x2 $y2 $bterm $choice]
    puts [format "tap %s choice %d distance_um %.2f" $name $choice \
        [expr {double($distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

set branches {}
set aliases {}
set taps {}
foreach {name net} $changed {
    if {[$net getWire] eq "NULL"} continue
    if {![frozen_wiring $net $free_layers]} {
        odb::dbWire_destroy [$net getWire]
        continue
    }
    set new_pins [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
    if {![llength $new_pins]} {
        hold_wiring $net
        $net setSpecial
        continue
    }
    set x 0
    set y 0
    foreach iterm $new_pins {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $new_pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $new_pins]}]
    }

    # The tap is a wire of at least four tracks, so that the router finds room to reach it.
    set held_net [odb::dbNet_create $block scratch_held_[dict size $branches]]
    dict set aliases [$held_net getName] $name
    foreach iterm [$net getITerms] {
        if {$iterm ni $new_pins} {
            $iterm disconnect
            $iterm connect $held_net
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $held_net
    }
    set candidates {}
    foreach candidate [hold_wiring $net $held_net] {
        lassign $candidate layer x1 y1 x2 y2
        if {[$layer getName] ni $free_layers || max($x2 - $x1, $y2 - $y1) < 4 * [$layer getPitch]} continue
        lappend candidates [list [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}] {*}$candidate]
    }
    $held_net setSpecial
    if {![llength $candidates]} { error "net $name has no kept wire on $layers to join its new pins to" }
    set bterm [odb::dbBTerm_create $net scratch_tap_[dict size $branches]]
    $bterm setIoType INOUT
    dict set branches $name [lsort -integer -index 0 $candidates]
    place_tap $name $bterm 0
}


# ROUTE THE CHANGED NETS
set_routing_layers -signal $layers -clock $layers
global_route -congestion_report_file $reports/eco_congestion.rpt

# A marker between a tapped net and its held scratch net is between one net's wires once they are
# spliced, and so is one at a tap's end, which is a wire end only in the scratch session: both are
# left out of the count here. The spliced layout is checked again at the end. A call that ends with
# other markers goes on from its wires in the next one.
proc count_markers {file aliases taps dbu} {
    set markers 0
    set tapped {}
    if {![file exists $file]} { return {0 {}} }
    set report [open $file]
    while {[gets $report line] >= 0} {
        set line [string trim $line]
        if {[string match {srcs:*} $line]} {
            set nets {}
            foreach source [lrange $line 1 end] {
                set name [expr {[string match net:* $source] ? [string range $source 4 end] : $source}]
                if {[dict exists $aliases $name]} { set name [dict get $aliases $name] }
                if {$name ni $nets} { lappend nets $name }
            }
            continue
        }
        if {![string match {bbox =*} $line]} continue
        if {[llength $nets] == 1} continue
        regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer
        set at_tap 0
        foreach name $nets {
            if {![dict exists $taps $name]} continue
            lassign [dict get $taps $name] tap_layer u1 v1 u2 v2
            if {$tap_layer eq $layer && $x1 * $dbu <= $u2 && $x2 * $dbu >= $u1 && $y1 * $dbu <= $v2 && $y2 * $dbu >= $v1} {
                set at_tap 1
            }
        }
        if {$at_tap} continue
        incr markers
        foreach name $nets {
            if {[dict exists $taps $name] && $name ni $tapped} { lappend tapped $name }
        }
    }
    close $report
    return [list $markers $tapped]
}

# A tapped net that is left in a marker takes the next kept wire as its tap, and every changed net is
# routed again.
set calls 0
set markers -1
while {$markers != 0 && $calls < 4} {
    incr calls
    if {$calls > 1 && [llength $tapped]} {
        foreach name $tapped {
            lassign [dict get $taps $name] layer x1 y1 x2 y2 bterm choice
            if {$choice + 1 < [llength [dict get $branches $name]]} { place_tap $name $bterm [expr {$choice + 1}] }
        }
        foreach {name net} $changed {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -congestion_report_file $reports/eco_congestion.rpt
    }
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $reports/eco_route_drc.rpt -verbose 1
    lassign [count_markers $reports/eco_route_drc.rpt $aliases $taps [$block getDbUnitsPerMicron]] markers tapped
    puts "detailed route call $calls: router_markers $markers"
}

set tap_list [open $build/branch_nets.txt w]
foreach name [dict keys $branches] { puts $tap_list $name }
close $tap_list

# CHECK
set routed 0
set unrouted 0
foreach {name net} $changed {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts "unrouted: $name"
        incr unrouted
    } else {
        incr routed
    }
}
puts "router_markers $markers routed_nets $routed unrouted_nets $unrouted"
set summary [open $reports/eco_route_summary.txt w]
puts $summary "held_nets $held changed_nets [dict size $changed] routed_nets $routed"
puts $summary "router_markers $markers unrouted_nets $unrouted detailed_route_calls $calls"
close $summary
if {$markers || $unrouted} { error "the changed nets did not route clean" }

write_def $build/scratch.def
