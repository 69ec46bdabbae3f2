# Bad input of the metal-only stage: the change, then the old gate moved by one site
source [file join [file dirname [info script]] .. .. flow common metal_change.tcl]
set moved [[ord::get_db_block] findInst $::env(METAL_GATE)]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr { $x + 54 }] $y
