set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/tile/settings.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Port bits by name, as {bus index} for bus bits and {name -1} for single ports.
set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
        dict set ports $name [list $bus $index]
    } else {
        dict set ports $name [list $name -1]
    }
}
proc bits {bus first count} {
    set names {}
    for {set i $first} {$i < $first + $count} {incr i} { lappend names "$bus\[$i\]" }
    return $names
}

# KEPT PINS
# A release keeps the pins of the record that the settings name, each on its layer at its place and size, so
# that the top's ports, which stand in line with them, stay where they were. The record must name
# every signal pin of the tile and no other.
if {[info exists pin_record]} {
    set recorded {}
    set record [open $flow/tile/$pin_record]
    foreach line [split [read $record] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name layer x y width height
        if {![dict exists $ports $name]} { error "the pin record names $name, which the tile lacks" }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
            -force_to_die_boundary
        dict set recorded $name 1
    }
    close $record
    foreach name [dict keys $ports] {
        if {![dict exists $recorded $name]} { error "the pin record lacks $name" }
    }
    puts "pins placed from $pin_record: [dict size $recorded]"
} else {
    # LANE PINS
    # Each lane's front-end pins lie on the south edge in front of its column, and its output word on the
    # north edge above it. Columns come from the floorplan's lane regions.
    set placed {}
    foreach region [$block getRegions] {
        if {![regexp {^lane_(\d+)$} [$region getName] -> lane]} continue
        set box [lindex [$region getBoundaries] 0]
        set left [expr {[$box xMin] / double($dbu)}]
        set right [expr {[$box xMax] / double($dbu)}]
        set south [concat [bits fe_data [expr {16 * $lane}] 16] [bits fe_edge [expr {16 * $lane}] 16] \
                          [bits fe_pi_code [expr {7 * $lane}] 7]]
        set north [bits ad_data [expr {16 * $lane}] 16]
        set_io_pin_constraint -pin_names $south -region bottom:$left-$right
        set_io_pin_constraint -pin_names $north -region top:$left-$right
        lappend placed {*}$south {*}$north
    }

    # CONTROL PINS
    # The clock sits at the middle of the north edge; the other control pins share the middle span, above
    # the band that serves them.
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set top [expr {[$die yMax] / double($dbu)}]
    place_pin -pin_name rx_clk -layer M5 -location [list $middle $top] -force_to_die_boundary
    lappend placed rx_clk
    set control {}
    foreach name [dict keys $ports] {
        if {$name ni $placed} { lappend control $name }
    }
    set_io_pin_constraint -pin_names $control \
        -region top:[expr {$middle - $control_span / 2}]-[expr {$middle + $control_span / 2}]

    place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance 2
}
write_db $build/pins.odb
