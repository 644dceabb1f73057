# SPARE-CELL VIEW
# Lists every spare cell of a routed level for the next functional fix: instance, kind, cell, place
# and the net on each input, one row a cell, from the routed database. It checks on the way that the
# spares are those that placement put in (by name and cell), each placed inside the core, each gate's
# inputs all on the low net of a spare tie cell, each flop's data input too, and the gates dont_touch.
# A failed check writes no view.
#
# Inputs: LAYOUT (routed database), SPARES (placement's list: name, cell, x, y), OUT (the view), and
# PATCH (the patch list of a functional fix, optional).
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/checks/inputs.tcl

set layout_file [input_file LAYOUT]
set spare_file [input_file SPARES]
set out_file [setting OUT]
read_db $layout_file
set block [ord::get_db_block]
set design [$block getName]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [format "%.3f" [expr {$value / double($::dbu)}]] }
proc sample {items} { return [expr {[llength $items] ? " ([join [lrange $items 0 4] {, }])" : ""}] }

# PLACEMENT'S LIST
set placed [dict create]
set channel [open $spare_file]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 4 || ![regexp {^spare_} [lindex $line 0]]} {
        close $channel
        error "$spare_file:$line_number: not a spare row: $line"
    }
    dict set placed [lindex $line 0] [lindex $line 1]
}
close $channel
if {![dict size $placed]} { error "$spare_file lists no spare cell" }

# SPARES IN THE LAYOUT
# A spare is named spare_KIND_xCOLUMN_yROW_INDEX; a flop's kind holds its clock (flop_rx_clk). Gates
# keep their cell; flops are free, so that timing repair may size them as any other scan flop.
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_x(\d+)_y(\d+)_(\d+)$} [$inst getName] -> kind column row index]} {
        lappend spares [list [$inst getName] $inst $kind $column $row]
    }
}
set spares [lsort -dictionary -index 0 $spares]

# PATCH LIST
# A functional fix on the spares (PATCH, rows of instance, pin, old net and new net) takes some of them
# off their tie nets. They keep their names and cells and are listed with their new nets, and each row
# on a spare must hold in the layout. The other spares are checked as before.
set used [dict create]
set patch_file [optional PATCH]
if {$patch_file ne ""} {
    set wrong {}
    set channel [open [input_file PATCH]]
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        set line [string trimright $line "\r"]
        if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
        set fields [split $line "\t"]
        if {[llength $fields] != 4 || "" in $fields} {
            close $channel
            error "$patch_file:$line_number: expected instance, pin, old_net and new_net separated by tabs"
        }
        lassign $fields name pin old_name new_name
        if {![regexp {^spare_} $name]} continue
        dict set used $name 1
        set inst [$block findInst $name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        if {$iterm eq "NULL"} {
            lappend wrong "$name/$pin missing"
            continue
        }
        set net [$iterm getNet]
        set actual [expr {$net eq "NULL" ? "-" : [$net getName]}]
        if {$actual ne $new_name} { lappend wrong "$name/$pin on $actual, not $new_name" }
    }
    close $channel
    verdict spare_patch [expr {![llength $wrong]}] \
        "[dict size $used] spares taken by $patch_file, [llength $wrong] of its pins not on their new nets[sample $wrong]"
}

set missing {}
set changed {}
dict for {name cell} $placed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
    } elseif {[[$inst getMaster] getName] ne $cell && !([regexp {^spare_flop_} $name]
                                                        && [regexp {^SDFH} [[$inst getMaster] getName]])} {
        lappend changed "$name $cell -> [[$inst getMaster] getName]"
    }
}
set extra {}
foreach spare $spares {
    if {![dict exists $placed [lindex $spare 0]]} { lappend extra [lindex $spare 0] }
}
verdict spare_count [expr {![llength $missing] && ![llength $changed] && ![llength $extra]}] \
    "[llength $spares] spares in the layout, [dict size $placed] placed; [llength $missing] missing[sample $missing],\
     [llength $changed] of another cell[sample $changed], [llength $extra] not placed by the flow[sample $extra]"

# PLACES
set core [$block getCoreArea]
set outside {}
foreach spare $spares {
    lassign $spare name inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM} || [$box xMin] < [$core xMin] \
        || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside $name
    }
}
verdict spare_places [expr {![llength $outside]}] "[llength $outside] spares unplaced or outside the core[sample $outside]"

# INPUTS
# A spare tie cell's output net holds the inputs of its set; a gate has no other input, and a flop
# also takes its clock, the scan enable and the chain's previous flop.
proc tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^spare_tie_} [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}
set untied {}
set loose {}
set rows {}
foreach spare $spares {
    lassign $spare name inst kind column row
    set inputs {}
    set outputs {}
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        if {[$iterm isInputSignal]} {
            lappend inputs "$pin=$net_name"
            set tied [expr {[dict exists $used $name] || [tie_net $net]}]
            if {$kind ne "tie" && ![string match flop_* $kind] && !$tied} { lappend untied "$name/$pin" }
            if {[string match flop_* $kind] && $pin eq "D" && !$tied} { lappend untied "$name/$pin" }
            if {$net eq "NULL"} { lappend untied "$name/$pin" }
        } else {
            lappend outputs "$pin=$net_name"
        }
    }
    if {$kind ne "tie" && ![string match flop_* $kind] && ![$inst isDoNotTouch]} { lappend loose $name }
    set box [$inst getBBox]
    lappend rows [join [list $name $kind [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getOrient] "x${column}_y${row}" \
        [join $inputs ,] [join $outputs ,]] "\t"]
}
verdict spare_inputs [expr {![llength $untied]}] \
    "[llength $untied] spare inputs not on a spare tie net or unconnected[sample $untied]"
verdict spare_dont_touch [expr {![llength $loose]}] "[llength $loose] spare gates not dont_touch[sample $loose]"

# VIEW
if {$failures} {
    file delete $out_file
    finish
}
set kinds [dict create]
foreach spare $spares { dict incr kinds [lindex $spare 2] }
set channel [open $out_file w]
puts $channel "# Spare cells of $design, written by flow/common/spare_view.tcl from the routed database."
puts $channel "# [llength $spares] cells: [join [lmap {kind count} $kinds { expr {"$kind $count"} }] {, }]"
puts $channel "# Places in um from the level's origin, unmirrored; bin = column and row of the spare grid from the"
puts $channel "# core's south-west corner. inputs and outputs: pin=net, '-' for an open pin."
if {$patch_file ne ""} {
    puts $channel "# Taken by [file tail $patch_file] and on its nets: [expr {[dict size $used] ? [join [lsort -dictionary [dict keys $used]] {, }] : {none}}]."
}
puts $channel [join {instance kind cell x_um y_um centre_x_um centre_y_um orient bin inputs outputs} "\t"]
foreach row $rows { puts $channel $row }
close $channel
puts "wrote $out_file: [llength $spares] spare cells"
finish
