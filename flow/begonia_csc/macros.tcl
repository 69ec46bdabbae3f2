# MACRO PLACEMENT
source [file join [file dirname [info script]] plan.tcl]
global plan
plan_derive

proc macros_of { master_name count } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    utl::error FLW 111 "Expected $count instances of $master_name, found [llength $found]."
  }
  return $found
}

# Indexes are the numbers in an instance's name, outermost first (u_tile3, bank 2 word 1).
proc name_indexes { inst count } {
  set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
  if { [llength $numbers] < $count } {
    utl::error FLW 112 "Instance [$inst getName] does not name $count indexes."
  }
  return [lrange $numbers 0 [expr { $count - 1 }]]
}

proc place_at { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set placed_x [plan_um [$box xMin]]
  set placed_y [plan_um [$box yMin]]
  if { abs($placed_x - $x) > 1e-3 || abs($placed_y - $y) > 1e-3 } {
    utl::warn FLW 113 [format "%s moved to %.3f %.3f from %.3f %.3f." \
      [$inst getName] $placed_x $placed_y $x $y]
  }
  $inst setPlacementStatus FIRM
}

# TILES
# North row R0 and south row MX, so that every port edge faces the band.
foreach inst [macros_of csc_tile 8] {
  set index [name_indexes $inst 1]
  set column [expr { $index % 4 }]
  set x [expr { $plan(tile_x0) + $column * $plan(tile_pitch) }]
  if { $index < 4 } {
    place_at $inst $x $plan(band_y1) R0
  } else {
    place_at $inst $x 0 MX
  }
}

# QUEUE
# Two columns of two, pins facing the channel that holds the input register.
set queue_y [plan_snap_down [expr { $plan(band_y) + 0.5 * ($plan(band_h) \
  - 2 * $plan(regfile_h)) }] $plan(y_unit)]
set queue_step [plan_snap_up $plan(regfile_h) $plan(y_unit)]
foreach inst [macros_of fakeregfile_64x64 4] {
  set index [name_indexes $inst 1]
  set y [expr { $queue_y + ($index % 2) * $queue_step }]
  if { $index < 2 } {
    place_at $inst 0 $y MY
  } else {
    place_at $inst $plan(queue_second) $y R0
  }
}

# BANKS
# Word w of banks 0 and 1 (west) and of banks 2 and 3 (east) share one channel, the even bank
# mirrored to face it. Word 0 stands next to the centre on both sides.
foreach inst [macros_of fakeram_256x128 12] {
  lassign [name_indexes $inst 2] bank word
  if { $bank < 2 } {
    set x [expr { $plan(centre_x0) - (1 + $word) * $plan(pair_w) }]
  } else {
    set x [expr { $plan(centre_x1) + $word * $plan(pair_w) }]
  }
  if { $bank % 2 == 0 } {
    place_at $inst $x $plan(ram_y) MY
  } else {
    place_at $inst [expr { $x + $plan(pair_second) }] $plan(ram_y) R0
  }
}

# HALOS
# The memories keep cells as far away as the rows that tapcell cuts around them.
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach inst [concat [macros_of fakeram_256x128 12] [macros_of fakeregfile_64x64 4]] {
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# CHANNEL DENSITY
# The RAM and queue channels get hold buffers after the clock tree, so global placement
# may fill them only partly (TOP_CHANNEL_DENSITY, in percent). The limit stops short of the end
# taps, which are fixed.
set channel_density $::env(TOP_CHANNEL_DENSITY)
set inset [expr { $::env(MACRO_ROWS_HALO_X) + 0.216 }]
proc limit_channel { x0 y0 x1 y1 inset density } {
  create_blockage -region [list [expr { $x0 + $inset }] $y0 [expr { $x1 - $inset }] $y1] \
    -max_density $density
}
foreach pair_x [list $plan(centre_x0) $plan(centre_x1)] side {-1 1} {
  for { set word 0 } { $word < 3 } { incr word } {
    if { $side < 0 } {
      set x [expr { $pair_x - (1 + $word) * $plan(pair_w) }]
    } else {
      set x [expr { $pair_x + $word * $plan(pair_w) }]
    }
    limit_channel [expr { $x + $plan(ram_w) }] $plan(ram_y) [expr { $x + $plan(pair_second) }] \
      [expr { $plan(ram_y) + $plan(ram_h) }] $inset $channel_density
  }
}
limit_channel $plan(regfile_w) $queue_y $plan(queue_second) \
  [expr { $queue_y + $queue_step + $plan(regfile_h) }] $inset $channel_density

