# The setup slack of every clock gate's enable and the clock's arrival at the gate, on the routed layouts
# of both levels read flat. A report for the run records: sign-off's slack check judges the gating
# checks themselves.
set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/inputs.tcl
if {[optional CLOCKS] ni {"" propagated}} { error "the gates are measured with propagated clocks, not [optional CLOCKS] ones" }
source $checks_dir/flat_design.tcl

# GATES
# Grouped by their name inside a lane or the top, over every lane and tile.
set groups {}
set gates [get_cells -hierarchical -quiet -filter "is_clock_gate == 1"]
if {![llength $gates]} { error "no clock gate found" }
foreach gate $gates {
    set name [get_full_name $gate]
    set enable [get_pins -quiet -of_objects $gate -filter "direction == input && is_clock == 0 && name == ENA"]
    set clock [get_pins -quiet -of_objects $gate -filter "name == CLK"]
    if {[llength $enable] != 1 || [llength $clock] != 1} { error "$name: no single ENA and CLK pin" }
    set slack [get_property $enable slack_max]
    set arrival [get_property $clock arrival_max_rise]
    if {![string is double -strict $slack] || ![string is double -strict $arrival]} {
        error "$name: slack '$slack' or arrival '$arrival' can't be read"
    }
    regsub {^u_tile_\d+/} $name {} local
    regsub {g_lane\\?\[\d+\\?\]\.u_lane\.} $local {} kind
    regsub {/u_icg$|\.u_icg$} $kind {} kind
    dict lappend groups $kind [list $slack $arrival $name]
}

puts [format "%-40s %6s %12s %-32s %12s" gate count "worst slack" "at" "mean clock"]
dict for {kind entries} $groups {
    set worst [lindex [lsort -real -index 0 $entries] 0]
    set total 0.0
    foreach entry $entries { set total [expr {$total + [lindex $entry 1]}] }
    puts [format "%-40s %6d %9.1f ps %-32s %9.1f ps" $kind [llength $entries] [lindex $worst 0] \
        [string range [lindex $worst 2] 0 31] [expr {$total / [llength $entries]}]]
}
puts "[llength $gates] clock gates, mode $mode, corner $corner"
