source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

source [file join [file dirname [info script]] plan.tcl]
global plan
plan_derive

set reports $::env(TOP_PLACE_REPORTS)
file mkdir $reports
set summary [open $reports/place_summary.rpt w]

proc record { channel text } {
  puts $text
  puts $channel $text
}

# CELLS AND AREA
# The band's free area is that of its rows, which already leave out the memories and their halos.
set block [ord::get_db_block]
set counts [dict create cells 0 taps 0 flops 0 clock_gates 0 buffers 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [plan_um [$master getWidth]] * [plan_um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set name [$master getName]
  if { [string match TAPCELL* $name] } {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match ICG* $name] } {
    dict incr counts clock_gates
  } elseif { [$master isSequential] } {
    dict incr counts flops
  } elseif { [string match BUF* $name] || [string match HB* $name] } {
    dict incr counts buffers
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [plan_um [$box getDX]] * [plan_um [$box getDY]] }]
}
record $summary [format "die %.3f x %.3f um, band %.3f um high" $plan(die_w) $plan(die_h) \
  $plan(band_h)]
record $summary [format "cells %d (flops %d, clock gates %d, buffers %d), taps %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts clock_gates] \
  [dict get $counts buffers] [dict get $counts taps]]
record $summary [format "cell area %.1f um2, macro area %.1f um2, band rows %.1f um2" \
  $cell_area $macro_area $row_area]
record $summary [format "band utilization %.1f%% of its rows" \
  [expr { 100 * $cell_area / $row_area }]]

# TIMING WITH SCAN FREE
proc report_mode { mode channel reports } {
  foreach corner {slow fast} {
    set setup_wns [expr { min(0, [worst_slack -max -corner $corner]) }]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_wns [expr { min(0, [worst_slack -min -corner $corner]) }]
    set hold_tns [total_negative_slack -min -corner $corner]
    record $channel [format \
      "%-5s %-4s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" \
      $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    report_checks -corner $corner -path_delay max -group_path_count 20 \
      -fields {fanout capacitance} -digits 1 > $reports/place_${mode}_${corner}_setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 \
      > $reports/place_${mode}_${corner}_hold.rpt
    report_checks -corner $corner -path_delay max -group_path_count 200 -format end -digits 1 \
      > $reports/place_${mode}_${corner}_endpoints.rpt
  }
}
report_mode flow $summary $reports

# TIMING IN MODE FUNC
read_sdc $::env(TOP_FUNC_SDC)
report_mode func $summary $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/place_func_electrical.rpt

# LAYOUT FOR OTHER TOOLS
write_def $::env(TOP_PLACE_DEF)

# CONGESTION
# A global route of the placed cells gives the overflow before the clock tree is built.
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  record $summary [format "func  %-4s at global route: setup WNS %8.1f ps TNS %10.1f ps" $corner \
    [expr { min(0, [worst_slack -max -corner $corner]) }] [total_negative_slack -max -corner $corner]]
}
report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout capacitance} \
  -digits 1 > $reports/grt_func_slow_setup.rpt
close $summary
