# Bad input of the metal-only stage: the change, then a buffer added on the old gate's place
source [file join [file dirname [info script]] .. .. flow common metal_change.tcl]
set block [ord::get_db_block]
set added [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] metal_bad_buffer]
lassign [[$block findInst $::env(METAL_GATE)] getLocation] x y
$added setLocation $x $y
$added setPlacementStatus PLACED
