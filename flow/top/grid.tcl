set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/top/settings.tcl
source $flow/common/row_plan.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/pins.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SUPPLIES
# The top's own cells, taps included, are on VDD. The tiles' supply pin is VDD_RX; ground is shared.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_RX -inst_pattern {^u_tile_\d+$} -pin_pattern {^VDD_RX$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_RX

# TILE BAND
set band_bottom 1e9
set band_top 0
set tiles {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set tile_cell [[$inst getMaster] getName]
    set box [$inst getBBox]
    set band_bottom [expr {min($band_bottom, [$box yMin] / double($dbu))}]
    set band_top [expr {max($band_top, [$box yMax] / double($dbu))}]
    regexp {(\d+)$} [$inst getName] -> index
    lappend tiles [list $index [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
puts [format "tile band %.3f to %.3f um" $band_bottom $band_top]

# STRIPS AND CHANNELS
# Rails under every row, M6 straps as in the tiles and M5 straps at half their pitch, because the
# shared logic in the north strip draws more current per area than a tile. The tiles block M1 to M6,
# so these stop at their edges. M7 pairs run up the whole block and carry VDD to the strips' M6.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$rail_pitch / 2}] -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $rail_pitch -offset 0.513 -nets {VDD VSS}
# The grid takes an offset as the centre of the first strap, and the pin stage keeps the M7 pins out of
# columns about the same centres.
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$rail_pitch / 2 - $m7_width}] -pitch $rail_pitch \
    -offset $m7_offset -nets {VDD VSS}

# MESH
# M8 straps of 1.6 um on a 2.7 um slot grid: VDD and VSS in the strips, and over the tiles VSS, VDD_RX,
# VSS, VDD_RX, VSS and VDD. VSS takes half the slots, since it carries the current of both rails, and
# the VDD strap in every sixth slot ties the VDD straps on M9 into a mesh. The grid
# generator drops the first strap of a set that stands within 2 um of another set, so sets are kept
# 2.1 um apart, and a set may reach 1 um past its part of the height. Heights are taken from the die's
# south edge, and offsets from the core's.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set set_gap 2.1
set overhang 1.0
set cursor 0.3
foreach {part_top patterns} [list \
        $band_bottom {{VDD VSS}} \
        $band_top {{VSS VDD_RX VSS VDD_RX VSS VDD} {VSS VDD_RX}} \
        [expr {$die_top - 0.3 - $overhang}] {{VDD VSS}}] {
    foreach nets $patterns {
        set step [expr {[llength $nets] * $mesh_slot}]
        set count [expr {int(floor(($part_top + $overhang - $cursor - $mesh_width + $mesh_slot) / $step))}]
        if {$count < 1} continue
        add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_slot - $mesh_width}] \
            -pitch $step -offset [expr {$cursor + $mesh_width / 2 - $core_bottom}] -number_of_straps $count -nets $nets
        set cursor [expr {$cursor + $count * $step - $mesh_slot + $mesh_width + $set_gap}]
    }
}

# M9 carries all three rails side by side, so that each bump finds straps of its own rail under its pad,
# with VSS twice, since it carries the current of both rails. The pitch divides the bump pitch and a VSS
# strap stands under the centre of every pad, so that every pad sees the same straps.
set sites [bump_sites [expr {[[$block getDieArea] xMax] / double($dbu)}] $die_top $tiles $bump_pitch $bump_pad $tile_rails]
set first_pad [tcl::mathfunc::min {*}[lmap site $sites { lindex $site 1 }]]
set m9_nets {VDD_RX VSS VDD VSS}
set m9_slot [expr {$top_mesh_pitch / [llength $m9_nets]}]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
add_pdn_stripe -grid top -layer M9 -width $top_mesh_width -spacing [expr {$m9_slot - $top_mesh_width}] \
    -pitch $top_mesh_pitch -offset [expr {fmod($first_pad - $m9_slot - $core_west, $top_mesh_pitch)}] -nets $m9_nets

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# Over each tile the M7 pairs are VDD_RX and VSS and drop onto the tile's M6 straps.
define_pdn_grid -name tiles -macro -cells $tile_cell -grid_over_boundary
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -spacing [expr {$rail_pitch / 2 - $m7_width}] -pitch $rail_pitch \
    -offset $m7_offset -nets {VDD_RX VSS}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen

# M7 PINS AND STRAPS
# The nearest M7 signal pin to an M7 strap, edge to edge, and the least gap across between a pin and a
# strap that ends within a micron of it.
set strap_boxes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} { lappend strap_boxes $box }
        }
    }
}
set nearest 1e9
set nearest_pin ""
set column_gap 1e9
set m7_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach pin [$bpin getBoxes] {
            if {[[$pin getTechLayer] getName] ne "M7"} continue
            incr m7_pins
            foreach strap $strap_boxes {
                set dx [expr {max([$strap xMin] - [$pin xMax], [$pin xMin] - [$strap xMax], 0)}]
                set dy [expr {max([$strap yMin] - [$pin yMax], [$pin yMin] - [$strap yMax], 0)}]
                set distance [expr {hypot($dx, $dy) / $dbu}]
                if {$dy < $dbu} { set column_gap [expr {min($column_gap, $dx / double($dbu))}] }
                if {$distance < $nearest} {
                    set nearest $distance
                    set nearest_pin [$bterm getName]
                }
            }
        }
    }
}
puts [format "M7 pins: %d, the nearest %.3f um from an M7 strap (%s), and %.3f um across from the nearest strap end" \
    $m7_pins $nearest $nearest_pin $column_gap]
set m7_spacing [expr {[[[ord::get_db_tech] findLayer M7] getSpacing] / double($dbu)}]
if {$m7_pins && $nearest < $m7_spacing} {
    error [format "M7 pin %s stands %.3f um from an M7 strap, under the layer's spacing of %.3f um" $nearest_pin $nearest $m7_spacing]
}
set pin_width [expr {[[[ord::get_db_tech] findLayer $middle_pin_layer] getWidth] / double($dbu)}]
if {$m7_pins && $column_gap < $m7_pin_clearance - $pin_width / 2 - 1e-6} {
    error [format "an M7 pin stands %.3f um across from a strap's end, inside the pins' keep-out" $column_gap]
}

write_db $build/grid.odb
