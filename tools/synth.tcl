set design $::env(DESIGN)
set libs $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# LIBRARIES
# LVT logic, flops and buffers at the slow corner. SLVT is left to timing repair in layout, and the RVT
# buffers are read only because the top's constraints name one as the driver at its ports.
foreach group {INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz} {
    read_liberty $libs/asap7sc7p5t_$group
}
if {[info exists ::env(BLOCK_LIBS)]} {
    foreach view $::env(BLOCK_LIBS) { read_liberty $view }
}

# Scan flops replace the plain ones after synthesis, so only flops with a scan twin (DFFHQN) may be
# used. Clock gates and clamps come only from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# The weak sizes of the inverting gates, XOR, XNOR and the half adder are freed, so that logic can read
# a flop's QN without an inverter. INVxp stays barred, since freeing it gave more cells and a slower
# tile. The layout's repair still bars all of them.
unset_dont_use {NAND*xp*_ASAP7_75t_L NAND*x1p*_ASAP7_75t_L NOR*xp*_ASAP7_75t_L NOR*x1p*_ASAP7_75t_L
                AOI*xp*_ASAP7_75t_L OAI*xp*_ASAP7_75t_L A2O1A1Ixp33_ASAP7_75t_L A2O1A1O1Ixp25_ASAP7_75t_L
                O2A1O1Ixp33_ASAP7_75t_L O2A1O1Ixp5_ASAP7_75t_L MAJIxp5_ASAP7_75t_L XOR2xp5_ASAP7_75t_L
                XNOR2xp5_ASAP7_75t_L HAxp5_ASAP7_75t_L}

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders and then grouped back into its modules, so that every cell
# of the flat netlist carries the path of its module (lanes are placed by these names).
set_keep_hierarchy -all -across
if {[info exists ::env(BLACKBOXES)]} {
    foreach module $::env(BLACKBOXES) { read_rtl -blackbox $module }
}
read_rtl -top $design {*}$::env(RTL)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Port budgets count from the registers' mean clock arrival, so the estimate of the clock tree must not
# move them: every clock arrives at its registers with no latency.
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

# Clock gates and clamps are library cells placed by the RTL. An always-enabled gate would be removed
# without dont_touch, and the isolation strategy names the clamps.
set placed_cells [get_cells -quiet -hierarchical -filter "ref_name =~ ICG* || ref_name =~ AND2x2_ASAP7_75t_L"]
if {[llength $placed_cells]} { set_dont_touch $placed_cells }

# SYNTHESIS
synthesize
write_netlist -flat -paths $::env(NETLIST)

# REPORTS
set reports $::env(REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt

# Gating checks on the clock gates' enables, one line a gate
report_checks -path_count 1000 -format end -to [get_pins -quiet -hierarchical */ENA] > $reports/synth_gating.txt
