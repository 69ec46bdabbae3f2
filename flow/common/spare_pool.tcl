# SPARE CELL POOL
# Places a level's pool of spare cells (Begonia-CSC specification, section Spare cells) into a
# placed or routed database: one group at each point of a grid file, each group's cells in the
# free sites nearest its point, its inputs on a tie-low net of its own and its outputs unloaded.
# The script takes the database and grid as settings, so that a full layout can run it after
# global placement as the ECO stage runs it on a routed layout:
#   SPARE_IN_ODB    the database
#   SPARE_GRID      the grid file (scripts/spare_grid.py): group number and point in um a line
#   SPARE_OUT_ODB   the database with the pool
#   SPARE_REPORT    the placement report
# Free sites are runs of fill and decap cells (or empty sites, before fill); a spare takes the
# sites of the fillers under it, which are removed. No other cell moves: a spare that finds no run
# is an error. Gates and tie cells get dont_touch, so that repair neither uses nor removes them;
# the flip-flops do not, since a dont_touch register stops the tree builder in a full layout.
foreach name {SPARE_IN_ODB SPARE_GRID SPARE_OUT_ODB SPARE_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "spare_pool.tcl: $name is not set"
  }
}
if { [file normalize $::env(SPARE_OUT_ODB)] == [file normalize $::env(SPARE_IN_ODB)] } {
  error "spare_pool.tcl: SPARE_OUT_ODB would overwrite its input"
}
read_db $::env(SPARE_IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# GROUP
# Function, count and the master's name stem. The flip-flop is the level's scan flop type.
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
# Of each function, the smallest drive that the level uses (the stems above are those drives at
# both levels, or the smallest that the flow allows where a level uses none), in RVT where the
# level uses it in RVT, else in LVT; never SLVT. Tie cells the level lacks are LVT, as the flow's
# own tie cells are.
set in_use [dict create]
foreach inst [$block getInsts] {
  dict set in_use [[$inst getMaster] getName] 1
}
proc pick_master { stem in_use } {
  set db [ord::get_db]
  set vts [expr { [string match TIE* $stem] ? {L R} : {R L} }]
  foreach vt {R L} {
    if { [dict exists $in_use ${stem}_ASAP7_75t_$vt] } {
      return [$db findMaster ${stem}_ASAP7_75t_$vt]
    }
  }
  foreach vt $vts {
    set master [$db findMaster ${stem}_ASAP7_75t_$vt]
    if { $master != "NULL" } {
      return $master
    }
  }
  error "spare_pool.tcl: no master for $stem"
}
set masters [dict create]
foreach {function count stem} $group_cells {
  dict set masters $function [pick_master $stem $in_use]
}

# GRID
set points {}
set stream [open $::env(SPARE_GRID)]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*#} $line] || [string trim $line] == "" } {
    continue
  }
  lassign $line number x y
  lappend points [list [format %02d [scan $number %d]] [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}
close $stream
if { [llength $points] == 0 } {
  error "spare_pool.tcl: $::env(SPARE_GRID) gives no point"
}
foreach inst [$block getInsts] {
  if { [string match spare_g* [$inst getName]] } {
    error "spare_pool.tcl: the database holds a pool already ([$inst getName])"
  }
}

# FREE SITES
# Runs of fill and decap cells on each row, and the empty sites between cells. A row may be cut
# into segments at one height, around macros and channels, and each segment is kept.
set rows [dict create]
set row_segments [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set box [$row getBBox]
  dict set rows $y [list [$row getOrient] [$site getWidth] [$site getHeight]]
  dict lappend row_segments $y [list $x [$box xMax]]
}
set taken [dict create]
set fillers [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    continue
  }
  set box [$inst getBBox]
  set master [$inst getMaster]
  if { [$master isFiller] } {
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    continue
  }
  # Every row that the cell covers, macros and their halos included
  dict for {y row} $rows {
    if { $y + [lindex $row 2] > [$box yMin] && $y < [$box yMax] } {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
# Hard placement blockages, which the flow's fill ignores
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  dict for {y row} $rows {
    if { $y + [lindex $row 2] > [$box yMin] && $y < [$box yMax] } {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
set free [dict create]
dict for {y segments} $row_segments {
  set spans [expr { [dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {} }]
  set runs {}
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment row_x row_end
    set cursor $row_x
    foreach span $spans {
      lassign $span low high
      if { $high <= $row_x || $low >= $row_end } {
        continue
      }
      if { $low > $cursor } {
        lappend runs [list $cursor $low $row_x]
      }
      set cursor [expr { max($cursor, $high) }]
    }
    if { $row_end > $cursor } {
      lappend runs [list $cursor $row_end $row_x]
    }
  }
  dict set free $y $runs
}
set row_ys [lsort -integer [dict keys $free]]

# PLACES
# Each group's cells in turn, the tie-low cell first, each at the free span nearest its point.
set report [open $::env(SPARE_REPORT) w]
puts $report "# spare pool: group cell master x_um y_um distance_um"
set removed_fillers 0
set placed 0
set area 0
foreach point $points {
  lassign $point number target_x target_y
  set net [odb::dbNet_create $block spare_g${number}_lo]
  $net setSigType SIGNAL
  foreach {function count stem} $group_cells {
    for { set k 1 } { $k <= $count } { incr k } {
      set master [dict get $masters $function]
      set name spare_g${number}_$function$k
      set inst [odb::dbInst_create $block $master $name]
      set width [$master getWidth]
      set best ""
      set best_cost 0
      foreach y $row_ys {
        set row_cost [expr { abs($y + [$master getHeight] / 2 - $target_y) }]
        if { $best != "" && $row_cost >= $best_cost } {
          continue
        }
        lassign [dict get $rows $y] orient site_width
        set index 0
        foreach run [dict get $free $y] {
          lassign $run low high row_x
          if { $high - $low >= $width } {
            set x [expr { max($low, min($high - $width, $target_x - $width / 2)) }]
            set x [expr { $row_x + (($x - $row_x) / $site_width) * $site_width }]
            if { $x < $low } {
              incr x $site_width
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
        error "spare_pool.tcl: no free sites for $name"
      }
      lassign $best y index x
      lassign [lindex [dict get $free $y] $index] low high row_x
      set pieces {}
      if { $x > $low } {
        lappend pieces [list $low $x $row_x]
      }
      if { $x + $width < $high } {
        lappend pieces [list [expr { $x + $width }] $high $row_x]
      }
      dict set free $y [lreplace [dict get $free $y] $index $index {*}$pieces]
      if { [dict exists $fillers $y] } {
        set kept {}
        foreach span [dict get $fillers $y] {
          lassign $span flow fhigh fname
          if { $flow < $x + $width && $fhigh > $x } {
            odb::dbInst_destroy [$block findInst $fname]
            incr removed_fillers
          } else {
            lappend kept $span
          }
        }
        dict set fillers $y $kept
      }
      $inst setOrient [lindex [dict get $rows $y] 0]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      # Every input on the group's tie-low net; the tie-high cell's output and every other
      # output stay unconnected.
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
          continue
        }
        if { [$mterm getIoType] == "INPUT" || ($function == "TIELO" && [$mterm getIoType] == "OUTPUT") } {
          $term connect $net
        }
      }
      # dont_touch once connected, since a dont_touch instance cannot be connected
      if { $function != "DFF" } {
        $inst setDoNotTouch 1
      }
      incr placed
      set area [expr { $area + [$master getWidth] * [$master getHeight] }]
      puts $report [format "%s %s %s %.3f %.3f %.1f" $number $name [$master getName] [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] [ord::dbu_to_microns $best_cost]]
    }
  }
}

# The tie nets' pins must number one output and the group's inputs
foreach point $points {
  set net [$block findNet spare_g[lindex $point 0]_lo]
  set drivers 0
  foreach term [$net getITerms] {
    if { [$term getIoType] == "OUTPUT" } {
      incr drivers
    }
  }
  if { $drivers != 1 } {
    error "spare_pool.tcl: [$net getName] has $drivers drivers"
  }
}

global_connect
set um2 [expr { double($area) / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron] }]
puts $report [format "# %d groups, %d cells, %.2f um2, %d fill and decap cells removed" [llength $points] $placed \
  $um2 $removed_fillers]
close $report
puts [format "Spare pool: %d groups, %d cells, %.2f um2, %d fill and decap cells removed" [llength $points] $placed \
  $um2 $removed_fillers]
check_placement -verbose
write_db $::env(SPARE_OUT_ODB)
