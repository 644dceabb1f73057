set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/asap7.tcl
source $flow/common/constraints.tcl
source $flow/top/settings.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $build/placed.odb
read_timing_views TT
read_liberty $::env(TILE_LIB)
read_constraints $::env(SDC)
set_wire_values
set block [ord::get_db_block]

# The platform leaves M8 and M9 without resistance; these are the values that sign-off takes.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15

# WORKLOAD
# Each tile at its estimated workload power, in place of whatever its timing view gives: 24.1 mW at
# 10 lanes, scaled to 16. In the top,
# the random samples at the front-end ports and the random payload out of the tiles toggle in half
# the cycles, and everything else (control, codes, management) in a tenth of them.
set tile_power 0.0386
set supply 0.7
foreach inst [$block getInsts] {
    if {[$inst isBlock]} { set_pdnsim_inst_power -inst [$inst getName] -power $tile_power }
}
set_power_activity -global -activity 0.1 -duty 0.5
set_power_activity -input_ports [get_ports {fe_data[*] fe_edge[*]}] -activity 0.5 -duty 0.5
set_power_activity -pins [get_pins {u_tile_*/ad_data[*]}] -activity 0.5 -duty 0.5
estimate_parasitics -placement
report_power > $reports/ir_top_power.txt
set top_power [lindex [sta::design_power [sta::cmd_corner]] 3]
puts [format "top power %.2f mW, tiles %.1f mW" [expr {$top_power * 1e3}] [expr {8 * $tile_power * 1e3}]]

# SOURCES
# One square source a pad, at the sites of the bump map.
set sites [open $flow/top/bumps.csv]
set files {}
foreach net {VDD VDD_RX VSS} {
    dict set files $net [open $build/ir_$net.vsrc w]
}
while {[gets $sites line] >= 0} {
    if {[string match #* $line] || [string match site,* $line]} continue
    lassign [split $line ,] name x y rail tile
    set volts [expr {$rail eq "VSS" ? 0.0 : $supply}]
    puts [dict get $files $rail] [format "%s,%s,%.3f,%.3f" $x $y $bump_pad $volts]
}
close $sites
dict for {net file} $files { close $file }

# DROP
foreach net {VDD VDD_RX VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0.0 : $supply}]
}
foreach net {VDD VDD_RX VSS} {
    analyze_power_grid -net $net -vsrc $build/ir_$net.vsrc -voltage_file $reports/ir_$net.csv -enable_em
}

# SUMMARY
# The worst drop on each rail to the tiles' supply pins and to the top's own cells, against the top's
# share. The tile's own share lies on top of this, inside the tile.
set summary [open $reports/ir_summary.txt w]
set over {}
puts $summary [format "top_power_mw %.2f\ntile_power_mw %.2f" [expr {$top_power * 1e3}] [expr {$tile_power * 1e3}]]
foreach net {VDD VDD_RX VSS} {
    set worst {tiles 0.0 top 0.0}
    set file [open $reports/ir_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
        set part [expr {[regexp {^u_tile_\d+$} $inst] ? "tiles" : "top"}]
        if {$drop > [dict get $worst $part]} { dict set worst $part $drop }
    }
    close $file
    dict for {part drop} $worst {
        if {$drop == 0.0} continue
        set share [expr {100 * $drop / $supply}]
        puts $summary [format "%s_%s_drop_mv %.2f\n%s_%s_drop_pct %.2f\n%s_%s_drop_pct_at_1.25 %.2f" $net $part \
            [expr {$drop * 1e3}] $net $part $share $net $part [expr {1.25 * $share}]]
        if {$share > $ir_share} { lappend over [format "%s to the %s %.2f%%" $net $part $share] }
    }
}
close $summary
if {[llength $over]} { error "drop over the top's share of $ir_share%: [join $over {, }]" }
