set fault $::env(FAULT)
if {$fault ni {removed vdd_rx}} { error "FAULT is $fault, not removed or vdd_rx" }
read_db $::env(LAYOUT)
set block [ord::get_db_block]

# VICTIM
# The first clamp, in name order, whose input net joins an output of u_tile_0 to that clamp alone.
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match {*clamp*u_gate} [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getITerms]] != 2} continue
    if {[lsearch -exact [lmap iterm [$input getITerms] { [$iterm getInst] getName }] u_tile_0] >= 0} {
        set victim $inst
        break
    }
}
if {$victim eq ""} { error "no clamp fed by u_tile_0 alone" }

# FAULT
# removed: the clamp goes and its loads move onto the tile output. vdd_rx: the clamp's supply pin
# moves to the switched rail. Placement marks the clamps and their nets dont_touch, which the
# database enforces on every edit, so the marks come off first.
set name [$victim getName]
$victim setDoNotTouch 0
if {$fault eq "removed"} {
    set input [[$victim findITerm A] getNet]
    set output [[$victim findITerm Y] getNet]
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $victim} continue
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        $iterm disconnect
        $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
        lappend loads [$bterm getName]
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbInst_destroy $victim
    puts "removed $name; [$input getName] now reaches $loads"
} else {
    set rail [$block findNet VDD_RX]
    if {$rail eq "NULL"} { error "no net VDD_RX" }
    set supply [$victim findITerm VDD]
    $supply disconnect
    $supply connect $rail
    puts "$name/VDD moved to [[$supply getNet] getName]"
}

write_db $::env(OUT)
