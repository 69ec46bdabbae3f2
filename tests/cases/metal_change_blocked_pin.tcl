# Bad input of the metal-only stage: the change, then routing blockages on every routing layer
# over the spare, so that its pins cannot be reached without a violation or an open
source [file join [file dirname [info script]] .. .. flow common metal_change.tcl]
set block [ord::get_db_block]
set box [[$block findInst $::env(METAL_SPARE)] getBBox]
foreach layer [[$block getTech] getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
