source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_STAGE)
load_design $::env(TOP_STAGE_ODB) $::env(TOP_STAGE_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# PARASITICS
# Placement estimates after the tree, global routes after global routing, extraction at the end.
source $::env(PRE_FINAL_REPORT_TCL)
switch $::env(TOP_STAGE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    # The stage's estimates, from the extraction rules where it takes them
    source $::env(GRT_ESTIMATE_TCL)
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  }
}

set reports $::env(TOP_REPORTS)
file mkdir $reports
set summary [open $reports/${stage}_summary.rpt w]

proc record { channel text } {
  puts $text
  puts $channel $text
}

# CELLS AND AREA
# Cells of the band only: fillers, taps and macros apart.
set block [ord::get_db_block]
set counts [dict create cells 0 taps 0 fillers 0 clock_buffers 0 hold_buffers 0 delay_cells 0 other_delay_cells 0 L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    continue
  }
  if { [string match FILL* $name] || [string match DECAP* $name] } {
    dict incr counts fillers
    continue
  }
  if { [string match TAPCELL* $name] } {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] \
    * [ord::dbu_to_microns [$master getHeight]] }]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor] } {
    dict incr counts $flavor
  }
  if { [string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] } {
    dict incr counts clock_buffers
  } elseif { [string match hold* [$inst getName]] } {
    dict incr counts hold_buffers
    if { [string match HB* $name] } {
      dict incr counts delay_cells
    }
  } elseif { [string match HB* $name] } {
    dict incr counts other_delay_cells
  }
}
set cell_count [dict get $counts cells]
record $summary [format "cells %d (clock tree %d, hold buffers %d), taps %d, fillers %d" \
  $cell_count [dict get $counts clock_buffers] [dict get $counts hold_buffers] \
  [dict get $counts taps] [dict get $counts fillers]]
# Only the hold repair may use the hold-delay cells: it inserts them as hold buffers, and may
# resize a port's own buffer into one.
record $summary [format "hold-delay cells %d as hold buffers, %d as resized buffers" \
  [dict get $counts delay_cells] [dict get $counts other_delay_cells]]
record $summary [format "flavors LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%, cell area %.1f um2" \
  [expr { 100.0 * [dict get $counts L] / $cell_count }] \
  [expr { 100.0 * [dict get $counts R] / $cell_count }] \
  [expr { 100.0 * [dict get $counts SL] / $cell_count }] $cell_area]

# CLOCK ARRIVALS
# Latency at the band's registers, the memories and the tiles' clk pins (before the tiles' own
# trees), late at SS and early at FF.
proc arrival_span { pins property } {
  set earliest 1e9
  set latest -1e9
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin $property]
    set earliest [expr { min($earliest, $arrival) }]
    set latest [expr { max($latest, $arrival) }]
    set sum [expr { $sum + $arrival }]
  }
  return [format "%6.1f to %6.1f ps, mean %6.1f" $earliest $latest \
    [expr { $sum / max(1, [llength $pins]) }]]
}
set groups [dict create]
foreach clock {clk hclk} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if { [string match *DFF* [get_property [get_property $pin instance] ref_name]] \
      || [string match SDF* [get_property [get_property $pin instance] ref_name]] } {
      lappend pins $pin
    }
  }
  dict set groups "$clock registers" $pins
}
set pins {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend pins [get_pins "[$inst getName]/clk"] }
    fakeregfile_64x64 {
      lappend pins [get_pins "[$inst getName]/wclk"] [get_pins "[$inst getName]/rclk"]
    }
  }
}
dict set groups "memory clock pins" $pins
dict set groups "tile clk pins" [get_pins u_tile*/clk]
dict for {group pins} $groups {
  foreach property {arrival_max_rise arrival_min_rise} corner {late early} {
    record $summary [format "%-18s %4d, %-5s %s" $group [llength $pins] $corner \
      [arrival_span $pins $property]]
  }
}
report_clock_skew > $reports/${stage}_clock_skew.rpt
report_clock_skew -hold >> $reports/${stage}_clock_skew.rpt

# TILE INPUTS
# The latest arrival at each tile's beat pins, against the tile's budget of 700 ps after the
# mean clock at the band's registers.
foreach cell [get_cells u_tile*] {
  set tile [get_full_name $cell]
  set latest -1e9
  set worst_pin ""
  foreach pin [get_pins $tile/beat_*] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival > $latest } {
      set latest $arrival
      set worst_pin [get_full_name $pin]
    }
  }
  record $summary [format "slow tile input %s: latest arrival %.1f ps at %s" $tile $latest \
    $worst_pin]
}

# TIMING BY MODE
# The flow's constraints (scan free), then each sign-off mode's file.
proc report_mode { mode channel reports stage } {
  foreach corner {slow fast} {
    record $channel [format \
      "%-5s %-4s setup slack %7.1f ps TNS %9.1f ps, hold slack %7.1f ps TNS %9.1f ps" $mode \
      $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    report_checks -corner $corner -path_delay max -group_path_count 10 \
      -fields {fanout capacitance slew} -digits 1 > $reports/${stage}_${mode}_${corner}_setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew} -digits 1 \
      > $reports/${stage}_${mode}_${corner}_hold.rpt
  }
}
report_mode flow $summary $reports $stage
foreach mode {func shift} {
  read_sdc $::env(TOP_[string toupper $mode]_SDC)
  set_propagated_clock [all_clocks]
  report_mode $mode $summary $reports $stage
}

# LIMITS
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/${stage}_electrical.rpt
set stream [open $reports/${stage}_electrical.rpt]
set violations [llength [regexp -all -inline -line {^\S+.*\(VIOLATED\)$} [read $stream]]]
close $stream
record $summary "slew, capacitance and fanout violations $violations"

close $summary
