# CLOCK ARRIVALS ON THE TREE
# The tree is timed with placement estimates, so that the memories can be fed from nets picked
# by the arrival that they then get. Arrivals are early ones at FF.
source [file join [file dirname [info script]] clock_trace.tcl]
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The net that drives a buffer of the tree, or an empty string at the clock port or a gate
# (the port's own net takes no branch)
proc net_above { net } {
  foreach term [$net getITerms] {
    if { [$term getIoType] == "OUTPUT" } {
      set inst [$term getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        return ""
      }
      set input [[$inst findITerm A] getNet]
      if { $input == "NULL" || [driver_of $input] == "" } {
        return ""
      }
      return $input
    }
  }
  return ""
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_min_rise] }]
  }
  return [expr { $sum / max(1, [llength $pins]) }]
}

# Feeds a sink's clock buffer from a net up the tree, starting at a given net. Each net is tried
# in place, with the wires estimated, up to the first that brings the arrival at the sink's pin
# to the target or ahead of it; where none does, the one that came nearest is taken. The buffer
# stands beside the net's driver, so that the long wire to the sink hangs on the buffer's own
# net and not on the tree's, whose other sinks it would slow.
proc feed_to_target { buffer feed pin_name target } {
  set input [$buffer findITerm A]
  set best ""
  set best_arrival 1e9
  while { $feed != "" } {
    lassign [[driver_of $feed] getLocation] x y
    $buffer setLocation $x $y
    $input connect $feed
    estimate_parasitics -placement
    set arrival [get_property [get_pins $pin_name] arrival_min_rise]
    $input disconnect
    if { $arrival <= $target } {
      set best $feed
      set best_arrival $arrival
      break
    }
    if { $arrival < $best_arrival } {
      set best $feed
      set best_arrival $arrival
    }
    set feed [net_above $feed]
  }
  lassign [[driver_of $best] getLocation] x y
  $buffer setLocation $x $y
  $input connect $best
  return [list $best $best_arrival]
}

proc driver_of { net } {
  foreach term [$net getITerms] {
    if { [$term getIoType] == "OUTPUT" } {
      return [$term getInst]
    }
  }
  return ""
}

# A clock buffer driving a new clock net
proc clock_buffer { name x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_LEAD_CLOCK_BUFFER)]
  set buffer [odb::dbInst_create $block $master "clkbuf_$name"]
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set block [ord::get_db_block]
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if { [string match SDFH* [get_property [get_property $pin instance] ref_name]] } {
    lappend register_pins $pin
  }
}
set register_mean [mean_arrival $register_pins]
puts [format "Mean clk arrival at the registers before the leads: %.1f ps at FF" $register_mean]

# MEMORY CLOCK PINS
# Each memory gets a clock buffer of its own, fed from the free clk tree above the nearest leaf
# buffer so that its clock runs TOP_MEMORY_CLOCK_LEAD ps ahead of the registers' mean. Leaves
# behind a clock gate are never taken, since the memories' clock is not gated. Clocked with
# their registers, the macros' 50 ps hold requirement took a hold buffer or more on most write
# data, address and enable pins. The lead moves part of that cost to the registers that take
# the read data, whose hold it shortens.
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
    || [string match clkbuf_gate_* [$driver getName]] || [free_clock_port_of $net] != "clk" } {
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
set memory_target [expr { $register_mean - $::env(TOP_MEMORY_CLOCK_LEAD) }]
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
  set name memory_[string map {. _} $inst_name]
  set buffer [clock_buffer $name $pin_x $pin_y]
  foreach pin $pins {
    [$inst findITerm $pin] connect [[$buffer findITerm Y] getNet]
  }
  lassign [feed_to_target $buffer [[$nearest findITerm A] getNet] $inst_name/[lindex $pins 0] \
    $memory_target] feed arrival
  puts [format "%s: clkbuf_%s fed from %s above %s, %.1f ps at its clock pin for %.1f" \
    $inst_name $name [$feed getName] [$nearest getName] $arrival $memory_target]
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
# Both corners are loaded, so setup is repaired at SS and hold at FF in one pass.
repair_timing_helper

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
