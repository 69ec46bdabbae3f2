# KEEP-OUTS AROUND MACROS
# The macro step puts soft blockages of up to 16 um around every fixed macro, which would cover
# the bus strips and the memory channels. The halos and channel limits of macros.tcl stay.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage isSoft] && [$blockage getInstance] != "NULL" } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Removed $removed soft blockages around macros."
