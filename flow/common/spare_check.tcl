# Checks a level's spare cell pool on its final database (Begonia-CSC specification, section Spare
# cells), beside scripts/spare_check.py, which reads the same layout's DEF, netlist and chains.
#   SPARE_CHECK_ODB, SPARE_CHECK_SDC   the database and its constraints
#   SPARE_GRID                         the level's grid file: group number and point in um a line
#   SPARE_RADIUS_UM                    coverage bar, x plus y from a logic cell
#   SPARE_SHARE_MAX                    the pool's largest share of the core in percent, or none
#   SPARE_USED                         optional: a change's list of the spares that it uses, one name a
#                                      line, '#' starting a comment
# Each check prints a PASS or FAIL line, and the script exits 1 on any failure.
source $::env(SCRIPTS_DIR)/util.tcl

set failed 0
set passed 0
proc check { name ok detail } {
  if { $ok } {
    puts "PASS  $name: $detail"
    incr ::passed
  } else {
    puts "FAIL  $name: $detail"
    incr ::failed
  }
}

proc finish {} {
  puts "spare check: $::passed passed, $::failed failed"
  exit [expr { $::failed ? 1 : 0 }]
}

# Items of the first list that the second lacks
proc missing_from { items others } {
  set result {}
  foreach item $items {
    if { $item ni $others } {
      lappend result $item
    }
  }
  return $result
}

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# SETTINGS
foreach name {SPARE_CHECK_ODB SPARE_CHECK_SDC SPARE_GRID SPARE_RADIUS_UM SPARE_SHARE_MAX} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    check "settings" 0 "$name is not set"
  }
}
foreach name {SPARE_CHECK_ODB SPARE_CHECK_SDC SPARE_GRID} {
  if { [info exists ::env($name)] && ![file readable $::env($name)] } {
    check "settings" 0 "cannot read $::env($name)"
  }
}
if { $failed } {
  finish
}
set radius $::env(SPARE_RADIUS_UM)
set share_max $::env(SPARE_SHARE_MAX)
if { ![string is double -strict $radius] || ($share_max != "none" && ![string is double -strict $share_max]) } {
  check "settings" 0 "SPARE_RADIUS_UM '$radius' and SPARE_SHARE_MAX '$share_max' must be numbers"
  finish
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_CHECK_ODB)
read_sdc $::env(SPARE_CHECK_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# GROUP
# Function, count and master stem. Masters are LVT or RVT, never SLVT.
set group_cells {
  TIELO 1 TIELOx1
  DFF 1 SDFHx1
  XOR 1 XOR2x1
  AOI 1 AOI22x1
  OAI 1 OAI22x1
  NAND 2 NAND2x1
  NOR 2 NOR2x1
  BUF 1 BUFx2
  INV 2 INVx1
  TIEHI 1 TIEHIx1
}
set functions {}
set group_size 0
foreach {function count stem} $group_cells {
  lappend functions $function
  set expected_count($function) $count
  set expected_stem($function) $stem
  incr group_size $count
}

# GRID
set grid_groups {}
set stream [open $::env(SPARE_GRID)]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*#} $line] || [string trim $line] == "" } {
    continue
  }
  if { ![regexp {^\s*(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s*$} $line -> number x y] } {
    check "grid" 0 "unparsed line in $::env(SPARE_GRID): $line"
    continue
  }
  set number [format %02d [scan $number %d]]
  lappend grid_groups $number
  set grid_point($number) [list $x $y]
}
close $stream
if { [llength $grid_groups] == 0 } {
  check "grid" 0 "no group in $::env(SPARE_GRID)"
}

# POOL
# Every instance whose name begins with spare_ must be a cell of a group.
set spares {}
set odd_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  if { ![regexp {^spare_g(\d+)_([A-Z]+)(\d+)$} $name -> number function index] } {
    lappend odd_names $name
    continue
  }
  lappend spares $inst
  set group_of($name) $number
  set function_of($name) $function
  lappend members($number) $inst
  lappend of_function($function) $inst
}
set pool_groups [lsort [array names members]]
set missing [missing_from $grid_groups $pool_groups]
set extra [missing_from $pool_groups $grid_groups]
check "groups" [expr { [llength $grid_groups] > 0 && [llength $missing] == 0 && [llength $extra] == 0 \
  && [llength $odd_names] == 0 }] \
  "[llength $pool_groups] groups against [llength $grid_groups] grid points; missing {$missing}, not in\
  the grid {$extra}, names of no group {[join [lrange $odd_names 0 4] {; }]}"

# USED SPARES
# With a change's list, the listed spares are checked as used and the others as the pool. Without
# one, every spare is checked as the pool.
set listing [expr { [info exists ::env(SPARE_USED)] && [string trim $::env(SPARE_USED)] != "" }]
set listed [dict create]
set used {}
set unused $spares
if { $listing } {
  set list_faults {}
  if { ![file readable $::env(SPARE_USED)] } {
    lappend list_faults "cannot read $::env(SPARE_USED)"
  } else {
    set stream [open $::env(SPARE_USED)]
    set line_number 0
    while { [gets $stream line] >= 0 } {
      incr line_number
      set text [string trim [lindex [split $line #] 0]]
      if { $text == "" } {
        continue
      }
      if { ![regexp {^\S+$} $text] || ![info exists group_of($text)] } {
        lappend list_faults "line $line_number '[string trim $line]' names no spare of the pool"
      } elseif { [dict exists $listed $text] } {
        lappend list_faults "line $line_number: $text listed again"
      } else {
        dict set listed $text $line_number
      }
    }
    close $stream
  }
  set unused {}
  foreach inst $spares {
    if { [dict exists $listed [$inst getName]] } {
      lappend used $inst
    } else {
      lappend unused $inst
    }
  }
  check "used list" [expr { [llength $list_faults] == 0 }] \
    "[dict size $listed] spares listed in $::env(SPARE_USED); [llength $list_faults] faults\
    {[join [lrange $list_faults 0 4] {; }]}"
}
set unused_names [dict create]
foreach inst $unused {
  dict set unused_names [$inst getName] 1
}

# CELLS BY FUNCTION
# Each group holds exactly the cells of the table, numbered from 1, on the masters of the table.
# The flip-flop's master must also be a scan flop master of the level's own registers.
set level_flop_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match spare_* [$inst getName]] && [string match SDF* $master] && $master ni $level_flop_masters } {
    lappend level_flop_masters $master
  }
}
set wrong_cells {}
set wrong_masters {}
foreach number $pool_groups {
  foreach function $functions {
    set names {}
    foreach inst $members($number) {
      if { $function_of([$inst getName]) == $function } {
        lappend names [$inst getName]
        set master [[$inst getMaster] getName]
        if { ![regexp "^$expected_stem($function)_ASAP7_75t_(R|L)\$" $master] } {
          lappend wrong_masters "[$inst getName] $master"
        } elseif { $function == "DFF" && $master ni $level_flop_masters } {
          lappend wrong_masters "[$inst getName] $master (no register of the level uses it)"
        }
      }
    }
    set wanted {}
    for { set k 1 } { $k <= $expected_count($function) } { incr k } {
      lappend wanted spare_g${number}_$function$k
    }
    if { [lsort $names] != [lsort $wanted] } {
      lappend wrong_cells "group $number $function: {[lsort $names]}"
    }
  }
  foreach inst $members($number) {
    if { $function_of([$inst getName]) ni $functions } {
      lappend wrong_cells "[$inst getName] is of no function of the table"
    }
  }
}
set counts {}
foreach function $functions {
  set found [expr { [info exists of_function($function)] ? [llength $of_function($function)] : 0 }]
  lappend counts "$function $found"
}
check "cells" [expr { [llength $spares] > 0 && [llength $wrong_cells] == 0 }] \
  "[llength $spares] cells, $group_size a group ([join $counts {, }]); [llength $wrong_cells] groups wrong\
  {[join [lrange $wrong_cells 0 4] {; }]}"
check "masters" [expr { [llength $spares] > 0 && [llength $wrong_masters] == 0 }] \
  "[llength $wrong_masters] cells off the table's masters or in SLVT {[join [lrange $wrong_masters 0 4] {; }]}"

# TIE NETS
# Every signal input of a spare is on its group's tie net, which the group's tie-low cell drives
# and which reaches nothing but the group's inputs and no port.
set off_tie {}
set wrong_nets {}
set loaded_outputs {}
set strayed {}
foreach inst $unused {
  set name [$inst getName]
  set tie spare_g$group_of($name)_lo
  set before [expr { [llength $off_tie] + [llength $wrong_nets] + [llength $loaded_outputs] }]
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set net [$term getNet]
    set net_name [expr { $net == "NULL" ? "unconnected" : [$net getName] }]
    if { [$mterm getIoType] == "INPUT" } {
      if { $net_name != $tie } {
        lappend off_tie "$name/[$mterm getName] on $net_name"
      }
    } elseif { $function_of($name) == "TIELO" } {
      if { $net_name != $tie } {
        lappend wrong_nets "$name/[$mterm getName] drives $net_name, not $tie"
      }
    } elseif { $net != "NULL" } {
      # An output left unloaded may keep a net of its own, with no other pin.
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
        lappend loaded_outputs "$name/[$mterm getName] on [$net getName]"
      }
    }
  }
  if { [llength $off_tie] + [llength $wrong_nets] + [llength $loaded_outputs] > $before } {
    lappend strayed $name
  }
}
foreach number $pool_groups {
  set net [$block findNet spare_g${number}_lo]
  if { $net == "NULL" } {
    lappend wrong_nets "no net spare_g${number}_lo"
    continue
  }
  set drivers 0
  set strangers {}
  foreach term [$net getITerms] {
    set owner [[$term getInst] getName]
    if { ![info exists group_of($owner)] || $group_of($owner) != $number } {
      lappend strangers $owner/[[$term getMTerm] getName]
    }
    if { [[$term getMTerm] getIoType] == "OUTPUT" } {
      incr drivers
    }
  }
  if { $drivers != 1 || [llength $strangers] > 0 || [llength [$net getBTerms]] > 0 } {
    lappend wrong_nets "spare_g${number}_lo: $drivers drivers, other pins {[join [lrange $strangers 0 4] {; }]},\
      [llength [$net getBTerms]] ports"
  }
}
check "inputs on tie nets" [expr { [llength $spares] > 0 && [llength $off_tie] == 0 }] \
  "[llength $off_tie] spare inputs off their group's tie net {[join [lrange $off_tie 0 4] {; }]}"
check "tie nets" [expr { [llength $pool_groups] > 0 && [llength $wrong_nets] == 0 }] \
  "[llength $pool_groups] nets, each driven by its tie-low cell alone and reaching its group's inputs alone;\
  [llength $wrong_nets] wrong {[join [lrange $wrong_nets 0 2] {; }]}"
check "outputs unloaded" [expr { [llength $spares] > 0 && [llength $loaded_outputs] == 0 }] \
  "[llength $loaded_outputs] spare outputs with loads, the tie-high cells' among them {[join [lrange $loaded_outputs 0 4] {; }]}"

# SPARES IN USE
# A listed spare has every input connected and none on a pool tie net, and its output drives a
# load; a listed flip-flop is clocked. An unlisted spare that left the pool's state is a used
# spare missing from the list.
if { $listing } {
  set use_faults {}
  foreach inst $used {
    set name [$inst getName]
    set loaded 0
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set net [$term getNet]
      set pin $name/[$mterm getName]
      if { [$mterm getIoType] == "INPUT" } {
        if { $net == "NULL" } {
          lappend use_faults "$pin unconnected"
        } elseif { [string match spare_g*_lo [$net getName]] } {
          lappend use_faults "$pin on tie net [$net getName]"
        }
      } elseif { $net != "NULL" } {
        if { [string match spare_g*_lo [$net getName]] } {
          lappend use_faults "$pin drives tie net [$net getName]"
        } elseif { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
          set loaded 1
        }
      }
    }
    if { !$loaded } {
      lappend use_faults "$name drives no load"
    }
    if { $function_of($name) == "DFF" } {
      set clock_pin [get_pins -quiet $name/CLK]
      if { $clock_pin == "" || [get_property $clock_pin clocks] == "" } {
        lappend use_faults "$name/CLK reached by no clock"
      }
    }
  }
  check "used spares" [expr { [llength $used] == [dict size $listed] && [llength $use_faults] == 0 }] \
    "[llength $used] listed spares off the tie nets and loaded; [llength $use_faults] faults\
    {[join [lrange $use_faults 0 4] {; }]}"
  check "unlisted used spares" [expr { [llength $strayed] == 0 }] \
    "[llength $strayed] spares off the pool's state but not in the list {[join [lrange $strayed 0 4] {; }]}"
}

# PLACEMENT STATUS AND DONT_TOUCH
# FIXED in the DEF is FIRM in the database. Gates and tie cells carry dont_touch, flip-flops not.
set not_fixed {}
set wrong_touch {}
foreach inst $spares {
  set name [$inst getName]
  if { [$inst getPlacementStatus] != "FIRM" } {
    lappend not_fixed "$name [$inst getPlacementStatus]"
  }
  set wanted [expr { $function_of($name) != "DFF" }]
  if { [$inst isDoNotTouch] != $wanted } {
    lappend wrong_touch "$name dont_touch [$inst isDoNotTouch]"
  }
}
check "fixed" [expr { [llength $spares] > 0 && [llength $not_fixed] == 0 }] \
  "[llength $not_fixed] spares not FIXED {[join [lrange $not_fixed 0 4] {; }]}"
check "dont_touch" [expr { [llength $spares] > 0 && [llength $wrong_touch] == 0 }] \
  "set on gates and tie cells, not on flip-flops; [llength $wrong_touch] wrong {[join [lrange $wrong_touch 0 4] {; }]}"

# CLOCKS
# No clock of the SDC reaches a spare pin, no spare pin is on a net of the clock tree, and the
# registers that no clock reaches are exactly the pool's flip-flops.
set clocked_pins {}
set on_clock_nets {}
foreach inst $unused {
  foreach term [$inst getITerms] {
    if { [[$term getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$term getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      lappend on_clock_nets "[$inst getName]/[[$term getMTerm] getName]"
    }
    set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
    if { $pin != "" && [get_property $pin clocks] != "" } {
      lappend clocked_pins [get_full_name $pin]
    }
  }
}
set clocked [dict create]
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
  dict set clocked [get_full_name $pin] 1
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if { ![dict exists $clocked [get_full_name $pin]] } {
    lappend unclocked [get_full_name $pin]
  }
}
set pool_flops {}
if { [info exists of_function(DFF)] } {
  foreach inst $of_function(DFF) {
    if { [dict exists $unused_names [$inst getName]] } {
      lappend pool_flops [$inst getName]/CLK
    }
  }
}
set strays [missing_from $unclocked $pool_flops]
set clocked_flops [missing_from $pool_flops $unclocked]
check "clock nets" [expr { [llength $spares] > 0 && [llength $on_clock_nets] == 0 && [llength $clocked_pins] == 0 }] \
  "[llength $on_clock_nets] spare pins on clock nets, [llength $clocked_pins] reached by a clock\
  {[join [lrange [concat $on_clock_nets $clocked_pins] 0 4] {; }]}"
check "unclocked registers" [expr { [llength $pool_flops] > 0 && [llength $strays] == 0 \
  && [llength $clocked_flops] == 0 }] \
  "[llength $unclocked] registers without a clock against the pool's [llength $pool_flops] flip-flops;\
  others {[join [lrange $strays 0 4] {; }]}, pool flip-flops clocked {[join [lrange $clocked_flops 0 4] {; }]}"

# AREA
# The pool's share of the core, the rows' area.
set pool_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set pool_area [expr { $pool_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr { $core_area + [um [$box dx]] * [um [$box dy]] }]
}
if { $core_area <= 0 } {
  check "area share" 0 "no rows"
} else {
  set share [expr { 100.0 * $pool_area / $core_area }]
  set detail [format "pool %.2f um2, %.3f%% of the core's %.1f um2" $pool_area $share $core_area]
  if { $share_max == "none" } {
    check "area share" [expr { $pool_area > 0 }] "$detail; no bar at this level"
  } else {
    check "area share" [expr { $pool_area > 0 && $share <= $share_max }] "$detail; at most $share_max%"
  }
}

# COVERAGE
# The largest distance, x plus y between centres, from a placed logic cell to the nearest spare of
# each function and to the nearest group centre (the centre of its cells' bounding box). Logic
# cells are the placed standard cells but fill, decap, taps and the pool. With a change's list,
# the spares that it uses count as logic cells, and targets and centres are taken over the
# spares that remain unused.
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$inst getPlacementStatus] in {NONE UNPLACED} || [$master isBlock] || [$master isFiller] \
    || [$inst isEndCap] || ([string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]) \
    || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]] || ![$master isCore] } {
    continue
  }
  lappend logic [centre $inst]
}
proc box_centre { insts } {
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  return [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
}
set group_centres {}
set furthest_from_point 0.0
foreach number $pool_groups {
  set remaining {}
  foreach inst $members($number) {
    if { [dict exists $unused_names [$inst getName]] } {
      lappend remaining $inst
    }
  }
  if { [llength $remaining] > 0 } {
    lappend group_centres [box_centre $remaining]
  }
  if { [info exists grid_point($number)] } {
    lassign [box_centre $members($number)] cx cy
    lassign $grid_point($number) px py
    set distance [expr { abs([um $cx] - $px) + abs([um $cy] - $py) }]
    set furthest_from_point [expr { max($furthest_from_point, $distance) }]
  }
}
proc coverage { cells targets } {
  set worst 0.0
  set worst_cell {}
  foreach cell $cells {
    lassign $cell x y
    set nearest 1e30
    foreach target $targets {
      lassign $target tx ty
      set distance [expr { abs($x - $tx) + abs($y - $ty) }]
      if { $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_cell $cell
    }
  }
  return [list [um $worst] [um [lindex $worst_cell 0]] [um [lindex $worst_cell 1]]]
}
puts [format "SPARE logic cells %d, group centres %.1f um at most from their grid points" [llength $logic] \
  $furthest_from_point]
set targets(centre) $group_centres
foreach function $functions {
  set targets($function) {}
  if { [info exists of_function($function)] } {
    foreach inst $of_function($function) {
      if { [dict exists $unused_names [$inst getName]] } {
        lappend targets($function) [centre $inst]
      }
    }
  }
}
foreach function [concat centre $functions] {
  if { [llength $logic] == 0 || [llength $targets($function)] == 0 } {
    check "coverage $function" 0 "[llength $logic] logic cells, [llength $targets($function)] targets"
    continue
  }
  lassign [coverage $logic $targets($function)] worst x y
  set what [expr { $function == "centre" ? "group centre" : "$function spare" }]
  check "coverage $function" [expr { $worst <= $radius }] \
    [format "%.1f um from a logic cell (at %.1f %.1f) to the nearest %s; at most %s um" $worst $x $y $what $radius]
}

# LEAKAGE
# Each corner that the flow loads, over the unused spares, with every input at the tie-low net's
# constant.
foreach name $::env(CORNERS) {
  set total 0.0
  foreach inst $unused {
    set total [expr { $total + [lindex [sta::instance_power [get_cells [$inst getName]] $name] 2] }]
  }
  puts [format "SPARE leakage %s %.3f nW over %d cells" $name [expr { $total * 1e9 }] [llength $unused]]
}

puts [format "SPARE groups %d, cells %d, area %.2f um2" [llength $pool_groups] [llength $spares] $pool_area]
if { $listing } {
  set names {}
  foreach inst $used {
    lappend names [$inst getName]
  }
  puts [format "SPARE used %d {%s}, unused %d, of which %d flip-flops" [llength $used] [join $names { }] \
    [llength $unused] [llength $pool_flops]]
}
finish
