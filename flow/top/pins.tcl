set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/top/settings.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# The tile pin that a port reaches through at most three cells (port buffer, clamp, output register),
# as {layer x edge}, or an empty list. Only point-to-point nets are followed, which leaves out clocks,
# enables and resets.
proc tile_pin_of {bterm} {
    set seen {}
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 3} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$inst isBlock]} { return [pin_place $iterm] }
                foreach other [$inst getITerms] {
                    if {$other ne $iterm && [$other getSigType] eq "SIGNAL"} { lappend next [$other getNet] }
                }
            }
        }
        set nets $next
    }
    return {}
}

proc pin_place {iterm} {
    global dbu
    set inst [$iterm getInst]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set shape [lindex [$mpin getGeometry] 0]
    lassign [$inst getLocation] x0 y0
    set x [expr {($x0 + ([$shape xMin] + [$shape xMax]) / 2) / double($dbu)}]
    set height [[$inst getMaster] getHeight]
    set edge [expr {[$shape yMin] < $height / 2 ? "south" : "north"}]
    return [list [[$shape getTechLayer] getName] $x $edge]
}

# LANE PORTS
# Each front-end and adapter port lies on its tile's edge of the die, in line with the tile pin that it
# reaches and on the same layer, so that its wire runs straight through the strip.
set middle_ports {}
set lane_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {![regexp {^(fe_data|fe_edge|fe_pi_code|ad_data)\[} $name]} {
        lappend middle_ports $name
        continue
    }
    set place [tile_pin_of $bterm]
    if {![llength $place]} { error "port $name reaches no tile pin" }
    lassign $place layer x edge
    set y [expr {$edge eq "south" ? 0 : $die_top}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr lane_ports
}
puts "lane ports: $lane_ports"

# MIDDLE PORTS
# The clock and the ILO code leave the middle of the south edge, where rx_clk climbs the middle
# channel. Everything else shares the middle of the north edge: adapter strobes, management, power,
# resets and test.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set south_ports [lsort -dictionary [lsearch -all -inline -regexp $middle_ports {^(rx_clk|fe_ilo_code)}]]
set north_ports {}
foreach prefix {ad_ mgmt_clk mg_req mg_rsp pwr_ rx_rst_n mgmt_rst_n scan_} {
    foreach name [lsort -dictionary $middle_ports] {
        if {[string match $prefix* $name] && $name ni $north_ports && $name ni $south_ports} {
            lappend north_ports $name
        }
    }
}
foreach name $middle_ports {
    if {$name ni $north_ports && $name ni $south_ports} { error "port $name has no place" }
}

# The grid's M7 straps run up to the core's edges, a row inside the die, so a pin on M7 beside a strap's
# end breaks the spacing rule there. Pins keep out of a column about each strap. The slots stand on the
# layer's tracks, since a pin placed between two is moved onto one, which could take it into a column.
set pin_layer [[ord::get_db_tech] findLayer $middle_pin_layer]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
set middle [expr {($track_origin + round(($middle * $dbu - $track_origin) / double($track_step)) * $track_step) / double($dbu)}]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_clearance [expr {$m7_width / 2 + $m7_pin_clearance}]
proc clear_of_straps {x} {
    global core_west m7_offset rail_pitch strap_clearance
    set phase [expr {fmod($x - $core_west - $m7_offset, $rail_pitch / 2)}]
    if {$phase < 0} { set phase [expr {$phase + $rail_pitch / 2}] }
    return [expr {$phase > $strap_clearance && $phase < $rail_pitch / 2 - $strap_clearance}]
}
proc place_row {names y} {
    global middle middle_pin_layer middle_pin_pitch
    set slots {}
    set span 0
    while {[llength $slots] < [llength $names]} {
        set slots {}
        incr span
        for {set i [expr {-$span}]} {$i <= $span} {incr i} {
            set x [expr {$middle + $i * $middle_pin_pitch}]
            if {[clear_of_straps $x]} { lappend slots $x }
        }
    }
    set first [expr {([llength $slots] - [llength $names]) / 2}]
    foreach name $names x [lrange $slots $first [expr {$first + [llength $names] - 1}]] {
        place_pin -pin_name $name -layer $middle_pin_layer -location [list $x $y] -force_to_die_boundary
    }
}
# rx_clk in the very middle, the code bits either side of it.
set codes [lsearch -all -inline $south_ports fe_ilo_code*]
set half [expr {[llength $codes] / 2}]
place_row [concat [lrange $codes 0 [expr {$half - 1}]] rx_clk [lrange $codes $half end]] 0
place_row $north_ports $die_top
puts "middle ports: [llength $south_ports] south, [llength $north_ports] north"

write_db $build/pins.odb
