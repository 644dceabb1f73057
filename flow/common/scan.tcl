# Replaces each plain flop by the scan flop of the same drive and Vt. SI stays open until the chains
# are stitched by location after global placement.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [$block findNet $scan_enable]
    if {$enable_net eq "NULL"} { error "no net $scan_enable for the scan enable" }
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} { error "no scan flop SDFHx${drive}_ASAP7_75t_$vt" }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

# Joins the scan flops into one chain for each x range given, by location: scan_in[chain] feeds the
# first SI, each QN the next SI, and the last QN drives scan_out[chain]. QN inverts, so the shifted
# data inverts at every flop.
proc stitch_scan_chains {ranges scan_in scan_out} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    set chains {}
    set chain_count [llength $ranges]
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set chain 0
        for {set i 0} {$i < $chain_count} {incr i} {
            lassign [lindex $ranges $i] low high
            if {$x >= $low && $x < $high} { set chain $i; break }
            if {$i == $chain_count - 1} { set chain $i }
        }
        dict lappend chains $chain [list $inst $x $y]
    }

    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]
        if {![llength $members]} { error "scan chain $chain has no flops" }

        # Flops behind a clock gate take their clock through it, so a step from one clock branch to
        # another needs hold buffers on the scan input. The chain takes the flops of one clock net at a
        # time, the nets in the order of their flops' mean place along the chain, and each net's flops
        # in bands 2 um high from the south edge up, left to right and right to left in turn.
        set band [ord::microns_to_dbu 2.0]
        set groups {}
        foreach member $members {
            set clock_net [[[lindex $member 0] findITerm CLK] getNet]
            dict lappend groups [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}] $member
        }
        set keys {}
        dict for {name group} $groups {
            set total_x 0.0
            set total_y 0.0
            foreach member $group {
                set total_x [expr {$total_x + [lindex $member 1]}]
                set total_y [expr {$total_y + [lindex $member 2]}]
            }
            set count [llength $group]
            lappend keys [list $name [expr {int($total_y / $count / $band)}] [expr {$total_x / $count}]]
        }
        set ordered {}
        set odd 0
        foreach key [lsort -integer -index 1 [lsort -real -index 2 $keys]] {
            set rows {}
            foreach member [dict get $groups [lindex $key 0]] {
                lassign $member inst x y
                dict lappend rows [expr {$y / $band}] $member
            }
            foreach row [lsort -integer [dict keys $rows]] {
                set sorted [lsort -integer -index 1 [dict get $rows $row]]
                if {$odd} { set sorted [lreverse $sorted] }
                lappend ordered {*}$sorted
                set odd [expr {!$odd}]
            }
        }

        set previous [port_net [format "%s\[%d\]" $scan_in $chain]]
        foreach member $ordered {
            set inst [lindex $member 0]
            [$inst findITerm SI] connect $previous
            set out [[$inst findITerm QN] getNet]
            if {$out eq "NULL"} {
                set out [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $out
            }
            set previous $out
        }
        set_scan_output [format "%s\[%d\]" $scan_out $chain] $previous
        lappend lengths [llength $ordered]
    }
    return $lengths
}

# The net of a port, made if the netlist left the port open.
proc port_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} { error "no port $port_name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

# Drives a scan output port from the last flop of its chain. The RTL ties the port low, through a
# buffer or straight from a tie cell; the buffer is kept and the tie cell goes once nothing reads it.
proc set_scan_output {port_name chain_net} {
    set block [ord::get_db_block]
    set port_net [port_net $port_name]
    set driver "NULL"
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $chain_net
        remove_unread $tie_net
        return
    }
    if {$driver ne "NULL"} {
        $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${port_name}_buffer"]
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
    if {$driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
    }
}

# Removes a net that nothing reads any more, with the tie cell that drove it.
proc remove_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}
