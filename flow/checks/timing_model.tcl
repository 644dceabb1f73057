set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/constraints.tcl
source $flow/checks/inputs.tcl

set library_file [input_file LIBRARY]
set design [setting DESIGN]
set wrapper_file [setting WRAPPER]

# WRAPPER
# The model is read as a black box inside a wrapper with the same ports, each wired straight through,
# which is how the chip sees the block.
read_liberty $library_file
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} { error "$library_file: [llength $cells] cells named $design" }
set cell [lindex $cells 0]
set names {}
set declarations {}
set connections {}
set supplies {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    if {[$port is_pwr_gnd]} {
        lappend supplies $name
        continue
    }
    set range ""
    if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [[$members next] name] -> bit
            lappend bits $bit
        }
        $members finish
        set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    lappend names $name
    lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
    lappend connections "    .$name\($name\)"
}
$ports finish
set out [open $wrapper_file w]
puts $out "module ${design}_wrapper ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out
read_verilog $wrapper_file
link_design ${design}_wrapper
set bits [llength [get_ports *]]
puts "$library_file: cell $design, [llength $names] signal ports ($bits bits), supplies [lsort $supplies]"

# CONSTRAINTS
read_constraints [input_file SDC]
set_propagated_clock [all_clocks]
check_constraints

# CLOCK ARRIVAL
# The port budgets count from the mean clock arrival at the block's registers, where the chip's own
# registers are clocked. The model gives the earliest and latest arrival behind each clock pin, and the
# midpoint of the two stands in for the mean.
proc internal_latency {clock} {
    with_output_to_variable text [list report_clock_latency -include_internal_latency -clocks $clock -digits 3]
    set at [string first "rise -> rise" $text]
    if {$at < 0 || ![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} [string range $text $at end] -> early late]} {
        error "no internal latency of $clock in the model:\n$text"
    }
    return [list $early $late]
}
set arrival {}
foreach clock {rx_clk mgmt_clk} {
    lassign [internal_latency $clock] early late
    dict set arrival $clock [expr {($early + $late) / 2.0}]
    puts [format "%s internal latency %.1f to %.1f ps, mean taken as %.1f ps" $clock $early $late \
        [dict get $arrival $clock]]
}

# PORT BUDGETS
# The model's own figure for each group of ports is its worst setup or hold constraint for inputs and
# its latest or earliest clock to output for outputs, taken from the worst path. Its slack is then moved
# to the outside clocked at the block's mean arrival: an input launches that much later and an output
# is captured that much later.
proc worst_path {direction ports delay} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}
set groups {
    front_end_in   in  rx_clk   {fe_data[*] fe_edge[*]}
    front_end_out  out rx_clk   {fe_pi_code[*] fe_ilo_code[*]}
    adapter_out    out rx_clk   {ad_data[*] ad_valid ad_train}
    regulator_out  out rx_clk   {pwr_rx_on}
    management_in  in  mgmt_clk {mg_req_valid mg_req_data[*] mg_rsp_ready}
    management_out out mgmt_clk {mg_req_ready mg_rsp_valid mg_rsp_data[*]}
}
puts [format "%-15s %-6s %-16s %9s %9s %9s %9s  %s" group check arc ps model shift budget port]
foreach {group direction clock patterns} $groups {
    set ports [get_ports $patterns]
    set shift [dict get $arrival $clock]
    set period [get_property [get_clocks $clock] period]
    foreach {check delay sign} {setup max -1 hold min 1} {
        set path [worst_path $direction $ports $delay]
        if {$path eq ""} {
            verdict ${group}_$check 0 "no timed path in the model"
            continue
        }
        set slack [get_property $path slack]
        set end [lindex [get_property $path points] end]
        set at [get_property $end arrival]
        if {$direction eq "in"} {
            set arc "$check constraint"
            set value [expr {$check eq "setup" ? $period - $at - $slack : $at - $slack}]
            set port [get_full_name [get_property $path startpoint]]
        } else {
            set arc [expr {$check eq "setup" ? "latest output" : "earliest output"}]
            set value $at
            set sign [expr {-$sign}]
            set port [get_full_name [get_property $path endpoint]]
        }
        set budget [expr {$slack + $sign * $shift}]
        puts [format "%-15s %-6s %-16s %9.1f %9.1f %9.1f %9.1f  %s" $group $check $arc $value $slack \
            [expr {$sign * $shift}] $budget $port]
        verdict ${group}_$check [expr {$budget >= 0}] [format "%.1f ps" $budget]
    }
}

finish
