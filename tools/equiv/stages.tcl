# STAGES
# The flow's synthesis script runs as it stands, and also writes its inner stages. They
# guide the equivalence search and leave the netlist byte for byte as it was.
set stages [dict get $argv -stages]
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist {*}$args -stages $::stages
}

source [file join [file dirname [info script]] .. synth.tcl]
