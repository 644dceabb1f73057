set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/common/asap7.tcl
set base $::env(BASE)
set build $::env(BUILD)
file mkdir $build/reports
set_thread_count $::env(THREADS)

read_db $base/final.odb
set block [ord::get_db_block]

# PATCH LIST
set rows {}
set patch [open $::env(PATCH)]
set line_number 0
while {[gets $patch line] >= 0} {
    incr line_number
    set line [string trimright $line "\r"]
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 4 || "" in $fields} {
        error "$::env(PATCH):$line_number: expected instance, pin, old_net and new_net separated by tabs"
    }
    lappend rows [list $line_number {*}$fields]
}
close $patch
if {![llength $rows]} { error "$::env(PATCH): no rows" }

# CHECK AGAINST THE LAYOUT
# Every row is checked before any is applied, so that a stale list changes nothing.
set errors 0
set seen {}
foreach row $rows {
    lassign $row line_number inst_name pin old_name new_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        puts "ERROR: line $line_number: no instance $inst_name"
        incr errors
        continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        puts "ERROR: line $line_number: $inst_name has no pin $pin"
        incr errors
        continue
    }
    if {[dict exists $seen $iterm]} {
        puts "ERROR: line $line_number: $inst_name/$pin is listed twice"
        incr errors
    }
    dict set seen $iterm 1
    set net [$iterm getNet]
    set actual [expr {$net eq "NULL" ? "-" : [$net getName]}]
    set expected [expr {$old_name eq "-" ? "NULL" : [$block findNet $old_name]}]
    if {$net ne $expected} {
        puts "ERROR: line $line_number: $inst_name/$pin is on $actual, the list says $old_name"
        incr errors
    }
    if {$new_name ne "-" && [$block findNet $new_name] eq "NULL" && ![string match eco_* $new_name]} {
        puts "ERROR: line $line_number: new net $new_name does not exist and is not named eco_*"
        incr errors
    }
}
if {$errors} { error "$errors rows of $::env(PATCH) do not match $base/final.odb" }

# APPLY
# Spares, their tie nets and some others are dont_touch, which blocks every change of their pins. The
# flag is lifted for the edit and put back after it.
set changed {}
set removed {}
set gained {}
foreach row $rows {
    lassign $row line_number inst_name pin old_name new_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    set new_net [expr {$new_name eq "-" ? "NULL" : [$block findNet $new_name]}]
    if {$new_name ne "-" && $new_net eq "NULL"} {
        set new_net [odb::dbNet_create $block $new_name]
        $new_net setSigType SIGNAL
        puts "created net $new_name"
    }
    set flagged {}
    foreach object [list $inst $old_net $new_net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            lappend flagged $object
            $object setDoNotTouch 0
        }
    }
    if {$old_net ne "NULL"} {
        dict set changed [$old_net getName] $old_net
        lappend removed [list [$old_net getName] $iterm]
        $iterm disconnect
    }
    if {$new_net ne "NULL"} {
        dict set changed [$new_net getName] $new_net
        lappend gained [list [$new_net getName] $iterm]
        $iterm connect $new_net
    }
    foreach object $flagged { $object setDoNotTouch 1 }
}

# One driver a net at most, counting the level's input ports as drivers.
foreach {name net} $changed {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers }
    }
    if {$drivers > 1} { error "net $name has $drivers drivers after the patch" }
}

# PINS OF THE CHANGED NETS
# Every changed net keeps its wiring here. The trim step cuts it back from the pins that left, and the
# route step joins the pins that came to what is left, so that wiring on layers the ECO may not touch
# stays as it is.
set table [open $build/changed_pins.tsv w]
puts $table "net\trole\tinstance\tpin\tlayer\tx1\ty1\tx2\ty2"
proc write_pin {table net role iterm} {
    set name [[$iterm getInst] getName]
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        puts $table [join [list $net $role $name [[$iterm getMTerm] getName] [$layer getName] \
            [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] "\t"]
    }
}
foreach pair $removed {
    write_pin $table {*}[linsert $pair 1 removed]
}
foreach pair $gained {
    write_pin $table {*}[linsert $pair 1 gained]
}
set moved [lmap pair $gained { lindex $pair 1 }]
foreach {name net} $changed {
    foreach iterm [$net getITerms] {
        if {$iterm ni $moved} { write_pin $table $name kept $iterm }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $table [join [list $name kept PIN [$bterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
            }
        }
    }
}
close $table

set list [open $build/changed_nets.txt w]
foreach name [dict keys $changed] { puts $list $name }
close $list
puts "rows [llength $rows] changed_nets [dict size $changed]"

# OUTPUTS
# The netlists are written here, from the database in its own order, so that they differ from the
# base's only by the patch. DEF keeps no dont_touch flags, so they are listed for the last step.
write_def $build/patched.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $build/final_pg.v
set flags [open $build/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $flags "inst [$inst getName]" }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $flags "net [$net getName]" }
}
close $flags
