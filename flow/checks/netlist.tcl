set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/top/settings.tcl
source $flow/checks/inputs.tcl

# TOP LAYOUT
set top_layout [input_file TOP_LAYOUT]
if {[file extension $top_layout] eq ".odb"} {
    read_db $top_layout
} else {
    read_cell_views
    read_lef [input_file TILE_LEF]
    read_def $top_layout
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc plain {name} { return [string map {\\ ""} $name] }

set by_name {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set by_name [$inst getName] $inst }
}
set tile_names [lsort -dictionary [dict keys $by_name]]
set tiles [lmap name $tile_names { dict get $by_name $name }]
if {$tile_names ne {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}} {
    error "expected tile instances u_tile_0 to u_tile_7, found: [lrange $tile_names 0 9]"
}
puts "rxpt_top layout $top_layout, tile layout [setting TILE_DEF]"

# CLAMPS
# Each output of a tile may reach only the data pin (A) of clamp gates: the AND2 of the clamp unit,
# named after it, with no buffer, other gate or port in between.
set clamp_cells [setting CLAMP_CELLS AND2x2_ASAP7_75t_L]
set clamp_names {*clamp*u_gate}
set always_on [setting ALWAYS_ON_NET VDD]
set outputs 0
set open_outputs 0
set misses {}
set kinds {}
set resized {}
set clamps {}
foreach tile $tiles {
    foreach iterm [$tile getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set pin "[$tile getName]/[plain [[$iterm getMTerm] getName]]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            incr open_outputs
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend misses "$pin reaches port [$bterm getName]"
            dict incr kinds ports
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$inst eq $tile} continue
            set master [[$inst getMaster] getName]
            set name [plain [$inst getName]]
            if {![string match $clamp_names $name] || [[$load getMTerm] getName] ne "A"} {
                lappend misses "$pin reaches $name/[[$load getMTerm] getName] ($master)"
                dict incr kinds [expr {[regexp {^(BUF|HB|INV|CKINV)} $master] ? "buffers" : "other gates"}]
                continue
            }
            dict set clamps $name $inst
            if {$master ni $clamp_cells} { lappend resized "$name ($master)" }
        }
    }
}
set detail "[dict size $clamps] clamps on $outputs tile outputs, $open_outputs outputs unconnected"
foreach miss [lrange $misses 0 9] { append detail "\n  $miss" }
set summary [join [lmap {kind count} $kinds { format "%d to %s" $count $kind }] ", "]
if {$summary ne ""} { set summary " ($summary)" }
verdict clamp_crossings [expr {![llength $misses]}] "[llength $misses] loads other than a clamp$summary; $detail"
verdict clamp_cells [expr {![llength $resized]}] \
    [string trim "[llength $resized] clamps are not $clamp_cells [lrange $resized 0 4]"]

# Every clamp, whatever its load, is supplied from the always-on rail and stands outside the tiles.
foreach inst [$block getInsts] {
    if {[string match $clamp_names [$inst getName]]} { dict set clamps [plain [$inst getName]] $inst }
}
set off_rail {}
set inside {}
foreach {name inst} $clamps {
    set supply [$inst findITerm VDD]
    set net [expr {$supply eq "NULL" ? "NULL" : [$supply getNet]}]
    set rail [expr {$net eq "NULL" ? "none" : [$net getName]}]
    if {$rail ne $always_on} { lappend off_rail "$name on $rail" }
    set box [$inst getBBox]
    foreach tile $tiles {
        set outline [$tile getBBox]
        if {[$box xMax] > [$outline xMin] && [$box xMin] < [$outline xMax]
            && [$box yMax] > [$outline yMin] && [$box yMin] < [$outline yMax]} {
            lappend inside "$name over [$tile getName]"
        }
    }
}
verdict clamp_supply [expr {![llength $off_rail] && ![llength $inside]}] \
    [string trim "[dict size $clamps] clamps, [llength $off_rail] not on $always_on and [llength $inside] over a tile\
     [lrange $off_rail 0 4] [lrange $inside 0 4]"]

# CELL COUNTS
# Taps, fill and decap are physical cells only and are counted in neither the SLVT share nor the
# utilization, except taps in the utilization, as the placement targets count them.
proc cell_kind {master} {
    if {[string match TAPCELL* $master]} { return tap }
    if {[string match FILLER* $master] || [string match DECAP* $master]} { return fill }
    return logic
}
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no LEF view of $name" }
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# The tile is read from its DEF: components and rows.
set tile_def [input_file TILE_DEF]
set tile_cells 0
set tile_slvt 0
set tile_area 0.0
set areas {}
set rows {}
set section ""
set file [open $tile_def]
while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> tile_dbu]} continue
    if {[regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> site x y nx ny sx sy]} {
        lappend rows [list $site $x $y $nx $ny $sx $sy]
        continue
    }
    if {[regexp {^COMPONENTS } $line]} { set section components; continue }
    if {[regexp {^END COMPONENTS} $line]} { set section ""; continue }
    if {$section ne "components" || ![regexp {^\s*- (\S+) (\S+)} $line -> name master]} continue
    if {![dict exists $areas $master]} { dict set areas $master [master_area $master] }
    switch [cell_kind $master] {
        logic {
            incr tile_cells
            if {[string match *_SL $master]} { incr tile_slvt }
            set tile_area [expr {$tile_area + [dict get $areas $master]}]
        }
        tap { set tile_area [expr {$tile_area + [dict get $areas $master]}] }
    }
}
close $file
if {![info exists tile_dbu] || !$tile_cells || ![llength $rows]} { error "$tile_def: no units, components or rows" }
set x0 1e18
set y0 1e18
set x1 -1e18
set y1 -1e18
foreach row $rows {
    lassign $row site x y nx ny sx sy
    set site_height ""
    foreach lib [[ord::get_db] getLibs] {
        if {[$lib findSite $site] ne "NULL"} { set site_height [[$lib findSite $site] getHeight] }
    }
    if {$site_height eq ""} { error "no LEF view of site $site" }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x + $nx * $sx)}]
    set y1 [expr {max($y1, $y + ($ny - 1) * $sy + $site_height * $tile_dbu / double($dbu))}]
}
set tile_core [expr {($x1 - $x0) * ($y1 - $y0) / double($tile_dbu) / $tile_dbu}]

set top_cells 0
set top_slvt 0
set top_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set kind [cell_kind [$master getName]]
    if {$kind eq "fill"} continue
    set top_area [expr {$top_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {$kind eq "tap"} continue
    incr top_cells
    if {[string match *_SL [$master getName]]} { incr top_slvt }
}

# SLVT SHARE
set slvt_limit [number SLVT_MAX_PCT 32]
set all_cells [expr {8 * $tile_cells + $top_cells}]
set all_slvt [expr {8 * $tile_slvt + $top_slvt}]
foreach {level slvt cells} [list tile $tile_slvt $tile_cells top $top_slvt $top_cells overall $all_slvt $all_cells] {
    set share [expr {100.0 * $slvt / $cells}]
    verdict slvt_$level [expr {$share <= $slvt_limit}] \
        [format "%.1f%% (%d of %d cells, limit %g%%)" $share $slvt $cells $slvt_limit]
}
puts "  counted: every standard cell but taps, fill and decap; the overall share counts the tile 8 times"

# UTILIZATION
# The tile's cells and taps over its core. The top's own over its core less each tile and its halo.
set tile_planned [number TILE_UTIL_PLANNED_PCT 68]
set tile_limit [number TILE_UTIL_MAX_PCT]
set tile_share [expr {100.0 * $tile_area / $tile_core}]
verdict utilization_tile [expr {$tile_share <= $tile_limit}] [format \
    "%.1f%% (%.0f of %.0f um2 of core; planned %g%%, %+.1f points; maximum %g%%)" \
    $tile_share $tile_area $tile_core $tile_planned [expr {$tile_share - $tile_planned}] $tile_limit]

set core [$block getCoreArea]
set free [expr {[um [$core dx]] * [um [$core dy]]}]
set halo [number TILE_HALO_UM $tile_halo]
foreach tile $tiles {
    set box [$tile getBBox]
    set width [expr {min([um [$box xMax]] + $halo, [um [$core xMax]]) - max([um [$box xMin]] - $halo, [um [$core xMin]])}]
    set height [expr {min([um [$box yMax]] + $halo, [um [$core yMax]]) - max([um [$box yMin]] - $halo, [um [$core yMin]])}]
    set free [expr {$free - max($width, 0) * max($height, 0)}]
}
set top_limit [number TOP_UTIL_MAX_PCT]
set top_share [expr {100.0 * $top_area / $free}]
verdict utilization_top [expr {$top_share <= $top_limit}] [format \
    "%.1f%% (%.0f of %.0f um2 of core outside the tiles and %g um halos; maximum %g%%)" \
    $top_share $top_area $free $halo $top_limit]

# BUMP MAP
# Sites on the specification's 50 um grid, no VDD_RX pad but wholly over a tile, and over every tile
# the pattern of whole pads that the settings give, rail by rail.
set bumps [input_file BUMPS]
set pitch 50.0
set sites {}
set file [open $bumps]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string match site,* $line] || [string trim $line] eq ""} continue
    set fields [split $line ,]
    lassign $fields name x y rail
    if {[llength $fields] < 4 || ![string is double -strict $x] || ![string is double -strict $y]
        || $rail ni {VDD VSS VDD_RX}} {
        error "$bumps: can't read '$line'"
    }
    lappend sites [list $name $x $y $rail]
}
close $file
if {![llength $sites]} { error "$bumps: no sites" }
set x0 [tcl::mathfunc::min {*}[lmap site $sites { lindex $site 1 }]]
set y0 [tcl::mathfunc::min {*}[lmap site $sites { lindex $site 2 }]]
set off_grid {}
set stray {}
set counts {}
set half [expr {$bump_pad / 2}]
foreach site $sites {
    lassign $site name x y rail
    dict incr counts $rail
    foreach value [list [expr {($x - $x0) / $pitch}] [expr {($y - $y0) / $pitch}]] {
        if {abs($value - round($value)) > 1e-4} { lappend off_grid $name }
    }
    set over ""
    foreach tile $tiles {
        set box [$tile getBBox]
        if {$x - $half >= [um [$box xMin]] && $x + $half <= [um [$box xMax]]
            && $y - $half >= [um [$box yMin]] && $y + $half <= [um [$box yMax]]} {
            set over [$tile getName]
        }
    }
    if {$over ne ""} {
        dict incr counts "$over $rail"
    } elseif {$rail eq "VDD_RX"} {
        lappend stray $name
    }
}
verdict bump_grid [expr {![llength $off_grid]}] \
    [string trim "[llength $sites] sites, [llength [lsort -unique $off_grid]] off the $pitch um grid [lrange $off_grid 0 4]"]
verdict bump_vdd_rx [expr {![llength $stray]}] [format "%d VDD_RX sites, %d not wholly over a tile (%g um pads) %s" \
    [expr {[dict exists $counts VDD_RX] ? [dict get $counts VDD_RX] : 0}] [llength $stray] $bump_pad [lrange $stray 0 4]]

set wanted [dict create VDD_RX 0 VSS 0 VDD 0]
foreach rail [concat {*}$tile_rails] { dict incr wanted $rail }
set lines {}
set wrong {}
foreach rail {VDD_RX VSS VDD} {
    set per_tile [lmap name $tile_names { expr {[dict exists $counts "$name $rail"] ? [dict get $counts "$name $rail"] : 0} }]
    lappend lines "$rail [join $per_tile { }]"
    foreach name $tile_names count $per_tile {
        if {$count != [dict get $wanted $rail]} { lappend wrong "$name $rail $count of [dict get $wanted $rail]" }
    }
}
verdict bump_rails [expr {![llength $wrong]}] [format "whole pads over tiles 0 to 7: %s (each tile %s); %s" \
    [join $lines {; }] [join [lmap rail {VDD_RX VSS VDD} { format "%s %d" $rail [dict get $wanted $rail] }] {, }] \
    [expr {[llength $wrong] ? "[llength $wrong] differ: [join [lrange $wrong 0 5] {, }]" : "as planned"}]]

finish
