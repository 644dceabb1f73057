set platform $::env(PLATFORM_DIR)

# Cells that no step may choose: the kit's weak variants, negative-edge, set/reset and latch cells, and
# plain flops, which only the scan swap replaces. RVT is read for the drivers that the SDC names.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQN* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# The kit's delay cells, which the weak-variant pattern above bars, are freed for hold repair alone.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Spare cells: a set holds the gates of the usual metal fixes at the drive that synthesis picks for
# them, and the scan flop of the smallest drive.
set spare_gates {
    inv   INVx2_ASAP7_75t_L   2
    buf   BUFx2_ASAP7_75t_L   1
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    ao22  AO22x1_ASAP7_75t_L  1
    oa22  OA22x2_ASAP7_75t_L  1
    xor2  XOR2x2_ASAP7_75t_L  1
    xnor2 XNOR2x2_ASAP7_75t_L 1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L

# Fill, decap first, in both flavors, since a gap next to an SLVT cell takes SLVT fill.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

proc read_cell_views {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
}

# Liberty of one corner (SS or FF) for the LVT and SLVT cells.
proc read_timing_views {corner} {
    global platform
    set libs $platform/lib/NLDM
    foreach vt {LVT SLVT} {
        foreach group {INVBUF_${vt}_${corner}_nldm_220122.lib.gz AO_${vt}_${corner}_nldm_211120.lib.gz
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
                       SEQ_${vt}_${corner}_nldm_220123.lib} {
            read_liberty $libs/asap7sc7p5t_[subst $group]
        }
    }
    read_liberty $libs/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
}

proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
}

# Liberty of both sign-off corners at once, for the stages from the clock tree on, which repair setup
# at SS and hold at SS and FF in one session.
proc read_corner_views {} {
    global platform
    set libs $platform/lib/NLDM
    define_corners ss ff
    foreach {corner name} {ss SS ff FF} {
        foreach vt {LVT SLVT} {
            foreach group {INVBUF_${vt}_${name}_nldm_220122.lib.gz AO_${vt}_${name}_nldm_211120.lib.gz
                           OA_${vt}_${name}_nldm_211120.lib.gz SIMPLE_${vt}_${name}_nldm_211120.lib.gz
                           SEQ_${vt}_${name}_nldm_220123.lib} {
                read_liberty -corner $corner $libs/asap7sc7p5t_[subst $group]
            }
        }
        read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_RVT_${name}_nldm_220122.lib.gz
    }
}

# Clock wires are estimated on M5, where the tree is routed, and not with the kit's default, which is
# about 2.7 times the resistance.
proc set_clock_wire_values {} {
    set_wire_rc -clock -layer M5
}

# Share of SLVT cells among all but taps and fill, in percent.
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    }
    return [list $cells $slvt [expr {100.0 * $slvt / $cells}]]
}
