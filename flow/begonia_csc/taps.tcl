# TAPS
# The kit's distance is 25 um. Rows in the memory channels are narrower than tapcell serves,
# so every row left without a tap gets one at its west end.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tap_master } {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [$box xMin]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if { [dict exists $tapped [$box yMin]] } {
    foreach x [dict get $tapped [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set has_tap 1
        break
      }
    }
  }
  if { $has_tap } {
    continue
  }
  set inst [odb::dbInst_create $block $tap_master "TAP_ROW_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "Added $added taps to rows that tapcell left without one."
