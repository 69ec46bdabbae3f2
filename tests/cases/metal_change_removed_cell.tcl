# Bad input of the metal-only stage: the change, then one filler removed
source [file join [file dirname [info script]] .. .. flow common metal_change.tcl]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isFiller] } {
    odb::dbInst_destroy $inst
    break
  }
}
