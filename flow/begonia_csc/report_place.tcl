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

# UNITS
# Where each band unit's cells landed, to hold the placement to the floorplan.
set units {u_control u_job_port u_queue u_dispatcher u_banks u_crossbar u_results u_fill u_nodes}
foreach unit $units {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] == "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    if { ![string match "${unit}.*" [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr { $sum_x + [plan_um [$box xCenter]] }]
    set sum_y [expr { $sum_y + [plan_um [$box yCenter]] }]
    incr count
  }
  if { $count > 0 } {
    record $summary [format "unit %-13s %6d cells, centre at %6.1f %6.1f um" $unit $count \
      [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  }
}

# TIMING WITH SCAN FREE
proc report_mode { mode channel reports } {
  foreach corner {slow fast} {
    set setup_worst [worst_slack -max -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_worst [worst_slack -min -corner $corner]
    set hold_tns [total_negative_slack -min -corner $corner]
    record $channel [format \
      "%-5s %-4s setup worst %8.1f ps TNS %10.1f ps, hold worst %8.1f ps TNS %10.1f ps" \
      $mode $corner $setup_worst $setup_tns $hold_worst $hold_tns]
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
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  record $summary [format "func  %-4s at global route: setup worst %8.1f ps TNS %10.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
}
report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout capacitance} \
  -digits 1 > $reports/grt_func_slow_setup.rpt

# STATIC DROP ESTIMATE
# Cells by the default activity, each memory at the specification's power, each tile at
# TOP_TILE_MW, fed at the bumps' feed points.
source $::env(PRE_FINAL_REPORT_TCL)
set memory_watts [dict create fakeram_256x128 0.003 fakeregfile_64x64 0.001 \
  csc_tile [expr { 1e-3 * $::env(TOP_TILE_MW) }]]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [dict exists $memory_watts $master_name] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $memory_watts $master_name] \
      -corner slow
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow \
    -vsrc [file join $::env(RESULTS_DIR) begonia_csc.$net.vsrc] \
    -voltage_file $reports/place_ir_$net.csv
}
set supply $::env(VOLTAGE)
foreach net {VDD VSS} {
  set worst 0.0
  set stream [open $reports/place_ir_$net.csv]
  gets $stream
  while { [gets $stream line] >= 0 } {
    set volts [lindex [split $line ,] end]
    set drop [expr { $net == "VDD" ? $supply - $volts : $volts }]
    set worst [expr { max($worst, $drop) }]
  }
  close $stream
  record $summary [format "%s static drop estimate %.2f mV, %.2f%% of %.2f V (tiles at %s mW)" \
    $net [expr { 1e3 * $worst }] [expr { 100 * $worst / $supply }] $supply $::env(TOP_TILE_MW)]
}
close $summary
