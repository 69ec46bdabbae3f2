# METAL-ONLY CHANGE
# Hands the loads of one gate to a spare cell of the same function (Begonia-CSC specification,
# section Spare cells), on a loaded routed database, in OpenROAD's odb commands only. The routing
# stage sources it inside its session of edits, and routes the nets that it lists.
#   METAL_GATE     the gate whose loads move
#   METAL_SPARE    the spare that takes them; empty, the nearest unused spare of the function
#   METAL_REPORT   the change's report
# The spare's inputs are cut from its group's tie net and joined to the gate's input nets pin by pin,
# and the spare's output takes over the gate's output net with every load on it. The gate stays in
# place with its inputs, unloaded. No cell is added, moved or removed. ::metal_changed_nets lists
# the nets whose pins changed.
foreach name {METAL_GATE METAL_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "metal_change.tcl: $name is not set"
  }
}
set metal_block [ord::get_db_block]

# Function of a kit cell: its name ahead of the drive (NAND2x1_ASAP7_75t_R is NAND2)
proc metal_function { inst } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^([A-Z0-9]+?)x[0-9p]+_} $master -> function] } {
    error "metal_change.tcl: no function in the master name $master"
  }
  return $function
}

proc metal_signal_terms { inst direction } {
  set terms {}
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] == $direction } {
      lappend terms $term
    }
  }
  return $terms
}

# An unused spare has every input on a pool tie net and its output on no net
proc metal_spare_unused { inst } {
  foreach term [metal_signal_terms $inst INPUT] {
    set net [$term getNet]
    if { $net == "NULL" || ![string match spare_g*_lo [$net getName]] } {
      return 0
    }
  }
  foreach term [metal_signal_terms $inst OUTPUT] {
    if { [$term getNet] != "NULL" } {
      return 0
    }
  }
  return 1
}

proc metal_distance { first second } {
  set one [$first getBBox]
  set two [$second getBBox]
  return [expr { abs(([$one xMin] + [$one xMax]) - ([$two xMin] + [$two xMax])) / 2
    + abs(([$one yMin] + [$one yMax]) - ([$two yMin] + [$two yMax])) / 2 }]
}

# GATE AND SPARE
set gate [$metal_block findInst $::env(METAL_GATE)]
if { $gate == "NULL" } {
  error "metal_change.tcl: no instance $::env(METAL_GATE)"
}
if { [string match spare_g* [$gate getName]] } {
  error "metal_change.tcl: [$gate getName] is a spare"
}
set function [metal_function $gate]
set gate_outputs [metal_signal_terms $gate OUTPUT]
if { [llength $gate_outputs] != 1 || [[lindex $gate_outputs 0] getNet] == "NULL" } {
  error "metal_change.tcl: [$gate getName] needs one output on a net"
}

if { [info exists ::env(METAL_SPARE)] && $::env(METAL_SPARE) != "" } {
  set spare [$metal_block findInst $::env(METAL_SPARE)]
  if { $spare == "NULL" || ![string match spare_g* $::env(METAL_SPARE)] } {
    error "metal_change.tcl: $::env(METAL_SPARE) is no spare of the pool"
  }
} else {
  set spare NULL
  foreach inst [$metal_block getInsts] {
    if { ![string match spare_g* [$inst getName]] || [metal_function $inst] != $function
         || ![metal_spare_unused $inst] } {
      continue
    }
    if { $spare == "NULL" || [metal_distance $gate $inst] < [metal_distance $gate $spare] } {
      set spare $inst
    }
  }
  if { $spare == "NULL" } {
    error "metal_change.tcl: no unused spare of function $function"
  }
}
if { [metal_function $spare] != $function } {
  error "metal_change.tcl: [$spare getName] is a [metal_function $spare], [$gate getName] a $function"
}
if { ![metal_spare_unused $spare] } {
  error "metal_change.tcl: [$spare getName] is in use already"
}

# Input pins are paired by name
set pairs {}
foreach term [metal_signal_terms $gate INPUT] {
  set name [[$term getMTerm] getName]
  set spare_term [$spare findITerm $name]
  if { $spare_term == "NULL" } {
    error "metal_change.tcl: [$spare getName] has no pin $name"
  }
  if { [$term getNet] == "NULL" } {
    error "metal_change.tcl: [$gate getName]/$name is on no net"
  }
  lappend pairs [list $spare_term [$term getNet]]
}
if { [llength $pairs] != [llength [metal_signal_terms $spare INPUT]] } {
  error "metal_change.tcl: [$gate getName] and [$spare getName] differ in their inputs"
}

# CUT AND CONNECT
# dont_touch comes off the spare first, since a dont_touch instance cannot be connected, and goes
# back on once it is wired, so that later repair neither resizes nor removes it.
$spare setDoNotTouch 0
set changed {}
foreach pair $pairs {
  lassign $pair spare_term net
  set tie [$spare_term getNet]
  $spare_term disconnect
  $spare_term connect $net
  lappend changed [$net getName] [$tie getName]
}
set gate_output [lindex $gate_outputs 0]
set output_net [$gate_output getNet]
set loads [expr { [llength [$output_net getITerms]] - 1 + [llength [$output_net getBTerms]] }]
$gate_output disconnect
[$spare findITerm [[$gate_output getMTerm] getName]] connect $output_net
lappend changed [$output_net getName]
$spare setDoNotTouch 1
set ::metal_changed_nets [lsort -unique $changed]

# The gate is left with its inputs and no load
foreach term [metal_signal_terms $gate OUTPUT] {
  if { [$term getNet] != "NULL" } {
    error "metal_change.tcl: [$gate getName] still drives [[$term getNet] getName]"
  }
}

# REPORT
set report [open $::env(METAL_REPORT) w]
puts $report [format "gate %s %s" [$gate getName] [[$gate getMaster] getName]]
puts $report [format "spare %s %s" [$spare getName] [[$spare getMaster] getName]]
puts $report [format "distance_um %.3f" [ord::dbu_to_microns [metal_distance $gate $spare]]]
puts $report [format "output_net %s loads %d" [$output_net getName] $loads]
foreach pair $pairs {
  lassign $pair spare_term net
  puts $report [format "input %s %s" [[$spare_term getMTerm] getName] [$net getName]]
}
puts $report "changed_nets $::metal_changed_nets"
close $report
puts "Metal change: [$gate getName] ([[$gate getMaster] getName]) to [$spare getName],\
  [format %.2f [ord::dbu_to_microns [metal_distance $gate $spare]]] um away, $loads loads;\
  nets changed: $::metal_changed_nets"
