# CLOCK SLEW LIMIT
# Limits that the constraints set on clock paths are kept as they are read: on a clock, a limit without
# -data_path covers its network.
set clock_slew_limits {}
rename ::set_max_transition ::plain_set_max_transition
proc ::set_max_transition {args} {
    set words [lmap word $args { if {[string match -* $word]} continue; set word }]
    if {"-data_path" ni $args} {
        foreach object [join [lrange $words 1 end]] {
            if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
                dict lappend ::clock_slew_limits [get_name $object] [lindex $words 0]
            }
        }
    }
    ::plain_set_max_transition {*}$args
}

set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/inputs.tcl
if {[optional CLOCKS] ni {"" propagated}} { error "the clock tree is measured with propagated clocks, not [optional CLOCKS] ones" }
source $checks_dir/flat_design.tcl

set clock_name rx_clk
set port [get_ports $clock_name]
set port_arrival [get_property $port arrival_max_rise]

# SINKS
# Every register clock pin and clock gate that rx_clk reaches, in the tiles and in the top.
set sinks [all_registers -clock $clock_name -clock_pins]
set gate_pins {}
foreach gate [get_cells -hierarchical -quiet -filter "is_clock_gate == 1"] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"] {
        if {$clock_name in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
            lappend sinks $pin
            dict set gate_pins [get_full_name $pin] 1
        }
    }
}
if {![llength $sinks]} { error "$clock_name reaches no register" }

# CLOCK NETWORK
# A walk from the port stops at the boundary of a tile, so it also starts at each tile pin that the
# clock reaches. Returns the pins of the network and the tile pins, by name.
proc clock_network {clock_name} {
    set start [get_ports $clock_name]
    set entries {}
    foreach tile $::tiles {
        foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
            if {$clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
            lappend start $pin
            dict lappend entries [get_full_name $tile] $pin
        }
    }
    set network {}
    foreach pin [get_fanout -from $start -trace_arcs all] {
        if {[sta::is_clock $pin]} { dict set network [get_full_name $pin] $pin }
    }
    return [list $network $entries]
}
lassign [clock_network $clock_name] network tile_pins
set walked [llength [lmap pin $sinks { if {![dict exists $network [get_full_name $pin]]} continue; set pin }]]
verdict clock_network [expr {$walked == [llength $sinks]}] \
    "[dict size $network] pins reached from $clock_name, $walked of [llength $sinks] sinks"

# INSERTION AND SKEW
# Late arrivals of the rising edge, derate included, from the port. The skew is their spread.
set arrivals {}
set flop_arrivals {}
set everything {}
foreach pin $sinks {
    set time [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
    set name [get_full_name $pin]
    set part [expr {[regexp {^(u_tile_\d+)/} $name -> tile] ? $tile : "top"}]
    dict lappend arrivals $part $time
    if {![dict exists $gate_pins $name]} { dict lappend flop_arrivals $part $time }
    lappend everything [list $time $name]
}
# Skew is judged over the registers. A clock gate's input comes earlier by design, by the gate and the
# branch behind it, and its enable is timed as a gating check, so the gates are only shown.
set everything [lsort -real -index 0 $everything]
lassign [lindex $everything end] latest latest_pin
set flops [lmap entry $everything { if {[dict exists $gate_pins [lindex $entry 1]]} continue; set entry }]
lassign [lindex $flops 0] earliest earliest_pin
lassign [lindex $flops end] latest_flop latest_flop_pin
set insertion_limit 650
set skew_limit 120
verdict insertion [expr {$latest <= $insertion_limit}] [format \
    "%.1f ps at %s (limit %d, planned 600), over %d flops and %d clock gates" \
    $latest $latest_pin $insertion_limit [llength $flops] [dict size $gate_pins]]
verdict skew [expr {$latest_flop - $earliest <= $skew_limit}] [format \
    "%.1f ps over the registers, %.1f ps at %s to %.1f ps at %s (limit %d)" [expr {$latest_flop - $earliest}] \
    $earliest $earliest_pin $latest_flop $latest_flop_pin $skew_limit]
lassign [lindex $everything 0] first first_pin
puts [format "  with the clock gates: %.1f to %.1f ps, earliest at %s" $first $latest $first_pin]

# SHARES
# The top's part runs from the port to each tile's clock pin, the tile's from that pin to its sinks.
proc spread {times} { expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]} }
puts "  share                         insertion   skew  flops' skew  (plan: top 350, 40 between tile pins; tile 250, 40)"
set pin_times {}
foreach name $tile_names {
    if {![dict exists $tile_pins $name] || [llength [dict get $tile_pins $name]] != 1} {
        error "$name has no single pin that $clock_name reaches"
    }
    set pin [dict get $tile_pins $name]
    set reach [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
    lappend pin_times $reach
    set inner [lmap time [dict get $arrivals $name] { expr {$time - $reach} }]
    puts [format "  %-29s %9.1f" "port to [get_full_name $pin]" $reach]
    puts [format "  %-29s %9.1f %6.1f %12.1f" "  to its sinks" [tcl::mathfunc::max {*}$inner] [spread $inner] \
        [spread [dict get $flop_arrivals $name]]]
}
puts [format "  %-29s %9s %6.1f" "between tile pins" "" [spread $pin_times]]
if {[dict exists $arrivals top]} {
    set own [dict get $arrivals top]
    puts [format "  %-29s %9.1f %6.1f %12.1f" "port to the top's own sinks" [tcl::mathfunc::max {*}$own] [spread $own] \
        [spread [dict get $flop_arrivals top]]]
}

# CLOCK SLEW
# Every pin of each clock's tree: ports, buffers, gates and register clock pins.
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set pins [expr {$clock eq $clock_name ? $network : [lindex [clock_network $clock] 0]}]
    set worst_slew 0
    set worst_pin ""
    set over {}
    set limit [expr {[dict exists $clock_slew_limits $clock] ? [tcl::mathfunc::min {*}[dict get $clock_slew_limits $clock]] : ""}]
    foreach {name pin} $pins {
        if {[get_property $pin is_hierarchical]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
        if {$limit ne "" && $slew > $limit} { lappend over $name }
    }
    set detail [format "%s: worst %.1f ps at %s over %d pins" $clock $worst_slew $worst_pin [dict size $pins]]
    if {$limit eq ""} {
        puts "INFO clock_slew $detail; the constraints set no limit on clock paths"
    } else {
        verdict clock_slew [expr {![llength $over]}] "$detail, limit $limit ps, [llength $over] pins over [lrange $over 0 4]"
    }
}

finish
