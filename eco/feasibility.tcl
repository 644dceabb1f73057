set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
source $flow/checks/inputs.tcl
source [setting SETTINGS]
set build [setting BUILD]
set patch_file [input_file PATCH]
set spare_file [input_file SPARES]
set out_file [setting OUT]
set reach [number REACH 20]
set_thread_count [setting THREADS]

# DATABASE, CORNERS AND PARASITICS
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_corner_views
if {[optional TILE_LIB_SS] ne ""} {
    read_liberty -corner ss [input_file TILE_LIB_SS]
    read_liberty -corner ff [input_file TILE_LIB_FF]
}
set ::clock_tree_built 1
read_constraints [setting SDC]
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set report [open $out_file w]
proc say {args} { puts $::report [join $args \t] }
proc um {value} { return [format %.1f [expr {$value / double($::dbu)}]] }
proc ps {value} { return [expr {$value eq "-" ? "-" : [format %.1f $value]}] }

# PATCH LIST
set rows {}
set channel [open $patch_file]
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 4} { error "$patch_file: not four fields: $line" }
    lappend rows $fields
}
close $channel

# Nets of the 2.0 database that the patch joins. Tie nets and the patch's own nets are not timed.
set joined {}
set moved {}
set used {}
foreach row $rows {
    lassign $row inst_name pin old new
    if {[$block findInst $inst_name] eq "NULL"} { error "no instance $inst_name" }
    if {[regexp {^spare_} $inst_name]} {
        if {$inst_name ni $used} { lappend used $inst_name }
    } else {
        lappend moved "$inst_name/$pin"
    }
    foreach name [list $old $new] {
        if {$name eq "-" || [regexp {^spare_tie_.*_low$} $name] || [regexp {^eco_} $name]} continue
        if {[$block findNet $name] eq "NULL"} { error "no net $name" }
        if {$name ni $joined} { lappend joined $name }
    }
}

# SPARE VIEW
set spares [dict create]
set channel [open $spare_file]
while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#" || [string match instance\t* $line]} continue
    lassign [split $line \t] name kind cell x y centre_x centre_y
    dict set spares $name [list $kind [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]]
}
close $channel

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc net_places {net} {
    set places {}
    foreach iterm [$net getITerms] { lappend places [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[pin_place $iterm]] }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        lappend places [list [$bterm getName] $x $y]
    }
    return $places
}

proc nearest_place {places x y} {
    set best {}
    foreach place $places {
        lassign $place name px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $name $distance $px $py] }
    }
    return $best
}

# Worst path through a pin at a corner: slack, arrival at the pin and the path.
proc through {pin_name limit corner} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { set pin [get_ports $pin_name] }
    set path [find_timing_paths -through $pin -path_delay $limit -corner $corner]
    if {$path eq ""} { return [list - - {}] }
    set arrival -
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} { set arrival [get_property $point arrival] }
    }
    return [list [get_property $path slack] $arrival $path]
}

proc driver_pin {net_name} {
    set net [$::block findNet $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    return ""
}

# EXTRACTED TIMING AT THE JOIN PINS
# Setup at SS and hold at FF from the 2.0 database and its SPEF, at every pin the patch moves and at
# the driver of every net it joins.
say "# extracted" pin role ss_setup_slack ss_arrival ff_hold_slack ff_arrival
set points {}
foreach pin $moved { lappend points $pin moved }
foreach net_name $joined {
    set driver [driver_pin $net_name]
    if {$driver ne ""} { lappend points $driver "driver of $net_name" }
}

# A moved pin inside logic is timed at the register its worst setup path ends on, too.
set timed [lmap pin $moved { get_full_name [get_pins $pin] }]
foreach pin $moved {
    set path [lindex [through $pin max ss] 2]
    if {$path eq ""} continue
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$endpoint in $timed} continue
    lappend timed $endpoint
    lappend points [string map {[ \\[ ] \\]} $endpoint] "endpoint after $pin"
}
set extracted [dict create]
foreach {pin role} $points {
    lassign [through $pin max ss] setup setup_arrival
    lassign [through $pin min ff] hold hold_arrival
    dict set extracted $pin [list $setup $hold]
    say extracted $pin $role [ps $setup] [ps $setup_arrival] [ps $hold] [ps $hold_arrival]
}

# SPARES IN REACH
# For every used spare, the place it joins (the nearest pin of a net it takes from the 2.0 database,
# or the pin it drives after the patch), the chosen spare's distance, and the spares of its kind by
# distance from that place.
set anchors [dict create]
foreach row $rows {
    lassign $row inst_name pin old new
    if {![regexp {^spare_} $inst_name]} continue
    lassign [dict get $spares $inst_name] kind x y
    foreach name [list $old $new] {
        if {$name eq "-" || [regexp {^spare_tie_.*_low$} $name] || [regexp {^eco_} $name]} continue
        set near [nearest_place [net_places [$block findNet $name]] $x $y]
        if {![dict exists $anchors $inst_name] || [lindex $near 1] < [lindex [dict get $anchors $inst_name] 1]} {
            dict set anchors $inst_name $near
        }
    }
}
foreach row $rows {
    lassign $row inst_name pin old new
    if {[regexp {^spare_} $inst_name]} continue
    foreach row2 $rows {
        lassign $row2 spare pin2 old2 new2
        if {[regexp {^spare_} $spare] && $new2 eq $new && $old2 eq "-"} {
            lassign [dict get $spares $spare] kind x y
            set iterm [[$block findInst $inst_name] findITerm $pin]
            lassign [pin_place $iterm] px py
            dict set anchors $spare [list $inst_name/$pin [expr {abs($px - $x) + abs($py - $y)}] $px $py]
        }
    }
}
# A spare that joins only nets of the patch (a repeater) is placed against the spare that drives it.
foreach row $rows {
    lassign $row inst_name pin old new
    if {![regexp {^spare_} $inst_name] || [dict exists $anchors $inst_name] || $old eq "-"} continue
    foreach row2 $rows {
        lassign $row2 driver pin2 old2 new2
        if {$old2 eq "-" && $new2 eq $new} {
            lassign [dict get $spares $inst_name] kind x y
            lassign [dict get $spares $driver] driver_kind dx dy
            dict set anchors $inst_name [list $driver/$pin2 [expr {abs($dx - $x) + abs($dy - $y)}] $dx $dy]
        }
    }
}
say "# reach" spare kind join_pin distance_um rank_of_kind kind_within_reach nearest_three
set kinds_used [dict create]
foreach name $used {
    lassign [dict get $spares $name] kind x y
    dict incr kinds_used $kind
    lassign [dict get $anchors $name] anchor distance ax ay
    set ranked {}
    dict for {other value} $spares {
        lassign $value other_kind ox oy
        if {$other_kind ne $kind} continue
        lappend ranked [list $other [expr {abs($ox - $ax) + abs($oy - $ay)}]]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set rank [expr {[lsearch -index 0 $ranked $name] + 1}]
    set within 0
    foreach item $ranked {
        if {[lindex $item 1] <= $reach * $dbu} { incr within }
    }
    set nearest [join [lmap item [lrange $ranked 0 2] { format "%s %s" [lindex $item 0] [um [lindex $item 1]] }] ", "]
    say reach $name $kind $anchor [um $distance] $rank $within $nearest
}
dict for {kind count} $kinds_used { say used $kind $count }

# WIRE ESTIMATES
# Wires are estimated from the placement at the kit's per-length values, horizontal and vertical
# layers averaged apart. The clock keeps the flow's M5 values, so that both estimates see one clock.
proc layer_values {layers} {
    set values [dict create]
    set channel [open $::platform/setRC.tcl]
    while {[gets $channel line] >= 0} {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            dict set values $layer [list $resistance $capacitance]
        }
    }
    close $channel
    set sums {HORIZONTAL {0 0 0} VERTICAL {0 0 0}}
    foreach layer $layers {
        set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
        lassign [dict get $sums $direction] resistance capacitance count
        lassign [dict get $values $layer] r c
        dict set sums $direction [list [expr {$resistance + $r}] [expr {$capacitance + $c}] [incr count]]
    }
    set result {}
    foreach direction {HORIZONTAL VERTICAL} {
        lassign [dict get $sums $direction] resistance capacitance count
        lappend result [expr {$resistance / $count}] [expr {$capacitance / $count}]
    }
    return $result
}

proc estimate {layers} {
    lassign [layer_values $layers] h_resistance h_capacitance v_resistance v_capacitance
    set_wire_values
    set_clock_wire_values
    set_wire_rc -signal -h_resistance $h_resistance -h_capacitance $h_capacitance \
        -v_resistance $v_resistance -v_capacitance $v_capacitance
    estimate_parasitics -placement
}

proc estimated_slacks {} {
    set slacks [dict create]
    foreach {pin role} $::points {
        dict set slacks $pin [list [lindex [through $pin max ss] 0] [lindex [through $pin min ff] 0]]
    }
    return $slacks
}

set layer_sets [dict create M2-M4 {M2 M3 M4} M5-M6 {M5 M6}]
set before [dict create]
dict for {name layers} $layer_sets {
    lassign [layer_values $layers] hr hc vr vc
    say "# wire $name" [format "horizontal %.4f kohm/um %.4f fF/um, vertical %.4f kohm/um %.4f fF/um" $hr $hc $vr $vc]
    estimate $layers
    dict set before $name [estimated_slacks]
}

# PATCH IN MEMORY
# The spares are dont_touch in the database; the mark is lifted in this session only, which writes
# no database.
foreach row $rows {
    lassign $row inst_name pin old new
    set inst [$block findInst $inst_name]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $inst_name/$pin" }
    set current [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
    if {$current ne $old} { error "$inst_name/$pin is on $current, not $old" }
    set net [$block findNet $new]
    if {$net eq "NULL"} {
        if {![regexp {^eco_} $new]} { error "no net $new" }
        set net [odb::dbNet_create $block $new]
    }
    foreach touched [list [$iterm getNet] $net] {
        if {$touched ne "NULL"} { $touched setDoNotTouch 0 }
    }
    if {$current ne "-"} { $iterm disconnect }
    $iterm connect $net
}

# Longest wire each net of the patch gets: for its own nets the farthest load from the driver, for a
# net of the 2.0 database the farthest new pin from the nearest pin it had.
set patch_nets {}
foreach row $rows {
    foreach name [lrange $row 2 3] {
        if {$name ne "-" && ![regexp {^spare_tie_.*_low$} $name] && $name ni $patch_nets} { lappend patch_nets $name }
    }
}
say "# wire" net pins longest_um from to
foreach name $patch_nets {
    set places [net_places [$block findNet $name]]
    if {[regexp {^eco_} $name]} {
        set driver [driver_pin $name]
        set origin [lsearch -inline -index 0 $places $driver]
        set targets [lsearch -all -inline -index 0 -not $places $driver]
        set old_places [list $origin]
    } else {
        set new_pins {}
        foreach row $rows {
            lassign $row inst_name pin old new
            if {$new eq $name} { lappend new_pins $inst_name/$pin }
        }
        set targets {}
        set old_places {}
        foreach place $places {
            if {[lindex $place 0] in $new_pins} { lappend targets $place } else { lappend old_places $place }
        }
    }
    set longest 0
    set ends {- -}
    foreach target $targets {
        lassign $target target_name tx ty
        lassign [nearest_place $old_places $tx $ty] from distance
        if {$distance > $longest} { set longest $distance; set ends [list $from $target_name] }
    }
    say wire $name [llength $places] [um $longest] {*}$ends
}

# ESTIMATED TIMING AFTER THE PATCH
# The change between the two estimates is added to the extracted slack.
say "# predicted" pin layers extracted_setup est_setup_before est_setup_after predicted_setup \
    extracted_hold est_hold_before est_hold_after predicted_hold
dict for {name layers} $layer_sets {
    estimate $layers
    set after [estimated_slacks]
    foreach {pin role} $points {
        lassign [dict get $extracted $pin] setup hold
        lassign [dict get $before $name $pin] setup_before hold_before
        lassign [dict get $after $pin] setup_after hold_after
        set predicted_setup [expr {$setup eq "-" || $setup_after eq "-" ? "-" : $setup + $setup_after - $setup_before}]
        set predicted_hold [expr {$hold eq "-" || $hold_after eq "-" ? "-" : $hold + $hold_after - $hold_before}]
        say predicted $pin $name [ps $setup] [ps $setup_before] [ps $setup_after] [ps $predicted_setup] \
            [ps $hold] [ps $hold_before] [ps $hold_after] [ps $predicted_hold]
    }

    # Delay of each used spare on its worst path at SS, its load and wire included.
    foreach spare $used {
        set output ""
        foreach iterm [[$block findInst $spare] getITerms] {
            if {[$iterm isOutputSignal]} { set output $spare/[[$iterm getMTerm] getName] }
        }
        lassign [through $output max ss] slack arrival path
        set delay -
        set previous -
        foreach point [get_property $path points] {
            if {[get_full_name [get_property $point pin]] eq $output && $previous ne "-"} {
                set delay [expr {[get_property $point arrival] - $previous}]
            }
            set previous [get_property $point arrival]
        }
        say cell $spare $name [lindex [dict get $spares $spare] 0] [ps $delay] [ps $slack]
    }

    # Worst path at SS into each moved pin, for the record.
    foreach pin $moved {
        lassign [through $pin max ss] slack arrival path
        set trail [lmap point [get_property $path points] {
            format "%s %.1f" [get_full_name [get_property $point pin]] [get_property $point arrival] }]
        say path $pin $name [ps $slack] [join $trail " > "]
    }
}
close $report
puts "wrote $out_file"
