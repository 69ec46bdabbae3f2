# ROWS IN THE BAND ONLY
source [file join [file dirname [info script]] plan.tcl]
global plan
plan_derive

set block [ord::get_db_block]
set band_low [ord::microns_to_dbu $plan(band_y)]
set band_high [ord::microns_to_dbu $plan(band_y1)]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $band_low || [$box yMax] > $band_high } {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Removed $removed rows outside the band, kept [llength [$block getRows]]."
