set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
source $flow/tile/settings.tcl
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

read_db $build/final.odb
read_timing_views $corner
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# ARRIVALS
# Late arrivals of the rising edge from the clock pin, derate included, as the top's flat check counts
# the tile's share. The skew is judged over the registers alone: a clock gate takes the clock earlier
# by design, by the gate and the branch behind it.
set pin_arrival [get_property [get_ports rx_clk] arrival_max_rise]
proc arrivals {pins} {
    set entries [lmap pin $pins {
        list [expr {[get_property $pin arrival_max_rise] - $::pin_arrival}] [get_property $pin slew_max] [get_full_name $pin]
    }]
    return [lsort -real -index 0 $entries]
}
set registers [arrivals [all_registers -clock rx_clk -clock_pins]]
set gate_pins {}
foreach gate [get_cells -hierarchical -quiet -filter "is_clock_gate == 1"] {
    lappend gate_pins {*}[get_pins -of_objects $gate -filter "direction == input && is_clock == 1"]
}
set gates [arrivals $gate_pins]
if {![llength $registers] || ![llength $gates]} { error "rx_clk reaches no register or no clock gate" }

lassign [lindex $registers 0] earliest - earliest_pin
lassign [lindex $registers end] latest - latest_pin
set skew [expr {$latest - $earliest}]
set slews [lsort -real -index 1 [concat $registers $gates]]
lassign [lindex $slews end] - worst_slew worst_slew_pin

# REPORT
set failures 0
set report [open $build/reports/clock_[string tolower $corner].txt w]
proc verdict {name pass detail} {
    set line [format "%s %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    puts $::report $line
    puts $line
    if {!$pass} { incr ::failures }
}
verdict insertion [expr {$latest <= $clock_insertion_share}] [format "%.1f ps at %s, over %d registers (share %g ps)" \
    $latest $latest_pin [llength $registers] $clock_insertion_share]
verdict skew [expr {$skew <= $clock_skew_share}] [format "%.1f ps over the registers, %.1f ps at %s to %.1f ps (share %g ps)" \
    $skew $earliest $earliest_pin $latest $clock_skew_share]
puts $report [format "clock gates: %d, from %.1f to %.1f ps" [llength $gates] [lindex $gates 0 0] [lindex $gates end 0]]
puts $report [format "clock slew: worst %.1f ps at %s" $worst_slew $worst_slew_pin]
set buffers [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] clkbuf_*]]
puts $report "clock buffers: $buffers"
close $report
if {$failures} { exit 1 }
