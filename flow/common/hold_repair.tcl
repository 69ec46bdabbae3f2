# SETUP, THEN HOLD WITH THE HOLD-DELAY CELLS
# Setup is repaired first, with the cells that every step may use. Hold is repaired next, and only
# then are the library's hold-delay cells (HOLD_DELAY_CELLS) allowed: the don't-use list bars them
# from every other step, since they are slow buffers of small drive. One HB4xp67 gives about 34 ps
# at FF, where a BUFx2 gives 12 to 16 ps, for 1.4 times its area.
# The hold margin is given by the caller, so that each stage aims at its own: the estimates of
# placement and of global routing hide part of the hold that extraction shows, and a stage whose
# estimate is not the last word need not pad every end to the final margin.
proc repair_setup_then_hold { hold_margin } {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  if { [llength $cells] == 0 } {
    utl::error FLW 170 "No hold-delay cell matches HOLD_DELAY_CELLS ($::env(HOLD_DELAY_CELLS))."
  }
  unset_dont_use $cells
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_dont_use $cells
}
