# PLAN OF THE TOP
# Every size below comes from the masters in the database, so the plan follows the tile's abstract.

proc plan_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 101 "Master $name is not loaded."
  }
  return $master
}

proc plan_um { dbu } {
  return [expr { double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron] }]
}

proc plan_snap_up { value unit } {
  return [expr { $unit * ceil($value / $unit - 1e-6) }]
}

proc plan_snap_down { value unit } {
  return [expr { $unit * floor($value / $unit + 1e-6) }]
}

proc plan_tile_pin_edge { master } {
  set low 0
  set high 0
  set height [plan_um [$master getHeight]]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    set box [$mterm getBBox]
    if { [plan_um [$box yMax]] < 0.5 * $height } {
      incr low
    } else {
      incr high
    }
  }
  if { $low > 0 && $high == 0 } {
    return south
  }
  if { $high > 0 && $low == 0 } {
    return north
  }
  utl::error FLW 102 \
    "The tile's signal pins are not all on one horizontal edge ($low low, $high high)."
}

proc plan_derive { } {
  global plan

  # GRID UNITS
  # x: site 0.054, M5 pitch 0.048 and M3 pitch 0.036 meet every 0.432 um.
  # y: row 0.27 and M4 pitch 0.048 meet every 2.16 um.
  set plan(x_unit) 0.432
  set plan(y_unit) 2.16

  # MASTERS
  set tile [plan_master csc_tile]
  set ram [plan_master fakeram_256x128]
  set regfile [plan_master fakeregfile_64x64]
  set plan(tile_w) [plan_um [$tile getWidth]]
  set plan(tile_h) [plan_um [$tile getHeight]]
  set plan(tile_pin_edge) [plan_tile_pin_edge $tile]
  set plan(ram_w) [plan_um [$ram getWidth]]
  set plan(ram_h) [plan_um [$ram getHeight]]
  set plan(regfile_w) [plan_um [$regfile getWidth]]
  set plan(regfile_h) [plan_um [$regfile getHeight]]

  # TILE ROWS
  # The channel between tiles is at most 10 um, and tiles sit on the x unit.
  set plan(tile_pitch) [plan_snap_down [expr { $plan(tile_w) + 10.0 }] $plan(x_unit)]
  set plan(tile_channel) [expr { $plan(tile_pitch) - $plan(tile_w) }]
  set plan(tile_row_w) [expr { 3 * $plan(tile_pitch) + $plan(tile_w) }]

  # BAND HEIGHT
  # Over the RAMs only M6 runs east to west, so the strips above and below them carry the
  # rest of the band's horizontal wires, each its own copy of the 640-bit bus. The strip height
  # is the flow's setting TOP_STRIP_HEIGHT (config.mk).
  set plan(strip_h) $::env(TOP_STRIP_HEIGHT)
  set plan(ram_rows_h) [plan_snap_up $plan(ram_h) $plan(y_unit)]
  set plan(band_h) [expr { 2 * $plan(strip_h) + $plan(ram_rows_h) }]
  set plan(band_y) [plan_snap_up $plan(tile_h) $plan(y_unit)]
  set plan(die_h) [expr { 2 * $plan(band_y) + $plan(band_h) }]

  # BAND WIDTH
  # West to east: two queue columns facing one channel, three RAM pairs, the centre,
  # three RAM pairs and the fill staging column. Each RAM pair faces one logic channel.
  set plan(queue_channel) 6.048
  set plan(ram_channel) 6.048
  set plan(centre_min) 14.688
  set plan(east_w) 8.64
  set plan(queue_second) [plan_snap_up \
    [expr { $plan(regfile_w) + $plan(queue_channel) }] $plan(x_unit)]
  set plan(queue_w) [plan_snap_up [expr { $plan(queue_second) + $plan(regfile_w) }] \
    $plan(x_unit)]
  set plan(pair_second) [plan_snap_up \
    [expr { $plan(ram_w) + $plan(ram_channel) }] $plan(x_unit)]
  set plan(pair_w) [plan_snap_up [expr { $plan(pair_second) + $plan(ram_w) }] $plan(x_unit)]
  set plan(band_min_w) [expr { $plan(queue_w) + 6 * $plan(pair_w) \
    + $plan(centre_min) + $plan(east_w) }]

  # DIE
  set plan(die_w) [plan_snap_up [expr { max($plan(tile_row_w), $plan(band_min_w)) }] \
    $plan(x_unit)]
  set plan(tile_x0) [plan_snap_down [expr { 0.5 * ($plan(die_w) - $plan(tile_row_w)) }] \
    $plan(x_unit)]
  set plan(centre_x0) [expr { $plan(queue_w) + 3 * $plan(pair_w) }]
  set plan(centre_x1) [expr { $plan(die_w) - $plan(east_w) - 3 * $plan(pair_w) }]
  set plan(ram_y) [expr { $plan(band_y) + $plan(strip_h) }]
  set plan(band_y1) [expr { $plan(band_y) + $plan(band_h) }]
}

proc plan_report { } {
  global plan
  foreach key [lsort [array names plan]] {
    puts [format "plan %-16s %s" $key $plan($key)]
  }
}

# GRID PLAN
# Straps come in pairs, VDD centred at the offset and VSS half a pitch later.
proc plan_grid { } {
  global plan
  set plan(M5_width) 0.12
  set plan(M5_pitch) 4.32
  set plan(M5_offset) 1.08
  set plan(M6_width) 0.288
  set plan(M6_pitch) 8.64
  set plan(M6_offset) 2.016
  set plan(M7_width) 0.544
  set plan(M7_pitch) 10.8
  set plan(M7_offset) 2.4
  set plan(M8_width) 1.6
  set plan(M8_pitch) 5.4
  set plan(M8_offset) 1.4
  set plan(M9_width) 1.6
  set plan(M9_pitch) 5.4
  set plan(M9_offset) 1.4
}

# Centre lines of every strap of a layer between low and high, both nets.
proc plan_straps { layer low high } {
  global plan
  set half_width [expr { 0.5 * $plan(${layer}_width) }]
  set step [expr { 0.5 * $plan(${layer}_pitch) }]
  set straps {}
  for { set centre [expr { $low + $plan(${layer}_offset) }] } { $centre + $half_width <= $high } \
    { set centre [expr { $centre + $step }] } {
    lappend straps $centre
  }
  return $straps
}
