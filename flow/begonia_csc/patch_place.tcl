# DATABASE AND START RECORD
foreach name {PATCH_IN_ODB PATCH_START_LAYOUT PATCH_CHAINS_IN PATCH_CHAINS_OUT PATCH_OUT_ODB} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "patch_place.tcl: $name is not set"
  }
}
if { [file normalize $::env(PATCH_OUT_ODB)] == [file normalize $::env(PATCH_IN_ODB)] } {
  error "patch_place.tcl: PATCH_OUT_ODB would overwrite its input"
}
source [file join [file dirname [info script]] patch_layout.tcl]
source [file join [file dirname [info script]] clock_trace.tcl]
read_db $::env(PATCH_IN_ODB)
set block [ord::get_db_block]
lassign [patch_read_layout $::env(PATCH_START_LAYOUT)] start_cells start_nets

# NEW CELLS
# Fillers are start cells too, and keep their places unless a new cell takes them.
set new_cells {}
set fillers [dict create]
set present [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
  if { [[$inst getMaster] isFiller] } {
    dict set fillers [$inst getName] [$inst getLocation]
  } elseif { ![dict exists $start_cells [$inst getName]] } {
    lappend new_cells $inst
  }
}
if { [llength $new_cells] == 0 } {
  error "patch_place.tcl: the database holds no new cell"
}
foreach inst $new_cells {
  if { [$inst getPlacementStatus] ni {NONE UNPLACED} } {
    error "patch_place.tcl: new cell [$inst getName] is placed already"
  }
}
puts "New cells: [llength $new_cells]"

# LOCKS
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] < 0 } {
    $inst setPlacementStatus LOCKED
  }
}

# TARGETS
# The mean over a cell's nets of the driver it reads or the loads it drives, in rounds so that
# chains of new cells settle. A synchronizer's crossing input is left out, so that both stages sit
# with the logic and the clock leaves of their own domain.
proc pin_point { term } {
  set inst [$term getInst]
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$term getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [$box xCenter] [$box yCenter]]
}

set target [dict create]
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net == "NULL" || [$net getSigType] ni {SIGNAL} } {
        continue
      }
      if { [string match *_sync.first_stage* [$inst getName]] && [[$term getMTerm] getName] == "D" } {
        continue
      }
      set points {}
      foreach other [$net getITerms] {
        if { [$other getInst] == $inst } {
          continue
        }
        if { [$term getIoType] == "OUTPUT" || [$other getIoType] == "OUTPUT" } {
          set other_inst [$other getInst]
          if { [dict exists $target [$other_inst getName]] } {
            lappend points [dict get $target [$other_inst getName]]
          } elseif { [$other_inst getPlacementStatus] ni {NONE UNPLACED} } {
            lappend points [pin_point $other]
          }
        }
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
      }
      if { [llength $points] == 0 } {
        continue
      }
      set net_x 0.0
      set net_y 0.0
      foreach point $points {
        set net_x [expr { $net_x + [lindex $point 0] }]
        set net_y [expr { $net_y + [lindex $point 1] }]
      }
      set sum_x [expr { $sum_x + $net_x / [llength $points] }]
      set sum_y [expr { $sum_y + $net_y / [llength $points] }]
      incr count
    }
    if { $count > 0 } {
      dict set target [$inst getName] [list [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]]
    }
  }
}
foreach inst $new_cells {
  if { ![dict exists $target [$inst getName]] } {
    error "patch_place.tcl: new cell [$inst getName] has no placed neighbour to aim at"
  }
}

# FREE SITES
# After routing every free site holds a filler, so runs of fillers are the room for new cells.
set site_width 0
set row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
  set site_width [[$row getSite] getWidth]
}
set filler_spans [dict create]
dict for {name location} $fillers {
  set inst [$block findInst $name]
  lassign $location x y
  dict lappend filler_spans $y [list $x [expr { $x + [[$inst getMaster] getWidth] }] $name]
}
set runs [dict create]
dict for {y spans} $filler_spans {
  set spans [lsort -integer -index 0 $spans]
  dict set filler_spans $y $spans
  set merged {}
  foreach span $spans {
    lassign $span low high
    if { [llength $merged] > 0 && [lindex $merged end 1] == $low } {
      lset merged end 1 $high
    } else {
      lappend merged [list $low $high]
    }
  }
  dict set runs $y $merged
}
set row_ys [lsort -integer [dict keys $runs]]

# PLACES
# Nearest free span on the site grid, in name order
set removed_fillers {}
set by_name [dict create]
foreach inst $new_cells {
  dict set by_name [$inst getName] $inst
}
foreach name [lsort -dictionary [dict keys $by_name]] {
  set inst [dict get $by_name $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [dict get $target [$inst getName]] target_x target_y
  set best ""
  set best_cost 0
  set rows_by_distance [lsort -integer -index 0 [lmap y $row_ys { list [expr { abs($y + $height / 2 - $target_y) }] $y }]]
  foreach entry $rows_by_distance {
    lassign $entry row_cost y
    if { $best != "" && $row_cost >= $best_cost } {
      break
    }
    set index 0
    foreach run [dict get $runs $y] {
      lassign $run low high
      if { $high - $low >= $width } {
        set x [expr { max($low, min($high - $width, $target_x - $width / 2)) }]
        set x [expr { $x - $x % $site_width }]
        if { $x < $low } {
          set x [expr { $x + $site_width }]
        }
        if { $x + $width <= $high } {
          set cost [expr { $row_cost + abs($x + $width / 2 - $target_x) }]
          if { $best == "" || $cost < $best_cost } {
            set best [list $y $index $x]
            set best_cost $cost
          }
        }
      }
      incr index
    }
  }
  if { $best == "" } {
    error "patch_place.tcl: no free span for [$inst getName]"
  }
  lassign $best y index x
  lassign [lindex [dict get $runs $y] $index] low high
  set pieces {}
  if { $x > $low } {
    lappend pieces [list $low $x]
  }
  if { $x + $width < $high } {
    lappend pieces [list [expr { $x + $width }] $high]
  }
  dict set runs $y [lreplace [dict get $runs $y] $index $index {*}$pieces]
  foreach span [dict get $filler_spans $y] {
    lassign $span low high name
    if { $low < $x + $width && $high > $x && [$block findInst $name] != "NULL" } {
      lappend removed_fillers $name
      odb::dbInst_destroy [$block findInst $name]
      dict unset fillers $name
    }
  }
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "Placed %s at (%.3f, %.3f), %.1f um from its target" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $best_cost]]
}
puts "Fillers removed: [llength $removed_fillers]"
foreach name [lsort -dictionary $removed_fillers] {
  puts "  filler removed $name"
}

# LEGALISATION
global_connect
detailed_placement
check_placement

# Start cells that the sweep removed are not counted
set moved {}
set swept 0
foreach change [patch_start_changes $block $start_cells] {
  if { [lindex $change end] == "removed" && ![dict exists $present [lindex $change 0]] } {
    incr swept
  } else {
    lappend moved $change
  }
}
dict for {name location} $fillers {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    lappend moved "$name removed"
  } elseif { [$inst getLocation] != $location } {
    lappend moved "$name $location -> [$inst getLocation]"
  }
}
if { [llength $moved] > 0 } {
  error "patch_place.tcl: start cells changed: [join [lrange $moved 0 19] {; }]"
}
puts "No start cell moved, changed or went missing: [expr { [dict size $start_cells] - $swept }] cells and\
  [dict size $fillers] fillers in place, $swept swept by the netlist step."

# NEW FLOPS
set new_flops {}
foreach inst $new_cells {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend new_flops $inst
  }
}
puts "New flops: [llength $new_flops]"

proc distance { first second } {
  lassign $first first_x first_y
  lassign $second second_x second_y
  return [expr { abs($first_x - $second_x) + abs($first_y - $second_y) }]
}

proc driver_of { net } {
  foreach term [$net getITerms] {
    if { [$term getIoType] == "OUTPUT" } {
      return [$term getInst]
    }
  }
  return ""
}

# The clock gate that a clock net hangs from, or its port if no gate stands above it
proc clock_branch_of { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set port [lindex [$net getBTerms] 0]
    if { $port != "" } {
      return [$port getName]
    }
    set driver [driver_of $net]
    if { $driver == "" } {
      return ""
    }
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# CLOCK LEAVES
# The patch left each new flop's clock pin on its gate's output, or on its port where the new
# synthesis has no gate, and the flop moves to the nearest leaf of that branch. A leaf takes no
# more pins than the fullest leaf of its branch had, while another leaf has room.
set leaves {}
set pins_of [dict create]
set most_pins [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set flops 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0 } {
      incr flops
    }
  }
  set driver [driver_of $net]
  if { $flops == 0 || $driver == "" } {
    continue
  }
  set branch [clock_branch_of $net]
  lappend leaves [list $net $branch [clock_port_of $net] [$driver getLocation]]
  set pins [llength [$net getITerms]]
  dict set pins_of [$net getName] $pins
  if { ![dict exists $most_pins $branch] || [dict get $most_pins $branch] < $pins } {
    dict set most_pins $branch $pins
  }
}
puts "Clock leaves with flops: [llength $leaves]"

foreach flop $new_flops {
  set clock_pin [$flop findITerm CLK]
  set source [$clock_pin getNet]
  if { $source == "NULL" } {
    error "patch_place.tcl: [$flop getName] has no clock source from the patch"
  }
  if { [llength [$source getBTerms]] > 0 } {
    set branch [[lindex [$source getBTerms] 0] getName]
  } else {
    set branch [[driver_of $source] getName]
  }
  set domain [clock_port_of $source]
  if { $domain ni {clk hclk} } {
    error "patch_place.tcl: [$flop getName] is clocked from '$domain', not clk or hclk"
  }
  set location [$flop getLocation]
  set ranked {}
  foreach leaf $leaves {
    lassign $leaf net leaf_branch leaf_domain leaf_location
    if { $leaf_branch == $branch && $leaf_domain == $domain } {
      lappend ranked [list [distance $location $leaf_location] $net]
    }
  }
  if { [llength $ranked] == 0 } {
    error "patch_place.tcl: no leaf of $branch ($domain) for [$flop getName]"
  }
  set ranked [lsort -integer -index 0 $ranked]
  lassign [lindex $ranked 0] nearest_distance nearest
  foreach entry $ranked {
    lassign $entry leaf_distance net
    if { [dict get $pins_of [$net getName]] < [dict get $most_pins $branch] } {
      set nearest $net
      set nearest_distance $leaf_distance
      break
    }
  }
  dict incr pins_of [$nearest getName]
  $clock_pin disconnect
  $clock_pin connect $nearest
  puts [format "Clock of %s: %s behind %s (%s), driver %.1f um away" [$flop getName] [$nearest getName] \
    $branch $domain [ord::dbu_to_microns $nearest_distance]]
}

# SCAN ENABLE
# The repairs built the scan_en tree of buffers and inverter pairs.
proc scan_enable_net { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set port [lindex [$net getBTerms] 0]
    if { $port != "" } {
      return [expr { [$port getName] == "scan_en" && !$inverted }]
    }
    set driver [driver_of $net]
    if { $driver == "" } {
      return 0
    }
    set master_name [[$driver getMaster] getName]
    if { [string match INV* $master_name] } {
      set inverted [expr { !$inverted }]
    } elseif { ![string match BUF* $master_name] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set start_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0 } {
    lappend start_flops [list $inst [$inst getLocation]]
  }
}
foreach flop $new_flops {
  set location [$flop getLocation]
  set ranked [lsort -integer -index 0 [lmap entry $start_flops {
    list [distance $location [lindex $entry 1]] [lindex $entry 0]
  }]]
  set chosen ""
  foreach entry [lrange $ranked 0 19] {
    set net [[[lindex $entry 1] findITerm SE] getNet]
    if { $net != "NULL" && [scan_enable_net $net] } {
      set chosen $net
      break
    }
  }
  if { $chosen == "" } {
    error "patch_place.tcl: no scan enable net near [$flop getName]"
  }
  [$flop findITerm SE] connect $chosen
  puts "Scan enable of [$flop getName]: [$chosen getName]"
}

# SCAN CHAINS
# Each hop of the start's report is checked in the database, through buffers, hold buffers and
# inverter pairs.
proc hop_sinks { net } {
  set sinks {}
  set waiting [list [list $net 0]]
  set seen [dict create]
  while { [llength $waiting] > 0 } {
    lassign [lindex $waiting end] net inverted
    set waiting [lrange $waiting 0 end-1]
    if { [dict exists $seen "[$net getName] $inverted"] } {
      continue
    }
    dict set seen "[$net getName] $inverted" 1
    foreach term [$net getITerms] {
      if { [$term getIoType] != "INPUT" } {
        continue
      }
      set inst [$term getInst]
      set master_name [[$inst getMaster] getName]
      if { [[$term getMTerm] getName] == "SI" } {
        if { !$inverted } {
          lappend sinks $inst
        }
      } elseif { [regexp {^(BUF|HB|INV)} $master_name -> kind] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend waiting [list $output [expr { $kind == "INV" ? !$inverted : $inverted }]]
        }
      }
    }
  }
  return $sinks
}

set chains [dict create]
set stream [open $::env(PATCH_CHAINS_IN)]
while { [gets $stream line] >= 0 } {
  if { ![regexp {^([0-9]+) (\S+)$} $line -> chain name] } {
    error "patch_place.tcl: chain report line not understood: $line"
  }
  dict lappend chains $chain $name
}
close $stream
foreach chain {16 17} {
  if { ![dict exists $chains $chain] } {
    error "patch_place.tcl: chain $chain is not in $::env(PATCH_CHAINS_IN)"
  }
  set previous ""
  foreach name [dict get $chains $chain] {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "patch_place.tcl: chain $chain flop $name is not in the database"
    }
    if { $previous != "" && [lsearch -exact [hop_sinks [[$previous findITerm QN] getNet]] $inst] < 0 } {
      error "patch_place.tcl: chain $chain hop [$previous getName] to $name is not in the database"
    }
    set previous $inst
  }
  puts "Chain $chain: [llength [dict get $chains $chain]] flops, every hop found in the database"
}

# A new synchronizer's stages go in together, so that the first stage feeds its second stage
# alone, and no hop out of a first stage is broken.
set units {}
set seconds [dict create]
foreach flop $new_flops {
  if { [regexp {^(.*_sync)\.second_stage} [$flop getName] -> sync] } {
    dict set seconds $sync $flop
  }
}
foreach flop [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] } } } $new_flops] {
  set name [$flop getName]
  if { [regexp {^(.*_sync)\.second_stage} $name] } {
    continue
  }
  if { [regexp {^(.*_sync)\.first_stage} $name -> sync] } {
    if { ![dict exists $seconds $sync] } {
      error "patch_place.tcl: new synchronizer $sync has no second stage"
    }
    lappend units [list $flop [dict get $seconds $sync]]
  } else {
    lappend units [list $flop]
  }
}

foreach unit $units {
  set first [lindex $unit 0]
  set last [lindex $unit end]
  set chain [dict get {clk 16 hclk 17} [clock_port_of [[$first findITerm CLK] getNet]]]
  set order [dict get $chains $chain]
  set location [$first getLocation]
  set best ""
  set best_cost 0
  for { set index 0 } { $index < [llength $order] - 1 } { incr index } {
    set from_name [lindex $order $index]
    if { [string match *_sync.first_stage* $from_name] } {
      continue
    }
    set cost [expr { [distance $location [[$block findInst $from_name] getLocation]] \
      + [distance $location [[$block findInst [lindex $order $index+1]] getLocation]] }]
    if { $best == "" || $cost < $best_cost } {
      set best $index
      set best_cost $cost
    }
  }
  set from [$block findInst [lindex $order $best]]
  set to [$block findInst [lindex $order $best+1]]
  set scan_input [$to findITerm SI]
  set hop_net [$scan_input getNet]
  set previous_net $hop_net
  foreach flop $unit {
    [$flop findITerm SI] connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
  }
  $scan_input disconnect
  $scan_input connect $previous_net
  dict set chains $chain [linsert $order $best+1 {*}[lmap flop $unit { $flop getName }]]
  puts [format "Chain %s: %s between %s and %s (%.1f um)" $chain \
    [join [lmap flop $unit { $flop getName }] " and "] [$from getName] [$to getName] \
    [ord::dbu_to_microns $best_cost]]
}

set stream [open $::env(PATCH_CHAINS_OUT) w]
foreach chain {16 17} {
  foreach name [dict get $chains $chain] {
    puts $stream "$chain $name"
  }
  puts "Chain $chain: [llength [dict get $chains $chain]] flops"
}
close $stream

# OPEN PINS
foreach flop $new_flops {
  foreach pin {CLK SE SI D QN} {
    if { [[$flop findITerm $pin] getNet] == "NULL" } {
      error "patch_place.tcl: [$flop getName]/$pin is open"
    }
  }
}

write_db $::env(PATCH_OUT_ODB)
