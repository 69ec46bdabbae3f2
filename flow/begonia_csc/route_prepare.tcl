# M7 OVER THE BAND
# Global routing gives M7 no room over the band but for its northern 4.32 um, where the north
# pins drop, yet detailed routing still laid 9,557 pieces of signal wire on M7 there. Routing
# blockages fill the gaps between the band's M7 supply shapes, a spacing clear of them.
source [file join [file dirname [info script]] plan.tcl]
global plan
plan_derive

set block [ord::get_db_block]
set layer [[$block getTech] findLayer M7]
set band_low [ord::microns_to_dbu $plan(band_y)]
set band_high [ord::microns_to_dbu [expr { $plan(band_y1) - 4.32 }]]

# Supply shapes on M7 across the band, as x intervals
set taken {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      set box_layer [expr { [$wire isVia] ? "" : [[$wire getTechLayer] getName] }]
      if { $box_layer != "M7" || [$wire yMax] <= $band_low || [$wire yMin] >= $band_high } {
        continue
      }
      lappend taken [list [$wire xMin] [$wire xMax]]
    }
  }
}
set taken [lsort -integer -index 0 $taken]

set clearance [$layer getSpacing]
set die [$block getDieArea]
set x [$die xMin]
set blockages 0
foreach interval [concat $taken [list [list [$die xMax] [$die xMax]]]] {
  lassign $interval low high
  set gap_low [expr { $x == [$die xMin] ? $x : $x + $clearance }]
  set gap_high [expr { $low == [$die xMax] ? $low : $low - $clearance }]
  if { $gap_high > $gap_low } {
    odb::dbObstruction_create $block $layer $gap_low $band_low $gap_high $band_high
    incr blockages
  }
  set x [expr { max($x, $high) }]
}
puts "M7 blockages over the band: $blockages between [llength $taken] supply shapes."
