set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/top/settings.tcl
source $flow/checks/inputs.tcl

# LAYOUT AND ABSTRACT
# The abstract is read as a library against the routed layout's technology and held to that layout.
set layout_file [input_file LAYOUT]
set abstract_file [input_file ABSTRACT]
read_db $layout_file
set block [ord::get_db_block]
set design [$block getName]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc plain {name} { return [string map {\\ ""} $name] }
proc sample {items} { return [expr {[llength $items] ? " ([join [lrange $items 0 4] {, }])" : ""}] }
read_lef $abstract_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "$abstract_file has no macro $design" }
puts "$abstract_file: macro $design, class [$master getType], [llength [$master getMTerms]] pins"

# OUTLINE
set die [$block getDieArea]
set width [$master getWidth]
set height [$master getHeight]
verdict outline [expr {[$master getType] eq "BLOCK" && $width == [$die dx] && $height == [$die dy]}] \
    [format "class %s, %.3f x %.3f um; layout die %.3f x %.3f um" [$master getType] [um $width] [um $height] \
        [um [$die dx]] [um [$die dy]]]

# Pins and obstructions that reach past the outline would overlap a neighbour.
set overhang 0
proc note_overhang {box} {
    global overhang width height
    set past [tcl::mathfunc::max [expr {-[$box xMin]}] [expr {-[$box yMin]}] \
        [expr {[$box xMax] - $width}] [expr {[$box yMax] - $height}]]
    if {$past > $overhang} { set overhang $past }
}

# SIGNAL PINS
# Each port of the layout has a pin of the same name and direction, on the layer of the port's shape,
# and touching an edge of the outline.
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set ports [plain [$bterm getName]] $bterm
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getName] $mterm
    } else {
        dict set pins [plain [$mterm getName]] $mterm
    }
}
set missing {}
set extra {}
set wrong {}
set inside {}
set edges {}
foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} {
        lappend missing $name
        continue
    }
    set bterm [dict get $ports $name]
    set mterm [dict get $pins $name]
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    set edge ""
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            note_overhang $box
            if {[[$box getTechLayer] getName] ni $layers} { lappend wrong "$name on [[$box getTechLayer] getName]" }
            if {[$box xMin] <= 0} { set edge west }
            if {[$box xMax] >= $width} { set edge east }
            if {[$box yMin] <= 0} { set edge south }
            if {[$box yMax] >= $height} { set edge north }
        }
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} { lappend wrong "$name [$mterm getIoType]" }
    if {!$shapes || $edge eq ""} {
        lappend inside $name
    } else {
        dict incr edges "$edge [lindex $layers 0]"
    }
}
foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} { lappend extra $name }
}
verdict signal_pins [expr {![llength $missing] && ![llength $extra]}] \
    "[dict size $pins] pins for [dict size $ports] ports, [llength $missing] missing[sample $missing],\
        [llength $extra] extra[sample $extra]"
verdict pin_shapes [expr {![llength $wrong] && ![llength $inside]}] \
    "[llength $wrong] on another layer or direction[sample $wrong], [llength $inside] off the edges[sample $inside];\
        [join [lmap {place count} [lsort -stride 2 $edges] { format "%s %d" $place $count }] {, }]"

# SUPPLY PINS
# Each rail is a pin with M9 shapes, one for each M9 strap of its net in the layout, so that the bumps
# land on it.
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { dict incr straps [$net getName] }
        }
    }
}
set rail_shapes {}
foreach rail {VDD VDD_RX VSS} {
    set use [expr {$rail eq "VSS" ? "GROUND" : "POWER"}]
    set count 0
    set kind missing
    if {[dict exists $supplies $rail]} {
        set mterm [dict get $supplies $rail]
        set kind [$mterm getSigType]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                note_overhang $box
                if {[[$box getTechLayer] getName] ne "M9"} continue
                incr count
                dict lappend rail_shapes $rail [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
    }
    set expected [expr {[dict exists $straps $rail] ? [dict get $straps $rail] : 0}]
    verdict supply_$rail [expr {$kind eq $use && $count > 0 && $count == $expected}] \
        "$kind, $count M9 shapes for $expected M9 straps in the layout"
}

# BUMPS
# Every site of the bump map finds M9 shapes of its own rail right across its pad.
set bumps [input_file BUMPS]
set file [open $bumps]
set sites 0
set unfed {}
set half [expr {$bump_pad / 2}]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string match site,* $line] || [string trim $line] eq ""} continue
    lassign [split $line ,] name x y rail
    if {![string is double -strict $x] || ![string is double -strict $y] || $rail ni {VDD VSS VDD_RX}} {
        error "$bumps: can't read '$line'"
    }
    incr sites
    set fed 0
    if {[dict exists $rail_shapes $rail]} {
        foreach shape [dict get $rail_shapes $rail] {
            lassign $shape x0 y0 x1 y1
            if {$x0 >= $x - $half && $x1 <= $x + $half && $y0 <= $y - $half && $y1 >= $y + $half} { incr fed }
        }
    }
    if {!$fed} { lappend unfed "$name ($rail)" }
}
close $file
if {!$sites} { error "$bumps: no sites" }
verdict bump_pads [expr {![llength $unfed]}] "$sites sites, [llength $unfed] without a strap of their rail[sample $unfed]"

# OBSTRUCTIONS
set blocked {}
foreach box [$master getObstructions] {
    note_overhang $box
    lappend blocked [[$box getTechLayer] getName]
}
set open {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $blocked} { lappend open $layer }
}
verdict obstructions [expr {![llength $open]}] "on [lsort -unique $blocked], [llength $open] routing layers open[sample $open]"

verdict inside [expr {$overhang <= 0}] [format "shapes reach at most %.3f um past the outline" [um $overhang]]
finish
