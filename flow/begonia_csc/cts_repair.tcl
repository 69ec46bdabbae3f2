# MEMORY CLOCK PINS
# Each memory clock pin joins the leaf of the clk tree whose driver stands nearest to it. A leaf
# is a net of the clk tree, driven by a buffer, that reaches register clock pins.
source [file join [file dirname [info script]] clock_trace.tcl]
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set registers 0
  foreach term [$net getITerms] {
    if { [$term getIoType] == "OUTPUT" } {
      set driver [$term getInst]
    } elseif { [string match SDFH* [[[$term getInst] getMaster] getName]] } {
      incr registers
    }
  }
  if { $driver == "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]] \
    || [clock_port_of $net] != "clk" } {
    continue
  }
  lassign [$driver getLocation] x y
  lappend leaves [list $net $x $y]
}
if { [llength $leaves] == 0 } {
  utl::error FLW 162 "The clock tree has no leaf nets."
}

foreach entry $::top_memory_clock_pins {
  lassign $entry inst_name pin
  set term [[$block findInst $inst_name] findITerm $pin]
  set box [$term getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $net
      set nearest_distance $distance
    }
  }
  $term connect $nearest
  puts [format "%s/%s on %s, %.1f um from its driver" $inst_name $pin [$nearest getName] \
    [ord::dbu_to_microns $nearest_distance]]
}

# CONSTRAINTS AGAINST THE TREE
# With the tree built, the port delays count from the mean arrival at the port registers.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# SETUP AND HOLD
# Both corners are loaded, so setup is repaired at SS and hold at FF in one pass.
repair_timing_helper

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
