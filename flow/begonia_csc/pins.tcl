# PIN PLACEMENT
# Job, result and test pins on the west edge, fill pins on the east edge, both on M6 within
# the band. AHB-Lite, clocks and resets on the north edge on M7 over the two middle tiles,
# so that they reach the block at the band's north edge across the tiles.
source [file join [file dirname [info script]] plan.tcl]
global plan
plan_derive
plan_grid

proc bus_bits { name width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Free track centres between low and high that keep clear of the layer's straps.
proc free_tracks { layer low high } {
  global plan
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if { $layer == "M6" } {
    set centres [$grid getGridY]
    set straps [plan_straps $layer 0 $plan(die_h)]
  } else {
    set centres [$grid getGridX]
    set straps [plan_straps $layer 0 $plan(die_w)]
  }
  set clearance [expr { 0.5 * $plan(${layer}_width) + 0.2 }]
  set tracks {}
  foreach centre $centres {
    set track [plan_um $centre]
    if { $track < $low || $track > $high } {
      continue
    }
    set clear 1
    foreach strap $straps {
      if { abs($track - $strap) < $clearance } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend tracks $track
    }
  }
  return $tracks
}

# Pins in order along free tracks, spread evenly over the whole range.
proc place_edge { pins layer edge low high } {
  global plan
  set tracks [free_tracks $layer $low $high]
  set stride [expr { double([llength $tracks]) / [llength $pins] }]
  if { $stride < 3.0 } {
    utl::error FLW 121 "[llength $pins] pins do not fit $edge between $low and $high on $layer."
  }
  set depth 0.6
  set index 0
  foreach pin $pins {
    set track [lindex $tracks [expr { int(($index + 0.5) * $stride) }]]
    switch $edge {
      west { set location [list 0 $track]; set size [list $depth 0.032] }
      east { set location [list $plan(die_w) $track]; set size [list $depth 0.032] }
      north { set location [list $track $plan(die_h)]; set size [list 0.032 $depth] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# WEST
# North to south: result link, job link, test.
set west [concat [list res_ready res_valid] [bus_bits res_data 48] [list job_ready job_valid] \
  [bus_bits job_data 256] [list scan_en test_mode] [bus_bits scan_in 18] [bus_bits scan_out 18]]
set margin 2.0
place_edge [lreverse $west] M6 west [expr { $plan(band_y) + $margin }] \
  [expr { $plan(band_y1) - $margin }]

# EAST
set east [concat [list fill_ready fill_valid] [bus_bits fill_word 2] [bus_bits fill_addr 10] \
  [bus_bits fill_data 128]]
place_edge [lreverse $east] M6 east [expr { $plan(band_y) + $margin }] \
  [expr { $plan(band_y1) - $margin }]

# NORTH
# Inputs west of the clocks, outputs east, over tiles 1 and 2 and the channel between them.
set north [concat [bus_bits haddr 8] [bus_bits htrans 2] [bus_bits hsize 3] \
  [list hwrite hsel hready] [bus_bits hwdata 32] [list hresetn hclk clk rst_n hreadyout hresp] \
  [bus_bits hrdata 32]]
set north_low [expr { $plan(tile_x0) + $plan(tile_pitch) }]
set north_high [expr { $plan(tile_x0) + 2 * $plan(tile_pitch) + $plan(tile_w) }]
place_edge $north M7 north $north_low $north_high
