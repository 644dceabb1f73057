# The top's row of tiles and its bump sites, from the top's settings. The tile's floorplan uses them
# to size the tile, and the top's floorplan and bump map to place the tiles and the bumps.

set ::top_settings_file [file join [file dirname [file dirname [file normalize [info script]]]] top settings.tcl]

proc ceil_to {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# The top's settings, read in an interpreter of their own so that they don't replace a level's own.
proc top_settings {} {
    set reader [interp create]
    $reader eval [list source $::top_settings_file]
    set values {}
    foreach name {channel channel_limit side_margin south_strip north_strip tile_grid bump_pitch bump_pad} {
        dict set values $name [$reader eval [list set $name]]
    }
    interp delete $reader
    return $values
}

# Die and tile boxes (um) of the top for tiles of the given size and a tile step. The row of tiles
# stands on a step of whole tile grid units over a south strip and under a north strip of whole rows.
proc row_at_step {settings tile_width tile_height tile_step} {
    set row_height 0.27
    dict with settings {}
    set west [ceil_to $side_margin $tile_grid]
    set row_length [expr {7 * $tile_step + $tile_width}]
    set die_width [ceil_to [expr {$west + $row_length + $side_margin}] $tile_grid]
    set tile_bottom [ceil_to $south_strip $row_height]
    set tile_top [expr {$tile_bottom + $tile_height}]
    set die_height [expr {$tile_top + [ceil_to $north_strip $row_height]}]
    set tiles {}
    for {set index 0} {$index < 8} {incr index} {
        set x [expr {$west + $index * $tile_step}]
        lappend tiles [list $index $x $tile_bottom [expr {$x + $tile_width}] $tile_top]
    }
    set sites [bump_sites $die_width $die_height $tiles $bump_pitch $bump_pad]
    return [dict create die_width $die_width die_height $die_height tile_step $tile_step west $west \
        tile_bottom $tile_bottom tiles $tiles pads [supply_pads_per_tile $sites]]
}

# The row for tiles of the given size. The channel starts at its target and widens, one tile grid unit
# at a time up to its limit, until every tile has two whole VDD_RX pads, since the bump grid is centred
# on the die and the step between tiles decides where it falls on each of them. Where no channel
# serves, the row at the target channel is returned and its pads show the shortfall.
proc row_plan {settings tile_width tile_height} {
    dict with settings {}
    set first [ceil_to [expr {$tile_width + $channel}] $tile_grid]
    set last [expr {floor(($tile_width + $channel_limit) / $tile_grid + 1e-9) * $tile_grid}]
    for {set step $first} {$step <= $last + 1e-9} {set step [expr {$step + $tile_grid}]} {
        set row [row_at_step $settings $tile_width $tile_height $step]
        if {[tcl::mathfunc::min {*}[dict get $row pads]] >= 2} { return $row }
    }
    return [row_at_step $settings $tile_width $tile_height $first]
}

# Bump sites as {name x y rail tile}, tile -1 where the pad lies wholly over no tile. A grid of the
# bump pitch, centred on the die across and on the row of tiles up the die. Sites whose pad lies
# wholly over a tile alternate VDD_RX and VSS like a chessboard. The others, over the channels and
# the ends, are VDD in the upper row, nearer the north strip, and VSS below.
proc bump_sites {die_width die_height tiles pitch pad} {
    set half [expr {$pad / 2}]
    set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
    set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
    set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
    set band_bottom [tcl::mathfunc::min {*}[lmap tile $tiles { lindex $tile 2 }]]
    set band_top [tcl::mathfunc::max {*}[lmap tile $tiles { lindex $tile 4 }]]
    set y0 [expr {($band_bottom + $band_top - ($rows - 1) * $pitch) / 2}]
    set sites {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$x0 + $column * $pitch}]
            set y [expr {$y0 + $row * $pitch}]
            set under -1
            foreach tile $tiles {
                lassign $tile index left bottom right top
                if {$x - $half >= $left && $x + $half <= $right && $y - $half >= $bottom && $y + $half <= $top} {
                    set under $index
                    break
                }
            }
            if {$under >= 0} {
                set rail [expr {($column + $row) % 2 ? "VSS" : "VDD_RX"}]
            } else {
                set rail [expr {$row == $rows - 1 ? "VDD" : "VSS"}]
            }
            lappend sites [list [format "%d_%d" $column $row] $x $y $rail $under]
        }
    }
    return $sites
}

# Whole VDD_RX pads over each of the eight tiles.
proc supply_pads_per_tile {sites} {
    set counts [lrepeat 8 0]
    foreach site $sites {
        lassign $site name x y rail tile
        if {$rail eq "VDD_RX" && $tile >= 0} { lset counts $tile [expr {[lindex $counts $tile] + 1}] }
    }
    return $counts
}
