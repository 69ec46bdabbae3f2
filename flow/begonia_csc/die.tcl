# DIE AND CORE FROM THE TILE
source [file join [file dirname [info script]] plan.tcl]
global plan
plan_derive
plan_report

if { $plan(tile_pin_edge) != "south" } {
  utl::error FLW 103 "The tile's ports must lie on its south edge to face the band in R0 and MX."
}

# The core covers the die, and the rows outside the band are removed after the floorplan,
# so the tiles' rows and channels hold no cells.
set ::env(DIE_AREA) [list 0 0 $plan(die_w) $plan(die_h)]
set ::env(CORE_AREA) [list 0 0 $plan(die_w) $plan(die_h)]
