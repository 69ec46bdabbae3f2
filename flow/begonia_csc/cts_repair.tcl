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

# LATE BRANCHES
# The job and fill input registers hang behind their clock gates at the leaf level of the tree, and
# the queue macros behind their own buffers, and both came 20 to 60 ps after the registers' mean
# arrival, from which the port budgets count and with which the queue's write registers are
# clocked. Each such branch (its gate or its memory buffer) is fed from a new clock buffer beside
# the driver of a net up the tree, tried net by net with placement estimates, and takes the net
# that brings the branch's mean early arrival at FF nearest its aim: the registers' mean for the
# port registers, TOP_QUEUE_CLOCK_LEAD ps before it for the queue macros. The new buffer carries
# the long wire, so that the tree net it hangs on sees one pin.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_of { net } {
  foreach term [$net getITerms] {
    if { [$term getIoType] == "OUTPUT" } {
      return [$term getInst]
    }
  }
  return ""
}

# The net that feeds a tree buffer, or an empty string at the port, a gate or other logic
proc net_above { net } {
  set driver [driver_of $net]
  if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
    return ""
  }
  set input [[$driver findITerm A] getNet]
  if { $input == "NULL" || [driver_of $input] == "" } {
    return ""
  }
  return $input
}

proc mean_early { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_min_rise] }]
  }
  return [expr { $sum / max(1, [llength $pins]) }]
}

# The clock pins of the registers of clk, which the port budgets count from
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if { [string match SDFH* [get_property [get_property $pin instance] ref_name]] } {
    lappend register_pins $pin
  }
}
set register_mean [mean_early $register_pins]
puts [format "Registers of clk: mean early arrival %.1f ps at FF" $register_mean]

# Feeds the input term of a branch from a new buffer beside the driver of a net up the tree,
# starting at the net that feeds it now, and keeps the net whose arrival at the branch's pins
# comes nearest the aim. Where none comes nearer than the branch as it stands, it stays so.
proc feed_branch { name input pins aim } {
  set block [ord::get_db_block]
  set before [mean_early $pins]
  set master [[ord::get_db] findMaster $::env(TOP_BRANCH_CLOCK_BUFFER)]
  set buffer [odb::dbInst_create $block $master "clkbuf_branch_$name"]
  set net [odb::dbNet_create $block "clknet_branch_$name"]
  $net setSigType CLOCK
  $buffer setPlacementStatus PLACED
  set feed [$input getNet]
  $input disconnect
  $input connect $net
  [$buffer findITerm Y] connect $net
  set buffer_input [$buffer findITerm A]
  set best ""
  set best_arrival $before
  set tried 0
  for { set candidate $feed } { $candidate != "" } { set candidate [net_above $candidate] } {
    lassign [[driver_of $candidate] getLocation] x y
    $buffer setLocation $x $y
    $buffer_input connect $candidate
    estimate_parasitics -placement
    set arrival [mean_early $pins]
    $buffer_input disconnect
    incr tried
    if { abs($arrival - $aim) < abs($best_arrival - $aim) } {
      set best $candidate
      set best_arrival $arrival
    }
  }
  if { $best == "" } {
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    puts [format "%s: %.1f ps, kept (%d nets tried), aim %.1f ps" $name $before $tried $aim]
    return 0
  }
  lassign [[driver_of $best] getLocation] x y
  $buffer setLocation $x $y
  $buffer_input connect $best
  estimate_parasitics -placement
  puts [format "%s: %.1f ps before, %.1f ps fed from %s (%d nets tried), aim %.1f ps" $name \
    $before $best_arrival [$best getName] $tried $aim]
  return 1
}

# The clock gate that a register's clock pin hangs from, through buffers
proc gate_of { pin } {
  set block [ord::get_db_block]
  set term [[$block findInst [get_full_name [get_property $pin instance]]] findITerm CLK]
  set net [$term getNet]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "" } {
      return ""
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Port input registers, grouped by their gate. Those on the free tree (the valid bits) stay.
set block [ord::get_db_block]
set pins_of_gate [dict create]
foreach pattern $::env(TOP_PORT_REGISTERS) {
  foreach pin [get_pins -quiet $pattern/CLK] {
    set gate [gate_of $pin]
    if { $gate != "" } {
      dict lappend pins_of_gate [$gate getName] $pin
    }
  }
}
if { [dict size $pins_of_gate] == 0 } {
  utl::error FLW 164 "No gated port input register matches TOP_PORT_REGISTERS."
}
dict for {gate_name pins} $pins_of_gate {
  set gate [$block findInst $gate_name]
  # Every register behind the gate moves with it.
  set all_pins {}
  foreach pin $register_pins {
    if { [gate_of $pin] == $gate } {
      lappend all_pins $pin
    }
  }
  feed_branch gate_[string map {. _} $gate_name] [$gate findITerm CLK] $all_pins \
    [expr { $register_mean - $::env(TOP_PORT_CLOCK_LEAD) }]
}

# Every other clock gate of clk whose registers' mean arrival lies more than
# TOP_BRANCH_TOLERANCE ps after the registers' mean, latest first. Early branches stay: moving
# them later takes a long wire from a leaf net, whose estimate placed one result FIFO's gates
# 100 ps late once routed. Paths between gate branches
# and the free tree took most of the band's flop to flop hold buffers.
set gate_pins [dict create]
foreach pin $register_pins {
  set gate [gate_of $pin]
  if { $gate != "" && ![dict exists $pins_of_gate [$gate getName]] } {
    dict lappend gate_pins [$gate getName] $pin
  }
}
set ranked {}
dict for {gate_name pins} $gate_pins {
  set offset [expr { [mean_early $pins] - $register_mean }]
  if { $offset > $::env(TOP_BRANCH_TOLERANCE) } {
    lappend ranked [list $offset $gate_name]
  }
}
set moved 0
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  set gate_name [lindex $entry 1]
  set gate [$block findInst $gate_name]
  incr moved [feed_branch gate_[string map {. _} $gate_name] [$gate findITerm CLK] \
    [dict get $gate_pins $gate_name] $register_mean]
}
puts "Gate branches: [dict size $gate_pins] gates, [llength $ranked] late, $moved fed anew."

# Memories, by their own clock buffers. A memory's read data leaves 218 ps after its clock, so a
# lead costs no hold on the read side.
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 {
      set pins [list [get_pins [$inst getName]/wclk] [get_pins [$inst getName]/rclk]]
      set lead $::env(TOP_QUEUE_CLOCK_LEAD)
      set clock_pin wclk
    }
    fakeram_256x128 {
      set pins [list [get_pins [$inst getName]/clk]]
      set lead $::env(TOP_BANK_CLOCK_LEAD)
      set clock_pin clk
    }
    default {
      continue
    }
  }
  set clock_buffer [driver_of [[$inst findITerm $clock_pin] getNet]]
  feed_branch memory_[string map {. _} [$inst getName]] [$clock_buffer findITerm A] $pins \
    [expr { $register_mean - $lead }]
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
