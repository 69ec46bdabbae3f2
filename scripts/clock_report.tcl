# LIBERTY AND DATABASE
# One corner a session, with the hand-off parasitics of that corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "clock_report.tcl: one corner a session, not $corner"
}
set spef $::env(CLOCK_SPEF)
if { ![file exists $spef] } {
  error "clock_report.tcl: no parasitics $spef"
}
read_db $::env(RESULTS_DIR)/6_final.odb

# TIMING
# As sign-off reads it: parasitics, the mode's SDC after the tree, and the parasitics again for the
# SDC's port loads.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# SINKS
# Register clock pins, and the clock pins of macros (memories and hardened blocks) by master.
# A macro pin counts where a clock arrives, since a memory's write clock has no clock-to-output
# arc and is no register clock to the timer. Clock gates are not counted.
set block_masters {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend block_masters [$master getName]
    lappend macros [$inst getName] [$master getName]
  }
}
set block_masters [lsort -unique $block_masters]

proc span { pins property } {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin $property]
  }
  set values [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

set design $::env(DESIGN_NAME)
set lines {}
lappend lines "$design, corner $corner, [file tail $::env(CLOCK_SDC)]: clock arrival at the sinks in ps, SDC derates included"
lappend lines [format "%-6s %-22s %6s  %8s %8s %8s %7s  %8s %8s %8s %7s" clock sinks count \
  "late min" mean max spread "early min" mean max spread]
set skews {}
set sink_count 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups [dict create registers {}]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if { [lsearch -exact $block_masters $master] < 0 && ![string match ICG* $master] } {
      dict lappend groups registers $pin
    }
  }
  foreach {name master} $macros {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if { [get_property $pin direction] != "input" } {
        continue
      }
      foreach pin_clock [get_property $pin clocks] {
        if { [get_name $pin_clock] == $clock_name } {
          dict lappend groups "$master pins" $pin
        }
      }
    }
  }
  dict for {group pins} $groups {
    if { [llength $pins] == 0 } {
      continue
    }
    incr sink_count [llength $pins]
    lassign [span $pins arrival_max_rise] late_min late_mean late_max
    lassign [span $pins arrival_min_rise] early_min early_mean early_max
    lappend lines [format "%-6s %-22s %6d  %8.1f %8.1f %8.1f %7.1f  %8.1f %8.1f %8.1f %7.1f" $clock_name \
      $group [llength $pins] $late_min $late_mean $late_max [expr { $late_max - $late_min }] \
      $early_min $early_mean $early_max [expr { $early_max - $early_min }]]
  }
  sta::redirect_string_begin
  report_clock_skew -clock $clock_name -digits 1
  report_clock_skew -clock $clock_name -digits 1 -hold
  lappend skews [string trim [sta::redirect_string_end]]
}
if { $sink_count == 0 } {
  error "clock_report.tcl: no clock reaches a register"
}
lappend lines "spread: the largest less the smallest arrival of the group; late and early carry the SDC's 1.05 and 0.95"
lappend lines [format "worst slack with these parasitics: setup %.1f ps, hold %.1f ps" [worst_slack -max] \
  [worst_slack -min]]
lappend lines "" "Worst pairs joined by a path (report_clock_skew), clock gates included:" {*}$skews

set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
