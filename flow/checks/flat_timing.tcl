set checks_dir [file dirname [file normalize [info script]]]
source $checks_dir/inputs.tcl

# ALLOWANCES
# Each entry is {setup|hold PATTERN FLOOR}: an endpoint that matches PATTERN may miss down to FLOOR ps.
set allowances [optional ALLOWANCES]
foreach entry $allowances {
    if {[llength $entry] != 3 || [lindex $entry 0] ni {setup hold} || ![string is double -strict [lindex $entry 2]]} {
        error "allowance '$entry' is not {setup|hold PATTERN FLOOR}"
    }
}

source $checks_dir/flat_design.tcl

# CONSTRAINT GAPS
with_output_to_variable gaps { check_setup -verbose }
set lines [lmap line [split [string trim $gaps] \n] { string cat "  " $line }]
if {[llength $lines] > 12} { set lines [concat [lrange $lines 0 11] [list "  ... [expr {[llength $lines] - 12}] more lines"]] }
verdict constraints [expr {[string trim $gaps] eq ""}] \
    [expr {[string trim $gaps] eq "" ? "check_setup finds no gaps" : "check_setup:\n[join $lines \n]"}]

# SLACK
# Setup is judged at the slow corner, hold at both. The timer also lists unconnected cell outputs
# (adder carries) among its endpoints, with the slack of their cell: only checked pins and output
# ports count, as in its total.
set endpoints [lmap pin [sta::endpoints] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} continue
    set pin
}]
set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set misses {}
    set allowed 0
    foreach pin $endpoints {
        set slack [get_property $pin slack_$side]
        if {$slack >= 0} continue
        set name [get_full_name $pin]
        set excused 0
        foreach entry $allowances {
            lassign $entry kind pattern floor
            if {$kind eq $check && [string match $pattern $name] && $slack >= $floor} { set excused 1 }
        }
        if {$excused} { incr allowed; continue }
        lappend misses [list $name $slack]
    }
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set detail [format "WNS %.1f ps, TNS %.1f ps, %d endpoints missed, %d of them allowed" \
        $worst $total [expr {[llength $misses] + $allowed}] $allowed]
    foreach miss [lrange [lsort -real -index 1 $misses] 0 9] {
        append detail [format "\n  %8.1f %s" [lindex $miss 1] [lindex $miss 0]]
    }
    verdict $check [expr {![llength $misses]}] $detail
}

finish
