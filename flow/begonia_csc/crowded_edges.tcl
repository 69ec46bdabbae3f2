source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_EDGES_ODB) $::env(TOP_EDGES_SDC)

# CROWDED GCELL EDGES BY LAYER AND SOURCE
# For each gcell edge in a congestion report of global routing, the nets that cross it are
# counted by the layer of their route guide across the edge, and by what they connect: memory
# pins, tile pins, the clock, hold buffers, or the band's own cells.
set block [ord::get_db_block]

proc net_source { net } {
  if { [$net getSigType] == "CLOCK" } {
    return clock
  }
  set kinds {}
  foreach term [$net getITerms] {
    if { [string match hold* [[$term getInst] getName]] } {
      lappend kinds hold
    }
    switch [[[$term getInst] getMaster] getName] {
      fakeram_256x128 { lappend kinds bank }
      fakeregfile_64x64 { lappend kinds queue }
      csc_tile { lappend kinds tile }
    }
  }
  if { [llength $kinds] == 0 } {
    return band
  }
  return [join [lsort -unique $kinds] +]
}

# Layers of a net's guides that span a point across an edge
proc guide_layers { net x y horizontal } {
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if { $horizontal } {
      set spans [expr { [$box xMin] < $x && [$box xMax] > $x \
        && [$box yMin] <= $y && [$box yMax] >= $y }]
    } else {
      set spans [expr { [$box yMin] < $y && [$box yMax] > $y \
        && [$box xMin] <= $x && [$box xMax] >= $x }]
    }
    if { $spans } {
      lappend layers [[$guide getLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set out [open $::env(TOP_EDGES_REPORT) w]
set report [open $::env(TOP_EDGES_CONGESTION)]
set type ""
set nets {}
set comment ""
set totals [dict create]
while { [gets $report line] >= 0 } {
  if { [regexp {violation type: (\w+)} $line -> type] } {
    continue
  }
  if { [regexp {srcs: (.*)} $line -> sources] } {
    set nets {}
    foreach source $sources {
      lappend nets [string range $source 4 end]
    }
    continue
  }
  if { [regexp {comment: (.*)} $line -> comment] } {
    continue
  }
  set box_pattern {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)}
  if { ![regexp $box_pattern $line -> x0 y0 x1 y1] } {
    continue
  }
  # The edge is the gcell's east side (horizontal congestion) or north side (vertical)
  set horizontal [expr { $type == "Horizontal" }]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  if { $horizontal } {
    set x [expr { round($x1 * $dbu) }]
    set y [expr { round(($y0 + $y1) / 2 * $dbu) }]
  } else {
    set x [expr { round(($x0 + $x1) / 2 * $dbu) }]
    set y [expr { round($y1 * $dbu) }]
  }
  set counts [dict create]
  foreach name $nets {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set source [net_source $net]
    set layers [guide_layers $net $x $y $horizontal]
    if { [llength $layers] == 0 } {
      set layers {-}
    }
    foreach layer $layers {
      dict incr counts "$layer $source"
      dict incr totals "$layer $source"
    }
  }
  puts $out [format "%s edge at (%.2f, %.2f) %s, %d nets" $type [expr { double($x) / $dbu }] \
    [expr { double($y) / $dbu }] $comment [llength $nets]]
  foreach key [lsort [dict keys $counts]] {
    puts $out [format "  %-4s %-12s %3d" {*}$key [dict get $counts $key]]
  }
}
puts $out "all edges"
foreach key [lsort [dict keys $totals]] {
  puts $out [format "  %-4s %-12s %3d" {*}$key [dict get $totals $key]]
}
close $out
close $report
