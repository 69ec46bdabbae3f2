# The metal-only change as it stands, for a bad setting of the routing stage
source [file join [file dirname [info script]] .. .. flow common metal_change.tcl]
