set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PIN RECORD
# One line a signal pin: its name, layer, and the centre and size of its shape in um, for pins.tcl to
# place again.
set out [open $::env(PINS) w]
puts $out "# Tile pins of the layout $::env(SOURCE), written by flow/tile/pin_record.tcl; do not edit."
set count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { error "pin [$bterm getName] has [llength $pins] shapes" }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    puts $out [format "%s %s %.4f %.4f %.4f %.4f" [$bterm getName] [[$box getTechLayer] getName] $x $y $width $height]
    incr count
}
close $out
puts "pins recorded: $count"
