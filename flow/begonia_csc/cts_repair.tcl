# MEMORY CLOCK PINS
# Each memory gets a clock buffer of its own beside its clock pins, fed from the net one level
# above the nearest leaf buffer of the free clk tree, so that it is clocked with the registers
# around it. Leaves behind a clock gate are never taken, since the memories' clock is not
# gated. A memory clock pin (25 fF) hung on a leaf itself slowed that leaf's registers by up to
# 100 ps, and a buffer beside the leaf buffer clocked the memories 25 ps after their registers,
# which cost hold at their inputs.
source [file join [file dirname [info script]] clock_trace.tcl]
set block [ord::get_db_block]
set leaf_buffers {}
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
    || [free_clock_port_of $net] != "clk" } {
    continue
  }
  lassign [$driver getLocation] x y
  lappend leaf_buffers [list $driver $x $y]
}
if { [llength $leaf_buffers] == 0 } {
  utl::error FLW 162 "The clock tree has no leaf buffers."
}

set pins_of [dict create]
foreach entry $::top_memory_clock_pins {
  dict lappend pins_of [lindex $entry 0] [lindex $entry 1]
}
set buffer_master [[ord::get_db] findMaster $::env(TOP_MEMORY_CLOCK_BUFFER)]
dict for {inst_name pins} $pins_of {
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaf_buffers {
    lassign $leaf driver x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  foreach term [$feed getITerms] {
    if { [$term getIoType] == "OUTPUT" && [string match BUF* [[[$term getInst] getMaster] getName]] } {
      set feed [[[$term getInst] findITerm A] getNet]
    }
  }
  set name [string map {. _} $inst_name]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_memory_$name"]
  set net [odb::dbNet_create $block "clknet_memory_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: %s beside its clock pins, fed from %s above %s, %.1f um away" $inst_name \
    [$buffer getName] [$feed getName] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
}
global_connect
detailed_placement

# CONSTRAINTS AGAINST THE TREE
# With the tree built, the port delays count from the mean arrival at the port registers.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# SETUP AND HOLD
# Both corners are loaded, so setup is repaired at SS, then hold at FF with the hold-delay cells.
source $::env(HOLD_REPAIR_TCL)
repair_setup_then_hold $::env(CTS_HOLD_MARGIN)

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
