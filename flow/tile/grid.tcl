set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/tile/settings.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

read_db $build/pins.odb

# SUPPLIES
# Every cell of the tile, taps included, sits on the switched rail.
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power $supply_net -ground $ground_net

# GRID
# Rails on M1 and M2 under every row, M5 straps up and M6 straps across the whole tile. The M6 straps
# run to the die edge and are the tile's supply pins, which the top reaches from M7. The rails carry
# most of the drop between two M5 straps, and four times as much where a row end is fed from one side
# only, so the straps are centred on the core and the outer pairs lie within half a pitch of its edges.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
proc centred_offset {length pitch pair_width} {
    set pairs [expr {int(floor(($length - $pair_width) / $pitch)) + 1}]
    return [expr {($length - ($pairs - 1) * $pitch - $pair_width) / 2.0}]
}
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set m5_offset [centred_offset $core_width $strap_pitch [expr {2 * 0.12 + 0.072}]]
set m6_offset [centred_offset $core_height $strap_pitch [expr {2 * 0.288 + 0.096}]]
puts [format "strap offsets: M5 %.3f um, M6 %.3f um" $m5_offset $m6_offset]

define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_offset \
    -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

write_db $build/grid.odb
