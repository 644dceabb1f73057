set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/asap7.tcl
source $root/flow/common/constraints.tcl
set_thread_count [expr {min([info exists ::env(THREADS)] ? $::env(THREADS) : 4, 4)}]
set layout $::env(LAYOUT)
set tile $::env(TILE_VIEWS)
set mode $::env(MODE)
set out $::env(OUT)
file mkdir $out

# DESIGN
read_db $layout/final.odb
read_corner_views
read_liberty -corner ss $tile/rxpt_tile_ss.lib
read_liberty -corner ff $tile/rxpt_tile_ff.lib
set ::clock_tree_built 1
read_constraints $root/constraints/rxpt_top_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $layout/final.spef

# Worst table value and joint addition of each edge pair of one arc, as {edges {delay addition}}.
proc arc_delays {from to} {
    sta::worst_slack -max
    with_output_to_variable text { report_dcalc -from $from -to $to -corner ss -max }
    set found {}
    set edges ""
    foreach line [split $text \n] {
        if {[regexp {^\S+ ([\^v]) -> \S+ ([\^v])$} $line -> in_edge out_edge]} {
            set edges $in_edge$out_edge
            if {![dict exists $found $edges]} { dict set found $edges {0.0 0.0} }
        } elseif {[regexp {^Delay = ([-\d.]+)} $line -> delay]} {
            lassign [dict get $found $edges] worst addition
            dict set found $edges [list [expr {max($worst, $delay)}] $addition]
        } elseif {[regexp {Inputs that switch together: delay ([-\d.]+)} $line -> delay]} {
            lassign [dict get $found $edges] worst addition
            dict set found $edges [list $worst [expr {max($addition, $delay)}]]
        }
    }
    return $found
}

# WORST PATHS, INPUTS JOINT
# The layout tool's default reads a gate's inputs that carry one signal as switching together.
set_joint_inputs 1
set summary [open $out/summary.txt w]
puts $summary [format "%s joint 1 setup_wns_ps %.2f" $mode [sta::worst_slack -max -corner ss]]
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 10}]
report_checks -path_delay max -corner ss -path_group rx_clk -group_path_count $count -endpoint_path_count 1 \
    -fields {slew cap input_pins} -digits 2 > $out/paths_joint1.txt

# Data pins of each path from the launching clock pin on, for the other readings of the same paths.
set lists [open $out/path_pins.txt w]
set paths {}
foreach path_end [find_timing_paths -path_delay max -corner ss -path_group rx_clk -group_path_count $count -endpoint_path_count 1] {
    set pins [lreverse [lmap pin [[$path_end path] pins] { get_full_name $pin }]]
    set launch [lsearch -all -glob $pins */CLK]
    set data [expr {[llength $launch] ? [lrange $pins [lindex $launch end] end] : $pins}]
    lappend paths $data
    puts $lists [join $data]
}
close $lists

# JOINT INPUTS ON THE WORST PATHS
# For each arc that the joint reading slows on the paths numbered in DETAIL, the other inputs of its
# gate. The tool does not name the inputs that it takes as joint, so each is held at 0 and at 1 in
# turn: an input whose holding lowers the addition at both values is reported as joint. An input on
# the same net as the path's own pin is not caught this way.
set detail [expr {[info exists ::env(DETAIL)] ? $::env(DETAIL) : {1 2}}]
set arcs [open $out/joint_arcs.txt w]
puts $arcs "# path | from | to | cell | edges {table_ps addition_ps} | pin joint arrival_rise arrival_fall slew_rise slew_fall | ..."
foreach number $detail {
    if {$number < 1 || $number > [llength $paths]} { error "DETAIL names path $number of [llength $paths]" }
    set data [lindex $paths [expr {$number - 1}]]
    foreach from [lrange $data 0 end-1] to [lrange $data 1 end] {
        if {[file dirname $from] ne [file dirname $to] || [string first / $from] < 0} continue
        set_joint_inputs 1
        set base [arc_delays $from $to]
        set joint_edges [dict filter $base script {edges values} { expr {[lindex $values 1] > 0} }]
        if {![dict size $joint_edges]} continue
        set cell [get_cells [file dirname $from]]
        set others {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set name [get_full_name $pin]
            if {$name eq $from} continue
            set lowered 0
            foreach value {0 1} {
                set_case_analysis $value $pin
                set held [arc_delays $from $to]
                unset_case_analysis $pin
                set lower 0
                dict for {edges values} $joint_edges {
                    if {[dict exists $held $edges] && [lindex [dict get $held $edges] 1] < [lindex $values 1] - 0.2} { set lower 1 }
                }
                incr lowered $lower
            }
            lappend others [list $name [expr {$lowered == 2}]]
        }

        # Table values, arrivals and slews of the inputs when read one by one, as sign-off reads them.
        set_joint_inputs 0
        set single [arc_delays $from $to]
        set readings [dict map {edges values} $joint_edges { list [lindex [dict get $single $edges] 0] [lindex $values 1] }]
        set line [list $number $from $to [get_property $cell ref_name] $readings]
        foreach other [concat [list [list $from path]] $others] {
            lassign $other name joint
            set pin [get_pins $name]
            lappend line [format "%s %s %.2f %.2f %.2f %.2f" [file tail $name] $joint \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
                [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        }
        puts $arcs [join $line " | "]
    }
}
close $arcs

# SAME PATHS, INPUTS ONE BY ONE
set_joint_inputs 0
puts $summary [format "%s joint 0 setup_wns_ps %.2f" $mode [sta::worst_slack -max -corner ss]]
close $summary
close [open $out/paths_joint0.txt w]
foreach data $paths {
    set through {}
    foreach pin [lrange $data 1 end-1] { lappend through -through $pin }
    report_checks -path_delay max -corner ss -from [lindex $data 0] {*}$through -to [lindex $data end] \
        -fields {slew cap input_pins} -digits 2 >> $out/paths_joint0.txt
}
