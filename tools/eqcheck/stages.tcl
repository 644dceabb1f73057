# The flow's synthesis script, run again with the inner stages written for the checker. The stages
# guide the proof and do not change the netlist.
rename synthesize synthesize_flow
proc synthesize {args} {
    synthesize_flow -stages $::env(STAGES) {*}$args
}
source [file join [file dirname [file normalize [info script]]] .. synth.tcl]
