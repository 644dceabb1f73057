# Setup to the stage's margin with LVT cells, then with SLVT cells too where those fall short of it.
proc repair_setup {} {
    global setup_margin slvt_cells
    repair_timing -setup -setup_margin $setup_margin
    if {[sta::worst_slack -max] < $setup_margin} {
        unset_dont_use $slvt_cells
        repair_timing -setup -setup_margin $setup_margin
    }
}

# Hold at every corner of the session, with the kit's delay cells freed for it alone.
proc repair_hold {} {
    global hold_margin delay_cells
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $delay_cells
}

# Clock tree, paths and slack of a stage at SS and FF, and its SLVT share.
proc report_stage {stage reports} {
    foreach corner {ss ff} {
        report_clock_skew -corner $corner > $reports/${stage}_skew_$corner.txt
        report_clock_latency -corner $corner > $reports/${stage}_latency_$corner.txt
    }
    report_checks -path_delay max -group_path_count 5 -corner ss -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 5 -corner ff -digits 1 > $reports/${stage}_hold_ff.txt
    report_checks -path_delay min -group_path_count 5 -corner ss -digits 1 > $reports/${stage}_hold_ss.txt
    report_design_area > $reports/${stage}_area.txt
    set summary [open $reports/${stage}_summary.txt w]
    foreach corner {ss ff} {
        puts $summary [format "%s setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    puts $summary [format "cells %d slvt_cells %d slvt_pct %.1f" {*}[slvt_share]]
    close $summary
}

# Worst hold and setup of the extracted database at both corners, before and after the ECO.
proc eco_report {when reports} {
    set summary [open $reports/eco_${when}.txt w]
    foreach corner {ss ff} {
        puts $summary [format "%s setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    puts $summary [format "cells %d slvt_cells %d slvt_pct %.1f" {*}[slvt_share]]
    close $summary
    report_checks -path_delay min -group_path_count 10 -corner ff -digits 1 > $reports/eco_${when}_hold_ff.txt
}

# Cells placed before the ECO are locked, so that legalization moves only the cells it adds.
proc eco_lock {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}

proc eco_release {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
