set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
source $flow/common/repair.tcl
source $flow/top/settings.tcl
set build $::env(BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/placed.odb
read_corner_views
read_liberty -corner ss $::env(TILE_LIB_SS)
read_liberty -corner ff $::env(TILE_LIB_FF)
read_constraints $::env(SDC)
set_wire_values
set_clock_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slvt_cells *_ASAP7_75t_SL
set_dont_use $barred_cells
set_dont_use $slvt_cells

# TILES
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tiles [list [$inst getName] $inst] }
}
set tiles [lmap entry [lsort -dictionary -index 0 $tiles] { lindex $entry 1 }]
set pin_x {}
foreach tile $tiles {
    set box [[$tile findITerm rx_clk] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set tile_top [expr {[[[lindex $tiles 0] getBBox] yMax] / double($dbu)}]
set trunk_y [expr {$tile_top + $trunk_row_offset}]

# H-TREE
# rx_clk climbs the middle channel from its port to the root, which drives one node for each half of
# the row, each of those one for each pair of tiles, and each pair node one leaf over each tile's clock
# pin. Every node sits at the middle of the pins that it serves, so that all branches have the same
# wire and load.
set clock_net [[$block findBTerm rx_clk] getNet]
set sinks [$clock_net getITerms]
proc add_buffer {name master x y input} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}
proc middle_of {values} {
    return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# A node far from its parent is reached through evenly spaced repeaters, with stretches as near the
# repeat length as whole numbers of them allow.
proc add_branch {name master x y parent parent_x} {
    global trunk_repeat_length trunk_buffer
    set stretches [expr {max(1, round(abs($x - $parent_x) / $trunk_repeat_length))}]
    for {set step 1} {$step < $stretches} {incr step} {
        set suffix [expr {$stretches > 2 ? $step : ""}]
        set parent [add_buffer ${name}_repeater$suffix $trunk_buffer \
            [expr {$parent_x + ($x - $parent_x) * $step / double($stretches)}] $y $parent]
    }
    return [add_buffer $name $master $x $y $parent]
}

# The port's buffer sits at the port in the south strip and drives the climb up the middle channel.
set port_box [[lindex [[$block findBTerm rx_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set climb [add_buffer clk_htree_port $port_buffer $port_x $port_row_offset $clock_net]
set root_x [middle_of $pin_x]
set root [add_buffer clk_htree_root $trunk_buffer $root_x $trunk_y $climb]
set leaves {}
for {set half 0} {$half < 2} {incr half} {
    set half_x [middle_of [lrange $pin_x [expr {4 * $half}] [expr {4 * $half + 3}]]]
    set half_net [add_branch clk_htree_half$half $trunk_buffer $half_x $trunk_y $root $root_x]
    for {set pair 0} {$pair < 2} {incr pair} {
        set first [expr {4 * $half + 2 * $pair}]
        set pair_x [middle_of [lrange $pin_x $first [expr {$first + 1}]]]
        set pair_net [add_branch clk_htree_pair[expr {$first / 2}] $trunk_buffer $pair_x $trunk_y $half_net $half_x]
        foreach t [list $first [expr {$first + 1}]] {
            lappend leaves [add_branch clk_htree_leaf$t $leaf_buffer [lindex $pin_x $t] $trunk_y $pair_net $pair_x]
        }
    }
}

# LEAVES
# Each tile's clock pin and the top's own registers over its eighth of the row hang on its leaf; the
# local tree under the leaf is then balanced against the tile's internal latency from its model.
set bounds {}
for {set t 0} {$t < 7} {incr t} {
    lappend bounds [expr {([lindex $pin_x $t] + [lindex $pin_x [expr {$t + 1}]]) / 2.0}]
}
set moved 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[$inst getName] eq "clk_htree_port"} continue
    if {[[$inst getMaster] isBlock]} {
        set t [lsearch -exact $tiles $inst]
    } else {
        lassign [$inst getLocation] x y
        set x [expr {$x / double($dbu)}]
        set t 0
        while {$t < 7 && $x >= [lindex $bounds $t]} { incr t }
    }
    $iterm disconnect
    $iterm connect [lindex $leaves $t]
    incr moved
}
puts "H-tree: [llength $leaves] leaves, $moved sinks moved from the port net"
if {[llength [$clock_net getITerms]] != 1} { error "rx_clk still drives [llength [$clock_net getITerms]] pins" }

detailed_placement

# LOCAL TREES
set mgmt_net [[$block findBTerm mgmt_clk] getNet]
set tree_nets [concat [lmap net $leaves { $net getName }] [list [$mgmt_net getName]]]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -max_skew $clock_skew_limit \
    -apply_ndr root_only
set_propagated_clock [all_clocks]

# Port budgets count from the registers' mean clock arrival, which the tree has now fixed.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
check_constraints

# REPAIR
# Hold is repaired once, on the extracted wires of the routed top (flow/top/eco.tcl): padding that an
# estimate asks for here stays when the routed wires read the path longer.
estimate_parasitics -placement
repair_design
repair_setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage cts $reports

write_db $build/cts.odb
