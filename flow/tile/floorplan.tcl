set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/common/spares.tcl
source $flow/tile/settings.tcl
source $flow/common/row_plan.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/scan.odb
set block [ord::get_db_block]

# LANES
# Cells belong to lane i by name: the lane's own hierarchy and its copy of the reset pipeline. The
# reset copy after the last lane is the tile's own and stays in the band.
set lane_cells {}
set reset_copies {}
set band_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
        dict lappend lane_cells $lane $inst
    } elseif {[regexp {^u_reset_pipe\.rst_n\\?\[(\d+)\\?\]} $name -> lane]} {
        dict lappend reset_copies $lane $inst
    } else {
        lappend band_cells $inst
    }
}
set lanes [dict size $lane_cells]
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![dict exists $lane_cells $lane]} { error "lane $lane has no cells" }
}
dict for {lane insts} $reset_copies {
    if {$lane < $lanes} {
        dict lappend lane_cells $lane {*}$insts
    } else {
        lappend band_cells {*}$insts
    }
}
puts "lanes: $lanes"

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}
set total_area [cell_area [$block getInsts]]
set band_area [cell_area $band_cells]
puts [format "cell area %.1f um2, band %.1f um2" $total_area $band_area]

# OUTLINE
# The core holds the scan netlist with its growth and the spare cells at the target utilization, 1.6
# times as wide as high, in whole rows and sites. The spares are counted from the cells at global
# placement, which the growth also estimates.
set row_height 0.27
set site_width 0.054
set spare_area [spare_area $spare_share [expr {[llength [$block getInsts]] * $growth}]]
set core_area [expr {($total_area * $growth + $spare_area) / $utilization}]
puts [format "spare cells %.1f um2" $spare_area]
set rows [expr {int(ceil(sqrt($core_area / $aspect_ratio) / $row_height))}]

# A release keeps the outline of the 3.0 freeze, so that the tile's pins, the top's outline and its bump
# map stay where they are, as long as the planned utilization in it stays under its limit.
if {[info exists outline_rows]} {
    set kept_sites [expr {int(round($outline_rows * $row_height * $aspect_ratio / $site_width))}]
    set kept_area [expr {$outline_rows * $row_height * $kept_sites * $site_width}]
    set kept_utilization [expr {($total_area * $growth + $spare_area) / $kept_area}]
    puts [format "kept outline: %d rows, %d planned; planned utilization %.3f" $outline_rows $rows $kept_utilization]
    if {$kept_utilization > $outline_utilization_max} {
        error [format "the kept outline of %d rows would hold the tile at %.3f, over %.2f" $outline_rows $kept_utilization \
            $outline_utilization_max]
    }
    set rows $outline_rows
}

# The bump floor: the top's bump map, made for the row of these tiles, must give every tile its
# pattern of whole pads, at least the supply pads on VDD_RX. The tiles stand three bump pitches apart,
# so the tile must leave the top's least channel at that step: a wider tile fails, since a wider step
# would walk the end tiles off their sites. Rows are added to a tile that is too low for both pad
# rows or too narrow for the channel limit.
set top_plan [top_settings]
for {set tries 0} {$tries < 40} {incr tries} {
    set trial_sites [expr {int(round($rows * $row_height * $aspect_ratio / $site_width))}]
    set trial_width [expr {$trial_sites * $site_width + 2 * $core_margin}]
    set trial_height [expr {$rows * $row_height + 2 * $core_margin}]
    set row [row_plan $top_plan $trial_width $trial_height]
    set pads [dict get $row pads]
    puts [format "bump floor: %d rows, die %.3f x %.3f um, tile step %.3f um, channel %.3f um; pads over tiles 0 to 7: %s" \
        $rows $trial_width $trial_height [dict get $row tile_step] [dict get $row channel] [rail_table $pads]]
    if {[dict get $row channel] < [dict get $top_plan channel] - 1e-9} {
        error [format "a tile %.3f um wide leaves a channel of %.3f um at the step of %.3f um, under the top's least of %.1f um" \
            $trial_width [dict get $row channel] [dict get $row tile_step] [dict get $top_plan channel]]
    }
    set shortfall [rail_shortfall $pads [dict get $row wanted]]
    if {[dict get $row fits] && $shortfall eq "" && [tcl::mathfunc::min {*}[dict get $pads VDD_RX]] >= $supply_pads} break
    incr rows
}
if {![dict get $row fits] || $shortfall ne "" || [tcl::mathfunc::min {*}[dict get $pads VDD_RX]] < $supply_pads} {
    error "no outline within 40 rows gives every tile its pads ($supply_pads VDD_RX at least): $shortfall"
}
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_height * $aspect_ratio / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "core %.3f x %.3f um (%d rows), die %.3f x %.3f um" $core_width $core_height $rows $die_width $die_height]
lassign $die_width_limits narrowest widest
if {$die_width < $narrowest || $die_width > $widest} {
    error [format "die width %.3f um lies outside %.1f to %.1f um, where the top's row needs the tile" $die_width $narrowest $widest]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# LANE COLUMNS
# Lane i takes the i-th column, in site steps, below the north band. The band holds the tile sum, the
# skew maximum, the bus endpoint and the reset pipeline. Regions guide global placement; the groups are
# dropped before legalization, so buffers and repair may use the whole core.
set band_rows [expr {int(ceil($band_area * $growth / $band_utilization / $core_width / $row_height))}]
set band_bottom [expr {$core_margin + ($rows - $band_rows) * $row_height}]
puts [format "north band: %d rows from y %.3f um" $band_rows $band_bottom]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set left [expr {$core_margin + round($lane * $sites / double($lanes)) * $site_width}]
    set right [expr {$core_margin + round(($lane + 1) * $sites / double($lanes)) * $site_width}]
    set region [odb::dbRegion_create $block lane_$lane]
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($core_margin * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($band_bottom * $dbu)}]
    set group [odb::dbGroup_create $region lane_$lane]
    foreach inst [dict get $lane_cells $lane] {
        $group addInst $inst
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $build/floorplan.odb
