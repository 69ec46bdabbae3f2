# AFTER THE FLOORPLAN
# Rows in the band only, then the scan swap.
source [file join [file dirname [info script]] rows.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
