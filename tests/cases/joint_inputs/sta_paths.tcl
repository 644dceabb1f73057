set root [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
set libs $::env(PLATFORM_DIR)/lib/NLDM
set layout $::env(LAYOUT)
set out $::env(OUT)

# DESIGN
foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                        SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $libs/asap7sc7p5t_$group
    }
}
read_liberty $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $::env(TILE_VIEWS)/rxpt_tile_ss.lib
read_verilog $layout/final.v
link_design rxpt_top
read_spef $layout/final.spef
set ::clock_tree_built 1
read_sdc $root/constraints/rxpt_top_$::env(MODE).sdc
set_propagated_clock [all_clocks]

# SAME PATHS
set summary [open $out/summary_sta.txt w]
puts $summary [format "%s sta setup_wns_ps %.2f" $::env(MODE) [sta::worst_slack -max]]
close $summary
close [open $out/paths_sta.txt w]
set lists [open $out/path_pins.txt]
while {[gets $lists data] >= 0} {
    set through {}
    foreach pin [lrange $data 1 end-1] { lappend through -through $pin }
    report_checks -path_delay max -from [lindex $data 0] {*}$through -to [lindex $data end] \
        -fields {slew cap input_pins} -digits 2 >> $out/paths_sta.txt
}
close $lists
