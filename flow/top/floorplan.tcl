set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/top/settings.tcl
source $flow/common/row_plan.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/scan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# TILES
# Hardened blocks, ordered by the number in their name.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tiles [list [$inst getName] $inst] }
}
set tiles [lmap entry [lsort -dictionary -index 0 $tiles] { lindex $entry 1 }]
if {[llength $tiles] != 8} { error "expected 8 tiles, found [llength $tiles]" }
set master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]
puts [format "tile %s: %.3f x %.3f um" [$master getName] $tile_width $tile_height]

# OUTLINE
set row_height 0.27
set plan [row_plan [top_settings] $tile_width $tile_height]
foreach name {die_width die_height tile_step west tile_bottom} {
    set $name [dict get $plan $name]
}
set channel_width [dict get $plan channel]
set row_length [expr {7 * $tile_step + $tile_width}]
set tile_top [expr {$tile_bottom + $tile_height}]
puts [format "die %.3f x %.3f um, tile step %.3f um, channels %.3f um, row %.3f um" $die_width $die_height $tile_step \
    $channel_width $row_length]
puts [format "south strip %.3f um, north strip %.3f um" $tile_bottom [expr {$die_height - $tile_top}]]
if {![dict get $plan fits]} {
    error [format "tiles %.3f um wide leave channels of %.3f um at the step of %.3f um, outside %.1f to %.1f um" \
        $tile_width $channel_width $tile_step $channel $channel_limit]
}

# The core stops a row short of the south and north edges. Rails on the outline's edge stood half
# their width outside it, and the grid's straps and vias followed them out.
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# Every tile unmirrored, so that all of them see the same pin order.
set index 0
foreach tile $tiles {
    set x [expr {$west + $index * $tile_step}]
    place_macro -macro_name [$tile getName] -location [list $x $tile_bottom] -orientation R0 -exact
    $tile setPlacementStatus FIRM
    incr index
}

# BUMP FLOOR
# The bump map that the grid stage writes must give every tile its pattern of whole pads, three of them
# VDD_RX; the tile's floorplan sized the tile for it, and this checks the placed row before any grid is
# built.
set placed_tiles {}
set index 0
foreach tile $tiles {
    set box [$tile getBBox]
    lappend placed_tiles [list $index [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr index
}
set pads [rail_pads_per_tile [bump_sites $die_width $die_height $placed_tiles $bump_pitch $bump_pad $tile_rails]]
puts "pads over tiles 0 to 7: [rail_table $pads]"
set shortfall [rail_shortfall $pads [rails_wanted $tile_rails]]
if {$shortfall ne ""} { error "the bump map misses its pattern over the tiles: $shortfall" }

# TAPS
# Rows stop short of the tiles above and below, and leave the channels and the ends, which carry only
# vertical wires and the grid.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x [expr {max($west, $channel_width / 2)}] -halo_width_y $tile_halo

# REGIONS
# Boxes in microns. Each tile has the lower rows of the north strip straight above it for its output
# stage and the south strip under it for its code clamps and port buffers. The channel gaps in the
# north strip hold the half-row registers, the upper rows at set points along each half the pair and
# quad sums, and the middle channel with the upper rows beside it the shared control. The rest of the
# upper rows is left to buffers and repair.
set north_bottom [expr {$tile_top + $tile_halo}]
set stage_top [expr {$north_bottom + $stage_height}]
set south_top [expr {$tile_bottom - $tile_halo}]
set middle_channel 3
set boxes {}
for {set t 0} {$t < 8} {incr t} {
    set left [expr {$west + $t * $tile_step}]
    set right [expr {$left + $tile_width}]
    dict set boxes south_$t [list [list $left 0 $right $south_top]]
    dict set boxes north_$t [list [list $left $north_bottom $right $stage_top]]
    if {$t == 7} break
    set gap [list $right $north_bottom [expr {$right + $channel_width}] $die_height]
    if {$t == $middle_channel} {
        set center [expr {$right + $channel_width / 2}]
        dict set boxes middle [list $gap [list [expr {$center - $control_span / 2}] $stage_top $right $die_height] \
            [list [expr {$right + $channel_width}] $stage_top [expr {$center + $control_span / 2}] $die_height]]
    } else {
        dict set boxes channel_$t [list $gap]
    }
}

# The sums run from the error pins near the middle of each tile's north edge to the total at the
# middle of the row, one register stage at a time. The inner pairs (tiles 2 and 3, 4 and 5) sit midway
# between their tiles' pins. The outer pairs and the quads sit further in, at set shares of the way
# from an end tile's pins to the middle, where each stage gets about the same wire to its adder.
set error_offsets {}
foreach mterm [$master getMTerms] {
    if {![string match tile_err* [$mterm getName]]} continue
    set box [[lindex [$mterm getMPins] 0] getBBox]
    lappend error_offsets [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set error_offset [expr {[tcl::mathop::+ {*}$error_offsets] / [llength $error_offsets]}]
set error_x [lmap t {0 1 2 3 4 5 6 7} { expr {$west + $t * $tile_step + $error_offset} }]
set row_middle [expr {$west + $middle_channel * $tile_step + $tile_width + $channel_width / 2}]
set centres [dict create \
    sum_inner_west [expr {([lindex $error_x 2] + [lindex $error_x 3]) / 2}] \
    sum_inner_east [expr {([lindex $error_x 4] + [lindex $error_x 5]) / 2}]]
foreach {name reach} [list sum_outer $outer_pair_reach sum_quad $quad_reach] {
    dict set centres ${name}_west [expr {[lindex $error_x 0] + $reach * ($row_middle - [lindex $error_x 0])}]
    dict set centres ${name}_east [expr {[lindex $error_x 7] - $reach * ([lindex $error_x 7] - $row_middle)}]
}
dict for {name centre} $centres {
    dict set boxes $name [list [list [expr {$centre - $sum_box_width / 2}] $stage_top \
        [expr {$centre + $sum_box_width / 2}] $die_height]]
}

# The tile whose pin a cell's input net reaches, or -1.
set tile_index {}
set i 0
foreach tile $tiles {
    dict set tile_index [$tile getName] $i
    incr i
}
proc tile_of {inst} {
    global tile_index
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {[dict exists $tile_index $name]} { return [dict get $tile_index $name] }
        }
    }
    return -1
}

# The tile that drives a register's data through logic alone (a clamp, a mux), or -1. The search
# stops at other registers.
proc tile_behind {inst} {
    global tile_index
    set front [list $inst]
    set seen {}
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [$iterm isClocked]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                foreach other [$net getITerms] {
                    if {![$other isOutputSignal]} continue
                    set driver [$other getInst]
                    if {[dict exists $tile_index [$driver getName]]} { return [dict get $tile_index [$driver getName]] }
                    if {![[$driver getMaster] isSequential]} { lappend next $driver }
                }
            }
        }
        set front $next
    }
    return -1
}

# Members by name: the clamps of each tile output go beside the tile pin that feeds them, the output
# stages, clamp enables and the registers that take a tile's outputs above their tile, the sums at
# their set points (the maxima of the arrivals are flat buses of one arrival a tile), the read data of
# each half of the row over the channel in its middle, and the other registers of the shared units in
# the middle. Their gates follow the registers that they feed, and so does a gate that synthesis
# leaves in a clamp's module beside its AND (an enable inverter).
set arrival_bits [llength [lsearch -all -glob [lmap mterm [$master getMTerms] { $mterm getName }] rt_arrival_max*]]
set members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box ""
    if {[regexp {^u_\w+_clamp\\?\[\d+\\?\]\.u_gate$} $name]} {
        set t [tile_of $inst]
        if {$t < 0} { error "clamp $name is not fed by a tile" }
        set box [expr {[regexp {^u_code_clamp} $name] ? "south_$t" : "north_$t"}]
    } elseif {[regexp {^u_output_stage\\?\[(\d+)\\?\]\.} $name -> t]} {
        set box north_$t
    } elseif {[regexp {^u_power_seq\.pass_q\\?\[(\d+)\\?\]} $name -> t]} {
        set box north_$t
    } elseif {[regexp {^u_(phase_gather\.pair_sum|retrain\.pair_max_q)\\?\[(\d+)\\?\]} $name -> unit p]} {
        if {$unit eq "retrain.pair_max_q"} { set p [expr {$p / $arrival_bits}] }
        set box [lindex {sum_outer_west sum_inner_west sum_inner_east sum_outer_east} $p]
    } elseif {[regexp {^u_(phase_gather\.quad_sum|retrain\.quad_max_q)\\?\[(\d+)\\?\]} $name -> unit q]} {
        if {$unit eq "retrain.quad_max_q"} { set q [expr {$q / $arrival_bits}] }
        set box [lindex {sum_quad_west sum_quad_east} $q]
    } elseif {[regexp {^u_reg_bus\.west_} $name]} {
        set box channel_1
    } elseif {[regexp {^u_reg_bus\.east_} $name]} {
        set box channel_5
    } elseif {[regexp {^u_(phase_gather|ilo_loop|retrain|reg_bus|power_seq|mgmt_decoder|cdc_bridge|\w+_sync)\.} $name]
              && [[$inst getMaster] isSequential]} {
        set t [tile_behind $inst]
        set box [expr {$t >= 0 ? "north_$t" : "middle"}]
    }
    if {$box ne ""} { dict lappend members $box $inst }
}

# Unnamed logic joins the region of its loads, cone by cone back from the registers, so that no
# unit's gates are left outside its box. Logic that serves both strips of one tile goes above it,
# and logic whose loads lie at several tiles is shared control and goes to the middle.
set region_of {}
dict for {name insts} $members {
    foreach inst $insts { dict set region_of $inst $name }
}
for {set pass 0} {$pass < 12} {incr pass} {
    set joined 0
    foreach inst [$block getInsts] {
        if {[dict exists $region_of $inst] || [$inst isBlock]} continue
        if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
        set votes {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set other [$load getInst]
                if {$other ne $inst && [dict exists $region_of $other]} {
                    dict incr votes [dict get $region_of $other]
                }
            }
        }
        if {![dict size $votes]} continue
        set tiles_voting [lsort -unique [lmap region [dict keys $votes] { regsub {^(north|south)_} $region {} }]]
        if {[dict size $votes] == 1} {
            set best [lindex $votes 0]
        } elseif {[llength $tiles_voting] == 1 && [string is integer $tiles_voting]} {
            set best north_$tiles_voting
        } else {
            set best middle
        }
        dict set region_of $inst $best
        dict lappend members $best $inst
        incr joined
    }
    if {!$joined} break
}

dict for {name rects} $boxes {
    if {![dict exists $members $name]} continue
    set region [odb::dbRegion_create $block $name]
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $name] {
        $group addInst $inst
    }
    lassign [lindex $rects 0] x0 y0 x1 y1
    puts [format "region %-10s %7.2f %6.2f %7.2f %6.2f  %d boxes, %5d cells" $name $x0 $y0 $x1 $y1 \
        [llength $rects] [llength [dict get $members $name]]]
}

write_db $build/floorplan.odb
