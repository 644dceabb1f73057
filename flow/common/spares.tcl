# Sets of spare gates, tied low and dont_touch, spread over bins by the placed logic of each, and spare
# scan flops by each clock's registers. Flops stay free, since a dont_touch flop stops the tree builder.
# Names carry the kind and the bin, counted from the core's south-west corner: spare_nand2_x3_y1_0,
# spare_flop_rx_clk_x3_y1_0, spare_tie_x3_y1_0.
proc insert_spare_cells {share bin_size flop_room} {
    global spare_gates spare_flop spare_tie
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # BINS
    set columns [expr {max(1, int(round([$core dx] / double($dbu) / $bin_size)))}]
    set rows [expr {max(1, int(round([$core dy] / double($dbu) / $bin_size)))}]
    set bin_width [expr {[$core dx] / double($columns)}]
    set bin_height [expr {[$core dy] / double($rows)}]

    # Port buffers, repair buffers and dont_touch cells such as the clamps are not where a fix lands, so
    # they count in the level's cells but not in the weights.
    set cells 0
    set weights [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[regexp {^(BUF|HB)} [$master getName]] || [$inst isDoNotTouch]} continue
        set bin [spare_bin $inst $core $bin_width $bin_height $columns $rows]
        dict lappend weights $bin [list $inst [expr {[$master getWidth] * double([$master getHeight])}]]
    }

    # OCCUPANCY
    # Share of every square of ten rows a side that cells and blocks take, so that a set goes into a
    # gap near its logic and legalization moves few placed cells.
    set pitch [ord::microns_to_dbu 2.7]
    set occupancy [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set i [expr {[$box xMin] / $pitch}]} {$i <= ([$box xMax] - 1) / $pitch} {incr i} {
            for {set j [expr {[$box yMin] / $pitch}]} {$j <= ([$box yMax] - 1) / $pitch} {incr j} {
                set dx [expr {min([$box xMax], ($i + 1) * $pitch) - max([$box xMin], $i * $pitch)}]
                set dy [expr {min([$box yMax], ($j + 1) * $pitch) - max([$box yMin], $j * $pitch)}]
                dict set occupancy $i $j [expr {([dict exists $occupancy $i $j] ? [dict get $occupancy $i $j] : 0.0)
                                                + double($dx) * $dy / $pitch / $pitch}]
            }
        }
    }
    set occupancy [list $pitch $occupancy [expr {max($bin_width, $bin_height)}]]

    # SETS
    set sets [spare_sets $share $cells]
    set bins [lsort -dictionary [dict keys $weights]]
    set shares [share_out $sets [lmap bin $bins { bin_weight [dict get $weights $bin] }]]
    set ties [dict create]
    set inserted [dict create]
    foreach bin $bins count $shares {
        if {!$count} continue
        lassign $bin column row
        set index 0
        foreach anchor [spare_anchors [dict get $weights $bin] $count $occupancy] {
            lassign $anchor x y
            set tie [spare_tie_net $block $db "spare_tie_x${column}_y${row}_$index" $x $y]
            dict lappend ties $bin $tie
            dict incr inserted tie
            set offset [[$db findMaster $spare_tie] getWidth]
            foreach {kind master number} $spare_gates {
                for {set copy 0} {$copy < $number} {incr copy} {
                    set name "spare_${kind}_x${column}_y${row}_[expr {$index * $number + $copy}]"
                    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
                    $inst setLocation [expr {$x + $offset}] $y
                    $inst setPlacementStatus PLACED
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $tie }
                    }
                    $inst setDoNotTouch 1
                    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
                    dict incr inserted $kind
                }
            }
            incr index
        }
    }

    # FLOPS
    # Each clock asks for its share of one flop a set, by its registers among all, as far as its chains
    # have room.
    set registers [dict create]
    set register_count 0
    dict for {clock room} $flop_room {
        set members {}
        foreach inst [all_registers -clock $clock -cells -edge_triggered] {
            set inst [sta::sta_to_db_inst $inst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            lappend members [list $inst [expr {[$master getWidth] * double([$master getHeight])}]]
        }
        dict set registers $clock $members
        incr register_count [llength $members]
    }
    set scan_enable NULL
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set scan_enable [[$inst findITerm SE] getNet]
            break
        }
    }
    if {$scan_enable eq "NULL"} { error "no scan flop to take the scan enable from" }
    set flops [dict create]
    dict for {clock room} $flop_room {
        set members [dict get $registers $clock]
        set wanted [expr {int(round($sets * [llength $members] / double($register_count)))}]
        set count [expr {max(0, min($wanted, $room))}]
        puts "spare flops on $clock: $wanted wanted, room for $room on its chains, $count inserted"
        dict set flops $clock [list $wanted $count]
        if {!$count} continue
        set clock_net [[$block findBTerm $clock] getNet]
        set by_bin [dict create]
        foreach member $members {
            dict lappend by_bin [spare_bin [lindex $member 0] $core $bin_width $bin_height $columns $rows] $member
        }
        set flop_bins [lsort -dictionary [dict keys $by_bin]]
        foreach bin $flop_bins number [share_out $count [lmap bin $flop_bins { bin_weight [dict get $by_bin $bin] }]] {
            if {!$number} continue
            lassign $bin column row
            set index 0
            foreach anchor [spare_anchors [dict get $by_bin $bin] $number $occupancy] {
                lassign $anchor x y
                if {[dict exists $ties $bin]} {
                    set tie [lindex [dict get $ties $bin] 0]
                } else {
                    set tie [spare_tie_net $block $db "spare_tie_x${column}_y${row}_0" $x $y]
                    dict lappend ties $bin $tie
                    dict incr inserted tie
                }
                set inst [odb::dbInst_create $block [$db findMaster $spare_flop] \
                    "spare_flop_${clock}_x${column}_y${row}_$index"]
                $inst setLocation $x [expr {$y + [[$inst getMaster] getHeight]}]
                $inst setPlacementStatus PLACED
                [$inst findITerm D] connect $tie
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $scan_enable
                dict incr inserted flop
                incr index
            }
        }
    }

    foreach net [concat {*}[dict values $ties]] {
        $net setDoNotTouch 1
    }
    global_connect
    puts "spare cells: $cells cells at global placement, $sets sets on a grid of $columns x $rows bins; $inserted"
    return [dict create sets $sets bins [list $columns $rows] cells $inserted flops $flops]
}

# Sets for a level of this many cells, each counted with the flop that it asks for.
proc spare_sets {share cells} {
    global spare_gates
    set size 1
    foreach {kind master count} $spare_gates { incr size $count }
    return [expr {int(round($share * $cells / $size))}]
}

# Area in um2 of the sets for a level of this many cells, with a flop and a tie cell each.
proc spare_area {share cells} {
    global spare_gates spare_flop spare_tie
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set masters [list $spare_flop 1 $spare_tie 1]
    foreach {kind master count} $spare_gates { lappend masters $master $count }
    set area 0.0
    foreach {name count} $masters {
        set master [$db findMaster $name]
        set area [expr {$area + $count * [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    return [expr {[spare_sets $share $cells] * $area}]
}

# Column and row of the bin that holds an instance's origin.
proc spare_bin {inst core bin_width bin_height columns rows} {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $bin_width)))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $bin_height)))}]
    return [list $column $row]
}

proc bin_weight {members} {
    set total 0.0
    foreach member $members { set total [expr {$total + [lindex $member 1]}] }
    return $total
}

# Whole shares of a count in proportion to the weights, the largest remainders rounded up.
proc share_out {count weights} {
    set total 0.0
    foreach weight $weights { set total [expr {$total + $weight}] }
    if {$total <= 0} { return [lmap weight $weights { expr 0 }] }
    set shares {}
    set remainders {}
    set given 0
    set index 0
    foreach weight $weights {
        set quota [expr {$count * $weight / $total}]
        lappend shares [expr {int(floor($quota))}]
        lappend remainders [list $index [expr {$quota - floor($quota)}]]
        incr given [expr {int(floor($quota))}]
        incr index
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$count - $given - 1}]] {
        set index [lindex $entry 0]
        lset shares $index [expr {[lindex $shares $index] + 1}]
    }
    return $shares
}

# One place for each of count spares in a bin: the bin's cells are cut from west to east into count
# groups of equal weight, and each place is the cell nearest its group's centre of weight.
proc spare_anchors {members count occupancy} {
    set members [lsort -integer -index 0 [lmap member $members {
        lassign [[lindex $member 0] getLocation] x y
        list $x $y [lindex $member 1]
    }]]
    set total 0.0
    foreach member $members { set total [expr {$total + [lindex $member 2]}] }
    set anchors {}
    set group {}
    set sum 0.0
    set done 0
    foreach member $members {
        lappend group $member
        set sum [expr {$sum + [lindex $member 2]}]
        if {$sum >= $total * ($done + 1) / $count - 1e-9 || $member eq [lindex $members end]} {
            lappend anchors [group_anchor $group $occupancy]
            set group {}
            incr done
            if {$done == $count} break
        }
    }
    while {[llength $anchors] < $count} { lappend anchors [lindex $anchors end] }
    return $anchors
}

# The place of a group: among its cells, the one in the emptiest square, a square's share of the
# bin's size from the group's centre of weight counting as much as a fifth of it filled.
proc group_anchor {group occupancy} {
    lassign $occupancy pitch filled_share reach
    set weight 0.0
    set x_sum 0.0
    set y_sum 0.0
    foreach member $group {
        lassign $member x y area
        set weight [expr {$weight + $area}]
        set x_sum [expr {$x_sum + $x * $area}]
        set y_sum [expr {$y_sum + $y * $area}]
    }
    set x_mean [expr {$x_sum / $weight}]
    set y_mean [expr {$y_sum / $weight}]
    set best {}
    set lowest 1e30
    foreach member $group {
        lassign $member x y
        set i [expr {$x / $pitch}]
        set j [expr {$y / $pitch}]
        set filled [expr {[dict exists $filled_share $i $j] ? [dict get $filled_share $i $j] : 0.0}]
        set score [expr {$filled + 0.2 * (abs($x - $x_mean) + abs($y - $y_mean)) / $reach}]
        if {$score < $lowest} {
            set lowest $score
            set best [list $x $y]
        }
    }
    return $best
}

proc spare_tie_net {block db name x y} {
    global spare_tie
    set inst [odb::dbInst_create $block [$db findMaster $spare_tie] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_low]
    [$inst findITerm L] connect $net
    $inst setDoNotTouch 1
    return $net
}

# Every spare with its cell and place, and the count of each kind.
proc report_spare_cells {file} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set counts [dict create]
    set report [open $file w]
    foreach inst [lsort -dictionary -index 0 [lmap inst [[ord::get_db_block] getInsts] { list [$inst getName] $inst }]] {
        lassign $inst name inst
        if {![regexp {^spare_(.+)_x\d+_y\d+_\d+$} $name -> kind]} continue
        dict incr counts $kind
        lassign [$inst getLocation] x y
        puts $report [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    close $report
    return $counts
}
