# One input of the first spare NAND2 in name order that a patch list (PATCH, optional) leaves free moves
# from its tie net onto the level's first signal net that no spare uses, as a fix that took the gate
# would leave it, and the gate stays listed.
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set taken {}
if {[info exists ::env(PATCH)] && $::env(PATCH) ne ""} {
    set patch [open $::env(PATCH)]
    while {[gets $patch line] >= 0} {
        if {![string match "#*" [string trim $line]]} { dict set taken [lindex [split $line "\t"] 0] 1 }
    }
    close $patch
}
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match spare_nand2_* [$inst getName]] && ![dict exists $taken [$inst getName]]} {
        set victim $inst
        break
    }
}
if {$victim eq ""} { error "no spare nand2" }
set target ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]] && ![$net isDoNotTouch]} {
        set target $net
        break
    }
}
if {$target eq ""} { error "no signal net to move the input onto" }
set tie [[$victim findITerm A] getNet]
$victim setDoNotTouch 0
$tie setDoNotTouch 0
[$victim findITerm A] disconnect
[$victim findITerm A] connect $target
$victim setDoNotTouch 1
puts "[$victim getName]/A moved from [$tie getName] to [$target getName]"
write_db $::env(OUT)
