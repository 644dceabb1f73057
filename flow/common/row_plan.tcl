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
    foreach name {channel channel_limit side_margin south_strip north_strip tile_grid bump_pitch bump_pad \
                  tile_pitches tile_rails} {
        dict set values $name [$reader eval [list set $name]]
    }
    interp delete $reader
    return $values
}

# Die and tile boxes (um) of the top for tiles of the given size. Tiles stand a whole number of bump
# pitches apart, rounded to the tile grid, so that every tile sees the same sites. The row stands over
# a south strip and under a north strip of whole rows. The channel is what the step leaves, and fits
# says whether it lies between the least channel and the limit.
proc row_plan {settings tile_width tile_height} {
    set row_height 0.27
    dict with settings {}
    set tile_step [expr {round($tile_pitches * $bump_pitch / $tile_grid) * $tile_grid}]
    set channel_width [expr {$tile_step - $tile_width}]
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
    set sites [bump_sites $die_width $die_height $tiles $bump_pitch $bump_pad $tile_rails]
    set fits [expr {$channel_width >= $channel - 1e-9 && $channel_width <= $channel_limit + 1e-9}]
    return [dict create die_width $die_width die_height $die_height tile_step $tile_step west $west \
        tile_bottom $tile_bottom channel $channel_width fits $fits tiles $tiles sites $sites \
        pads [rail_pads_per_tile $sites] wanted [rails_wanted $tile_rails]]
}

# Bump sites as {name x y rail tile}, tile -1 where the pad lies wholly over no tile. A grid of the
# bump pitch, centred on the die across and on the row of tiles up the die. The sites over a tile take
# their rails from the tile's pattern, rows from the south and columns from the west of the sites that
# lie wholly over it. Every other site is VSS, the rail that both levels share.
proc bump_sites {die_width die_height tiles pitch pad tile_rails} {
    set half [expr {$pad / 2}]
    set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
    set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
    set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
    set band_bottom [tcl::mathfunc::min {*}[lmap tile $tiles { lindex $tile 2 }]]
    set band_top [tcl::mathfunc::max {*}[lmap tile $tiles { lindex $tile 4 }]]
    set y0 [expr {($band_bottom + $band_top - ($rows - 1) * $pitch) / 2}]
    set under {}
    set first {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$x0 + $column * $pitch}]
            set y [expr {$y0 + $row * $pitch}]
            set index -1
            foreach tile $tiles {
                lassign $tile number left bottom right top
                if {$x - $half >= $left && $x + $half <= $right && $y - $half >= $bottom && $y + $half <= $top} {
                    set index $number
                    break
                }
            }
            dict set under $column $row $index
            if {$index >= 0 && ![dict exists $first $index]} { dict set first $index [list $column $row] }
        }
    }
    set sites {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set index [dict get $under $column $row]
            set rail VSS
            if {$index >= 0} {
                lassign [dict get $first $index] first_column first_row
                set rail [lindex $tile_rails [expr {$row - $first_row}] [expr {$column - $first_column}]]
                if {$rail eq ""} { set rail VSS }
            }
            lappend sites [list [format "%d_%d" $column $row] [expr {$x0 + $column * $pitch}] \
                [expr {$y0 + $row * $pitch}] $rail $index]
        }
    }
    return $sites
}

# Whole pads of each rail over each of the eight tiles, as a dict of lists.
proc rail_pads_per_tile {sites} {
    set counts [dict create VDD_RX [lrepeat 8 0] VSS [lrepeat 8 0] VDD [lrepeat 8 0]]
    foreach site $sites {
        lassign $site name x y rail tile
        if {$tile < 0} continue
        dict set counts $rail [lreplace [dict get $counts $rail] $tile $tile [expr {[lindex [dict get $counts $rail] $tile] + 1}]]
    }
    return $counts
}

# Pads of each rail that the pattern asks for over every tile.
proc rails_wanted {tile_rails} {
    set wanted [dict create VDD_RX 0 VSS 0 VDD 0]
    foreach rail [concat {*}$tile_rails] { dict incr wanted $rail }
    return $wanted
}

# The rails whose pads over some tile differ from the pattern, as text, or an empty string.
proc rail_shortfall {pads wanted} {
    set problems {}
    dict for {rail counts} $pads {
        set index 0
        foreach count $counts {
            if {$count != [dict get $wanted $rail]} {
                lappend problems "tile $index has $count $rail of [dict get $wanted $rail]"
            }
            incr index
        }
    }
    if {[llength $problems] > 6} {
        set problems [concat [lrange $problems 0 5] [list "[expr {[llength $problems] - 6}] more"]]
    }
    return [join $problems ", "]
}

# One line of whole pads a tile for each rail.
proc rail_table {pads} {
    return [join [lmap rail {VDD_RX VSS VDD} { format "%s %s" $rail [join [dict get $pads $rail] " "] }] "; "]
}
